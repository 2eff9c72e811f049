# Layout of fab96b8

fab96b8 holds the RTL of f2eb2a6 (the six mends of faults seen at the pins
of `rmc_top`, the labeler's timing change and the four flip-flop fixes of
`runs/pnr-f2eb2a6.md`) with one synthesis change and two RTL changes. The
layout was made from a clean clone of fab96b8 (build identifier
`fab96b8c`) with `make seeds`, the heap placer, `--threads 3`, no
`--timing-allow-fail` and the 14,400 s limit a seed.

## Cause and fix of the far flip-flops

An ECP5 logic tile has one LSR net for its eight flip-flops, and nextpnr
accepts a flip-flop in a tile only when its LSR net (or the absence of one)
matches every other flip-flop there. Synthesis turns any logic that forces a
register to a constant into a synchronous set/reset, so the netlist of
8f54e88 had 850 distinct LSR nets, 459 of them driving fewer than eight
flip-flops. Such a group can be placed only in a tile with no other
flip-flop, and at 74% flip-flop use the nearest one was often far from the
group's logic. Two of the three misses of f2eb2a6 were of this kind: the
spot fill engine's `remainder` bits, each on an LSR net of its own, and six
bits of the transmitter's `bus_header` on one net.

A first synthesis of 8f54e88 that moved every set/reset net driven by logic
rather than by a flip-flop (7,600 flip-flops) had 50,495 LUT4 against
44,584 and 240 LSR nets. That cost was too high at this fill, so only the
groups smaller than a tile are moved.

`flow/small_srst.tcl` now runs between `map_gates` and `map_ffs` of
`synth_ecp5` and moves every synchronous set/reset net that drives fewer
than eight flip-flops into their data inputs (`dffunmap -srst-only`). The
reset copies and the larger groups stay on LSR.

| Synthesis | 8f54e88 | fab96b8 |
|---|---|---|
| LUT4 | 44,584 | 45,035 |
| CCU2C | 9,273 | 9,263 |
| TRELLIS_FF | 61,575 | 61,561 |
| distinct LSR nets | 850 | 402 |
| LSR nets below eight flip-flops | 459 | 15 |
| flip-flops moved to data inputs | | 1,318 on 975 nets |

The step counts the groups before `map_ffs`, and 15 small nets remain in
the mapped netlist (the transmitter's `bus_header` keeps one net of six
flip-flops). How they are formed was not traced.

The third miss of f2eb2a6, result_stream's `trig_step` of web 0 placed 62
tiles from one of its two cameras, has no LSR. Each camera now has its own
kept copy of the step flag (9f01e1c), with a simulation check that the two
copies of a web agree. Capture's out-of-context figure, lowered by the
`take_done` copy of 10b4f91, is restored by 815b8e2
(`runs/ooc-capture-restore.md`).

## Runs before the layout

| Run | Commit | Result |
|---|---|---|
| `tests/test_small_srst.py` | 7b1e8d1 | 3 passed; with the threshold at 0 the four-flip-flop group stayed on LSR and failed, at 32 the group of sixteen moved and failed |
| Ethernet subsystem `ooc.sh`, `sys_clk` 167 MHz | 8f54e88 | 174.86, 172.44 MHz on seeds 1 and 2 |
| the same | 9f01e1c | 174.31, 179.86 MHz; `pix_clk`, `obj_clk` and RGMII receive met |
| Ethernet bench | 9f01e1c | 117 passed; with a step copy planted on the wrong web the copy check failed the bench |
| top-level `start_state` (6) and seven loss and smoke cases | 9f01e1c | passed, after the copy check was armed from the second edge (a first form failed `test_random_start_state` on seeds 1 to 3 at the first edge) |
| capture `ooc.sh`, `sys_clk` 167 MHz | 8f54e88 | 162.31 (FAIL), 172.68, 152.77 (FAIL), 179.24 MHz on seeds 1 to 4 |
| the same | 815b8e2 | 173.82, 168.92, 173.31, 177.87 MHz; `pix_clk` 154.08 to 161.50, met |
| capture benches, lint, four capture and smoke top-level cases | 815b8e2 | passed |

## Sign-off on the clean clone

| Run | Result |
|---|---|
| synthesis | 45,035 LUT4, 9,263 CCU2C, 1,111 TRELLIS_DPR16X4, 61,561 TRELLIS_FF, 202 DP16KD, 106 MULT18X18D; 10 minutes |
| `make fourstate` | passed: 22,743 samples to 25.38 us, 0 unknown pin values, every reset ended |
| `make smoke` | passed: netlist testbench built in 865 s; `netlist_smoke` (241 s), `cap_readback` (200 s), `flash_upgrade` (2,368 s) and `spot_tracked` (281 s) equal to the model; with `u_eth.u_rx.crc_next_LUT4_Z` inverted the comparison fails, as it must |
| `make coverage` | passed: 45 cases, line coverage 95.15% (5,060 of 5,318 lines) against 90%; files below 90%: `reg_bridge.sv` 82.5%, `link_receiver.sv` 89.7%, `link_deframer.sv` 74.1%, `link_relock.sv` 77.6%, `eth_rgmii_rx.sv` 78.4%, `regbus_engine.sv` 88.8%, `capture_writer.sv` 82.3% |

The three runs above ran at `nice -n 10` beside the seeds from 07:49 UTC.

## Seeds

`make seeds` from 07:49 UTC. Figures in MHz from the logs, hold from the
timing summary.

| | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| cam_clk 0 to 3 | 140 | 178.95, 162.58, 180.77, 186.08 | 166.22, 177.78, 171.00, 190.99 | 175.87, 170.33, 180.80, 184.95 | 186.43, 174.76, 170.88, 173.28 |
| `obj_clk` | 75 | 84.46 | 83.47 | 81.49 | 82.73 |
| `pix_clk` | 100 | 111.01 | 99.56 (FAIL) | 107.05 | 113.31 |
| RGMII receive | 125 | 187.69 | 203.67 | 192.16 | 199.80 |
| `sys_clk` | 125 | 140.63 | 131.10 | 127.47 | 144.20 |
| hold | 0 | met | met | met | met |
| placement, annealing, router1 s | | 2,601, 669, 3,453 | 2,306, 483, 3,248 | 2,407, 693, 3,359 | 1,899, 664, 3,215 |

```
timing: runs that met every check: seed1, seed3, seed4; runs that missed: seed2; runs that did not finish: none
timing: PASS, the committed run seed1 and 2 of the other 3 met every check
cdc: runs that passed: seed1, seed2, seed3, seed4; runs that failed: none; runs that did not finish: none
cdc: PASS, every finished run passed, the committed run seed1 and 3 of the other 3
```

The timing summary and the CDC check passed. The longest `sys_clk` to
`pix_clk` crossing was 4.61 to 5.10 ns against its 8.00 ns bound. Every
seed finished; analytic placement took 32 to 43 minutes against 49 to 81 for
f2eb2a6, and routing 54 to 58 minutes against 98 to 130 (seed 4 of f2eb2a6 did not
finish in 150).

Seed 2 missed `pix_clk` by 0.44% on camera 0's shading register write
(`reg_state` through the table address into the table `pointer`), eleven
LUT levels within eight tiles, 2.38 ns logic and 7.67 ns routing. No
flip-flop on it is placed far. The worst paths of seed 1 are segmentation
0's `end_count` (`pix_clk`, 2.02 ns logic, 6.99 ns routing), the slot
manager's `any_free` (`sys_clk`, 1.65 and 5.46 ns) and camera 3's run FIFO
block RAM output (`obj_clk`, 5.88 and 5.96 ns).

Packed, the design uses 70,528 of 83,640 logic cells (84%), 61,561
flip-flops (73%), 202 of 208 block RAMs and 106 multipliers. Seeds 1, 3 and
4 packed into bitstreams. The placement of seed 1 is in
`pnr-fab96b8-placement-seed1.png`.

## Test suite

`python -m pytest -q -n 4 --dist loadgroup tests --ignore=tests/test_build.py`
on the RTL of fab96b8 (checkout of main with document changes only) from
08:44 UTC beside the routing: 505 passed, 4 skipped (the long cases), in
3,651 s. The build step, `tests/test_build.py`, was then run on its own
from 09:52 UTC: synthesis passed, and its static place and route of seed 1
was stopped at the step's 4,500 s limit with 900 arcs left after 3,434 s of
routing, which the suite counts as an expected failure (1 passed, 1
xfailed, 5,112 s).

```
Info:     828000 |   286402     532341 |  210   696 |       900|       5.51    3433.74|
```
