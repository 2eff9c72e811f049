# Release 1.0

Release 1.0 is commit 17cbaa0 (`17cbaa0f2fccf08eca53a884ac9101553ff684ea`).
Its build identifier, the USERCODE of every image packed from it, is
`17cbaa0f`. The fifth `make -k release` run, on a clean clone of that commit,
passed in one go and is recorded first. The four runs before it did not pass
and are recorded after it, in the order they were made.

## Fifth run, 17cbaa0: the release run

`make -k release` ran from 16:03 UTC to 17:44 UTC (101 minutes) on a clean
clone of 17cbaa0, with `build/` linked to an empty folder and the project's
Python environment on the path, alone on the machine. Against the fourth
run (035ffb6) its only RTL change is the camera link's lane scan, which
loads each target from a register (`best_mid`, c7ea419); the other
commits between change the unit bench of the camera link and documents.
Every target passed and `make -k release` returned 0. The summary
(`build/release/summary.md`) with figures from each log:

| Target | Result | Started (UTC) | Minutes |
|---|---|---|---|
| lint | passed | 16:03:28 | 0.2 |
| synth | passed, 41,076 LUT4, 8,756 CCU2C, 1,014 TRELLIS_DPR16X4, 57,069 TRELLIS_FF, 186 DP16KD, 106 MULT18X18D | 16:03:38 | 6.4 |
| fourstate | passed, 22,743 samples to 25.38 us, 0 unknown pin values, every reset ended | 16:10:04 | 0.7 |
| model | passed, 8 passed, 0 failed: regbus 2,168,477 states (95 s), slots 1,382,296 states (36 s), the four mutants caught | 16:10:04 | 2.6 |
| smoke | passed: netlist testbench built in 600 s, `netlist_smoke` (134 s) and `cap_readback` equal to the model on the netlist, and with `u_eth.u_rx.crc_next_LUT4_Z` inverted the comparison fails, as it must (208 s) | 16:10:04 | 13.5 |
| capture-rate | passed, readout 111.3 and 111.5 MB/s at the wire, SDRAM 276.5 MB/s, 0.553 of the run and 0.895 in the busiest 10 us, longest refresh interval 7.680 us, no line dropped, every line and chunk equal to the model; the same figures as the first and fourth runs | 16:10:04 | 20.5 |
| coverage | passed, 94.88% (4,693 of 4,946 lines with points) over the 30 short cases, `mdio_phy` and `r2_1_stripe_truncation`; nothing excluded | 16:10:04 | 34.4 |
| seeds | passed: seeds 1, 3 and 4 meet every clock, seed 2 misses sys_clk (below); `check_cdc.py` passed on all four | 16:10:04 | 47.0 |
| flash-image | passed, seed 1 packed uncompressed (2,358,873 bytes, USERCODE 0x17cbaa0f) into the 8 MiB image, `flash image matches the layout` | 16:57:02 | 0.0 |
| check-pins | passed, 130 port bits placed, banks and I/O standards match the plan | 16:57:04 | 0.0 |
| rate-lowest | passed, 1,030 lines/s, two 40-line repeats: 97 lines of each camera passed, none lost, 8 result latencies 912.182 to 914.364 us, 27 comparisons equal, Verilator 2,876 s | 16:10:04 | 48.9 |
| long | passed, 4 of 4 (`dr8_origin_step`, `r2_1_stripe_truncation`, `cap_read_timeout`, `mdio_phy`), every output equal to the model, 4,141 s four at a time | 16:10:04 | 69.0 |
| rate-full | passed, four cameras at 150,000 lines/s with 1,024-pixel lines over three 6,300-line repeats: 18,900 lines triggered each camera, 18,897 expected and passed, none lost; 12 result latencies after the last mark, 10.468 to 15.386 us; pixel path 76.8% busy, longest line 512 `pix_clk` cycles; capture written and read throughout, 6,144 chunk frames read, no line dropped, deepest write FIFO level 1,144 to 1,152 bytes (start-up backlog); SDRAM busiest 10 us 0.898, longest refresh interval 7.680 us; 28 comparisons equal; model 127 s, Verilator 4,165 s | 16:10:04 | 72.8 |
| ci | passed, 352 passed, 0 failed, 4 skipped (the long cases, which `long` ran) in 1,270 s | 17:22:53 | 21.2 |

The chains ran side by side on the machine's 15 cores. The run took 101
minutes against 150 for the fourth run, mostly in the long cases, the rate
runs and the seeds; the cause of the difference was not looked into.

### Timing, four seeds

`make seeds` with the heap placer and no `--timing-allow-fail`:

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| cam_clk 0 | 140 | 165.65 | 153.28 | 180.34 | 180.21 |
| cam_clk 1 | 140 | 160.03 | 172.47 | 202.59 | 183.72 |
| cam_clk 2 | 140 | 174.92 | 184.37 | 171.59 | 160.75 |
| cam_clk 3 | 140 | 175.44 | 179.66 | 161.32 | 178.22 |
| obj_clk | 75 | 86.36 | 87.57 | 87.50 | 87.84 |
| pix_clk | 100 | 117.73 | 117.04 | 111.62 | 105.84 |
| rgmii_rxc | 125 | 190.66 | 203.50 | 194.36 | 203.38 |
| sys_clk | 125 | 134.08 | 120.92, missed | 130.86 | 133.14 |
| hold violations within a clock | 0 | 0 reported | 0 reported | 0 reported | 0 reported |
| annealing, router1 s | | 511, 1003 | 408, 925 | 514, 1010 | 594, 1059 |

`scripts/timing_summary.py --committed seed1` ended with `timing: PASS, the
committed run seed1 and 2 of the other 3 met every check`. This is the rule
of the requirements: every clock on the committed seed and on one other.
Utilization is the same on every seed: 65,069 TRELLIS_COMB (77%), 57,069
TRELLIS_FF (68%), 1,014 TRELLIS_RAMW (9%), 186 DP16KD (89%) and 106
MULT18X18D (67%). No router stalled; router1 took 925 to 1,059 s, against
1,467 to 1,582 s in the fourth run.

Least margin on the committed seed 1: sys_clk 134.08 MHz (7%), cam_clk 1
160.03 MHz (14%), obj_clk 86.36 MHz (15%) and pix_clk 117.73 MHz (18%).

`scripts/check_cdc.py` passed on all four logs. Longest routed path of each
pair over the four seeds, ns:

| Pair | Bound | Longest |
|---|---|---|
| cam_clk[i] to pix_clk | 7.14 | 3.82 |
| pix_clk to cam_clk[i] | 7.14 | 2.29 |
| eth_rx_clk to sys_clk | 8.00 | 1.16 |
| sys_clk to eth_rx_clk | 8.00 | 1.92 |
| obj_clk to pix_clk | 10.00 | 1.42 |
| pix_clk to obj_clk | 10.00 | 1.82 |
| obj_clk to sys_clk | 8.00 | 3.02 |
| sys_clk to obj_clk | 8.00 | 5.25 |
| pix_clk to sys_clk | 8.00 | 2.73 |
| sys_clk to pix_clk | 8.00 | 6.46 |

Hold between clocks and at the pins is not analysed by nextpnr and is listed
as unchecked by the timing summary (`runs/hold-check.md`).

The lane scan path that missed cam_clk 2 on seed 1 of the fourth run
(`best_start` through the carry chain into `target`) is gone: the worst
path of a camera is now into `best_mid` from the run length (1.76 to 2.11 ns
of logic, 3.45 to 4.22 ns of routing) on eight of the sixteen camera clocks,
and the lowest cam_clk over the four seeds rose from 136.80 to 153.28 MHz.
The worst sys_clk paths:

- seed 2, the miss: capture's block 6 settings check, from `new_lines` in
  `u_capture.u_regs` through the unregistered multiplier that forms the
  window area into `new_area_held`, 3.46 ns of logic (3.07 ns in the
  MULT18X18D) and 4.81 ns of routing, the multiplier placed at (96,34) and
  its registers at (74,50). Capture's multiplier has no fixed site.
- seeds 1 and 3: the SDRAM read-return flag `rd_valid_q` into the capture
  reader's `final_word`, 2.19 ns of logic and 5.26 and 5.45 ns of routing,
  the same path as on seeds 3 and 4 of the fourth run.
- seed 4: the flash engine's page RAM read into `page_data`, 4.44 ns of
  logic and 3.07 ns of routing, an unregistered block RAM read.

The placement of seed 1 is drawn in
`runs/release-1.0-run5-placement-seed1.png` (`doc/floorplan.rst`).

### Notes

`make capture-rate` rewrites `runs/capture-rate.md` in the clone, so the
coverage run that followed reported the commit as `17cbaa0f+`; no other file
of the clone was changed. The figures it wrote are those of the fourth run
and of the record kept in the repository.

Not run in the release: `flash_upgrade` on the netlist (it passed on the
netlist of 7f419cf, `runs/netlist-smoke.md`), more than three full-rate
repeats, and any test on a board.

## First run, 99a9899

`make -k release` ran on a clean clone of commit 99a9899, with
`build/` linked to an empty folder and the project's Python environment on
the path. The build identifier, and the USERCODE of every packed image, is
`99a9899a`. The run started at 04:06 UTC and ended at 06:47 UTC
(161 minutes). Every run of the design passed. The test suite, run last,
had 3 failures out of 344 tests, all caused by the release runner and not
by the design (below), so `make -k release` ended with an error.

`scripts/release.py` ran lint and synthesis first, then nine chains side by
side, then the test suite. Its summary (`build/release/summary.md`):

| Target | Result | Started (UTC) | Minutes |
|---|---|---|---|
| lint | passed | 04:06:38 | 0.2 |
| synth | passed | 04:06:53 | 10.9 |
| fourstate | passed | 04:17:46 | 1.2 |
| model | passed | 04:17:46 | 4.0 |
| smoke | passed | 04:17:46 | 26.9 |
| capture-rate | passed | 04:17:46 | 35.6 |
| coverage | passed | 04:17:46 | 56.5 |
| seeds | passed | 04:17:46 | 70.4 |
| flash-image | passed | 05:28:08 | 0.1 |
| check-pins | passed | 05:28:12 | 0.0 |
| rate-lowest | passed | 04:17:46 | 75.9 |
| long | passed | 04:17:46 | 109.4 |
| rate-full | passed | 04:17:46 | 114.3 |
| ci | failed, 3 failed, 337 passed, 4 skipped | 06:12:03 | 35.4 |

The nine chains shared the machine's 15 cores (load average 12 to 22 while
the seeds ran), and from 06:00 a CI dry run of a later commit ran beside the
last two chains and the test suite, so each run took longer than it does
alone.

### Timing, four seeds

`make seeds` with the heap placer and no `--timing-allow-fail`. Every seed
meets every clock, with no hold violation within a clock.

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| cam_clk 0 | 140 | 190.04 | 187.65 | 174.92 | 202.96 |
| cam_clk 1 | 140 | 192.94 | 164.72 | 202.35 | 207.64 |
| cam_clk 2 | 140 | 194.63 | 198.53 | 164.20 | 144.57 |
| cam_clk 3 | 140 | 197.59 | 222.72 | 198.41 | 180.83 |
| obj_clk | 75 | 85.23 | 84.93 | 89.91 | 79.96 |
| pix_clk | 100 | 115.09 | 105.63 | 110.67 | 110.29 |
| rgmii_rxc | 125 | 207.00 | 200.80 | 199.64 | 201.41 |
| sys_clk | 125 | 131.87 | 125.83 | 129.82 | 126.28 |
| hold violations within a clock | 0 | 0 reported | 0 reported | 0 reported | 0 reported |
| annealing, router1 s | | 676, 2059 | 738, 1431 | 841, 1365 | 1033, 1299 |

Utilization is the same on every seed: 65,072 TRELLIS_COMB (77%), 57,036
TRELLIS_FF (68%), 1,014 TRELLIS_RAMW, 186 DP16KD (89%) and 106 MULT18X18D
(67%). Synthesis gave 41,079 LUT4, 8,753 CCU2C and 1,014 TRELLIS_DPR16X4.

`scripts/check_cdc.py` passed on all four logs. Longest routed path of each
pair over the four seeds, ns:

| Pair | Bound | Longest |
|---|---|---|
| cam_clk[i], pix_clk | 7.14 | 3.46 |
| eth_rx_clk, sys_clk | 8.00 | 1.61 |
| obj_clk, pix_clk | 10.00 | 1.44 |
| obj_clk, sys_clk | 8.00 | 5.08 |
| pix_clk, sys_clk | 8.00 | 6.78 |

Hold between clocks and at the pins is not analysed by nextpnr and is listed
as unchecked by the timing summary (`runs/hold-check.md`).

The sys_clk path that missed on seed 2 of run `r14` (the reset copy of the
SDRAM controller through the read-return gate into the chunk reader's
`final_word`) now starts at a reset copy of its own, `rd_rst`. It is still
the worst sys_clk path of seed 3, at 2.19 ns of logic and 5.51 ns of routing,
so the placer did not put that copy beside the reader; every seed met
sys_clk. Worst path of each clock on seed 1:

```
cam_clk 3: gen_camera[3].u_link.u_core.u_receiver.map_pass_TRELLIS_FF_Q_2.Q -> gen_camera[3].u_link.u_core.u_receiver.grace_TRELLIS_FF_Q_7.LSR; 1.58 ns logic, 3.48 ns routing
cam_clk 2: gen_camera[2].u_link.u_core.cam_rst_TRELLIS_FF_Q.Q -> gen_camera[2].u_link.u_core.u_receiver.scan_lane_TRELLIS_FF_Q_7.LSR; 1.22 ns logic, 3.92 ns routing
cam_clk 1: gen_camera[1].u_link.u_core.u_receiver.window_short_TRELLIS_FF_Q_1.Q -> gen_camera[1].u_link.u_core.u_receiver.state_TRELLIS_FF_Q.DI; 1.29 ns logic, 3.89 ns routing
cam_clk 0: gen_camera[0].u_link.u_core.u_receiver.best_start_TRELLIS_FF_Q_3.Q -> gen_camera[0].u_link.u_core.u_receiver.target[1]_TRELLIS_FF_Q_27.M; 1.08 ns logic, 4.18 ns routing
obj_clk: gen_camera[1].u_run_fifo.memory.0.1.DOB11 -> gen_camera[1].u_labeler.u_join.own_address[2]_TRELLIS_FF_Q_3.DI; 5.70 ns logic, 6.03 ns routing
pix_clk: u_encoder.gen_web[0].behind_TRELLIS_FF_Q_2.Q -> u_encoder.gen_web[0].pulse_TRELLIS_FF_Q_6.LSR; 2.30 ns logic, 6.39 ns routing
rgmii_rxc: eth_rx_rst_TRELLIS_FF_Q.Q -> u_eth.u_rx.u_rx_fifo.wr_free_TRELLIS_FF_Q_11.DI; 2.16 ns logic, 2.67 ns routing
sys_clk: u_flash.count_TRELLIS_FF_Q_11.Q -> u_flash.count_TRELLIS_FF_Q_22.DI; 2.02 ns logic, 5.57 ns routing
```

The placement of seed 1 is drawn in `runs/release-1.0-placement-seed1.png`
(`doc/floorplan.rst`).

### Flash image and pins

`make flash-image` packed seed 1 uncompressed (2,358,873 bytes) and
`scripts/check_flash_image.py --usercode 0x99a9899a` passed on the 8 MiB
image: 186 block RAM records in each region, `flash image matches the
layout`. `make check-pins`: 130 port bits placed, banks and I/O standards
match the plan.

### Simulation runs

| Run | Result | Figures |
|---|---|---|
| `make fourstate` | passed | 22,743 samples to 25.38 us, 0 unknown pin values, every reset ended |
| `make model` | passed, 8 of 8 | largest models: regbus 2,168,477 states (139 s), slots 1,382,296 states (53 s) |
| `make smoke` | passed | netlist testbench built in 1,057 s; `netlist_smoke` and `cap_readback` equal to the model on the netlist (329 s each); with `u_eth.u_rx.crc_next_LUT4_Z` inverted the comparison fails, as it must (557 s) |
| `make capture-rate` | passed | readout 111.3 and 111.5 MB/s at the wire; SDRAM 276.5 MB/s, 0.553 of the run and 0.895 in the busiest 10 us; longest refresh interval 7.680 us; deepest write FIFO level 1,544 to 1,552 bytes (the start-up backlog, `runs/capture-rate.md`); result latency during capture 11.5 to 24.6 us; every line and chunk equal to the model; Verilator 1,977 s |
| `make coverage` | passed | 94.88%, 4,687 of 4,940 lines with points, over the 30 short cases, `mdio_phy` and `r2_1_stripe_truncation`; nothing excluded; `dr8_origin_step` and `cap_read_timeout` left out as before |
| `make long` | passed, 4 of 4 | every output equal to the model: `dr8_origin_step` (29 ms simulated, Verilator 1,942 s), `r2_1_stripe_truncation` (30 ms, 1,922 s), `mdio_phy` (35 ms, 2,036 s) and `cap_read_timeout` (140 ms, 6,471 s), the last run to its end on the RTL and equal to the model for the first time; 6,563 s four at a time |
| `make rate-full` | passed | four cameras at 150,000 lines/s with 1,024-pixel lines over three 6,300-line repeats: 18,900 lines triggered a camera, 18,897 expected and passed, none lost; 12 result latencies after the last mark, 10.468 to 15.386 us; pixel path 76.8% busy, longest line 512 `pix_clk` cycles; capture written and read throughout, 6,144 chunk frames read, no line dropped, deepest write FIFO level 1,144 to 1,152 bytes (start-up backlog); SDRAM busiest 10 us 0.898, longest refresh interval 7.680 us; 28 comparisons equal; model 208 s, Verilator 6,515 s |
| `make rate-lowest` | passed | 1,030 lines/s, two 40-line repeats: 97 lines of each camera passed, none lost; 8 result latencies 912.2 to 914.4 us; 27 comparisons equal; Verilator 4,447 s |
| `make ci` | failed | 337 passed, 3 failed, 4 skipped in 2,123 s: `test_unit_bench[labeler]` and the planted faults P6 and P7, which run the labeler bench (cause below) |

The coverage table of this run was in `runs/coverage.md` until the fifth
run's replaced it. Seven files were below 90%: `reg_bridge.sv` (76.2%),
`link_receiver.sv` (89.5%), `link_deframer.sv` (75.2%), `link_relock.sv`
(79.7%), `eth_rgmii_rx.sv` (77.6%), `capture_writer.sv` (81.9%) and
`regbus_engine.sv` (89.3%); an earlier version of this record named only
four of them.

### The failure of the test suite

`scripts/release.py` called every make as `make TARGET BUILD=build
PYTHON=python3 REPEATS=3`. Make hands its command-line variables to every
make below it through `MAKEFLAGS`, so the labeler bench's own make, called by
the suite as `make -C tests/unit/labeler test`, took `BUILD=build` over its
own `$(ROOT)/build/labeler`. It built the bench in
`tests/unit/labeler/build/obj`, and `tests/unit/labeler/run.py` then found
no binary where it looks:

```
no simulation binary at /var/cache/yassel-rmc/rel1/build/labeler/obj/tb_labeler
make[2]: *** [Makefile:23: test] Error 1
P7: 'make -C tests/unit/labeler test' fails without the fault
```

`make ci`, as CI calls it, passes no `BUILD`, and the same tests passed in
every CI run. The three tests were run again on the same clone at 06:49,
with no make variables in the environment, and passed:

```
3 passed in 319.71s (0:05:19)
```

The runner now starts every make from an environment without `MAKEFLAGS`
and passes `BUILD` only when it is not the default (commit e1f6b9b). The rest
of the suite was not run again at 99a9899.

### Notes

`make capture-rate` rewrites `runs/capture-rate.md` in the clone, so the
coverage run that followed it reported the commit as `99a9899a+`; no other
file of the clone was changed. The record of `runs/capture-rate.md` kept in
the repository is that of the later testbench with the write FIFO probe,
whose RTL is that of this commit.

Not run in the release: `flash_upgrade` on the netlist (it passed on the
netlist of 7f419cf, `runs/netlist-smoke.md`), and more than three full-rate
repeats.

## Second run, 65bd329

`make -k release` was started again at 06:55 UTC on a clean clone of
65bd329, which carries the fixed runner, the write FIFO probe of the
testbench and document changes, with the RTL of 99a9899 (build identifier
`65bd3299`). It had not ended when this record was written at 08:56 UTC, and
it ends with the session, so it is not a release run. What had ended:

| Target | Result | Minutes |
|---|---|---|
| lint | passed | 0.3 |
| synth | passed | 11.4 |
| fourstate | passed | 1.0 |
| model | passed | 3.4 |
| smoke | passed | 21.7 |
| capture-rate | passed | 31.0 |
| coverage | passed, 94.88% | 49.5 |
| rate-lowest | passed | 69.9 |
| long | passed, 4 of 4 | 97.8 |
| rate-full | passed, the same figures as the first run (none lost, 10.468 to 15.386 us, 28 equal) | 104.9 |
| seeds, then flash-image and check-pins | seed 1 still routing | |
| ci | not started, it runs after every chain | |

Seeds 2, 3 and 4 routed and met every clock, with no hold violation within a
clock:

| Clock | Target MHz | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| cam_clk 0 | 140 | 156.35 | 180.54 | 195.85 |
| cam_clk 1 | 140 | 197.90 | 171.85 | 193.16 |
| cam_clk 2 | 140 | 172.21 | 171.38 | 207.08 |
| cam_clk 3 | 140 | 197.98 | 186.67 | 182.68 |
| obj_clk | 75 | 90.56 | 91.47 | 87.57 |
| pix_clk | 100 | 109.79 | 100.95 | 102.90 |
| rgmii_rxc | 125 | 211.82 | 192.94 | 177.24 |
| sys_clk | 125 | 135.21 | 125.36 | 129.47 |
| annealing, router1 s | | 747, 1454 | 690, 1462 | 761, 1493 |

Seed 1, the committed seed, was still in router1: 166,000 iterations after
3,414 s with 182,880 arcs still to route, where seeds 2 to 4 and seed 1 of
the first run needed 1,300 to 2,060 s in all. Its router stalled for 490 to
700 s about every 40,000 iterations, against one stall of about 500 s near
the end in the first run. The cause was found after the session, by routing
the same placement again with router debug output: the `pix_clk` reset net
of the camera links and the encoder (`runs/pnr-reset-stall.md`). The estimate before
routing (pix_clk 78.23 MHz, sys_clk 101.05 MHz) was within the range of the
other seeds. pix_clk on seed 3 (100.95 MHz) and sys_clk on seed 3 (125.36
MHz) leave under 1% of margin.

## Third run, bb23ff3

`make -k release` ran from 10:03 UTC on a clean clone of bb23ff3, whose RTL
is that of 65bd329 (build identifier `bb23ff31`). Seed 1, the committed
seed, missed pix_clk, so the run could not pass; it was stopped at 11:21 UTC,
when the seeds had ended, to free the machine for a run with the reset
change below. What had ended:

| Target | Result | Minutes |
|---|---|---|
| lint | passed | 0.3 |
| synth | passed | 9.0 |
| fourstate | passed | 1.1 |
| model | passed | 3.6 |
| smoke | passed | 21.3 |
| capture-rate | passed | 29.6 |
| coverage | passed | 48.7 |
| seeds | failed: seed 1 missed pix_clk | 67.2 |
| rate-lowest, long, rate-full | stopped unfinished | |
| flash-image, check-pins, ci | not started | |

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| cam_clk 0 | 140 | 178.32 | 196.19 | 197.36 | 149.84 |
| cam_clk 1 | 140 | 173.46 | 202.02 | 178.54 | 199.92 |
| cam_clk 2 | 140 | 169.43 | 157.68 | 177.75 | 189.07 |
| cam_clk 3 | 140 | 213.63 | 231.16 | 179.21 | 224.77 |
| obj_clk | 75 | 86.37 | 90.62 | 88.03 | 81.73 |
| pix_clk | 100 | 99.40, missed | 114.92 | 110.45 | 110.83 |
| rgmii_rxc | 125 | 191.94 | 192.05 | 193.72 | 195.58 |
| sys_clk | 125 | 135.19 | 126.01 | 131.70 | 128.98 |
| hold violations within a clock | 0 | 0 reported | 0 reported | 0 reported | 0 reported |
| annealing, router1 s | | 675, 1572 | 505, 1733 | 650, 1629 | 557, 1738 |

No router stalled. `scripts/check_cdc.py` passed on all four logs (longest
sys_clk to pix_clk 6.12 ns against 8.00 ns). The pix_clk miss of seed 1 is
one path in camera 1's segmentation, `e_start` to the clock enable of
`line_dropped`, 1.65 ns of logic and 8.40 ns of routing, of which 4.06 ns is
the last hop from (17,13) to (52,59). Synthesis gave that flip-flop a clock
enable and a set/reset from LUTs of its own, which no other flip-flop shares,
and an ECP5 slice's two flip-flops share both; that is the likely reason
why the placer left it far from its logic, which this run does not show. The other seeds' worst pix_clk paths
are elsewhere (the camera link's line reader on seed 2).

## Fourth run, 035ffb6

`make -k release` ran from 11:18 UTC on a clean clone of 035ffb6, which
gives the camera links and the encoder copies of the `pix_clk` synchronizer's
last stage (`runs/pnr-reset-stall.md`) and judges the seeds as the
requirements put it: the committed seed and at least one other must meet
every clock. Build identifier `035ffb6d`. The run ended at 13:48 UTC (150 minutes);
the third run shared the machine with it until 11:21 UTC, and it ran alone
after that. Seed 1, the committed seed, missed cam_clk of camera 2, so the
release failed; every other run that it made passed. Each run's result with
figures from its log, and its time from `build/release/summary.md`:

| Target | Result | Minutes |
|---|---|---|
| lint | passed | 0.3 |
| synth | passed | 10.9 |
| fourstate | passed, 22,743 samples, none unknown | 1.0 |
| model | passed, 8 passed, 0 failed | 3.4 |
| smoke | passed, netlist build 902 s, the planted LUT caught | 21.4 |
| capture-rate | passed, readout 111.3 and 111.5 MB/s, no line dropped | 28.7 |
| coverage | passed, 94.88% (4,691 of 4,944 lines) | 49.6 |
| seeds | failed: seed 1 missed cam_clk 2, seed 3 missed sys_clk | 67.5 |
| flash-image, check-pins | not run, after the failed seeds in their chain | |
| rate-lowest | passed, 912.2 to 914.4 us, none lost, 4,163 s | 70.7 |
| long | passed, 4 of 4, `cap_read_timeout` 5,857 s | 98.9 |
| rate-full | passed, three repeats, none lost, 10.468 to 15.386 us, 28 equal, pixel path 76.8%, 6,049 s | 106.2 |
| ci | passed, 352 passed, 0 failed, 4 skipped (the long cases) | 32.4 |

`make flash-image` and `make check-pins` were run by hand on the same clone
after the seeds had ended: the image of seed 1's placement (2,358,873 bytes,
USERCODE 0x035ffb6d) matched the flash layout, and 130 port bits matched the
pin plan. Seed 1 misses cam_clk 2, so that image would not be shipped.

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| cam_clk 0 | 140 | 196.58 | 178.22 | 202.06 | 171.94 |
| cam_clk 1 | 140 | 204.62 | 207.43 | 193.01 | 195.20 |
| cam_clk 2 | 140 | 136.80, missed | 173.07 | 165.67 | 188.36 |
| cam_clk 3 | 140 | 190.29 | 204.42 | 203.87 | 198.02 |
| obj_clk | 75 | 91.63 | 92.28 | 86.58 | 83.95 |
| pix_clk | 100 | 108.55 | 110.11 | 105.24 | 108.83 |
| rgmii_rxc | 125 | 189.18 | 194.89 | 198.37 | 207.25 |
| sys_clk | 125 | 128.42 | 138.97 | 121.45, missed | 131.86 |
| hold violations within a clock | 0 | 0 reported | 0 reported | 0 reported | 0 reported |
| annealing, router1 s | | 411, 1467 | 682, 1582 | 503, 1576 | 541, 1566 |

`scripts/timing_summary.py --committed seed1` ended with `timing: FAIL, the
committed run seed1 missed and 2 of the other 3 met every check`.
Utilization: 64,936 TRELLIS_COMB (77%), 57,041 TRELLIS_FF (68%), 1,014
TRELLIS_RAMW, 186 DP16KD (89%), 106 MULT18X18D (67%). `scripts/check_cdc.py`
passed on all four logs, longest sys_clk to pix_clk 6.56 ns against
8.00 ns. The placement of seed 1 is drawn in
`runs/release-1.0-run4-placement-seed1.png`.

No router stalled: router1 took 1,467 to 1,582 s on the four seeds, against
1,299 to 2,059 s and the stalls of earlier runs. The two misses are on paths
seen before:

- cam_clk 2, seed 1: the lane scan's `best_start` through the carry chain
  that adds half the best length, into `target[1]` of camera 2's receiver,
  1.13 ns of logic and 6.18 ns of routing, the three cells at (93,72),
  (117,37) and (67,19). The same path is camera 2's worst on seed 3 of this
  run (4.94 ns of routing) and camera 0's worst on seed 2. The last scan
  sample updates `best_start` and `best_length` in the cycle before
  `SCAN_LANE` loads the target, so registering the sum as it stands needs one more state
  for each lane, which would change the training time. After this run the
  sum was instead kept in a register updated together with `best_start` and
  `best_length` (c7ea419, `runs/ooc-camera_link.md`), which keeps the
  timing of every target.
- sys_clk, seed 3: the SDRAM read-return flag `rd_valid_q` into the capture
  reader's `final_word`, 2.19 ns of logic and 6.04 ns of routing. A path
  into `final_word` is the worst sys_clk path of seeds 2 and 4 as well (from
  `rd_valid_q` on seed 4, from the reader's `fetching` on seed 2).

