# Out-of-context timing of capture_top

`capture_top` was placed and routed alone, with `sdram_ctrl` inside, by
`tests/unit/capture/ooc.sh`. The clocks are constrained a third above their
operating frequency, pix_clk at 133 MHz and sys_clk at 167 MHz. The SDRAM I/O
registers are the one-flop stand-ins of the SDRAM bench (`ooc_cells.v`),
because nextpnr packs IDDRX1F and ODDRX1F only next to a pin, and the dq
tristates become logic. The cell counts by part come from
`tests/unit/capture/parts.sh`, which runs `synth_ecp5 -nowidelut` on the unit
alone and counts LUT-equivalents as `scripts/unit_table.py` does.

## Writer choice and registered views

In the whole design (`runs/pnr-r9-full.md`, runs `t1` and `t2` of 5f0118e)
sys_clk missed 125 MHz at 114.96 and 110.86 MHz. The worst path ran from the
writer's camera register through the camera multiplexers of record_ready,
ahead_count and reset_due, the slot manager's start test and the burst request
into the writer's state enable, ten LUT levels with 6.5 to 6.8 ns of routing.
Out of context the same RTL (62b4139) reached 158.98 and 165.65 MHz, its worst
paths in block 6's read-back and the slot manager's stamp write.

The writer now decides from registered views of the cameras, each a cycle old:
line waiting and reset due for all four, and the words ahead and the open
window of the camera served. Only the writer takes a camera's words, so an old
view can only be short by the pops of the last two cycles, which are taken off
where they occur, and the round robin returns to a camera no sooner than four
cycles after its record_done or abort, one more than they take to show. The
read side of each FIFO applies each word pop a cycle late from a flop and
shows the word after the pop until then, so the controller's take reaches one
flop per camera instead of the 64 head enables. It holds a next entry of its
own, so that no word comes straight from the block RAM to the SDRAM pins.

The other paths that came up on the way were cut the same way: block 6
registers its checks and its read-back (own fields decoded a cycle ahead, the
slot fields merged by a select) and answers a cycle later, five cycles after
the request; its settings write lands with the answer; the counter read is
addressed a cycle before it is read; the slot manager registers a register
read and takes its port a cycle later with a local select; a take's stamp is
written a cycle after the decision, as the slot state is; the chunk reader
knows the last word of a fetch a word ahead; discarded words are counted from
the writer's registered view.

| Commit | sys_clk seed 1 / 2 | pix_clk seed 1 / 2 | Worst sys_clk paths, seed 1; seed 2 |
|---|---|---|---|
| 62b4139, before | 158.98 / 165.65 | 158.45 / 159.62 | block 6 read-back into reg_rdata; slot window compare into the stamp write enable |
| writer views, stamp write, read-back formed ahead | 156.86 / 156.79 | 166.31 / 160.46 | block 6 camera through the slot read port into the stage registers; block 6 data into the x0 and width checks |
| slot read registered in the slot manager, block 6 answers a cycle later | 157.55 / 157.18 | 163.85 / 154.80 | chunk reader's fetch count into fetch_more; block 6 data into the checks |
| last word of a fetch known ahead, check sums registered | 139.22 / 168.89 | 159.87 / 169.06 | controller's issue through the take and a channel's head_free into its 64 head enables; met |
| pops applied a cycle late, word from the block RAM | 121.46 / 120.26 | 158.13 / 147.93 | FIFO block RAM output through the word multiplexers into the SDRAM data register, on both |
| next entry held in the read side | 146.43 / 156.59 | 154.42 / 168.58 | block 6 unit address through the read-back decode; the writer's primed compare into its state |
| 0f8be25: read-back decoded ahead, burst need set with words_left | 159.62 / 156.79 | 160.05 / 169.78 | a channel's half through the camera multiplexer and the discard pop into words_left; block 6 unit address into the counter read |
| discarded words from the registered view, counter address registered | 171.85 / 161.71 | 152.35 / 167.62 | met; block 6 refusal into the settings write enables |
| d92d457: settings write decided a cycle ahead | 170.15 / 171.76 | 158.98 / 156.76 | block 6 data into the width check; a channel's holding flag into record_ready, both met |

Each row is `tests/unit/capture/ooc.sh` on seed 1 and the same nextpnr command
on seed 2 with the same netlist. Rows without a commit were intermediate
states that were not committed. d92d457 meets 167 MHz on both seeds.
The RTL of d92d457 is that of 22aaa35, which changed only the model, the
testbench and documents.

```
d92d457 seed 1
Info: Max frequency for clock 'pix_clk': 158.98 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'sys_clk': 170.15 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source u_regs.data_TRELLIS_FF_Q_1.Q
Info:                          Sink u_regs.width_over_TRELLIS_FF_Q.DI
Info: 1.80 ns logic, 4.08 ns routing
d92d457 seed 2
Info: Max frequency for clock 'pix_clk': 156.76 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'sys_clk': 171.76 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source gen_channel[3].u_channel.holding_TRELLIS_FF_Q.Q
Info:                          Sink gen_channel[3].u_channel.record_ready_TRELLIS_FF_Q.M
Info: 1.67 ns logic, 4.15 ns routing
```

| Resource, nextpnr seed 1 | 62b4139 | d92d457 |
|---|---|---|
| TRELLIS_COMB | 6,716 | 6,748 |
| TRELLIS_FF | 5,266 | 5,626 |
| TRELLIS_RAMW | 52 | 52 |
| DP16KD | 9 | 9 |

Most of the 360 flip-flops are the next entry of each read side (64 a camera).

The changed cycle behaviour: a line waits one more cycle for the writer after
it is complete, a burst starts a cycle later after its header, block 6 answers
a cycle later, and a register read of a slot holds the slot engine a cycle
later. The unit bench and the top-level cases compare the content of lines and
chunks, and the unit bench passed after every step
(`tests/unit/capture/run.sh`, both halves). The first check of the bench now
reads the deepest FIFO level of every camera after reset, which read 2,048
bytes before the change to `capture_fifo` (every camera's level counted the
flush after the reset as a full FIFO), and the line gap case fails if it
finds no window to check, where it passed silently before.

Not run: the whole design was not placed and routed with these commits. Hold
time and the cross-domain paths of the unit were not checked out of context.

## Result at deef1c3

The final runs of the reductions were at commit deef1c3, seeds 1 and 2 by
`tests/unit/capture/ooc.sh 1` and `tests/unit/capture/ooc.sh 2`.

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| pix_clk | 133 MHz | 158.38 MHz, pass | 160.41 MHz, pass |
| sys_clk | 167 MHz | 152.58 MHz, fail | 153.28 MHz, fail |

| Resource | Before, 4ec1e82 and 96d1e81 | After, deef1c3 |
|---|---|---|
| LUT-equivalent (synthesis, unit alone) | 9,818 | 5,712 |
| TRELLIS_COMB (nextpnr) | 11,333 | 6,625 |
| TRELLIS_FF (nextpnr) | 5,223 | 5,246 |
| DP16KD | 5 | 9: two for each write FIFO, one chunk buffer, one over the requirements' 8 |
| MULT18X18D | 2 | 2: the width x lines check of block 6, and the window size at a start |

The before figures of nextpnr are those of run 15 at commit 4ec1e82, and the
synthesis count is that of commit 96d1e81, which holds the same capture RTL
with `sdram_ctrl` merged.

In the netlist of the whole design (`make synth` at commit 0653b01, RTL as at
deef1c3), `scripts/unit_table.py` counts 3,875 LUT4, 782 CCU2C, 52 LUT RAM
cells, 4,699 flip-flops, 9 DP16KD and 2 MULT18X18D for the unit, 5,647
LUT-equivalents against 9,658 in the unit table of commit 5aeb204.

## Reductions

Cells by part, `synth_ecp5 -nowidelut` of the unit alone. The before figures
are the same synthesis and counting at commit 96d1e81, where the four
per-camera channels held both the FIFO read side and the record parser. In the
netlist of the whole design the unit table of that commit counted 9,658
LUT-equivalents for the unit.

| Part | LUT4 | CCU2C | LUT RAM | FF | LUT-equivalent before | LUT-equivalent after |
|---|---|---|---|---|---|---|
| pixel sides (4) | 2,409 to 1,742 | 600 to 437 | 200 to 0 | 1,903 to 2,339 | 4,409 | 2,616 |
| write FIFOs (4) | 332 to 304 | 60 to 60 | 0 | 476 to 436 | 452 | 424 |
| channels: parsers and read sides (4) | 905 to 93 | 274 to 20 | 36 to 0 | 886 to 446 | 1,597 | 133 |
| writer (one) | 0 to 269 | 0 to 48 | 0 | 0 to 220 | 0 | 365 |
| slot manager | 1,620 to 484 | 129 to 44 | 60 to 36 | 460 to 467 | 2,118 | 716 |
| block 6 | 345 to 414 | 15 to 42 | 0 to 16 | 878 to 746 | 375 | 562 |
| chunk reader | 220 to 192 | 74 to 73 | 0 | 323 to 298 | 368 | 338 |
| sdram_ctrl | 226 to 312 | 23 to 33 | 0 | 186 to 189 | 272 | 378 |
| arbiter and other | 195 to 162 | 16 to 9 | 0 | 58 to 54 | 227 | 180 |
| total | 6,252 to 3,972 | 1,191 to 766 | 296 to 52 | 5,170 to 5,195 | 9,818 | 5,712 |

Synthesis moves some logic across the part boundaries (the block 6 read
multiplexer and the slot read-back, the arbiter and the controller's command
registers), so single parts can rise while the total falls.

Pixel sides. The 32-group LUT RAM queue with its 98-bit entry multiplexer and
the 36-bit word multiplexer are gone. The write FIFO is now 256 entries of two
words in two EBRs, 2 KB as before, so it takes the window's 6 bytes a cycle
directly, and a gearbox makes three entries of every four pixel pairs. A line
of an odd number of words ends with a pad word, which the read side drops. The
admission rule counts entries, which is the rule of the specification with the
line's words rounded up to an even number. The 52-bit settings compare became a
changed flag sent with the settings, the window rule became one subtraction
and one compare, the line count counts down, and the deepest FIFO level is
kept as the lowest free count and turned into bytes in block 6.

Channels and writer. One record parser (`capture_writer`) takes the cameras'
line records in turn, instead of a parser per camera. Each camera keeps only
its FIFO read side (`capture_channel`), a show-ahead of one entry in front of
the FIFO's own output register. The slot manager therefore sees one start and
one end request, and the arbiter serves the writer and the reader, the reader
after every fourth write burst as among four writers before.

Slot manager. The next-state logic of 32 slot states with five kinds of event
became one engine that applies one event at a time: it reads the slot, decides
and writes it back. Window ends and starts go first, then releases (queued in
LUT RAM), chunk takes and the time-out sweep. A start scans the camera's eight
slots in ten cycles. The read time-out stamps a slot with the tick number at a
take, and a sweep after every tick returns a slot read for five ticks to
ready. Slot states and incomplete flags are in LUT RAM behind a live bit per
slot, and one table read port serves the engine and the register read-back,
which holds the engine for a cycle.

Write FIFOs. `capture_fifo` keeps the flush handshake of `async_fifo`. Its
write side takes every write without a full check, because the pixel side
admits a line only into room that it has counted, and its free count trails
the write pointer by a cycle, which the pixel side's count of owed entries
follows. Its empty flag is a register. This removed the accept, pointer
increment and free count chain that limited pix_clk.

Block 6 and chunk reader. The skipped, dropped and chunk counters are in LUT
RAM behind one adder, with a flag per counter for a counter that has not
counted since the reset. The chunk reader keeps whether a chunk is left to
fetch and whether it is the window's last as flags that step with each fetch.

## Runs

Each row is one run on seed 1 unless two figures are given (seed 1 / seed 2).
The cause is the worst sys_clk path of that run unless pix_clk is named, and
the fix went into the next run. Rows without a commit were intermediate states
that were not committed. Runs 1 to 15 are those of the first version of the
unit (commits 8fde115 to 4ec1e82), whose last row is repeated here.

| Run | Commit | pix_clk | sys_clk | COMB | FF | Worst path | Fix |
|---|---|---|---|---|---|---|---|
| 15 | 4ec1e82 | 134.9 / 127.0 | 129.6 / 121.6 | 11,333 | 5,223 | slot state through the event decode into another slot's state | the reductions above |
| 16 | 9d21a85 | 149.5 | 124.8 | 6,473 | 5,201 | the writer's camera through a word pop and the channel's advance into the FIFO read enable and read pointer | FIFO read only into an empty output register |
| 17 | | 145.7 | 122.3 | not kept | not kept | the writer's camera through a word pop into the channel's head enable | header and discarded words popped a cycle after they are read, burst words through a registered camera select |
| 18 | | 143.7 | 139.7 | 6,491 | 5,209 | the controller's wait counter through the write take into the channel's head enable | the controller's issue flag kept a cycle ahead |
| 19 | 9a29a6e | 149.8 | 138.2 | 6,452 | not kept | slot scan age subtraction into the oldest-age compare | age registered before the compare |
| 20 | | 138.2 | 128.8 | not kept | not kept | slot read port through the live multiplexer into the reset of the read-back registers | read-back gated a cycle later |
| 21 | | 139.6 | 129.9 | not kept | not kept | block 6 camera through the x0 and width multiplexers into the write checks | the camera's x0 and width registered |
| 22 | 8e9c0e6 | 132.3 | 143.3 | not kept | not kept | inside `async_fifo`: read side empty compare into the read pointer; pix_clk, write side accept into the pointer and free count | read enable leaves the empty flag to the FIFO |
| 23 | | 124.8 | 147.5 | 6,520 | not kept | the writer's camera through the slot into the slot base and address | slot base registered |
| 24 | | 120.1 / 135.9 | 150.0 / 136.8 | not kept | not kept | the writer's camera through the show-ahead count into the burst decision; pix_clk, `async_fifo` write side | own write FIFO (`capture_fifo`) with a registered empty flag and a free count a cycle behind |
| 25 | a41b27a | 162.0 / 156.9 | 142.7 / 139.0 | 6,691 | 5,327 | seed 1: the controller's issue flag through the write take into the channel's head enable (5.89 of 7.01 ns routing); seed 2: block 6 data through the checks into the refusal | checks registered before the refusal, slot states in LUT RAM |
| 26 | 7dbc33f | 166.8 / 160.0 | 146.6 / 153.8 | 6,597 | 5,235 | the chunk reader's check of the next chunk against the last one to fetch into its burst length register, on both seeds | fetch flags that step with each fetch |
| 27 | deef1c3 | 158.4 / 160.4 | 152.6 / 153.3 | 6,625 | 5,246 | seed 1: the chunk reader's window size through the last-chunk arithmetic into the gone chunk number; seed 2: block 6 unit address through the refusal into the changed flag of the settings exchange | none |

The worst sys_clk paths of the final runs:

```
seed 1
Info:   clk-to-q  0.40  0.40 Source u_reader.size_words_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.55 Source u_reader.gone_number_TRELLIS_FF_Q_5.M
Info: 2.54 ns logic, 4.01 ns routing
seed 2
Info:   clk-to-q  0.40  0.40 Source u_regs.unit_address_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  6.52 Source u_regs.changed_TRELLIS_FF_Q_3.CE
Info: 2.04 ns logic, 4.49 ns routing
```

## Remaining excess

The unit is at 5,712 LUT-equivalents against the target of 5,500 and the
requirements' 3,900 for the SDRAM controller and capture together. The four
pixel sides are 2,616 of it: the gearbox and header multiplexer into the FIFO
word (about 150 LUT4 a camera), the prepared window and admission values, the
pair counters and the FIFO accounting, all per camera at the pixel rate. The
slot manager (716) keeps its tables in LUT RAM with one read port, and block 6
(562) keeps the settings of four cameras in flip-flops with their read
multiplexer. The 360-pixel admission limit of the specification no longer has
a hardware cause.

sys_clk misses 167 MHz on both seeds, at 152.6 and 153.3 MHz. The worst paths
are the chunk reader's plan of a request (window size, last chunk and gone
chunk number in one cycle) and the block 6 refusal into the changed flag of the
settings exchange, both with about two thirds of the delay in routing, and
either can take another register stage. Behind them, in run 25, the
controller's write take reached the head enable of a camera's read side
through the word pop, also mostly routing. Taking the words of a burst from a registered copy of the take would
need a look-ahead take from the controller, which its user port does not have.
pix_clk passes 133 MHz with margin on both seeds since the capture FIFO
replaced `async_fifo`, whose write side (accept, pointer increment and free
count in one cycle) limited it before.

## Not checked

Only seeds 1 and 2 of the final netlist were run. Cross-domain paths are
reported by nextpnr but not constrained, and the crossings of this unit (write
FIFO pointers, the committed-record count, the settings exchange) have not
been added to the bounds of `scripts/check_cdc.py`. Hold time was not
checked. The unit has not been placed with the whole design.

## High-fanout nets

In the packed netlist of the whole design the unit's copy of `sys_rst`
(`gen_channel[0].u_channel.rst` there) reached 819 sinks. Most are the reset
inputs of block 6, whose settings, exchange registers and deepest levels take
116 flip-flops a camera, then the slot manager (130) and `sdram_ctrl` (126).
Out of context two more nets stood out: the pixel sides' resets, which
synthesis had merged into one flip-flop with 400 sinks for the four cameras,
and block 6's access camera with 166, which steers the read-back and check
multiplexers.

`sys_rst` of the unit is now eight equal copies, made in `rmc_top` next to
the unit's existing copy, so every block leaves reset in the same cycle as
before: block 6 by camera (four), the rest of block 6, the slot manager,
`sdram_ctrl`, and the writer, reader, read sides and arbiter together. Block 6
resets each camera's settings and exchange registers from that camera's copy.
The pixel side's reset register is kept, so the four stay apart, and block 6
holds three kept copies of the access camera, one for the checks, the counter
table and the slot read, and two for the read-back of its fields. The first
attempt kept only the new copy of the camera, and synthesis merged the
original into it, because it merges equal flip-flops unless every one of them
carries the attribute.

No reset was dropped. The resets of block 6 give the specified register
values, and the pixel side takes the settings word as it leaves reset, so
their reset value is seen. The slot manager's resets are slot states and
window counters. In `sdram_ctrl` the data and address output registers reach
the pins, which the SDRAM bench checks for unknown values after reset.

The capture bench (controller and part model) with a monitor of every output
of the unit, including the SDRAM pins, gave a trace of 217,731 `sys_clk`
cycles that is identical before (fb96d38) and after the change.

Largest fanouts in the packed netlist of the unit (`tests/unit/capture/ooc.sh`
synthesis, then `nextpnr-ecp5 --pack-only`), clocks left out:

| Net | Before, fb96d38 | After, 1f5c342 |
|---|---|---|
| `sys_rst` | 824 | 8 copies, 24 to 129 each |
| pixel side reset, four cameras | 400, one net | 100 each |
| block 6 access camera, bit 1 | 166 | 86, with 89 and 72 on the read-back copies |
| largest net of the unit | 824 | 149 (slot table read address, 148 before) |

Out of context, `tests/unit/capture/ooc.sh 1` and `tests/unit/capture/ooc.sh 2`,
and seeds 3 and 4 by the same nextpnr command on the same netlists (MHz):

| Netlist | sys_clk, seeds 1 / 2 / 3 / 4 | pix_clk, seeds 1 / 2 / 3 / 4 |
|---|---|---|
| before, fb96d38 | 152.58 / 153.28 / 148.26 / 156.47 | 158.38 / 160.41 / 160.15 / 157.88 |
| reset copies only, 723c34d | 153.26 / 157.18 / 144.80 / 154.13 | 166.64 / 163.93 / 162.23 / 154.32 |
| after, 1f5c342 | 141.64 / 150.99 / 151.95 / 146.13 | 156.15 / 158.55 / 151.56 / 165.26 |

sys_clk misses 167 MHz on every seed, before and after. The worst sys_clk
paths of the after runs are the ones already named above: the chunk reader's
plan of a request into the gone chunk number (seed 3), block 6's unit address
through the refusal into the changed flag (seed 4, 5.36 of 6.84 ns routing)
and, on seed 1, a channel's record count through the writer's camera choice
into the writer's state enable (5.27 of 7.06 ns routing). None of them passes
through a copy. The seeds spread by 8 to 12 MHz within each netlist. The mean
of the four seeds is 152.6 MHz before, 152.3 MHz with the reset copies and
147.7 MHz with the camera copies as well, which moved the placement but added
no logic to these paths.

The unit's synthesis went from 4,231 to 4,233 LUT4 and from 5,246 to 5,253
flip-flops, and `rmc_top` holds seven more reset copies for it.

In the whole design (`make synth`, then `nextpnr-ecp5 --pack-only` with the
board constraints, fb96d38 against 1f5c342) the nets of the unit above 150
sinks were the unit's reset copy (819), the merged pixel-side reset (400) and
both bits of the access camera (163 each). After the change the largest net
in the unit has 137 sinks, a read address of the slot manager's tables, which
the change did not touch. The unit table of `scripts/unit_table.py` counts
the unit at 5,874 LUT-equivalents and 4,710 flip-flops against 5,831 and
4,702 before. The whole design's cell counts are given in
`runs/ooc-eth_subsystem.md`.

Not run: the whole design was packed but not placed with the change. Hold
time and the cross-domain paths were not checked.

## Release 1.1: area register, read return register, start hold

Two `sys_clk` paths of the unit were the worst of a seed in the release run
of 17cbaa0 (Release 1.0 run record): on seed 2, the miss at 120.92 MHz, block
6's window area from `new_lines` through the multiplier into `new_area_held`
(3.46 ns of logic, 4.81 ns of routing, the multiplier 22 columns and 16 rows
from its registers), and on seeds 1 and 3 the SDRAM read-return flag
`rd_valid_q` into the chunk reader's `final_word` (5.26 and 5.45 ns of
routing). At f7af847 block 6 compares the product a cycle after it is taken,
so `new_area_held` drives one compare into `area_over` and can be placed
beside the multiplier, and the answer comes six cycles after the request
instead of five. The chunk reader registers `rd_valid` and `rd_data` in
`return_valid` and `return_data` before its fetch logic, so the route from the
controller ends at one flip-flop and a fetch takes one cycle more. 51be370
adds the SDRAM ready bit to the settings exchange and its hold of window
starts in the pixel sides. 033c395 forms the reader's last-word flag from a
down count of the words to go, after the whole-design run below.

`tests/unit/capture/ooc.sh 1 2 3` was run on 5e61333 (the capture RTL of
17cbaa0) and on 51be370, three seeds side by side from one synthesis each,
with `sys_clk` at 167 MHz and `pix_clk` at 133 MHz.

| Netlist | sys_clk, seeds 1 / 2 / 3 (MHz) | pix_clk, seeds 1 / 2 / 3 (MHz) | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|
| before, 5e61333 | 161.58 / 170.18 / 164.31 | 164.39 / 160.26 / 148.26 | 6,736 | 5,706 |
| after, 51be370 | 165.54 / 167.06 / 174.49 | 164.83 / 160.33 / 162.95 | 6,725 | 5,750 |
| down count of the fetch, 033c395 | 173.16 / 160.15 / 169.98 | 163.29 / 153.96 / 166.22 | 6,807 | 5,758 |

```
before, seed 1
ERROR: Max frequency for clock 'sys_clk': 161.58 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source u_writer.camera_TRELLIS_FF_Q_1.Q
Info:                          Sink u_sdram.u_io.gen_dq[4].u_oddr.D0_TRELLIS_FF_Q.M
Info: 1.29 ns logic, 4.89 ns routing
after, seed 1
ERROR: Max frequency for clock 'sys_clk': 165.54 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source u_slots.aged_age_TRELLIS_FF_Q_7.Q
Info:                          Sink u_slots.any_ready_TRELLIS_FF_Q.CE
Info: 1.50 ns logic, 4.54 ns routing
after, seed 2
Info: Max frequency for clock 'sys_clk': 167.06 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source u_regs.read_back_camera_TRELLIS_FF_Q.Q
Info:                          Sink u_regs.own_word_TRELLIS_FF_Q_13.DI
Info: 1.99 ns logic, 3.99 ns routing
after, seed 3
Info: Max frequency for clock 'sys_clk': 174.49 MHz (PASS at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source u_reader.next_fetch_TRELLIS_FF_Q_2.Q
Info:                          Sink u_reader.fetch_is_last_TRELLIS_FF_Q.M
Info: 2.00 ns logic, 3.73 ns routing
```

The worst `sys_clk` path before was the writer's camera through the write
word multiplexer into the SDRAM data register on all three seeds. After, it
is a different path on each seed, and none of them passes through the area
check or the read return. Out of context the unit's multiplier and
registers sit close together, so neither changed path was the worst one
before either, and these runs do not show the whole-design routes that
missed. The worst path of a seed is the only path that nextpnr reports, so
the delay of the two changed paths was not read out of these runs.

Seed 1 missed 167 MHz before (161.58 MHz) and at 51be370 (165.54 MHz), and
seed 2 misses at 033c395 (160.15 MHz) on the writer's camera into the SDRAM
data register, the path that was worst on every seed before. The seeds of one
netlist spread by 8 to 14 MHz, more than the changes move them. The placed
unit has 52 flip-flops more than before, 33 of them the read return register
and 9 the count of words to go. Hold time and the cross-domain paths were not
checked.

### Whole design, seed 2

`make synth` and `make pnr SEED=2` (heap placer, three threads, no
`--timing-allow-fail`, as in `make seeds`) were run once on 51be370 and once
on 033c395. Release 1.0 (17cbaa0) had missed `sys_clk` on this seed at
120.92 MHz on the area path.

| Clock, MHz | 17cbaa0 (release) | 51be370 | 033c395 |
|---|---|---|---|
| sys_clk (125) | 120.92, missed | 129.94 | 125.23 |
| pix_clk (100) | 117.04 | 112.13 | 96.83, missed |
| obj_clk (75) | 87.57 | 85.21 | 74.28, missed |
| cam_clk 0 to 3 (140) | 153.28, 172.47, 184.37, 179.66 | 176.40, 187.37, 176.74, 138.72 (missed) | 174.95, 143.88, 176.24, 198.57 |
| rgmii_rxc (125) | 203.50 | 183.49 | 201.94 |

```
51be370 seed 2, sys_clk
Info:   clk-to-q  0.40  0.40 Source u_capture.u_reader.return_valid_TRELLIS_FF_Q.Q
Info:                          Sink u_capture.u_reader.final_word_TRELLIS_FF_Q.DI
Info: 2.19 ns logic, 5.50 ns routing
033c395 seed 2, sys_clk
Info:   clk-to-q  0.40  0.40 Source u_capture.u_slots.stage_state_TRELLIS_FF_Q_1.Q
Info:                          Sink u_capture.u_slots.held_TRELLIS_FF_Q.CE
Info: 2.02 ns logic, 5.97 ns routing
033c395 seed 2, pix_clk and obj_clk
Info:   clk-to-q  0.40  0.40 Source gen_camera[1].u_segment.pending_TRELLIS_FF_Q_3.Q
Info:                          Sink gen_camera[1].u_segment.read_plane_TRELLIS_FF_Q.LSR
Info: 2.12 ns logic, 8.20 ns routing
Info:   clk-to-q  0.40  0.40 Source gen_camera[3].u_labeler.waiting_root[0]_TRELLIS_FF_Q.Q
Info:                          Sink gen_camera[3].u_labeler.acc_start_TRELLIS_FF_Q_5.CE
Info: 2.19 ns logic, 11.27 ns routing
```

The area path did not come up on either run. At 51be370 the worst `sys_clk`
path was the registered read return into `final_word`: the register sat at
(67,21), and the flag went through the enable into the `fetch_count + 2 ==
read_length` chain 17 columns away. 033c395 takes the flag out of that chain,
and the worst `sys_clk` path is then the slot manager's stage state into the
hold of a take, met by 0.23 MHz. On 033c395 seed 2 misses `pix_clk` and
`obj_clk` in segmentation and the labeler, on paths with 8.20 and 11.27 ns of
routing that this work did not touch, and on 51be370 it missed cam_clk 3 in a
camera link's reset into the deframer. Neither netlist meets every clock on
seed 2. Seeds 1, 3 and 4 of the whole design, and the timing summary and CDC
check of `make seeds`, were not run.

