# Netlist smoke test

`make smoke` (`scripts/netlist_smoke.py`) simulates the netlist that place and
route reads, `build/synth/rmc_top.json` after `flow/trim_carry.py` and
`flow/tie_ram_address.py`, under the top-level testbench built with
`RMC_NETLIST` defined. The testbench then leaves out its unit boundary probes,
the run FIFO Gray checks, the register answer checks and the result latency,
because a flattened netlist keeps none of those signals under their RTL
names. The comparison covers what leaves the pins and what the SDRAM, flash
and PHY models see (`tests/compare.py --only tx,mdio,flash,reports`), and the
run fails without the report lines of the three models.

## Cell models

| Cells | Model |
|---|---|
| LUT4, LUT2 inside CCU2C | table lookup of `INIT` (`tests/netlist/lut_map.v`), the function of the Yosys LUT4 model |
| TRELLIS_FF, CCU2C | the Yosys models (`share/ecp5/cells_sim.v`), mapped into the netlist with `techmap -autoproc` |
| TRELLIS_DPR16X4 | the Yosys model |
| DP16KD, MULT18X18D | `tests/netlist/DP16KD.v`, `tests/netlist/MULT18X18D.v` |
| PLLs, edge clocks, DDR and delay cells, USRMCLK | the testbench models in `sim/ecp5/` |
| `$_TBUF_` | Yosys `simcells.v` |

Yosys ships DP16KD and MULT18X18D as black boxes, so the project has its own
models of the modes that the flow writes. The block RAM model covers equal port
widths of 2, 9 and 18 bits read before write, and 36 bits written on port A and
read on port B with byte enables, all without output registers or initial
contents. The multiplier model is the unregistered product. Any other setting
stops the run. `tests/test_netlist_models.py` synthesizes a small design with
these four block RAM kinds and two multipliers, simulates its netlist through
the same flattening, and compares it with its RTL over 4,000 random cycles
(3,569 to 4,000 known values per output, no difference). A copy of the block
RAM model that ignores byte enables must fail it, and does.

The LUTs, flip-flops and carry cells are mapped into one flat module before
Verilator reads the netlist. With every cell an instance, Verilator wrote
226 MB of C++, one class for every cell setting, and compiled about 20 of its
objects in 20 minutes. Flat, the testbench builds in about 12 minutes.

## Planted fault

The build turns one LUT4 (`u_eth.u_rx.crc_next_LUT4_Z`, in the receive frame
check) into `PLANTED_LUT4`, which inverts its table when the run is given
`+plant_lut` and is the same LUT otherwise. The same build therefore runs the
netlist as synthesized and the planted one, and the planted run must reach its
end and fail the comparison.

## Runs at commit 6eb5e6e

The netlist is the synthesis of commit 62b4139 (build identifier 62b41399,
549 s in Yosys): 40,019 LUT4, 8,708 CCU2C, 55,793 TRELLIS_FF, 766
TRELLIS_DPR16X4, 194 DP16KD and 106 MULT18X18D. `flow/trim_carry.py` cut 1,066
unread carry outputs and opened 1,105 chain inputs, and `flow/tie_ram_address.py`
moved 844 constant address bits of 512 LUT RAMs.

The case `tests/cases/netlist_smoke.json` is `smoke_basic` cut to 140 lines of
all four cameras at 150,000 lines/s, with a CRC error, a skipped line number and
a dropped line, and the register checks of `smoke_basic` (ARP, a bad FCS, a
repeated and a stale request).

| Step | Time | Outcome |
|---|---|---|
| netlist to flat Verilog and Verilator build | 736 s | 178 MB of C++ in 203 files |
| netlist run, 1,416 us simulated | 134 s, 11.0 us/s | passed, 8 frame kinds equal |
| planted run, 2,342 us simulated | 239 s, 10.1 us/s | failed the comparison, as it must |

```
netlist: tx arp: 1 frames equal
netlist: tx register response: 9 frames equal
netlist: tx result camera 0: 2 frames equal
netlist: tx result camera 1: 2 frames equal
netlist: tx result camera 2: 2 frames equal
netlist: tx result camera 3: 2 frames equal
netlist: 8 equal, 0 different or unreadable
planted: DIFF got_tx.txt: empty
planted: 2 equal, 1 different or unreadable
```

With the frame check inverted, the device took no request, so it was given no
result destination and sent nothing.

Since 3e1cfb9 `make smoke` also runs `cap_readback`, beside the smoke case and
the planted run. At daa5abd the three runs on the build above
(`--no-build`) took 205 s together: the smoke case and `cap_readback` passed
(8 frame kinds equal each, 126 s), and the planted run failed as it must.

## Further top-level cases on the same build

The same build then ran seven of the top-level cases with `--no-build
--no-plant --case`, one or two at a time. Every one passed.

| Case | Simulated | Wall time | Frame kinds equal | SDRAM words read and written |
|---|---|---|---|---|
| `smoke_basic` | 2,683 us | 252 s | 8 | none |
| `cap_readback` | 1,076 us | 105 s | 8, with 17 capture chunks | 4,032 and 4,032 |
| `cap_sys_reset` | 1,528 us | 165 s | 8 | 2,048 and 6,624 |
| `dr3_reset_access` | 1,951 us | 198 s | 7 | none |
| `dr4_delayed_duplicate` | 1,550 us | 142 s | 8 | none |
| `dr5_crc_in_mark` | 1,885 us | 177 s | 7 | none |
| `dr8_large_merge` | 2,529 us | 244 s | 7 | none |

These are the first runs of the whole design through `flow/carry_map.v`,
`flow/trim_carry.py` and `flow/tie_ram_address.py`. No difference from the
model was found in any of them. `mdio_refused` (400 us of lines) passed as well
in 69 s.

## flash_upgrade fails on the netlist

`flash_upgrade` passes on the RTL with the same testbench source (run at
e14fc96) and fails on the netlist after 1,361 s:

```
tb: error: flash: unknown command dd at 873.844 us
tb: error: flash: unknown command 07 at 1579.460 us
tb: error: flash: unknown command 07 at 1884.900 us
DIFF got_flash_pages.txt: empty
DIFF tx register response: unit 5 (got line 6, expect line 6)
```

The cause is in the synthesized netlist. The RTL drives the flash pins as
`assign flash_io = {2'b11, 1'bz, spi_mosi}` and reads `spi_miso` from
`flash_io[1]`. Synthesis makes `flash_io` an output port, with bit 1 driven by
the constant `x` (`"flash_io": output, bits [121, "x", "1", "1"]` in
`build/synth/rmc_top.json`), so the flash engine reads no data from the flash.
`mdio` and `sdram_dq`, which have a tristate enable, stay inout. In the run the
engine read the JEDEC ID as zero (block 7, 0x001 answered 0x00000000 where the
RTL answers 0x00ef4017), took the status polls as zero, and then sent the
erase as `dd 06` where the RTL sends `d8 01 00 00`. The image built from this
netlist therefore cannot read the flash: the ID, the status polls, read-back and
the CRC of the upgrade slot all fail. The flash unit synthesized alone through
the same flow passes its unit bench on the same cell models, because its
`spi_miso` is a port of its own there. No RTL or flow change was made here.

The second difference in that response, block 7 0x007, is the build
identifier, which the netlist carries (0x62b41399) and the model takes as 0.
Any case that reads it differs on a netlist for that reason alone. The RTL runs at 23.8 us/s on
`smoke_basic` on the same machine, so the netlist runs at about half the speed
of the RTL. The build alone is longer than the CI's aim, so the test runs from
`make smoke` and not in CI.

## The flash MISO fix on the netlist

The RTL now leaves `flash_io[1]` without a driver, which makes its pad an
input, and `model.run` takes the netlist's build identifier (`--build-id`,
read from `build_id` beside the netlist). The netlist synthesized from
7f419cf (run `r12`) was run with `scripts/netlist_smoke.py --case
netlist_smoke --case flash_upgrade --case cap_readback` from commit 2df5890:

```
netlist-smoke: build 745 s
netlist_smoke: 8 equal, 0 different or unreadable
flash_upgrade: tb: report flash selects=221 read_id=1 read=2 write_enable=3 status=212 program=2 erase=1 ignored=0 unknown=0
flash_upgrade: flash_pages: 2 lines equal
flash_upgrade: tx register response: 14 frames equal
flash_upgrade: 9 equal, 0 different or unreadable
cap_readback: tx capture chunk: 17 frames equal
cap_readback: 8 equal, 0 different or unreadable
netlist-smoke: the run with u_eth.u_rx.crc_next_LUT4_Z inverted fails the comparison, as it must
netlist-smoke: PASS
```

`flash_upgrade` took 1,544 s of simulation on the netlist (9.2 us/s), with
the build identifier of block 7 equal to the model's.

## Plane 4 on the netlist

The netlist run sees plane 4 only in the result frames, so `make smoke` runs
`spot_tracked`, which is already a top-level case of CI.
It has 200 lines at 150,000 lines/s with a spot wedge in each 64-line repeat,
the plane enabled at triggers 30 to 32 with a window, chroma floor and
threshold of each camera's own, and the spot mark matched in slot 4 of all
three results of every camera, each of them in tracking. No case of its
own was written for the netlist. The script fails a case with spot marks when
the model expects no matched plane 4 mark of a camera, so that the frame
comparison always carries plane 4; `tests/test_netlist_smoke.py` shows this
on the model's output of `spot_tracked` with slot 4 of camera 2 cleared. The
runs now go `--jobs` at a time (4 by default), five of them with the planted
run.

The spot build was synthesized at b25b7d5 (`make synth`, 612 s in Yosys):
45,168 LUT4, 9,270 CCU2C, 60,860 TRELLIS_FF, 1,042 TRELLIS_DPR16X4, 202 DP16KD
and 106 MULT18X18D. `flow/trim_carry.py` cut 1,179 unread carry outputs and
opened 1,182 chain inputs, and `flow/tie_ram_address.py` moved 840 constant
address bits of 516 LUT RAMs. The block RAM model took the hue tables
(16,384 x 1) and the block RAMs with an output register without stopping.
The whole test then ran from 72cc0a6 beside two rate runs, two at a time:

    python3 scripts/netlist_smoke.py --netlist build/synth/rmc_top.json --build build/smoke --jobs 2

| Run | Simulated | Verilator wall time | Outcome |
|---|---|---|---|
| build, `--jobs 2` | | 901 s | |
| `netlist_smoke` | 1,416 us | 181 s | passed, 8 frame kinds equal |
| `cap_readback` | 1,187 us | 133 s | passed, 8 equal, 17 capture chunks |
| `flash_upgrade` | 14 ms | 1,595 s | passed, 9 equal, both flash pages equal |
| `spot_tracked` | 1,673 us | 255 s | passed, 7 equal, 3 result frames of each camera |
| planted, `netlist_smoke` with the LUT inverted | 2,342 us | 250 s | failed the comparison, as it must |

```
spot_tracked: tx result camera 0: 3 frames equal
spot_tracked: tx result camera 3: 3 frames equal
spot_tracked: 7 equal, 0 different or unreadable
netlist-smoke: the run with u_eth.u_rx.crc_next_LUT4_Z inverted fails the comparison, as it must
netlist-smoke: PASS
```

The times that the script printed for the queued runs counted from the first
run's start. It now counts each from its own start (e10896f), and `--no-build
--no-plant --case tests/cases/spot_tracked.json` on the same build passed
again with that script, `spot_tracked` in 186 s (184 s of Verilator).

This is the first run of the spot build's netlist and the first of
`flash_upgrade` within `make smoke`. The test took 45 minutes, of which
`flash_upgrade` alone was 27, so it now sets the length of `make smoke`.

## What the run does not show

The smoke case of `make smoke` writes no capture window, so there the SDRAM
controller, the capture unit and their block RAMs are only initialized and
refreshed. `cap_readback` and `cap_sys_reset` above wrote and read the SDRAM
through the netlist, but they are not part of `make smoke`. Ink separation, labeling and matching, the hue table
and its fill are seen only through the result frames, and a fault that leaves
every result frame of the case unchanged is not found. `spot_tracked` never
disables the plane or rewrites the window. Timing is not simulated, and every cell model
has zero delay.
