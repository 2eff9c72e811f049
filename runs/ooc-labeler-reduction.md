# Size of the labeler with the spot plane

Every figure below comes from `sh tests/unit/labeler/ooc.sh` with `OOC_RTL`
set to a copy of the row's RTL: Yosys `synth_ecp5 -nowidelut -cmp2softlogic`
of one camera's labeler, divider and joiner, and nextpnr-ecp5 `--85k --package
CABGA756 --speed 8 --out-of-context --placer static --freq 100` on seeds 1 to
3 side by side. The script now passes `-cmp2softlogic`, which the flow's
synthesis is to gain, places the third seed, and takes `OOC_RTL` and `OOC_OUT`
for the RTL and output folders, and the start is 6fffe95 built the same way. Rows marked
as synthesis only were not placed. LUT-equivalents count a CCU2C as two and a
LUT RAM as four, and TRELLIS_COMB is nextpnr's count of packed logic cells.
Fmax is obj_clk in MHz against 100 MHz.

## Where the cells go

Each row removes one part from 6fffe95, which breaks the unit, and gives what
the part costs (synthesis only, `synth_ecp5 -nowidelut`):

| Part removed | LUT4 | CCU2C | LUT RAM | LUT-eq. |
|---|---|---|---|---|
| the divider and everything that feeds only it | 286 | 115 | 51 | 720 |
| tests of the record behind, and the two ring copies they read | 213 | 50 | 24 | 409 |
| forwarding of comp, wrote and history into the sums | 343 | 1 | 0 | 345 |
| plane 4 row of the five ring copies | 135 | 0 | 34 | 271 |
| the drop, gap and change flags of the emission slot | 101 | 74 | 0 | 249 |
| register read-back | 158 | 21 | 8 | 232 |

These are the architecture's own costs. The sums forward three records
because the moment RAM is written a cycle after comp, the joiner forms the
tests of the record behind a cycle ahead so that a take costs no cycle, and
every one of its five ring reads needs a copy of its own with a second row for
plane 4, since 20 slots do not fit a 16-word LUT RAM. None of them can go
without changing when something happens.

## Changes

| RTL | LUT4 | CCU2C | LUT RAM | FF | EBR | LUT-eq. | TRELLIS_COMB | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|---|---|
| 6fffe95, without `-cmp2softlogic` | 4,232 | 577 | 179 | 3,712 | 21 | 6,102 | 6,810 | 102.63 | 100.73 | 101.40 |
| 6fffe95 | 4,190 | 547 | 179 | 3,712 | 21 | 6,000 | 6,676 | 98.48 | 104.32 | 103.18 |
| one next ring address per record (fb581c6) | 4,116 | 547 | 179 | 3,702 | 21 | 5,926 | 6,602 | 102.64 | 104.88 | 104.70 |
| line totals from the counts, closing line at the line end (31ae1a0) | 4,116 | 526 | 179 | 3,807 | 21 | 5,884 | 6,540 | 102.20 | 103.47 | 103.66 |

The labeler is 116 LUT-equivalents and 136 packed cells a camera smaller at
31ae1a0 out of context, and 231 LUT-equivalents by whole synthesis with the
flow as it stands (Whole design), with the same multipliers and block RAMs.
Out of context, as the flow will build it once it passes `-cmp2softlogic`,
that is short of the 250 aimed at. The first row reproduces the figures of
`runs/ooc-labeler-spot.md` for d0f371a exactly.

```
Info: Max frequency for clock 'obj_clk': 102.20 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'obj_clk': 103.47 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'obj_clk': 103.66 MHz (PASS at 100.00 MHz)
Info:         TRELLIS_COMB:    6540/  83640     7%
```

The three own and two other read addresses of the joiner's ring each had a
next-state choice of its own, although a record's slots are consecutive in its
plane's ring. Each record now forms one next address and its copies add their
offsets. Synthesis merges the plane bits of the copies, so these now drive up
to 176 sinks, and at 31ae1a0 seed 2 ends on the joiner's decision into
`own_address`. A
write of zero to register 0 stores only bit 0 as one instead of choosing
between 22 bits.

When a line closed, the joiner formed each plane's count less two with a
subtractor and whether it reached one, two and three runs with compares, for
five planes. The counts step by one, so the labeler keeps each count as it was
two steps back and a shift of ones per plane (105 flip-flops) and hands them
over, which takes off 20 CCU2C. The emission slot's reference line for the
marks was `line_y` for truncated records and `scan_at` for the scan. Since
`line_y` holds from the line end until the line closes, `scan_at` is now taken
at the line end and serves both, without the select.

## Whole design

`make synth BUILD=out` was run on copies of 6fffe95 and 31ae1a0 taken with
`git archive` (`BUILD_ID` 6fffe95a and 31ae1a08, so the first differs from the
commit's own in its last digit, which only the ID register sees), with the
flow of this branch, which does not yet pass `-cmp2softlogic`. By
`scripts/unit_table.py`, the four labelers and dividers:

| Commit | LUT4 | CCU2C | LUT RAM | FF | EBR | MULT | LUT-eq. |
|---|---|---|---|---|---|---|---|
| 6fffe95 | 16,808 | 2,556 | 680 | 14,540 | 84 | 8 | 24,640 |
| 31ae1a0 | 16,288 | 2,354 | 680 | 14,920 | 84 | 8 | 23,716 |

That is 231 LUT-equivalents a camera less. The flow's carry map builds the
compares of the line totals as CCU2C chains, which `-cmp2softlogic` keeps in
LUTs, so the saving is larger here than out of context. The design went from
68,817 to 67,979 LUT-equivalents, and the other units moved by 86
LUT-equivalents (94 LUT4 more, 4 CCU2C fewer), which is synthesis spread.
`nextpnr-ecp5 --pack-only` with `constraints/rmc_top.lpf` packs the whole
design into 70,494 TRELLIS_COMB (84%) at 31ae1a0 against 71,366 (85%) at
6fffe95, and 61,240 flip-flops against 60,860.

## Not kept

| RTL | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|---|---|---|
| 31ae1a0 and a flag for a plane count of 255 | 4,109 | 527 | 3,815 | 104.13 | 93.90 | 95.42 | joiner decision into `own_address`; `comp_label` |
| and the run on the sums' x side when comp is the root | 3,994 | 527 | 3,816 | 100.45 | 93.41 | 95.30 | survivor test into the reset of `comp_age` |
| and one count of line ends for the three marks' lifetimes | 4,027 | 513 | 3,832 | 96.06 | 93.89 | 100.81 | as above |
| 31ae1a0 and that count and the 255 flag | 4,114 | 512 | 3,831 | 99.40 | 96.73 | 95.90 | joiner decision; `ram_age` into the merge table data |
| 6fffe95 with the moment RAM written at the execute edge and history dropped (not functional) | 4,108 | 535 | 3,497 | 96.67 | 96.86 | 98.61 | into the moment RAM address and data |

The third passed the unit bench and the port trace comparison below, and the
other three were timed only. All four missed 100 MHz on one or more seeds, on
paths that they did not change. The last, which leaves out the restart writes of truncated roots and
was built to time only, shows that removing the history record costs the
execute stage the RAM's write setup. Its restart writes would also need a
180-bit select in front of the RAM. Three more were built and measured by
synthesis only: the free label count kept as a counter (8 LUT4 more), the
height of a completed record from the incrementer of `line_y + 1` (2 more), and
the ring address copies kept apart with `keep` (4,216 LUT4).

## Synthesis spread

The same logic can synthesize to counts 40 LUT4 apart, because ABC9 maps for
depth first. Writing `slot_of` at 31ae1a0 without its offset argument, which
was always zero, gave 4,157 LUT4 against 4,116. A change of fewer than about
40 LUT4 therefore cannot be told from the spread by one synthesis, and the
whole design will not show exactly the 116 LUT-equivalents a camera.

## Checks

`python3 tests/unit/labeler/same_trace.py 6fffe95` builds the bench from that
commit's RTL and from the working tree, runs every case on both with the port
trace of `tb_labeler` on, and fails a case on the first cycle where any output
port differs. It passed 37 of 37 at fb581c6 and at 31ae1a0. On a copy with the
find queue cut from six places to five, which the unit bench's own checks pass
(37 passed), it failed 28 of 37.

The replaced terms are compared with the terms they replace on every cycle in
simulation (`copies_differ`): the shifted ones against the counts, the count
two steps back against the count less two, and `scan_at` against `line_y` for
truncated records and against its value at the rotation for the scan. Each
check stopped the bench on a planted fault (the third flag shifted from the
first, the count two steps back taken from the count, `scan_at` one line high),
on `chains` or `plane_change`. These copies were not committed.

At 31ae1a0, in the working tree of that commit:

| Command | Result |
|---|---|
| `make -C tests/unit/labeler sim test` | 37 passed, 0 failed; its three planted copies caught, 3 passed, 0 failed |
| `python3 tests/unit/labeler/same_trace.py 6fffe95` | 37 passed, 0 failed |
| `python3 -m pytest -q tests/test_planted.py -k "P6 or P7"` | 2 passed, in 276 s; their anchor lines are unchanged |
| `make lint BUILD=build` | passed |
| `python3 -m pytest -q tests -k "labeler or merge or spot_tracked or rate or dr5 or up2_switch" -n 4 --dist loadgroup` | 43 passed in 305 s, with the top-level cases `dr5_crc_in_mark`, `dr5_run_overflow`, `dr8_large_merge`, `dr9_rated_speed`, `spot_tracked` and `up2_switch_in_mark` and the labeler bench |

## Not checked

The whole design was synthesized and packed with this labeler but not placed
or routed.
Hold time was not examined and only seeds 1 to 3 were placed; seed 1 meets
100 MHz by 2.2%. The simulation checks run under Verilator only. A bench input
in which every line has the same y (not committed) gave, at 6fffe95 and at the
changed RTL alike, an object flagged by a dropped and a gap line about 4,090
line ends earlier that the model leaves unflagged. The chain never repeats a
line number, so this was not pursued. No bench case runs 4,096 line ends past
a dropped, gap or change line, so the end of a mark's lifetime is not
exercised by the bench, before or after these changes.
