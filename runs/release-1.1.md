# Release 1.1

Release 1.1 is the spot build of commit e119530, build identifier
`e119530a`, from its seventh `make -k release` run below: every target
passed on a clean clone, and the committed seed 1 and seed 4 met every
clock (seeds 2 and 3 missed `sys_clk`, seed 3 also `pix_clk`). Its upgrade
image has SHA-256
`ed3e1239206f149015c0104c35b8b357fc357a8bd42c7e1f86c55086a65b9a76`, and the
factory flash holds it beside the golden release 1.0 image
(`1cb54fd4f1be39eea64abf7125da239bbf8d5b14bc5552785e4016cd54ad1908`,
`flow/golden-1.0.txt`). The six runs before it did not pass, and are
recorded after it, the latest first. In the third (3419527) the committed
seed 1 met every clock and each other seed
missed one, on flags with an enable or set/reset of their own that the
placer put far from their logic, or on a 16-bit compare. In the fourth
(e2a7c03) seed 3 met every clock and the other three missed `sys_clk` on
one capture reader path. In the fifth (dbc7eaf) seeds 2, 3 and 4 met every
clock and the committed seed 1 missed `pix_clk` by less than the log's
rounding, on the register bus answer merge. In the sixth (f0ebeaf) every
target but the seeds passed, test suite included; seed 2 met every clock,
the committed seed 1 missed cam_clk 0 at 139.59 MHz, and seeds 3 and 4
missed cam_clk 0 or `sys_clk`, on camera 0's link logic stretched between
its pins and its quarter of the floorplan, the Ethernet receive FIFO on row
82, and a far set/reset.

## Eighth run, e03b219 (after the release, stopped after the seeds)

`make -k release GOLDEN=<the kept 1.0 image>` started at 07:10 UTC on a
clean clone of e03b219 (`e03b219d2736bba6892f8bd9d29894750af8603f`: the
link's registered header slot enable and write stage, 1abc997, and
`flow/fix_far_flops.py` before routing, over e119530), `nice -n 10` and
from 07:44 `nice -n 19`, beside the seventh run's test suite and a
`.ci/run` dry run. A first start of the same commit at 06:46 failed
`model` (the `slots` model ran past its 300 s limit with three runs on the
machine) and was stopped after 24 minutes; the run was started again from
a new clone. It does not contain the Ethernet receive queue (be3da2f).

Lint, synth, fourstate, model (8 of 8), capture-rate, smoke, coverage,
rate-lowest, long, rate-full and rate-spot passed; seeds failed in 112.7
minutes; the run was then stopped, before its test suite, so check-pins,
the images and ci did not run.

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| cam_clk 0 | 140 | 159.46 | 120.31, missed | 165.73 | 160.00 |
| cam_clk 1 | 140 | 169.43 | 210.61 | 144.32 | 135.08, missed |
| cam_clk 2 | 140 | 168.49 | 165.37 | 168.04 | 180.08 |
| cam_clk 3 | 140 | 172.50 | 132.64, missed | 128.52, missed | 141.38 |
| obj_clk | 75 | 82.41 | 82.03 | 81.55 | 79.21 |
| pix_clk | 100 | 108.84 | 97.28, missed | 105.83 | 103.84 |
| rgmii_rxc | 125 | 188.36 | 200.48 | 186.43 | 185.60 |
| sys_clk | 125 | 129.95 | 122.87, missed | 125.28 | 132.68 |
| hold violations within a clock | 0 | 0 | 0 | 0 | 0 |
| annealing, router1 s | | 916, 3,898 | 920, 3,174 | 732, 4,321 | 507, 2,630 |

Every planned crossing was within its bound on all four seeds.
`flow/fix_far_flops.py` moved 281, 267, 276 and 225 flip-flops (seeds 1 to
4, in the order of the log) and every seed routed. Only the committed seed
met every clock. The cam_clk misses: seed 2, cameras 0 and 3, the link
receiver's `scan_lane` into the enable of `target` (7.56 and 6.78 ns of
routing); seeds 3 and 4, cameras 3 and 1, the deframer's `wr_en`, whose
set/reset (`cam_rst` or a state other than PIXELS) comes from a LUT and
which was placed far from the deframer (6.74 and 6.36 ns of routing); the
script moved neither, as it found no nearby slice with the same enable or
set/reset. In the seventh run without these changes every seed met
cam_clk (155.40 MHz or more) and `wr_en` was the worst path of camera 3 on
one seed (5.00 ns of routing). Seed 2's `pix_clk` miss is shading 0's
register state into its table pointer (8.09 ns of routing), its `sys_clk`
miss the flash engine's `data_left` into `in_header`'s enable.

With one run of each, the two changes' effects on the seeds cannot be told
from the seeds' spread, and they were not separated; since this run was
worse than the seventh on cam_clk, both were taken out of the flow again
(2d25361): the link RTL is that of release 1.1, and `flow/fix_far_flops.py`
stays in the repository with its tests but is not run by the Makefile.

## Seventh run, e119530

`make -k release GOLDEN=<the kept 1.0 image>` started at 05:31 UTC on a
clean clone of e119530 (`e119530a2c4a50fcc9cefa0c59f4fedb36d179e1`, the
`pix_clk` register slices registering each unit's answer, 2628233, and the
timing summary fix, e699b2c, over f0ebeaf), with `build/` inside the clone,
the project's Python environment on the path and `nice -n 10`. Build
identifier `e119530a`. Beside it ran, at the same or lower priority: trial
routes of the reloaded placements of seeds 1 and 3 of the sixth run with
versions of `flow/fix_far_flops.py` (below), the camera link and Ethernet
benches, their units out of context and 19 top-level cases of the changes
made during the run, a first eighth run that was stopped after 24 minutes,
the eighth run from 07:10 (at `nice -n 19` from 07:44) and a `.ci/run` dry
run from 07:47. Seed routing took up to 79 minutes with that load beside
it. The test suite ended at 09:00 UTC, 209 minutes in all.

| Target | Result | Minutes |
|---|---|---|
| lint | passed | 0.2 |
| synth | passed: 43,339 LUT4, 9,183 CCU2C, 1,044 TRELLIS_DPR16X4, 60,774 TRELLIS_FF, 202 DP16KD, 106 MULT18X18D | 7.6 |
| fourstate | passed: 22,743 samples to 25.38 us, 0 unknown pin values, every reset ended | 0.9 |
| model | passed: 8 passed, 0 failed | 5.4 |
| capture-rate | passed: readout 112.2 and 112.2 MB/s at the wire, SDRAM 275.5 MB/s, comparison 28 equal | 30.1 |
| smoke | passed: `netlist_smoke`, `cap_readback`, `flash_upgrade` and `spot_tracked` on the netlist; with `u_eth.u_rx.crc_next_LUT4_Z` inverted the comparison fails, as it must | 47.7 |
| coverage | passed: 95.04% (4,890 of 5,145 lines); below 90%: `reg_bridge.sv` 82.5%, `link_receiver.sv` 89.6%, `link_deframer.sv` 74.1%, `link_relock.sv` 79.7%, `eth_rgmii_rx.sv` 77.6%, `regbus_engine.sv` 88.8%, `capture_writer.sv` 82.3% | 55.4 |
| rate-lowest | passed: 8 result latencies 912.182 to 914.364 us, 27 comparisons equal | 65.4 |
| long | passed, 4 of 4 in 5,239 s | 87.3 |
| rate-full | passed: none lost, no line dropped, 12 result latencies 10.460 to 15.378 us, 28 comparisons equal | 94.8 |
| rate-spot | passed: none lost, plane 4 matched in 12 of 12 results, result latencies 11.228 to 16.146 us, 28 comparisons equal | 96.1 |
| seeds | passed: the committed seed 1 and seed 4 met every clock; seed 2 missed `sys_clk`, seed 3 `pix_clk` and `sys_clk` (below); every planned crossing within its bound on all four | 125.5 |
| check-pins | passed: 130 port bits, banks and I/O standards as planned | 0.0 |
| upgrade-image | passed: 17 checks of the 2,395,961-byte uncompressed image of seed 1, USERCODE 0xe119530a | 0.0 |
| factory-image | passed: 61 checks; the golden image's SHA-256 is that of `flow/golden-1.0.txt`; the good slot configures 1.1, the erased slot, the four torn writes, the bad CRC and the wrong device ID each configure the golden image, and the golden image and the jump are unchanged in every case | 0.0 |
| ci | passed: 483 passed, 4 long cases skipped, 1 expected failure: the build step's static place and route (`tests/test_build.py`) stopped at its 4,500 s limit with 20,320 arcs left after 3,484 s of routing, beside the other runs; the seeds above are this run's placements | 75.1 |

### Timing, four seeds

Heap placer, `--threads 3`, no `--timing-allow-fail`. Figures in MHz from
the routed logs.

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| cam_clk 0 | 140 | 161.52 | 155.40 | 180.60 | 159.74 |
| cam_clk 1 | 140 | 186.01 | 178.35 | 159.67 | 163.43 |
| cam_clk 2 | 140 | 158.30 | 178.99 | 165.62 | 166.06 |
| cam_clk 3 | 140 | 173.88 | 182.28 | 165.54 | 166.72 |
| obj_clk | 75 | 84.02 | 84.88 | 83.26 | 82.21 |
| pix_clk | 100 | 103.27 | 108.46 | 99.25, missed | 107.90 |
| rgmii_rxc | 125 | 183.15 | 178.79 | 183.82 | 185.01 |
| sys_clk | 125 | 126.81 | 121.82, missed | 124.47, missed | 126.87 |
| hold violations within a clock | 0 | 0 | 0 | 0 | 0 |
| analytic placement, annealing, router1 s | | 2,098, 612, 4,731 | 2,159, 686, 3,594 | 2,300, 685, 2,984 | 2,481, 601, 2,600 |

Every seed placed 68,274 TRELLIS_COMB (81%), 60,774 TRELLIS_FF (72%), 1,044
TRELLIS_RAMW, 202 of 208 DP16KD and 106 of 156 MULT18X18D.
`scripts/check_cdc.py` passed every planned crossing on all four seeds
(`sys_clk -> pix_clk` 5.51 to 6.17 ns of 8.00 ns, cam_clk 0 to `pix_clk`
2.69 to 4.64 ns of 7.14 ns). Hold is analysed by nextpnr within each clock
only; the timing summary lists the cross-clock hold pairs as not analysed.
The placement of seed 1 is `runs/release-1.1-run7-placement-seed1.png`.

Seed 1, the committed seed, has its thinnest margins on `pix_clk` (103.27
MHz: camera 2's link reader, `distance` into `state`, 7.67 ns of routing)
and `sys_clk` (126.81 MHz: the flash engine's `data_left` into the
set/reset of `word`). The misses:

```
seeds 2 and 3, sys_clk 121.82 and 124.47 MHz: the Ethernet receive FIFO's block RAM into the parser's stage register
u_eth.u_rx.u_rx_fifo.memory.0.0.DOB4 -> u_eth.u_parse.data_TRELLIS_FF_Q_4.M; 4.26 ns logic, 3.95 ns routing
u_eth.u_rx.u_rx_fifo.memory.0.0.DOB8 -> u_eth.u_parse.marker_TRELLIS_FF_Q.M; 4.26 ns logic, 3.77 ns routing

seed 3, pix_clk 99.25 MHz: a register slice's write address into camera 1's segmentation threshold enable
gen_pix_slice[9].u_slice.down_addr_TRELLIS_FF_Q_6.Q -> gen_camera[1].u_segment.threshold_shadow[1]_TRELLIS_FF_Q_5.CE; 1.48 ns logic, 8.60 ns routing
```

The receive FIFO path is the one of the sixth run's seed 3, now on two
seeds of four; be3da2f (after this run) puts a register and a queue
between the RAM and the parser. The register slice path is new: the
slices register the address they pass down, but the decode of that address
into a unit's register enable lies at the unit, and slice 9 was placed far
from camera 1's segmentation; it is not changed. Camera 0's link, which
missed on two seeds of the sixth run, met on all four (155.40 to 180.60
MHz) without a change to its logic or floorplan, and `pix_clk`'s register
answer merge, which missed on seed 1 of the fifth run, is not the worst
`pix_clk` path of any seed.

### Records of the release

Tool versions: Yosys 0.69+post (git sha1 v0.69), nextpnr-ecp5 0.11.1,
ecppack 1.4-12-ge821bcb. Seed 1: configuration text SHA-256
`6f65291c134375ef8c49bc4df70e78ab1daace539628a586f736af9696e7c30d`,
uncompressed upgrade image (2,395,961 bytes) SHA-256
`ed3e1239206f149015c0104c35b8b357fc357a8bd42c7e1f86c55086a65b9a76`, factory
flash (8,388,608 bytes) SHA-256
`130aee0278334a9a42a887b6932365bdf102b8732ce8aed870270e3f4f387c48`. These
come from the one build of this run; no second rebuild of e119530 was made
to compare them with.

### Changes made during the run

These went on main after e119530 and are not in release 1.1. The eighth
run placed the first two and did worse; they were taken out again in
2d25361 (Eighth run). The third is on main and has not been placed.

- 1abc997: the link deframer's header slot loads on a registered verdict
  (the sixth run's seed 1 miss) and the deframer writes the line buffer
  through one register stage, so that camera 0's deframer can stay at its
  pins (rows 26 to 44) while its line buffer is on row 70. Link bench with
  variants, planted fault and four-state, 11 top-level cases, and the link
  out of context (cam_clk 199.28 and 215.61 MHz against 187, `pix_clk`
  158.96 and 165.43 against 133) passed.
- e03b219: `flow/fix_far_flops.py` before routing (`doc/floorplan.rst`,
  Before routing). Trial routes of the reloaded sixth-run placements of
  seeds 1 and 3: a first version that moved every far flip-flop (3,862
  moved) and a second that only joined a slice with the same control set
  but still moved flip-flops fed through DI (421) both stopped with an arc
  that could not be routed, each time to or beside a moved flip-flop fed
  through DI; the version committed (229 moves on seed 3, 234 on seed 1)
  routed both. Those trial routes ran without the clock constraints (the
  reloaded netlist had no clocks, so every clock was analysed at 12 MHz and
  the router was not timing-driven), so their figures say nothing about
  timing. On seed 3 it did not move the receiver's `best_start` bit of the
  sixth run's miss, because no nearby slice had a free flip-flop with the
  same enable.
- be3da2f: the receive FIFO queue (above). Ethernet bench (109 passed),
  a planted fault, the subsystem out of context (`sys_clk` 172.59 and
  169.52 MHz against 167) and 7 top-level cases passed (`mdio_phy`, a long
  case, skipped).

## Sixth run, f0ebeaf

`make -k release GOLDEN=<the kept 1.0 image>` started at 00:19 UTC on a
clean clone of f0ebeaf (`f0ebeafa9867de354dd962cd0aa939eb3cdaac8a`, the
spot fill stream kept per camera and capture's start line count
registered), with `build/` inside the clone, the project's Python
environment on the path and `nice -n 10`. Build identifier `f0ebeafa`.
Beside it ran, at lower priority, eight and then all top-level cases of the
register answer change (2628233) with three at a time. The test suite ended
at 02:29 UTC, 130 minutes in all.

| Target | Result | Minutes |
|---|---|---|
| lint | passed | 0.1 |
| synth | passed: 43,335 LUT4, 9,186 CCU2C, 1,044 TRELLIS_DPR16X4, 60,360 TRELLIS_FF, 202 DP16KD, 106 MULT18X18D | 5.9 |
| fourstate | passed: 22,743 samples to 25.38 us, 0 unknown pin values, every reset ended | 0.7 |
| model | passed: 8 passed, 0 failed | 5.4 |
| capture-rate | passed: readout 112.2 and 112.2 MB/s at the wire, SDRAM 275.5 MB/s | 22.8 |
| smoke | passed: `netlist_smoke`, `cap_readback`, `flash_upgrade` and `spot_tracked` on the netlist; with `u_eth.u_rx.crc_next_LUT4_Z` inverted the comparison fails, as it must | 33.9 |
| coverage | passed: 95.04% (4,885 of 5,140 lines); below 90% the same seven files (`capture_writer.sv` 82.3%) | 42.9 |
| rate-lowest | passed: 8 result latencies 912.182 to 914.364 us, 27 comparisons equal | 52.1 |
| long | passed, 4 of 4 in 4,207 s | 70.1 |
| rate-full | passed: none lost, no line dropped, 12 result latencies 10.460 to 15.378 us, 28 comparisons equal | 75.6 |
| rate-spot | passed: none lost, plane 4 matched in 12 of 12 results, 28 comparisons equal | 76.1 |
| seeds | failed: seed 2 met every clock; the committed seed 1 missed cam_clk 0, seed 3 cam_clk 0 and `sys_clk`, seed 4 `sys_clk` (below) | 77.2 |
| check-pins, upgrade-image, factory-image | not run, as the seeds ended the chain, and not made afterwards: the committed seed missed | |
| ci | passed: 483 passed, 4 long cases skipped | 47.1 |

### Timing, four seeds

Heap placer, `--threads 3`, no `--timing-allow-fail`. Figures in MHz from
the routed logs.

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| cam_clk 0 | 140 | 139.59, missed | 176.37 | 133.82, missed | 181.42 |
| cam_clk 1 | 140 | 190.15 | 180.57 | 165.65 | 185.25 |
| cam_clk 2 | 140 | 193.91 | 169.55 | 177.78 | 171.14 |
| cam_clk 3 | 140 | 177.87 | 161.68 | 170.62 | 143.91 |
| obj_clk | 75 | 80.76 | 85.05 | 82.05 | 83.20 |
| pix_clk | 100 | 108.06 | 113.55 | 110.33 | 104.37 |
| rgmii_rxc | 125 | 196.89 | 200.96 | 182.08 | 179.12 |
| sys_clk | 125 | 126.98 | 130.02 | 124.50, missed | 123.75, missed |
| hold violations within a clock | 0 | 0 | 0 | 0 | 0 |
| analytic placement, annealing, router1 s | | 1,976, 540, 1,848 | 1,568, 577, 2,410 | 2,009, 564, 1,739 | 1,217, 569, 2,052 |

Every seed placed 68,276 TRELLIS_COMB (81%), 60,360 TRELLIS_FF (72%), 1,044
TRELLIS_RAMW, 202 of 208 DP16KD and 106 of 156 MULT18X18D.
`scripts/check_cdc.py` passed every planned crossing on all four seeds
(`sys_clk -> pix_clk` 6.20 to 6.73 ns of 8.00 ns). The placement of seed 1
is `runs/release-1.1-run6-placement-seed1.png`.

`pix_clk` rose from 100.00 to 108.06 MHz on the committed seed and is
104.37 to 113.55 MHz on all four; no seed's worst `pix_clk` or `sys_clk`
path is one that f0ebeaf changed. The misses:

```
seed 1, cam_clk 0 139.59 MHz: the deframer's commit enable to the header slot registers
Info:   clk-to-q  0.40  0.40 Source gen_camera[0].u_link.u_core.u_deframer.crc_good_TRELLIS_FF_Q.Q
Info:    routing  1.97  3.37 Net gen_camera[0].u_link.u_core.u_deframer.accept_LUT4_B_Z[1] (11,72) -> (30,56)
Info:    routing  3.62  7.16 Net gen_camera[0].u_link.u_core.u_deframer.accept_LUT4_B_Z_LUT4_D_Z (30,56) -> (59,13)
Info: 0.75 ns logic, 6.41 ns routing

seed 3, cam_clk 0 133.82 MHz: the receiver's tap scan into best_start, 45 tiles away
Info:    routing  4.45  7.47 Net gen_camera[0].u_link.u_core.u_receiver.scan_tap_LUT4_C_Z[4] (8,24) -> (53,78)
Info: 1.12 ns logic, 6.36 ns routing

seed 3, sys_clk 124.50 MHz: the Ethernet receive FIFO's block RAM on row 82 into the parser
Info:   clk-to-q  4.26  4.26 Source u_eth.u_rx.u_rx_fifo.memory.0.0.DOB8
Info:    routing  3.77  8.03 Net u_eth.rx_rd_data[8] (69,82) -> (25,48)

seed 4, sys_clk 123.75 MHz: the object bridge's ack into the register engine's RAM write address set/reset
Info:   clk-to-q  0.40  0.40 Source u_eth.u_obj_bridge.sys_ack_TRELLIS_FF_Q.Q
Info:    routing  3.61  7.79 Net u_eth.u_engine.ram_write_addr_TRELLIS_FF_Q_1_LSR (55,38) -> (26,83)
Info: 1.22 ns logic, 6.86 ns routing
```

Camera 0's link pins are in bank 7 on tile rows 23 to 44 (`doc/pins.rst`,
the Trellis iodb), but `flow/place_blocks.py` gives camera 0 the lower left
quarter, block RAM rows 70 and 82, with its link line buffer first in the
front row 70. Camera 0's link logic then spans rows 2 to 93 (seed 3: a
quarter below row 30, a quarter above row 76), and both of its misses are
nets that cross that span. Camera 2, whose pins are in bank 2 and whose
quarter is the lower right, has the same stretch (rows 17 to 93), though
it met on all four seeds here. The floorplan was laid out by the order of
the pixel path and not by the pin rows; putting each camera's link line
buffer next to its pins, or its quarter beside its bank, is the fix that
this points to, and it is not made.

The receive FIFO is the one sys_clk block RAM read straight into the
parser that `flow/place_blocks.py` leaves to the placer; with 202 of 208
sites in use the only free sites are on row 82, and it is the worst
`sys_clk` path of seeds 1 and 3 here (126.98 and 124.50 MHz) and of seed 2
of the fifth run. Rows 22, 46 and 70 are full, so it cannot be moved
without moving another RAM; registering its output (the block RAM's
output register, a cycle more in the parser's read) is the other way, not
made. Seed 4's miss is another flip-flop with a LUT-driven set/reset placed
far from its logic, the known kind.

### The register answer change

2628233 registers the answers of the thirteen `pix_clk` slices and lets
the `pix_clk` fanout's timeout count the extra cycle; the `obj_clk` slices
are unchanged. The first version registered both, and `spot_pix_reset`
then failed its check that `pix_clk` blocks fail for the rest of the
request that resets the domain: its two `obj_clk` reads, each a cycle
longer, moved the request's last `pix_clk` read past the end of the reset.
With only `pix_clk` registered, all top-level cases passed (80 passed, 4
long cases skipped, `tests/test_top.py` and `tests/test_spot.py`), and the
Ethernet bench passed (109 checks). It is not in the sixth run, and no seed
has placed it.

## Fifth run, dbc7eaf

`make -k release GOLDEN=<the kept 1.0 image>` started at 21:57 UTC on a
clean clone of dbc7eaf (`dbc7eaf90741be4ed26a11a7cea701f25a370580`, whose
RTL is that of 48ec505), with `build/` inside the clone and `nice -n 10`,
but without the project's Python environment on the path, so that the test
suite, which comes last, could not start (below). Build identifier
`dbc7eaf9`. From 23:30 the test suite's top-level cases, unit benches and a
synthesis of the changes below shared the machine. The chains ended at
23:31 UTC, 94 minutes in all.

| Target | Result | Minutes |
|---|---|---|
| lint | passed | 0.2 |
| synth | passed: 43,330 LUT4, 9,185 CCU2C, 1,044 TRELLIS_DPR16X4, 60,197 TRELLIS_FF, 202 DP16KD, 106 MULT18X18D | 6.1 |
| fourstate | passed: 22,743 samples to 25.38 us, 0 unknown pin values, every reset ended | 0.8 |
| model | passed: 8 passed, 0 failed, the mutants caught | 5.0 |
| capture-rate | passed: readout 112.2 and 112.2 MB/s at the wire, SDRAM 275.5 MB/s, deepest write FIFO level 368 to 376 bytes against 760 | 24.7 |
| smoke | passed: `netlist_smoke`, `cap_readback`, `flash_upgrade` and `spot_tracked` equal to the model on the netlist; with `u_eth.u_rx.crc_next_LUT4_Z` inverted the comparison fails, as it must | 37.3 |
| coverage | passed: 95.04% (4,882 of 5,137 lines); below 90% the same seven files as before (`link_deframer.sv` 74.1%, `capture_writer.sv` 81.9%) | 45.9 |
| rate-lowest | passed: none lost, 8 result latencies 912.182 to 914.364 us, 27 comparisons equal | 54.7 |
| long | passed, 4 of 4 in 4,692 s | 78.2 |
| rate-spot | passed: none lost, plane 4 matched in 12 of 12 results, 12 result latencies 11.228 to 16.146 us, 28 comparisons equal | 85.4 |
| rate-full | passed: 18,897 lines of each camera passed, none lost, no line dropped, 6,144 chunk frames read, 12 result latencies 10.460 to 15.378 us, 28 comparisons equal | 87.5 |
| seeds | failed: seeds 2, 3 and 4 met every clock, the committed seed 1 missed `pix_clk` (below) | 87.0 |
| check-pins, upgrade-image, factory-image | not run, as the seeds ended the chain, and not made afterwards: the committed seed missed | |
| ci | failed at once: `pytest -n 6` found no pytest-xdist, because the run was started without the project's Python environment on the path; not a result of the design, and not run again for this commit | 0.0 |

### Timing, four seeds

Heap placer, `--threads 3`, no `--timing-allow-fail`. Figures in MHz from
the routed logs.

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| cam_clk 0 | 140 | 159.46 | 167.45 | 171.03 | 172.00 |
| cam_clk 1 | 140 | 190.73 | 175.75 | 144.76 | 201.33 |
| cam_clk 2 | 140 | 168.49 | 173.16 | 170.36 | 168.10 |
| cam_clk 3 | 140 | 163.05 | 165.95 | 169.20 | 161.68 |
| obj_clk | 75 | 86.27 | 83.28 | 79.42 | 84.44 |
| pix_clk | 100 | 100.00, missed | 102.94 | 105.34 | 108.60 |
| rgmii_rxc | 125 | 194.21 | 185.29 | 177.46 | 195.62 |
| sys_clk | 125 | 129.92 | 131.16 | 125.14 | 138.54 |
| hold violations within a clock | 0 | 0 | 0 | 0 | 0 |
| analytic placement, annealing, router1 s | | 1,850, 405, 2,409 | 1,248, 562, 2,080 | 1,529, 441, 3,172 | 1,303, 505, 3,023 |

Every seed placed 68,265 TRELLIS_COMB (81%), 60,197 TRELLIS_FF (71%), 1,044
TRELLIS_RAMW, 202 of 208 DP16KD and 106 of 156 MULT18X18D.
`scripts/check_cdc.py` passed every planned crossing on all four seeds
(longest `sys_clk -> pix_clk` 6.41 to 6.84 ns of 8.00 ns where read). The
placement of seed 1 is `runs/release-1.1-run5-placement-seed1.png`.

Seed 1's `pix_clk` path is 10.00 ns of the 10.00 ns period: nextpnr
reported 100.00 MHz and FAIL, and `report.json` gives 100 against 100, so
the run's own timing summary printed the row as passing while counting
the seed as missed from nextpnr's stop. The summary now takes nextpnr's
FAIL into the row (e699b2c). The path is the register bus answer:

```
seed 1, pix_clk: shading 0's ack through the merge of the thirteen answers into the fanout's state
Info:   clk-to-q  0.40  0.40 Source gen_camera[0].u_shading.reg_ack_TRELLIS_FF_Q.Q
Info:    routing  2.62  3.02 Net pix_local_ack[4] (40,51) -> (74,36)
Info:    routing  1.92  6.57 Net gen_camera[1].u_link.u_core.reg_ack_LUT4_C_Z[3] (73,35) -> (42,32)
Info:    routing  1.62  8.37 Net u_eth.u_pix_bridge.dst_req_LUT4_C_Z_LUT4_D_1_Z_LUT4_Z_B[3] (42,32) -> (74,32)
Info:    routing  0.80  10.00 Net u_eth.u_pix_bridge.dst_req_LUT4_C_Z_LUT4_D_1_Z_LUT4_D (74,32) -> (75,36)
Info: 1.65 ns logic, 8.35 ns routing
```

The fanout merges `reg_ack & active` of the thirteen ports in one cycle
into its `active` enable; synthesis built the merge as a chain of LUTs that
the placer spread between the units (six LUT levels, 8.35 ns of routing).
The other seeds' worst `pix_clk` paths were the camera 0 link reader's
line sequencer (seed 2, 102.94 MHz, its `state` 35 rows from its logic)
and the spot fill stream (seeds 3 and 4, 105.34 and 108.60 MHz): synthesis
had merged the four cameras' `stream_hue`, `stream_chroma` and
`fill_address` registers into one set, so camera 3's copy fed the window
tests of cameras 0 to 2 across the device (5.06 ns of routing on seed 4).
Seed 3's worst `sys_clk` path, 125.14 MHz, ran from the capture writer's
`end_req` into the slot manager's `pick_lines` set/reset, where the
window's `h_first ? lines : 0` had been folded behind the manager's decode.

Changes after the run, in f0ebeaf: each camera's stream registers are kept
apart (`keep` on their process; in a synthesis of the change no register of one camera drives another camera's window test),
and the writer registers the start's line count, with a simulation check
that it matches the header while a start is asked, which failed on a
planted wrong count (both simulators). The capture bench passed with both
SDRAM models (228 and 240 checks, corrupted words caught), and the
top-level cases `cap_readback`, `cap_init_hold`, `cap_lost_chunk_and_skip`,
`cap_slot_reused`, `cap_request_queue` and `spot_tracked` passed on it.

For the answer merge, registering every slice's answer was tried and
withdrawn: with it, `spot_pix_reset` failed its check that block 2 accesses
fail for the rest of the request that resets `pix_clk` (the request's last
read succeeded); the cause was not analysed, and the merge is unchanged.

## Fourth run, e2a7c03

`make -k release GOLDEN=<the kept 1.0 image>` started at 18:03 UTC on a
clean clone of e2a7c03 (`e2a7c035ad0b31ff55bcc44a45a9330c603dc5dd`, the
fixes of the third run's misses), with `build/` inside the clone, the
project's Python environment on the path and `nice -n 10`. For its first
hour the third run's test suite, unit benches and eleven top-level cases of
e2a7c03 shared the machine; later a capture out-of-context run and seven
top-level cases of 48ec505. Build
identifier and USERCODE `e2a7c035`. The run ended at 20:54 UTC, 172
minutes in all.

| Target | Result | Minutes |
|---|---|---|
| lint | passed | 0.3 |
| synth | passed | 8.9 |
| fourstate | passed | 1.4 |
| model | passed: 8 passed, 0 failed | 6.8 |
| capture-rate | passed | 32.3 |
| smoke | passed: netlist smoke with `spot_tracked` and `flash_upgrade` | 47.7 |
| coverage | passed: 95.03%, meets 90% | 56.0 |
| rate-lowest | passed | 64.8 |
| long | passed, 4 of 4 in 5,209 s | 86.8 |
| rate-full | passed | 95.0 |
| rate-spot | passed | 95.1 |
| seeds | failed: seed 3 met every clock, seeds 1, 2 and 4 missed `sys_clk` | 102.5 |
| check-pins, upgrade-image, factory-image | not run, as the seeds ended the chain, and not made afterwards: the committed seed missed | |
| ci | passed: 483 passed, 4 long cases skipped, in 3,611 s | 60.2 |

Coverage names the same seven files below 90% as before (`link_deframer.sv`
now 74.1%).

### Timing, four seeds

Heap placer, `--threads 3`, no `--timing-allow-fail`. Figures in MHz from
`make seeds`'s summary of the routed logs.

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| cam_clk 0 | 140 | 157.46 | 161.52 | 157.13 | 152.53 |
| cam_clk 1 | 140 | 187.83 | 152.93 | 152.00 | 178.92 |
| cam_clk 2 | 140 | 172.18 | 174.31 | 187.41 | 164.18 |
| cam_clk 3 | 140 | 152.44 | 162.63 | 183.79 | 187.13 |
| obj_clk | 75 | 85.42 | 83.88 | 80.54 | 83.51 |
| pix_clk | 100 | 117.63 | 110.30 | 103.15 | 102.44 |
| rgmii_rxc | 125 | 186.99 | 184.47 | 181.75 | 178.92 |
| sys_clk | 125 | 123.62, missed | 112.11, missed | 125.53 | 121.98, missed |
| hold violations within a clock | 0 | 0 | 0 | 0 | 0 |
| analytic placement, annealing, router1 s | | 2,622, 499, 2,608 | 1,984, 499, 2,568 | 3,127, 456, 2,452 | 2,351, 502, 2,468 |

Every seed placed 68,203 TRELLIS_COMB (81%), 60,186 TRELLIS_FF (71%), 1,044
TRELLIS_RAMW, 202 of 208 DP16KD and 106 of 156 MULT18X18D (synthesis:
43,276 LUT4, 9,181 CCU2C). `scripts/check_cdc.py` passed every planned
crossing on all four seeds. The placement of seed 1 is
`runs/release-1.1-run4-placement-seed1.png`.

None of the third run's miss paths is a worst path here: `pix_clk` rose to
102.44 to 117.63 MHz (100.06 to 105.24 in the third run), `obj_clk` is
80.54 to 85.42 and every `cam_clk` at least 152.00 MHz. The three `sys_clk`
misses are one path, and it is seed 3's worst `sys_clk` path as well:

```
seed 2, sys_clk 112.11 MHz: capture reader, next_fetch + 1 through a carry chain into the last-chunk compare
Info:   clk-to-q  0.40  0.40 Source u_capture.u_reader.next_fetch_TRELLIS_FF_Q_2.Q
Info:    routing  1.32  1.72 Net u_capture.read_addr[8] (82,33) -> (81,29)
...
Info:    routing  0.56  7.94 Net u_capture.u_reader.next_fetch_TRELLIS_FF_Q_DI_CCU2C_S1_S0[3] (83,30) -> (84,31)
Info: 3.06 ns logic, 5.86 ns routing
seed 1, 123.62 MHz: next_fetch to fetch_is_last, 2.56 ns logic, 5.53 ns routing
seed 4, 121.98 MHz: last_chunk to fetch_is_last, 2.56 ns logic, 5.64 ns routing
```

The reader steps its `fetch_is_last` flag at the end of each fetch with
`next_fetch + 1 == last_chunk`: the incrementer's carry chain and a 17-bit
compare in one `sys_clk` cycle. Capture out of context had shown this path
on its seed 1 at 3419527 (165.95 MHz against 167, third run above). The fix,
in 48ec505, compares `next_fetch` with `last_before`, a register loaded
with `last_chunk - 1` when the request is planned (the same value modulo
2^17). A simulation check that `fetch_is_last` and `last_before` follow
`next_fetch` and `last_chunk` failed on a planted wrong `last_before` in the
capture bench; the capture bench passed on 48ec505 with both SDRAM models
(228 and 240 checks, corrupted words caught), and the top-level cases
`cap_readback`, `cap_request_queue`, `cap_slot_reused`,
`cap_lost_chunk_and_skip`, `cap_sys_reset`, `cap_init_hold` and
`spot_tracked` passed on it (7 passed). Capture out of context on
48ec505 (`tests/unit/capture/ooc.sh 1 2 3`): `sys_clk` 159.64, 171.73 and
170.82 MHz against 167, `pix_clk` 165.45, 161.71 and 153.70 MHz against
133; seed 1 misses on the writer's camera into the SDRAM write data (five
LUT levels, 1.29 ns logic, 4.97 ns routing), the path that missed on seed 2
at 033c395; in the whole design the writer's camera register also starts
the worst `sys_clk` path of seed 1 of the third run (into the writer's
state, met at 133.21 MHz). No seed of
the whole design has placed 48ec505.

## Third run, 3419527

`make -k release GOLDEN=<the kept 1.0 image>` started at 15:54 UTC on a
clean clone of 3419527 (`3419527d50a3a73d2860eff76e36a5bfea31552c`, the
`half` flag and slot read-port fixes of the second run), with `build/`
inside the clone and the project's Python environment on the path. Until
the seeds had finished, only the pixel unit benches of the next fix and
single-unit synthesis ran beside it; its test suite then shared the machine
with unit benches, top-level cases and the next release run. Build
identifier and USERCODE `3419527d`. The run ended at 18:59 UTC, 184 minutes
in all. The pin check and the flash images were made
afterwards in the same clone from the committed seed 1 (below).

| Target | Result | Minutes |
|---|---|---|
| lint | passed | 0.2 |
| synth | passed | 7.5 |
| fourstate | passed | 1.0 |
| model | passed: 8 passed, 0 failed | 5.3 |
| capture-rate | passed | 27.7 |
| smoke | passed: netlist smoke with `spot_tracked` and `flash_upgrade` | 42.2 |
| coverage | passed: 95.03%, meets 90% | 51.1 |
| rate-lowest | passed | 59.6 |
| long | passed, 4 of 4 in 5,052 s | 84.2 |
| rate-full | passed | 90.8 |
| rate-spot | passed | 91.1 |
| seeds | failed: seed 1 met every clock, seeds 2, 3 and 4 each missed one clock | 107.8 |
| check-pins, upgrade-image, factory-image | not run, as the seeds ended the chain | |
| ci | passed: 483 passed, 4 long cases skipped, in 4,086 s; while it ran, the next run's synthesis, simulations and placements shared the machine | 68.1 |

Coverage names the same seven files below 90% as the second run
(`reg_bridge.sv` 82.5%, `link_receiver.sv` 89.6%, `link_deframer.sv` 75.2%,
`link_relock.sv` 79.7%, `eth_rgmii_rx.sv` 77.6%, `regbus_engine.sv` 88.8%,
`capture_writer.sv` 81.9%).

### Timing, four seeds

Heap placer, `--threads 3`, no `--timing-allow-fail`, the sites of
`flow/place_blocks.py` at 3419527. Figures in MHz from `make seeds`'s
summary of the routed logs.

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| cam_clk 0 | 140 | 167.11 | 162.81 | 161.92 | 168.44 |
| cam_clk 1 | 140 | 169.20 | 152.72 | 163.83 | 186.25 |
| cam_clk 2 | 140 | 181.13 | 170.42 | 183.02 | 177.37 |
| cam_clk 3 | 140 | 179.99 | 152.86 | 131.04, missed | 168.10 |
| obj_clk | 75 | 79.97 | 84.42 | 83.05 | 74.60, missed |
| pix_clk | 100 | 100.09 | 100.50 | 100.06 | 105.24 |
| rgmii_rxc | 125 | 194.29 | 176.24 | 185.39 | 182.45 |
| sys_clk | 125 | 133.21 | 121.98, missed | 126.31 | 126.55 |
| hold violations within a clock | 0 | 0 | 0 | 0 | 0 |
| analytic placement, annealing, router1 s | | 1,756, 582, 3,429 | 3,181, 480, 2,713 | 1,649, 551, 2,909 | 2,675, 383, 2,680 |

Every seed placed 68,206 TRELLIS_COMB (81%), 60,170 TRELLIS_FF (71%), 1,044
TRELLIS_RAMW, 202 of 208 DP16KD and 106 of 156 MULT18X18D.
`scripts/check_cdc.py` passed every planned crossing on all four seeds.
Hold across clocks is not analysed by nextpnr and is listed as unchecked in
the summary. The half flag and the slot read port of the second run's
misses are on no worst path. The placement of seed 1 is
`runs/release-1.1-run3-placement-seed1.png` (coloured by camera; capture
brown, Ethernet orange, flash pink).

### Causes of the misses

Each miss, and the thinnest pass, is a flip-flop or flag that the placer
put far from its logic, or a compare on the critical path:

```
seed 3, cam_clk 3 131.04 MHz: the deframer's idle timer reset, 5.00 ns to a timer bit 66 rows away
Info:   clk-to-q  0.40  0.40 Source gen_camera[3].u_link.u_core.u_receiver.word_idle_b_TRELLIS_FF_Q.Q
Info:    routing  5.00  7.34 Net gen_camera[3].u_link.u_core.u_receiver.aligned_LUT4_C_Z_LUT4_D_Z (118,18) -> (79,84)
Info:                          Sink gen_camera[3].u_link.u_core.u_deframer.idle_timer_TRELLIS_FF_Q_4.LSR
Info: 1.04 ns logic, 6.59 ns routing

seed 4, obj_clk 74.60 MHz: camera 1's labeler join, from its emitted flag 30 columns away
Info:   clk-to-q  0.40  0.40 Source gen_camera[1].u_labeler.u_join.emitted_TRELLIS_FF_Q.Q
Info:    routing  1.53  1.93 Net gen_camera[1].u_labeler.u_join.emit_first_LUT4_Z_D[0] (58,15) -> (28,15)
Info: 2.91 ns logic, 10.49 ns routing

seed 2, sys_clk 121.98 MHz: result_stream's line count compare into the pending flags
Info:   clk-to-q  0.40  0.40 Source u_eth.u_results.lines_left[3]_TRELLIS_FF_Q_12.Q
Info:    routing  2.74  7.69 Net u_eth.u_results.pending_lost_TRELLIS_FF_Q_2_CE_LUT4_Z_D[2] (85,12) -> (61,42)
Info: 1.84 ns logic, 6.36 ns routing

seed 1, pix_clk 100.09 MHz (met): camera 3's segmentation line_dropped, 60 rows from its logic
Info:    routing  4.10  9.99 Net gen_camera[3].u_segment.line_dropped_TRELLIS_FF_Q_CE (93,9) -> (110,69)
Info: 1.65 ns logic, 8.34 ns routing
```

- The deframer's idle timer: its twelve flip-flops (timer and `idle_full`)
  had an enable (`!idle_full`) and a LUT-driven set/reset (reset, not
  aligned, idle word) of their own. The placer kept nine of them together
  at (116 to 118, 26) and put bits 3 and 8 at (101,20) and bit 4 at
  (79,84). Seed 2's worst `cam_clk 1` path is the same reset (5.51 ns of
  routing, met).
- The labeler join's `emitted` flag: a constant data input with its own
  LUT-driven enable and reset; 16 LUT levels after it, 13.40 ns against
  13.33. Seed 3's worst `obj_clk` path starts at the same flag (met at
  83.05 MHz).
- `result_stream`: the 16-bit `lines_left != 0` and `== 1` compares of the
  loss resend feed the pending flags' enable through seven LUT levels;
  seed 3's worst `sys_clk` path is the same (met at 126.31 MHz).
- Segmentation's `line_dropped`: its own LUT-driven enable; the same
  flip-flop missed `pix_clk` on seed 4 of the first run.

`pix_clk` was met with less than 0.6% on seeds 1 to 3. Besides
`line_dropped`, the thin paths are the shading register port (`reg_state`
to the table `pointer`, 2.38 ns logic and 7.57 ns routing, seed 2) and the
fill engine's remainder set/reset (8.44 ns routing, seed 3). They were not
changed.

Fixes, made after this run: segmentation's `line_dropped` (1f6e08f), and
the join's `emitted` flag, the idle timer with `idle_full`, and the
resend's registered one and nonzero flags of `lines_left` and of the
repeat length (e2a7c03). The flags and the timer are now cleared and set
through their data inputs; synthesis of each unit alone maps them to
flip-flops with no enable and no set/reset (before: enable and set/reset
from LUTs, and for `line_dropped` and `emitted` data 1). `result_stream`
has a simulation check that the flags follow the count, which failed on a
planted wrong flag (`lines_left == 3` for `== 2`) in the Ethernet bench. On
e2a7c03 the pixel unit benches (a `line_dropped` left unset is caught by
the record check), the camera link bench with its variants, planted fault
and four-state run, the labeler bench with its plants, the Ethernet bench
(109 passed), and the top-level cases `r2_3_loss_before_close`,
`r2_3_loss_flag`, `dr1_replug`, `dr1_replug_slow`, `smoke_basic`,
`dr6_merging_marks`, `dr5_run_overflow`, `r2_1_stripe_specks`,
`spot_tracked`, `dr2_drifting_clocks` and `up2_switch_in_mark` passed
(11 passed).

### Flash images and pin check of seed 1

`make upgrade-image factory-image check-pins SEED=1 GOLDEN=<the kept 1.0
image>` in the same clone after the run passed, 78 checks, none failed: the
uncompressed upgrade image is 2,395,961 bytes with USERCODE 0x3419527d and
SHA-256 `cc9f5658176d9a5358af98c59cbbcef74c91ab7ff6227c878645869642d1dd3f`;
the factory flash (8,388,608 bytes, SHA-256
`cd8fd0df418a652a7d5b3dfea33d22c7fe503609c9e9504d0d440d68d4b39456`) holds
it in the slot, the golden image at 0x400000 with the SHA-256 of
`flow/golden-1.0.txt`, and the jump; the boot rule configures 1.1 from the
good slot and the golden image in every fallback case, with the golden
image and the jump unchanged in each. The pin plan check passed (130 port
bits). This seed does not close the build, as no other seed of the run met
every clock.

## Second run, 76cdd80

`make -k release GOLDEN=<the kept 1.0 image>` started at 09:12 UTC on a clean
clone of 76cdd80 (`76cdd8086b2735e8a3cd66f0a127ca0c0d55d789`), with `build/`
inside the clone and the project's Python environment on the path, alone on
the machine. Build identifier and USERCODE `76cdd808`. The run ended at
12:36 UTC, 199 minutes in all. The release script ends a chain at its first
failed target, so the pin check and the flash images were made afterwards
in the same clone from the committed seed 1 (below).

| Target | Result | Minutes |
|---|---|---|
| lint | passed | 0.1 |
| synth | passed | 7.0 |
| fourstate | passed | 0.9 |
| model | passed: 8 passed, 0 failed | 4.9 |
| capture-rate | passed | 30.3 |
| smoke | passed: netlist smoke with `spot_tracked` and `flash_upgrade` | 48.4 |
| coverage | passed: 95.03%, meets 90% | 55.3 |
| rate-lowest | passed | 66.8 |
| long | passed, 4 of 4 in 5,400 s | 90.0 |
| rate-full | passed | 98.6 |
| rate-spot | passed | 100.9 |
| seeds | failed: seed 1 met every clock, seeds 2 to 4 missed `sys_clk` | 118.2 |
| check-pins, upgrade-image, factory-image | not run in the chain, as the seeds ended it; run afterwards on seed 1, passed (below) | |
| ci | passed: 483 passed, 4 long cases skipped, in 4,430 s | 73.8 |

The targets' own lines give the figures; the per-target detail of the
simulations is as in the first run below, and this record does not repeat
what was not read again.

### Timing, four seeds

Heap placer, `--threads 3`, no `--timing-allow-fail`, the sites of
`flow/place_blocks.py` at 76cdd80. Figures in MHz from `make seeds`'s
summary of the routed logs.

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| cam_clk 0 | 140 | 165.43 | 177.12 | 178.76 | 177.84 |
| cam_clk 1 | 140 | 176.12 | 187.72 | 190.91 | 195.05 |
| cam_clk 2 | 140 | 162.52 | 177.27 | 172.06 | 155.23 |
| cam_clk 3 | 140 | 153.66 | 190.99 | 164.28 | 184.60 |
| obj_clk | 75 | 85.84 | 82.70 | 84.16 | 84.32 |
| pix_clk | 100 | 100.92 | 103.35 | 109.64 | 102.86 |
| rgmii_rxc | 125 | 186.43 | 194.74 | 176.74 | 192.86 |
| sys_clk | 125 | 125.93 | 123.75, missed | 118.74, missed | 111.61, missed |
| hold violations within a clock | 0 | 0 | 0 | 0 | 0 |
| analytic placement, annealing, router1 s | | 3,081, 786, 3,131 | 3,277, 676, 2,977 | 2,316, 746, 3,068 | 2,323, 517, 3,488 |

Seed 1 placed 68,191 TRELLIS_COMB (81%), 60,165 TRELLIS_FF (71%), 202 of
208 DP16KD and 106 of 156 MULT18X18D. `scripts/check_cdc.py` passed every
planned crossing on all four seeds (on seed 1 the longest bounded one,
`sys_clk -> pix_clk`, 7.29 ns of 8.00 ns). Hold across clocks is not
analysed by nextpnr and is listed as unchecked in the summary. The
placement of seed 1 is `runs/release-1.1-run2-placement-seed1.png`
(coloured by camera; capture brown, Ethernet orange, flash pink).

### Worst paths

Seed 1 met `sys_clk` by 0.06 ns on a register-bus acknowledge from the
object bridge (1.40 ns logic, 6.54 ns routing) and `pix_clk` by 0.09 ns on
camera 3's segmentation skip logic (1.65 ns logic, 8.25 ns routing). The
misses:

```
seed 2, sys_clk 123.75 MHz: capture channel 1's half flag, 35 columns and 45 rows from its logic
Info:   clk-to-q  0.40  0.40 Source u_capture.gen_channel[1].u_channel.half_TRELLIS_FF_Q.Q
Info:    routing  3.80  4.20 Net u_capture.gen_channel[1].u_channel.half (22,88) -> (57,43)
...
Info:    routing  1.51  8.08 Net u_capture.writer_data[2] (58,38) -> (58,20)

seed 4, sys_clk 111.61 MHz: capture channel 3's half flag, the same flip-flop
Info:    routing  3.65  4.05 Net u_capture.gen_channel[3].u_channel.half (28,84) -> (62,45)
Info:    routing  3.58  8.67 Net u_capture.gen_channel[3].u_channel.half_TRELLIS_FF_Q_LSR (62,45) -> (28,84)

seed 3, sys_clk 118.74 MHz: the slot table's shared read port, six LUT levels
Info:   clk-to-q  0.40  0.40 Source u_capture.u_slots.read_due_TRELLIS_FF_Q.Q
Info:    routing  1.55  3.46 Net u_capture.u_slots.port[0] (81,32) -> (81,11)
Info:    routing  1.12  7.48 Net u_capture.u_slots.port_live (80,13) -> (79,28)
Info: 1.65 ns logic, 6.77 ns routing
```

The `half` flag of `capture_channel` (which half of the head entry goes
out next) is cleared by a LUT-driven set/reset input (`rst`, `clear` and
`head_free` together), a control set of its own; on seeds 2 and 4 the
placer put it in the lower left of the device, away from its channel in
the middle, and both its output and its reset crossed that distance in one
`sys_clk` cycle. This is the kind of miss of seed 4 of the first run
(a segmentation flip-flop with its own LUT-driven enable). The fix to make
is in the logic: fold the clear into the flag's data input, so that it
shares the channel's control set. The slot-table miss of seed 3 comes from
one read port shared by the engine and the register read-back: `read_due`
selects the port address, and the live bit and state of the slot are then
read through a 32-to-1 choice. The fix to make is to read the live bit and
state for the read-back from `read_port` and for the engine from `address`
(the registers that take them load only in the cycle where the shared port
shows that address, so the values are the same). Both fixes were made after
this run, in the commit that follows this record: synthesis of
`capture_channel` alone then maps `half` to a flip-flop with no set/reset
and no enable (before: set/reset from a LUT, enable `popped`, data 1); the
capture bench (228 and 240 checks, corrupted words caught), the slot bench,
and the top-level cases `cap_init_hold`, `cap_lost_chunk_and_skip`,
`cap_readback`, `cap_request_queue`, `cap_slot_reused`, `cap_sys_reset`,
`netlist_smoke`, `spot_tracked`, `r2_2_word_slip` and `flash_upgrade` passed
on it (`cap_read_timeout`, a long case, was skipped). Capture out of
context (`tests/unit/capture/ooc.sh 1 2 3`, at a third above its clocks) on
it: `sys_clk` 165.95, 180.12 and 169.09 MHz against 167 (seed 1 misses on
the reader's fetch address into its read address, 2.11 ns logic and 3.91 ns
routing, not a changed path), `pix_clk` 152.21, 154.77 and 163.59 MHz
against 133. No seed of the whole design has placed the fixes, so their
effect on the seeds is not known.

### Flash images and pin check of seed 1

`make upgrade-image factory-image check-pins SEED=1 GOLDEN=<the kept 1.0
image>` in the same clone after the run passed, 78 checks, none failed: the
uncompressed upgrade image is 2,395,961 bytes with USERCODE 0x76cdd808 and
SHA-256 `9b57fa295fba7dd44d8c4911c35eccc18df5cfd7a22e7df92065e90425cafe06`;
the factory flash (8,388,608 bytes, SHA-256
`3465d7bb032f9737308a24ec1b2af1e177983abd577d617e6db5caf50215791b`) holds
it in the slot, the golden image at 0x400000 with the SHA-256 of
`flow/golden-1.0.txt` (`1cb54fd4...1908`), and the jump; the boot rule
configures 1.1 from the good slot and the golden image in every fallback
case (erased, torn at the points of the first run, bad CRC, wrong device
ID), with the golden image and the jump unchanged in each. The pin plan
check passed (130 port bits).

## First run, 8da5bee

`make -k release GOLDEN=<the kept 1.0 image>` started at 04:13 UTC on a clean
clone of 8da5bee (`8da5bee9b907e6009f0f637d115e12970c768cb8`), with `build/`
linked to an empty folder and the project's Python environment on the path.
Its build identifier and USERCODE is `8da5bee9`. The golden image given is
the one whose SHA-256 `flow/golden-1.0.txt` records, which the factory image
check below confirmed. A placement of an earlier netlist ran beside it until
04:30, and four placements of the fixes below from 05:58. The chains ended
at 06:04, and the test suite that comes last did not finish (below).

| Target | Result | Minutes |
|---|---|---|
| lint | passed | 0.3 |
| synth | passed: 43,156 LUT4, 9,178 CCU2C, 1,042 TRELLIS_DPR16X4, 60,165 TRELLIS_FF, 202 DP16KD, 106 MULT18X18D | 9.4 |
| fourstate | passed: 22,743 samples to 25.38 us, 0 unknown pin values, every reset ended | 1.3 |
| model | passed: 8 passed, 0 failed, the four mutants caught | 6.5 |
| capture-rate | passed: readout 112.2 and 112.2 MB/s at the wire with the assumed 50 us host turnaround, SDRAM 275.5 MB/s, 0.551 of the run and 0.926 in the busiest 10 us, longest refresh interval 7.688 us, deepest write FIFO level 368 to 376 bytes against 760, result latency 11.5 to 24.6 us, 28 comparisons equal | 31.4 |
| smoke | passed: netlist testbench built in 977 s; `netlist_smoke` (301 s), `cap_readback` (284 s), `flash_upgrade` (1,940 s) and `spot_tracked` with plane 4 enabled (337 s) equal to the model on the netlist; with `u_eth.u_rx.crc_next_LUT4_Z` inverted the comparison fails, as it must | 48.6 |
| coverage | passed: 95.03% (4,876 of 5,131 lines with points); `spot_fill.sv` 100.0%, `spot_classifier.sv` 98.7%, `word_ram.sv` 100.0%, `segment.sv` 98.4%, `labeler.sv` 97.2%, `labeler_join.sv` 98.0%; below 90%: `reg_bridge.sv` 82.5%, `link_receiver.sv` 89.6%, `link_deframer.sv` 75.2%, `link_relock.sv` 79.7%, `eth_rgmii_rx.sv` 77.6%, `regbus_engine.sv` 88.8%, `capture_writer.sv` 81.9% | 54.7 |
| rate-lowest | passed: 97 lines of each camera, none lost, 8 result latencies 912.182 to 914.364 us, 27 comparisons equal | 66.2 |
| long | passed, 4 of 4 (`dr8_origin_step`, `r2_1_stripe_truncation`, `cap_read_timeout`, `mdio_phy`), 5,442 s four at a time | 90.7 |
| rate-full | passed: four cameras at 150,000 lines/s over three 6,300-line repeats, 18,897 lines of each camera expected and passed, none lost, 12 result latencies 10.460 to 15.378 us, pixel path 76.8% busy, 6,144 chunk frames read, no line dropped, 28 comparisons equal, Verilator 5,620 s | 99.2 |
| rate-spot | passed: the same with an orange spot wedge and bar on plane 4 of every camera (`rate_full_spot`), none lost, 12 result latencies 11.228 to 16.146 us, plane 4 matched in 12 of 12 results, 28 comparisons equal, Verilator 5,635 s | 100.2 |
| seeds | failed: seed 1 missed `sys_clk`, seeds 3 and 4 missed, seed 2 met every clock (below) | 100.9 |
| check-pins, upgrade-image, factory-image | not run, as the seeds ended their chain; run afterwards on seed 2 (below) | |
| ci | not finished (below) | |

### Timing, four seeds

Heap placer, `--threads 3`, no `--timing-allow-fail`, the block RAM and
multiplier sites of `flow/place_blocks.py` at 8da5bee. Figures in MHz from
each routed log. Seed 1's log was overwritten later in the run (below), and
its figures were read from it before that.

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| cam_clk 0 | 140 | 166.61 | 184.09 | 180.57 | 169.38 |
| cam_clk 1 | 140 | 167.25 | 186.05 | 195.62 | 182.82 |
| cam_clk 2 | 140 | 155.55 | 171.85 | 161.66 | 157.90 |
| cam_clk 3 | 140 | 172.18 | 176.24 | 160.98 | 163.99 |
| obj_clk | 75 | 84.98 | 82.52 | 84.67 | 85.32 |
| pix_clk | 100 | 101.08 | 111.37 | 106.77 | 96.60, missed |
| rgmii_rxc | 125 | 186.39 | 178.51 | 186.67 | 195.27 |
| sys_clk | 125 | 112.38, missed | 128.63 | 124.89, missed | 117.63, missed |
| hold violations within a clock | 0 | not read | 0 | 0 | 0 |
| analytic placement, annealing, router1 s | | 2,114, 740, 2,466 | 1,878, 646, 2,980 | 2,173, 606, 3,173 | 2,003, 633, 2,985 |

Every seed placed 68,073 TRELLIS_COMB (81%), 60,165 TRELLIS_FF (71%), 1,042
LUT RAM write slices, 202 of 208 DP16KD and 106 of 156 MULT18X18D. The plan
gives about 81% of the logic cells and about 194 block RAMs; the 8 more are
the matcher's job table and result buffer, back in block RAM since 08ad398.

`scripts/check_cdc.py` on seeds 2 to 4 passed every planned crossing, the
longest `sys_clk -> pix_clk` at 5.94, 6.32 and 6.50 ns of 8.00 ns. Seed 1's
crossings were not checked. In the run itself the timing summary and the
crossing check reported seeds 1, 3 and 4 as not finished, because nextpnr
ends with status 1 on a timing miss and `make pnr` then marks the seed
unfinished. Both scripts now report a seed that routed and stopped on a
timing miss with its figures, as a miss (bd79fed), and the table above is
from them on the kept logs.

### Causes of the misses

Four of the five misses are block RAMs or multipliers that the placer put
far from their logic, because only 20 block RAM sites were left for the
RAMs that `flow/place_blocks.py` did not place, six of them on `sys_clk`:

```
seed 1, sys_clk: the capture reader's buffer on row 82, its logic on row 23
Info:   clk-to-q  4.26  4.26 Source u_capture.u_reader.buffer.0.0.DOB6
Info:    routing  4.34  8.60 Net u_capture.u_reader.buffer.0.0_DOB17[24] (69,82) -> (43,23)

seed 3, sys_clk: the request parser's operation RAM on row 82
Info:   clk-to-q  4.26  4.26 Source u_eth.u_parse.operation_ram.0.0.DOB10
Info:    routing  3.45  7.71 Net u_eth.u_parse.operation_ram.0.0_DOB10[0] (58,82) -> (58,27)

seed 4, sys_clk: the settings multiplier of capture, 25 tiles from its registers
Info:    routing  2.47  2.87 Net u_capture.u_regs.new_lines[7] (70,50) -> (45,34)
Info:    routing  2.57  8.50 Net u_capture.u_regs.new_area[8] (45,34) -> (67,50)
```

Seed 1's worst `pix_clk` path, which passed at 101.08 MHz, ran between two
stages of the one fill engine, which the placer spread across the device
because its outputs go to all four cameras (4.83 ns of routing from (58,77)
to (32,7)). Seed 4's `pix_clk` miss is a segmentation flip-flop with its own
LUT-driven enable placed 25 tiles from its logic
(`gen_camera[1].u_segment.line_dropped`, 3.94 ns to its CE), the kind of
miss that release 1.0 had on bb23ff3.

The fixes are in the floorplan, without a change to the logic: the reader's
buffer and the operation RAM take the two free sites of block RAM row 46 next
to the capture FIFOs (3a40b7c, 3e7c527), and capture's two multipliers the
free sites of multiplier row 34 nearest the middle (03d9916). The fill engine
was also held in a 12 x 12 tile region at the middle of the device
(3a40b7c), but with the region the heap placer stayed in its first strict
legalisation for over 30 minutes on seeds 1 and 2 of the run's netlist,
where the same floorplan without the region ended that iteration in 302 s,
so the region was taken out again. The fill engine's spread and the
flip-flop of seed 4 are not fixed.

### Seeds with the new sites

The run's netlist was placed again on seeds 1 to 4 with the block RAM and
multiplier sites of the current `flow/place_blocks.py` and the heap placer
on 3 threads, beside a CI dry run. Those placements were ended unfinished;
the second run above placed the same sites.

### Flash images

`make upgrade-image factory-image check-pins SEED=2` in the same clone after
the run, on seed 2's routed configuration, passed: the uncompressed upgrade
image is 2,395,961 bytes with USERCODE 0x8da5bee9 and SHA-256
`f73ac6e0020f4e07afdfe0fbc5db43ce78456cf117e425668f87a273c1d4547e`; the
factory flash holds it in the slot, the golden image at 0x400000 with the
SHA-256 of `flow/golden-1.0.txt`, and the jump; the boot rule configures
1.1 from the good slot and the golden image in every fallback case (slot
erased, torn after the first and after every sector erase, in mid-image and
before the last page, bad CRC, wrong device ID), with the golden image and
the jump unchanged in each. The pin plan check passed (130 port bits). The
committed seed 1 gave no image, since it missed.

### The test suite

The suite's build step places seed 1 with the static placer. Seed 1's
configuration was gone after its timing miss, so the step placed seed 1 again
in the release's own `build/pnr/seed1`, over the release's log and report.
CI's build step now places into `build/ci-pnr` (bd79fed). At about 06:13 the
machine's disk filled, and from about three quarters of the suite on the
tests failed on it; the step was ended and its result is not counted. The
suite was run again by `.ci/run` on a clean clone of 2a237c7 afterwards: 485
passed, 0 failed, 4 long cases skipped (`runs/ci-time.md`).

### Not checked

Hold and crossings of seed 1 and the release's own test suite; both were
run in the second run above.
