# CI time

`.ci/run` on a clean clone with an empty HOME took 50 min 8 s at 0e0fb21 and
46 min 51 s at 5f0118e, against the twenty minutes aimed at. Every test but
the build runs beside the build on six workers and ends well before it, so
the time is that of the build chain: synthesis, place and route of seed 1, and
packing, one after the other in one worker.

## Split

| Step | Time | Source |
|---|---|---|
| synthesis (`make synth`) | 559 s | `build/synth/yosys.log` at 62b4139, machine loaded by other runs |
| heap placement | 516 s | run `t1` of 5f0118e (`runs/pnr-r9-full.md`) |
| annealing refinement | 513 s | same |
| router1 | 1,119 s | same |
| packing | under 1 min | same |

A profile of the same synthesis (`yosys -d -t`, 745 s on a busier machine) put
169 s in `memory_libmap`, 90 s in 48 calls of `opt_clean`, 79 s in 62 calls of
`opt_expr` and 47 s in ABC. `memory_libmap` spends a third to one second on
each of about 500 memories, because every flip-flop it extracts from a read
port works on the whole flattened design.

## Attempts

All three placement runs used the netlist of 62b4139, seed 1, side by side
with the four heap runs of the same netlist and the unit runs of other work,
with a load average of 30 to 40 on 15 cores. The times are only comparable to
each other.

| Run | Placer | Placement | Router1 | Total | Worst clocks |
|---|---|---|---|---|---|
| `seed1` | heap, as `make pnr` | about 3,300 s (SA 1,243 s) | 1,548 s | 4,886 s | pix_clk 94.48, sys_clk 116.90 MHz |
| `pr1` | heap, `--parallel-refine --threads 4` | refinement 1,185 s | 1,143 s | 3,021 s | |
| `st1` | static, `--threads 4` | 1,233 s (SA 512 s) | 982 s | 2,215 s | cam_clk 3 at 125.03, pix_clk 93.03, sys_clk 119.86 MHz |

The parallel refinement took as long as the annealing it replaces, and the
heap run with four threads finished in 62% of the time of the single-threaded
one, so most of its gain came from the threads in the heap placer itself. The static
placer left a better start for the annealing (635,893 against 667,862 of
placed wirelength), and finished in 45% of the single-threaded heap run's
time and 73% of the threaded one's. Its
timing was worse: one of camera 3's lane pass flags was legalised 80 rows
away from its link, which the link now avoids by forming the flag without a
clock enable.

CI therefore places with `--placer static --threads 4` (`PLACER` in the
Makefile, set by `tests/test_build.py`), and the release runs keep the heap
placer. CI still synthesizes, places, routes and packs the whole design and
fails if place and route outlasts its limit. Its timing figures are not
release figures.

Not attempted: synthesizing the memories before the design is flattened,
which would change the netlist that every other run uses, and a
faster router, because router2 did not converge on this design
(`runs/pnr-r8-full.md`).

## Clean clone with the static placer

`.ci/run` on a clean clone of f6a9e43 with an empty HOME, while the eight
heap runs of `r12` and `r13` (three threads each) and other runs shared the
machine (load average 13 to 22 on 15 cores):

| Step | Time |
|---|---|
| setup, from the start of `.ci/run` to the start of synthesis | under 1 min |
| synthesis | about 9 min (the build identifier was written 585 s after the start) |
| place and route, static placer, four threads | 3,046 s (router1 1,961 s) |
| packing | 10 s |
| whole run | 61 min 56 s, `335 passed, 0 failed` (4 long cases skipped) |

The routed image of that run reached sys_clk 120.12 MHz and every other clock
(CI places with `--timing-allow-fail`). On this loaded machine the run says
little about the time on a quiet one; the placement share fell from about
2,000 of 3,300 s (heap, `t1` of 5f0118e) to about 1,080 of 3,046 s, and
router1 took half again as long as on a quiet machine.

## Clean clone of 818c058

`.ci/run` on a clean clone of 818c058 with an empty HOME, beside the last two
chains and the test suite of the release run of 99a9899 (`runs/release-1.0.md`):

| Step | Time |
|---|---|
| synthesis | the build identifier was written 621 s after the start |
| place and route, static placer, four threads | about 3,120 s (annealing 768 s, router1 1,797 s) |
| whole run | 62 min 34 s, `347 passed, 0 failed` (4 long cases skipped) |

The build chain still sets the time, and router1 again took most of it.

## Clean clone of ef55888

`.ci/run` on a clean clone of ef55888 (the RTL with the `pix_clk` reset
copies and the lane scan change) with an empty HOME and a `PATH` of
`/usr/local/bin:/usr/bin:/bin` only, alone on the machine:

| Step | Time |
|---|---|
| synthesis | the build identifier was written 501 s after the start |
| place and route, static placer, four threads | router1 1,232 s |
| whole run | 45 min 17 s, `352 passed, 0 failed` (4 long cases skipped) |

Its placement is CI's, with `--timing-allow-fail`, and its figures are not
release figures (obj_clk 73.86 MHz on that static placement, the other
clocks above their targets).

## Clean clone of d1a275d

`.ci/run` on a clean clone of d1a275d (the RTL of the release, 17cbaa0) with
an empty HOME and a `PATH` of `/usr/local/bin:/usr/bin:/bin` only, alone on
the machine, from 17:45:51 UTC:

| Step | Time |
|---|---|
| synthesis | the build identifier was written about 5 min after the start |
| place and route, static placer, four threads | about 24.5 min to the routed image (router1 776 s) |
| whole run | 29 min 45 s, `352 passed, 0 failed` (4 long cases skipped) |

Router1 took 776 s against 1,232 s at ef55888, which had the same RTL; the
cause was not looked into. This placement is CI's, with
`--timing-allow-fail`: every clock met its target on it (sys_clk 138.64,
pix_clk 106.76, obj_clk 86.88 MHz), but its figures are not release figures.

## Clean clone of fed5f9b, with the spot plane

`.ci/run` on a clean clone of fed5f9b with an empty HOME and a `PATH` of
`/usr/local/bin:/usr/bin:/bin` only, from 23:21:35 UTC, beside two place and
route runs of the same design and a test run of another checkout:

| Step | Time |
|---|---|
| synthesis | the build identifier was written about 7 min after the start |
| place and route, static placer, four threads | in strict legalisation of 83,929 cells from about 23:36 until the 75-minute limit stopped it, an expected failure |
| whole run | 82 min 42 s, `459 passed, 0 failed` (2 xfailed: the build step and `spot_pix_reset`, 4 long cases skipped) |

The run took the full limit of the build step, so CI's time is set by that
limit while the spot build does not place. Later commits take
`spot_pix_reset` off the expected failures; on the final commit the
top-level cases, the spot checks, the model tests, the testbench model
bench, the flash image tests, the place-blocks test and lint gave 353
passed, 0 failed, 4 skipped.

## Clean clone of 2a237c7, the spot build at 81% of the logic cells

`.ci/run` on a clean clone of 2a237c7 with an empty HOME and a `PATH` of
`/usr/local/bin:/usr/bin:/bin` only, from 06:16:23 to 07:28:15 UTC, beside
four heap placements of the same design. Its `flow/place_blocks.py` still
held the fill engine in a region, which later commits took out; the static
placer of the build step placed with it.

| Step | Time |
|---|---|
| place and route, static placer, four threads, `--timing-allow-fail` | placed and routed (router1 3,002 s) and packed within the limit; `obj_clk` 67.87 MHz, `pix_clk` 106.96, `sys_clk` 134.16, which are not release figures |
| whole run | 71 min 52 s, `485 passed, 0 failed` (4 long cases skipped, no expected failure) |

The build step no longer reaches its limit, and it sets CI's time at about
70 minutes against the twenty-minute aim.
