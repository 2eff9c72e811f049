# Out-of-context timing of the labeler and matcher with the spot plane

The labeler of one camera and the matcher were built alone, each at obj_clk
plus a third (100 MHz), before and after the fifth plane, with
`sh tests/unit/labeler/ooc.sh` and `sh tests/unit/matcher/ooc.sh`
(Yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5 `--85k --package CABGA756
--speed 8 --out-of-context --placer static --freq 100`). Both scripts place
seeds 1 and 2, and seed 3 was placed by hand on the same netlist with the
same options. The machine was shared with other runs, which changes the run
time but not the result of a seed.

## Results

| Labeler RTL | Seed 1 | Seed 2 | Seed 3 | LUT4 | CCU2C | LUT RAM | FF | EBR |
|---|---|---|---|---|---|---|---|---|
| four planes, release 1.0 (978c566) | 101.92 MHz | 93.30 MHz | 96.26 MHz | 3,655 | 539 | 145 | 3,537 | 20 |
| five planes (01956bb) | 104.64 MHz | 95.97 MHz | 96.91 MHz | 4,076 | 569 | 179 | 3,706 | 21 |
| free-list pop, found label and survivor test (not committed) | 103.40 MHz | 98.55 MHz | 101.66 MHz | 4,158 | 577 | 179 | 3,712 | 21 |
| and the one-hot head and forwarding matches (not committed) | 101.41 MHz | 105.31 MHz | 96.67 MHz | 4,227 | 577 | 179 | 3,712 | 21 |
| and the merge table address and data (d0f371a) | 102.63 MHz | 100.73 MHz | 101.40 MHz | 4,232 | 577 | 179 | 3,712 | 21 |

| Matcher RTL | Seed 1 | Seed 2 | Seed 3 | LUT4 | CCU2C | LUT RAM | FF | EBR |
|---|---|---|---|---|---|---|---|---|
| release 1.0 (978c566) | 140.63 MHz | 138.75 MHz | 128.42 MHz | 1,443 | 368 | 64 | 1,828 | 3 |
| flag test of bits 14 to 10 (f9b679e) | 139.28 MHz | 133.19 MHz | 138.83 MHz | 1,446 | 368 | 64 | 1,828 | 3 |

The cell counts are those of the whole unit as the top-level flow builds it
(`stat.txt`). The last labeler row passes on all three seeds:

```
Info: Max frequency for clock 'obj_clk': 102.63 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'obj_clk': 100.73 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'obj_clk': 101.40 MHz (PASS at 100.00 MHz)
```

## Worst paths

The labeler of release 1.0 already missed 100 MHz on seeds 2 and 3. Its worst
path on seeds 1 and 2 (9.81 and 10.72 ns) ran from `waiting_read` through the
choice of the head place of the find queue, `walking` and `pop` into the
free list's read address. On seed 3 (10.39 ns) it was the joiner's decision
loop. The fifth plane left these paths alone, and its three seeds missed on
other ones: the found label through two snoops in a row into the root-test
read address (seed 1, 9.56 ns), the survivor test of a merge into the write
data of the merge table (seed 2, 10.42 ns, 2.55 ns logic and 7.87 ns
routing), and the head place again, into the enable of the deferred sums
(seed 3, 10.32 ns).

Each of these paths was shortened without a change of behaviour:

- `free_pop` and `fresh_step` are formed without `pop`. A new label never
  walks or waits while a label is available, so the root test of the head
  does not decide them.
- the head place of the find queue is chosen by a one-hot copy of
  `waiting_read` in an and-or. The choice by compares had become a chain of
  six levels.
- `found_a2` and the forwarding matches of the issue stage compare both the
  label and the survivor of the merge on the bus, and then pick, instead of
  comparing the snooped label.
- the survivor test is one compare of `{age, ~label}`, and the merge table's
  address and data are chosen by it in the last level before the RAM.

Every rewritten term is compared with the term it replaces on every cycle of
the unit bench (`copies_differ` in `labeler.sv`), and the check was seen to
fail on a copy with `!flush2` left out of `free_pop`. The unit bench gave 36
passed, 0 failed, with every line length as before.

After the changes the worst paths lie in the joiner. On seeds 1 and 3 (9.74
and 9.86 ns) they run from the per-plane in-flight counts through the
five-way choice of the plane to fetch into `fetch_pointer`, and on seed 2
(9.93 ns) through the decision loop into `head_before`. Both are wider with
five planes, and routing is about 73% of each:

```
Info: 2.60 ns logic, 7.15 ns routing
Info: 2.73 ns logic, 7.19 ns routing
Info: 2.65 ns logic, 7.21 ns routing
```

The matcher met every seed with 28% or more to spare, and the flag test
of bits 14 to 10 adds three LUT4.

## Cost of the plane

The fifth plane costs the labeler 421 LUT4, 30 CCU2C, 34 LUT RAMs, 169
flip-flops and one EBR (01956bb against 978c566), 617 LUT-equivalents with a
CCU2C as two and a LUT RAM as four. The joiner carries 377 of the LUT4, all
of the LUT RAM and 122 of the flip-flops in the synthesis with the hierarchy
kept. Its prefetch ring grows from 16 to 20 slots, so each of its five copies
needs two LUT RAM rows and a choice between them, and every per-plane choice
of the joiner becomes five-way with a three-bit index. The line store grows
from 2,048 to 2,560 words, 5 EBR instead of 4. The timing changes above add
156 LUT4, 8 CCU2C and 6 flip-flops more. The divider queue keeps its 4 EBR,
as its wide fields with the plane change bit are 144 bits.

## Not checked

The labeler and matcher were not placed within the whole design with the
fifth plane, because the pixel path and segmentation of the other branches
are not merged here. Only three seeds were placed, and the margin of the
labeler is below 3% on each.
