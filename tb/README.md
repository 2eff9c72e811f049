# Top-level testbench

`tb_top` drives `rmc_top` at its pins from the exchange files that `model.run`
writes for a case, and writes what it sees at the unit boundaries into `got_*`
files beside them. It runs under Verilator 5 with `--binary --timing` at a
1 ps resolution. `tests/test_top.py` builds it once and runs every case, and
`tests/compare.py` compares the files.

```
make -C tb                                  # build/tests/tb/tb_top
make -C tb run CASE=build/tests/cases/smoke_basic PLUSARGS=+verbose
```

`FILES` names another RTL file list, whose names are taken relative to the
list. The testbench itself never reads the model.

## Sequence

| Time | Action |
|---|---|
| 0 | `reset_n` low, 25 MHz `ref_clk` running, RGMII receive clock running |
| 10 `ref_clk` cycles | `reset_n` released |
| 20 us later | camera links start sending idle words, frames of `rx_frames.hex` start |
| first `wait` line, or end of file | setup frames are complete |
| 50 us later | encoders start |
| every camera done | drain time (`drain_us`, default 200 us), then the end of `rx_frames.hex` |

A camera is done when every line of its `cam<i>_lines.hex` has been sent,
skipped or lost. The run stops with an error at `+limit_us` (default
50,000 us), and with an error count when a driver or probe found a fault.

## Drivers

| Driver | Behavior |
|---|---|
| camera link | 560 Mb/s per lane, 280 MHz DDR clock whose edges fall in the middle of each unit interval, lane k delayed by its `skew_ps`, unit interval scaled by `1 / (1 + ppm 10^-6)` |
| line sending | one file line per rising edge of the camera's `trigger` pin, started on an even idle count after at least four idle words, idle words A and B alternating, A first after every line |
| `start_delay CAM LINE WORDS` | file line LINE starts no earlier than WORDS words after its trigger, still on an even idle count after at least four idle words |
| `skip` | the trigger sends nothing |
| `fault unplug CAM LINE US` | clock and lanes held low from word 385 of file line LINE for US microseconds, then idle words; every trigger while unplugged uses up one file line unsent |
| `fault slip CAM LINE UI` | UI extra unit intervals (1 to 3) are sent after file line LINE, so every later word boundary moves while the clock runs on |
| `fault reset DOMAIN US` | accepted and left to the register writes in `rx_frames.hex` |
| encoder | quadrature at `encoder_hz` counts per second, forward travel with A leading B, Z low |
| RGMII receive | 125 MHz clock 60 ppm slow against nominal, data a quarter period before each edge, seven preamble bytes and the SFD added, twelve idle bytes after each frame; after each frame the driver waits for any frame from the device other than a result, or 100 us |
| receive directives | `wait`, `replies` and `sys_release` lines of `rx_frames.hex`, below |

Every line of `setup.txt` must parse. An unknown key, a malformed line, a short
line file or a bad hex word stops the run. Besides the keys of the exchange
files, `setup.txt` may set the models below.

| Key | Default | Meaning |
|---|---|---|
| `flash_program_us US` | 20 | busy time of a page program in the flash model |
| `flash_erase_us US` | 100 | busy time of a 64 KB block erase in the flash model |
| `sdram_return_ns NS` | 3.2 | delay of the SDRAM read data at the FPGA's pins, on top of tAC and tOH, 0 to 7 |
| `mdio_phy N` | 1 | PHY address of the PHY model, 0 to 31 |
| `phy_wait_us US` | 5000 | time after a PHY reset pulse in which an MDIO frame is an error |
| `unconnected CAMERA` | none | no camera on that link: its clock and lanes stay low for the whole run and every line of its file counts as lost |

A camera with a `start_delay` line reports every line it starts, with the
words since its trigger and since the CRC word of the line before:

```
tb: camera 0 starts line 22 1 words after its trigger, 10 words after the line before
```

The busy times are short so that a case can erase and program in a few
milliseconds of simulation. Real parts take milliseconds for a page and far
longer for a block.

## Receive directives

Lines of `rx_frames.hex` that are not frames are directives for the next frame.

| Line | Action |
|---|---|
| `wait US` | pause for US microseconds; the first one ends the setup frames |
| `replies N` | after the next frame, wait for N frames from the device other than results instead of one, each within 100 us of the one before |
| `sys_release OFFSET_NS [LATENCY_NS]` | hold the next frame until a `sys_clk` reset has started after the previous frame was sent, then send it so that its last byte is taken at the pins OFFSET_NS after the predicted end of that reset |
| `chunks N` | wait until N capture chunks have left the device since the start of the run, each within 100 us of the one before, which lets a host keep several chunk requests outstanding |
| `sdram_ready` | wait until the SDRAM model has seen the controller finish an initialization since its last restart; the model writes it after the setup frames of a case with capture, so that the encoders start 50 us after the initialization at the earliest |

`sys_release` predicts the end of the reset as its start plus LATENCY_NS
(default 664, which is 64 `pix_clk` cycles of stretch and three `sys_clk`
cycles of synchronizer). Start and end are the edges of `dut.sys_rst`. The
last byte is taken on the falling edge of `rgmii_rxc` that carries its upper
nibble, and the receive clock is not locked to `sys_clk`, so the aim is within
half a receive clock period of the prediction. OFFSET_NS may be negative. When
the start of the frame is already past, the frame is sent at once. No `sys_clk`
reset within 100 us stops the run with an error. The run log shows the offset
actually reached:

```
tb: report sys_release line=4 reset_us=5.289 release_us=5.989 last_byte_ns=4.000
```

`line` is the line of the frame in `rx_frames.hex`. The line above is from
the directive bench (below), whose reset lasts 700 ns.

`last_byte_ns` is the time of the last byte minus the release, so the first
`sys_clk` cycle after the reset is the one that starts at `release_us`. The
latency from the reset start to its release does not change from run to run
for a given design, so a case can aim to the cycle by taking LATENCY_NS from a
first run.

## Probes

| File | Taken from | When |
|---|---|---|
| `got_pix_cam<i>.txt` | `gen_camera[i].u_link` `px_*`, `line_*` | `px_valid`, written at `px_last` |
| `got_ink_cam<i>.txt` | `gen_camera[i].u_shading` `ink_*` | `ink_valid`, written at `ink_last` |
| `got_rec_cam<i>.txt` | `gen_camera[i].u_segment` `rec_*` | `rec_valid` |
| `got_obj_cam<i>.txt` | `gen_camera[i].u_labeler` `obj_*` | `obj_valid && obj_ready` |
| `got_res_cam<i>.txt` | `gen_camera[i].u_matcher` `res_*` | `res_valid && res_ready`, written at `res_last` |
| `got_tx.txt` | RGMII transmit pins | preamble and SFD removed, FCS kept |

| `got_mdio.txt` | PHY model on `mdc` and `mdio` | every complete frame |
| `got_flash.txt` | flash model on `flash_cs_n`, `flash_io` and the `USRMCLK` clock | every select of the flash |
| `got_flash_pages.txt` | flash model | at the end of the run, every page that is not erased |

`got_mdio.txt` has one line per frame: `r` or `w`, the PHY address and the
register as two hex digits each, and the 16 data bits as four hex digits
(`r 01 02 0022`). For a read the data are the levels that the PHY model saw at
the rising edges of `mdc`, which is the PHY's answer at its own address and
`ffff` from the pull-up at any other. A frame cut short by a PHY reset is not
written.

`got_flash.txt` has one line per select of the flash (`flash_cs_n` low) with at
least one clock edge, in four fields separated by spaces:

| Field | Contents |
|---|---|
| command | the first byte in two hex digits, `--` when fewer than 8 bits were clocked |
| address | six hex digits for `03`, `02` and `d8` once all three address bytes have arrived, otherwise `-` |
| data | the whole bytes after the command and address as contiguous hex: sent by the flash for `9f`, `05` and `03` when they are answered, otherwise received; `-` when there are none |
| outcome | `done`, `busy` (ignored while a program or erase runs), `nowel` (program or erase ignored with the write enable latch clear), `cut` (select ended inside a byte or before the address was complete, ignored) or `unknown` |

Status polls (`05`) depend on timing, so a comparison leaves them out.
`got_flash_pages.txt` and the optional `flash_init.txt` of a case share one
format: a line per 256-byte page, the page's byte address in six hex digits and
its 256 bytes as 512 hex digits. Bytes of `flash_init.txt` are loaded into the
flash model before the run, and every other byte starts erased (`ff`).

Each probe starts at the first release of its domain's reset, and the
transmit pins are read from the first release of the `sys_clk` reset, because
before that the design's registers may hold any start value (below).

A line with other than 512 pixel pairs, a result of other than 20 words and a
frame without its seven preamble bytes and SFD are errors. The run FIFO's Gray
pointers (`wr_gray`, `rd_gray`) must change by at most one bit per clock
outside reset.

For every result frame that is not a held result (status bit 2 clear), the
testbench prints the time from the first pixel pair of the line that resolved
the repeat (the last line tick before the result left the matcher) to the end
of the frame on the pins. That pixel pair leaves the link unit after the whole
line has arrived, so the figure is short of the time from the line's arrival
by the line buffer's commit and read latency.

After an unplug fault the testbench prints the time from the moment the camera
is plugged in again to the first line that its link unit passes on.

## Random start state

Verilator gives every variable without an initial value a random start value
under `+verilator+rand+reset+2`, with `+verilator+seed+N` choosing the values.
Configuration starts the flip-flops of the device at zero, or at their set
value where the set is asynchronous (the reset synchronizers), and the design
must not depend on any other start value after its resets. The reset
synchronizers and the trigger pins, which reach the cameras before the first
reset, carry their configuration values as initial values in simulation. So `test_random_start_state` in `tests/test_top.py` runs the short case
`tests/cases/start_state.json` from seeds 1, 2 and 3 and fails when an
assertion of the design fires or the run does not reach its end.
`test_random_start_state_output` compares the files of the same runs with the
model. The runs pass `+verilator+error+limit+100000`, so
that the run goes on past the first assertion and the log lists them all. The
first SDRAM clock edge can fall at time zero, together with the start values,
so the SDRAM model does not check CKE and CS setup on an edge at time zero.

## Models of the memory, flash and PHY

`tb_top` places a model on each of the SDRAM, flash and management pins of
`rmc_top`. Each model checks the part's rules at its pins. An SDRAM error stops
the run at once, because the memory contents are undefined after it. A flash or
PHY error is counted and fails the run at its end. Every error line starts with
`tb: error:` and the model's name. At the end of the run each model writes one
report line (below). The models were written from the part figures and the
specification and not from the RTL that drives them.

### SDRAM

`sdram_model` is an 8M x 32 SDR SDRAM of 4 banks, 4,096 rows and 512 columns,
sampling its inputs on the rising edge of `sdram_clk`. The figures are those of
a 256 Mbit part of speed grade -6 at 125 MHz and are assumed.

| Figure | Value |
|---|---|
| CAS latency | 3 (the only one accepted) |
| tRCD, tRP | 18 ns |
| tRAS | 42 ns minimum |
| tRC, tRFC | 60 ns |
| tWR, tMRD | 2 clocks |
| tAC, tOH | 5.4 ns, 2.5 ns |
| input setup, hold (command, address, DQM, DQ, CKE) | 1.5 ns, 0.8 ns |
| power-up wait | 200 us |
| refresh interval | 15.625 us |

Every word starts with the value `0xD2800000 | a`, where `a` is its word
address (`[22:21]` bank, `[20:9]` row, `[8:0]` column), so that unwritten
words read back as something other than zero. Writes obey DQM with no latency,
and DQM masks read data two clocks after it is sampled. Burst lengths 1, 2, 4,
8 and full page are accepted in sequential order, with the write burst mode
bit. READ, WRITE, BURST TERMINATE and PRECHARGE interrupt bursts as in the
usual SDR rules, and read data stops CAS latency minus one clocks after a
BURST TERMINATE or PRECHARGE. Read data for a clock edge are driven from tAC
after the edge before it to tOH after the edge itself. From tOH to tAC the
model drives the complement of the next word, so that a capture in that window
takes wrong data, and it releases the bus tAC after the last word's edge.

The ODDRX1F and IDDRX1F models of the testbench have no delay, and neither do
the wires of `tb_top`. On a board the SDRAM clock leaves the FPGA through its
pad and a trace, and the read data come back through another trace, so the
read data reach the FPGA's pins later than the edge of `sdram_clk` at the
FPGA suggests. The model therefore delays its read data by `sdram_return_ns`,
3.2 ns by default (assumed: 2.2 ns from the output register to the pad and
0.5 ns of trace each way). Command, address and write data take the same pad
and trace delay as the clock, which cancels at the SDRAM, so the model checks
their setup and hold without it. A case can run another return delay, for
example both ends of the budget's range.

The run stops with an error on:

- a command other than NOP or DESELECT less than 200 us after CKE was sampled
  high with the clock running (CKE low before the first initialization
  restarts the wait);
- a command out of the initialization order: PRECHARGE ALL, at least eight
  AUTO REFRESH, then LOAD MODE REGISTER, with a mode other than CAS latency 3,
  sequential, no test mode, bank address 0 and reserved bits clear;
- tRCD, tRP, tRAS, tRC, tRFC, tWR and tMRD, with tWR counted from the last
  data word written to the bank, and auto precharge starting where an explicit
  PRECHARGE could have been given, but not before tRAS;
- READ or WRITE to a bank with no open row, ACTIVE to an open bank, AUTO
  REFRESH or LOAD MODE REGISTER with a bank open;
- a WRITE while unmasked read data are on DQ, and a READ, WRITE, BURST
  TERMINATE or PRECHARGE that would interrupt a burst with auto precharge
  (not modelled);
- CKE low after initialization, because power-down and self refresh are not
  used, and A12 high at any command;
- an AUTO REFRESH interval above 15.625 us (below);
- setup or hold of CKE and CS at every edge, of RAS, CAS, WE, BA and A at the
  edges with CS low, of DQM at every edge once CKE has been high, and of DQ at
  the edges that take write data.

The refresh rule is checked on every interval and not on the average: from
the last AUTO REFRESH of the initialization, each AUTO REFRESH must follow the
one before within 15.625 us, and the run must end within 15.625 us of the last
one. The part itself needs only 4,096 refreshes in every 64 ms, so the check is
stricter than the part, and it does not hold a controller to its own target of
one refresh every 7.8 us.

The row of a READ or WRITE is not carried on the pins, so a wrong row is seen
only as wrong data when the window is read back over Ethernet. tRRD and the
longest time a row may stay open (tRAS maximum) are not checked.

The model takes `dut.sys_rst` as the reset of the controller. After each
`sys_clk` reset that begins once the SDRAM has been initialized, it expects the
initialization again, without the power-up wait because power and clock stay
up. The refresh interval that spans the reset is not checked, and the memory
keeps its contents.

### Flash

`qspi_flash_model` is a 64 Mbit SPI NOR flash in SPI mode 0 with JEDEC ID
0xEF4017 (assumed). IO0 carries data to the flash and IO1 data from it. The
clock is the `USRMCLKI` input of the `USRMCLK` primitive while `USRMCLKTS` is
low, and low otherwise. The simulation model `sim/ecp5/USRMCLK.v` has no
output, because the primitive drives the dedicated configuration clock pin, so
`tb_top` binds a tap into every `USRMCLK` instance to reach it.

| Command | Action |
|---|---|
| `9f` | sends EF 40 17, then zeros |
| `03` | three address bytes, then data from that address on, wrapping at the end of the flash |
| `06` | sets the write enable latch (status bit 1) |
| `05` | sends status register 1, bit 0 busy and bit 1 write enable latch, for as long as the flash is selected |
| `02` | three address bytes and 1 to 256 data bytes, programmed when the select ends, wrapping within the 256-byte page; a program can only clear bits |
| `d8` | three address bytes, erases the 64 KB block to `ff` when the select ends |

A program or erase needs the write enable latch, ends the select on a byte
boundary, makes the flash busy for its busy time and clears the latch when it
completes. While busy, only `05` is answered and every other command is
ignored. A command that is ignored is written with its outcome to
`got_flash.txt` and counted in the report. Data from the flash change 6 ns
after the falling clock edge (assumed). The model counts as errors:

- a command byte it does not know;
- IO2 or IO3 low while the flash is selected;
- a clock period below 32 ns, the specification's limit of 31.25 MHz;
- IO0 setup below 2 ns or hold below 5 ns at a rising clock edge, select setup
  or hold below 5 ns, and a deselect time below 50 ns (assumed figures).

The `programn` monitor reports when `programn` goes low and how long it stays
low, and the time from the last reconfiguration request. That is the last
frame on the register bus port carrying a write of 5 to block 7 address 0x003,
timed at its last byte on the receive pins.

### PHY management

`phy_mdio_model` is a Clause 22 PHY on `mdc` and `mdio` at the address of
`mdio_phy`, with a pull-up on `mdio`. It has 32 registers: register 0 resets
to 0x1140, register 1 to 0x796D, registers 2 and 3 hold the ID 0x0022 and
0x1622 (assumed values), the others reset to zero. Registers 1 to 3 are read
only, and every other register reads back what was written. All of them
return to their reset values while `phy_reset_n` is low. A read is answered
300 ns after each rising edge of `mdc`, the longest delay that Clause 22
allows.

The model counts as errors:

- an `mdc` high or low time below 160 ns, or a period below 400 ns;
- a frame whose start (01) follows fewer than 32 ones, a start other than 01,
  an operation other than 01 or 10, and write turnaround bits other than 10;
- the station driving `mdio` during a read's turnaround or data at the model's
  own address (taken from `dut.mdio_oe`);
- `mdio` changing, while the station drives it, less than 10 ns before or
  after a rising edge of `mdc`;
- a frame that starts while `phy_reset_n` is low or within `phy_wait_us` after
  it rises.
- a `phy_reset_n` low pulse shorter than 10 ms, the length that the design
  drives, taken here as the PHY's own minimum (assumed). The pulse from time 0
  counts, so a release for even one cycle before the design's power-up pulse
  is an error.

The `phy_reset_n` monitor reports every low pulse with its length.

## Reports

The log carries one line per model at the end of the run and one line per
event below when the event ends, or at the end of the run for a pulse that is
still low. Each starts with `tb: report`, a name and `key=value` fields. Times
are in microseconds with three decimals and utilisations are fractions. The
lines below are from the clean scenarios of the model bench (below), and the
`reset` line is only its form.

```
tb: report sdram init=1 restarts=0 cycles=4402 active=6 read=5 write=2 precharge=6 refresh=14 mode=3 terminate=2 read_words=288 write_words=104 utilisation=0.089 busiest_10us=0.314 longest_refresh_us=7.808
tb: report flash selects=390 read_id=1 read=5 write_enable=5 status=374 program=3 erase=2 ignored=4 unknown=0
tb: report programn low_at_us=200.000 low_for_us=5.100 held=1 after_write_us=100.000
tb: report mdio frames=7 reads=5 writes=2 other_address=1
tb: report phy_reset_n low_at_us=1.000 low_for_us=10.000 held=0
tb: report reset DOMAIN asserted_us=TIME released_us=TIME
```

| Line | Fields |
|---|---|
| `sdram` | `init` 1 once initialized; `restarts` initializations after a `sys_clk` reset; `cycles` clock edges after the first initialization; command counts; `read_words` and `write_words` transferred; `utilisation` words over cycles; `busiest_10us` the highest utilisation in an aligned 1,250-cycle window; `longest_refresh_us` the longest checked interval, 0 with fewer than two refreshes |
| `flash` | selects and command counts; `ignored` commands with outcome `busy`, `nowel` or `cut` |
| `programn` | one line per low pulse; `held=1` when `programn` is still low at the end; `after_write_us` from the last reconfiguration request, `none` without one |
| `mdio` | complete frames, reads, writes, frames to another PHY address |
| `phy_reset_n` | one line per low pulse, the first one from time 0; `held=1` as above |
| `sys_release` | one line per frame sent under the directive, once its reset has ended |
| `reset` | one line per reset of `sys_clk`, `pix_clk`, `obj_clk` or `eth_rx_clk` after their first release, from the edges of the domain's reset in `rmc_top` |
| `fifo` | one line per camera from the capture write FIFO probe (not in the netlist run), levels in bytes as block 6 register 0x007 counts them: `init_done_us` when the SDRAM controller last finished its initialization; `first_window_us` the first window start, 0 without one; `lines_before_init` window lines that arrived before it; the deepest level and its time while `init_done` is low (`before_init`, after a `sys_clk` reset too), from the first initialization until the FIFO is first empty (`draining`), and after that (`steady`, with the line number `steady_y`). `+fifo_trace` adds a `tb: capture` line for every new deepest level after the initialization, with the writer's state and camera, the arbiter's state and the SDRAM controller's state |

## Model bench

`tests/unit/tbmodels/` drives the models and the receive driver without the
design, and `tests/test_tbmodels.py` runs it under Verilator. The bench
`tb_models` plays an SDRAM controller, an SPI master and a station
management entity. Its clean sequences write, read back and compare data
(bursts of eight with a masked byte, a 96-word full-page write across the end
of a row, a 256-word full-page read, a controller reset with a second
initialization, flash erase, page wrap, program over programmed bytes and
ignored commands, PHY register reads and writes), and each of its other
scenarios breaks one rule and must fail with exactly the error of that rule.
One scenario takes SDRAM read data 3 ns before the edge and gets the
complement of the word. The bench `tb_rx_directives` plays the device's
replies and a `sys_clk` reset, and checks where `sys_release` places the last
byte, that `replies` waits for every answer and that a reconfiguration request
is timed at its last byte. Without the reset, `sys_release` must stop the run.
