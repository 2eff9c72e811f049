# First place and route of the spot-plane build

The whole design with the spot plane was placed for the first time, with the
release flow's heap placer (`--placer heap --placer-heap-cell-placement-timeout
0 --threads 3`, block RAM and multiplier sites from `flow/place_blocks.py`) and
without `--timing-allow-fail`. None of the runs below gave a routed design.

## Netlists

| Netlist | Commit | LUT4 | CCU2C | LUT RAM | FF | DP16KD | MULT18X18D | LUT-equivalents |
|---|---|---|---|---|---|---|---|---|
| release 1.0 (golden rebuild) | 17cbaa0 | 41,076 | 8,756 | 1,014 | 57,069 | 186 | 106 | 62,644 |
| r1, spot plane | ed2a6ce | 45,035 | 9,740 | 1,290 | 61,403 | 194 | 106 | 69,675 |
| r2, matcher tables back in block RAM | 08ad398 | 45,061 | 9,782 | 1,042 | 60,851 | 202 | 106 | 68,793 |

nextpnr packed r1 into 72,700 TRELLIS_COMB (86.9% of 83,640) and r2 into
71,344 (85.3%), against 65,069 (77.8%) for release 1.0.

## Runs

| Run | Netlist | Placer | Outcome |
|---|---|---|---|
| r1 seed 1 | r1 | heap | analytic placement 1,384 s (1,261 s of it strict legalisation), annealing 498 s; router1 had 41,664 overused wires left after 7,076 s, falling by about 500 a minute, when `make pnr` stopped it at its 9,000 s limit and wrote `unfinished` (status 124) |
| r1 seed 2 | r1 | heap | no progress after the analytic placer's first iteration (358 s) for over an hour; stopped |
| r1 static | r1 | static, `--threads 4`, as CI | strict legalisation of 84,202 cells not ended after 25 minutes; stopped |
| r2 seeds 1 and 2 | r2 | heap | stopped 9 to 13 minutes into the analytic placer, after the first analytic iteration (330 to 350 s), with no second one written |
| r2 seed 1, `--no-tmdriv --timing-allow-fail` | r2 | heap | the same |
| r2 seed 1 with the placer's own attempt limit (90,254,452 attempts a cell after the overflow), and seed 3 | r2 | heap | analytic placement 2,146 and 2,160 s (1,991 and 2,004 s of strict legalisation), then annealing, in which they were stopped by mistake after 45 minutes |
| r2 seed 4 | r2 | heap | analytic placement 1,396 s (1,280 s of strict legalisation), annealing 559 s; router1 had 46,415 overused wires after 4,000 s, still running when this record was written |

The pre-route estimates of r1 seed 1 were far below those of release 1.0
seed 1 (pix_clk 51.36 against 86.30 MHz, obj_clk 48.51 against 72.85,
sys_clk 76.22 against 123.05), and the placement is denser everywhere by
about a tenth, with no single hot spot (cells per 8 x 8 tile window). The
analytic placer's strict legalisation, 1,261 s of the 1,384 s on the seed
that placed, is where the time goes. r1 seed 2 did not leave it in over an
hour, and r2 seeds 1, 3 and 4 left it after 23 to 36 minutes.

## Cause

The spot plane adds about 1,900 LUT-equivalents a camera by the unit
syntheses (pixel path 624, segmentation 497, labeler 789, matcher 3), 7,031
for the device by whole synthesis, against the requirements' estimate of
about 3,000 LUTs. With it the device is at 85 to 87% of its logic cells. At
93% (`runs/pnr-r7-full.md`) neither placer gave a placement that routed in an
acceptable time either, while 77% routed in about 1,000 s.

Moving the matcher's job table and result buffer back into block RAM (r2)
took 248 LUT RAMs and 552 flip-flops off, since the device had 14 block RAMs
left, but only 1,356 packed cells.

## Not done

No run routed, so there are no timing figures of the spot-plane build, and
no placement picture, because `scripts/placement_png.py` reads a routed
netlist. CI's
build step, which uses the static placer, now records a stop at its limit as
an expected failure. The logic must shrink by several thousand LUT-equivalents
before the build can be closed.

## Later run: compares with a constant in LUTs

The netlist of b25b7d5 (synthesis with `-cmp2softlogic`, otherwise the RTL of
6fffe95) packs into 70,357 TRELLIS_COMB (84.1%) against 71,383 without the
option. Seed 1 was placed with the nextpnr-ecp5 command line of `make pnr`
(heap placer on 3 threads, block RAM sites of `flow/place_blocks.py`, no
`--timing-allow-fail`). The analytic placer took 2,012 s in 29 iterations and
annealing 764 s. The estimates before routing were still far from the
targets (pix_clk 63.03, obj_clk 66.24, sys_clk 95.55 MHz, cam_clk 122.96 to
159.41 MHz). Router1 came down from 298,861 arcs left at 61 s to 14,131 at
4,011 s, against 7,380 at 996 s for release 1.0 seed 1. It was stopped there
to give its core to the release run of 8da5bee, whose netlist is smaller
(68,054 TRELLIS_COMB, 81.4%).

```
Info:     480000 |   129362     346394 |  369   596 |     82554|       2.94    1252.12|
Info:     909000 |   332679     568750 |  555   445 |     14131|      10.83    4011.00|
```
