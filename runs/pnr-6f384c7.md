# Layout of 6f384c7

6f384c7 mends six faults seen at the pins of `rmc_top`: a camera was not
shown lost after a `pix_clk` reset or at power-up, the labeler freed
completed labels only when its scan ended and missed its line budget, the
matcher read its block 4 registers live during a repeat, the deframer
refused a line that started a few words after the CRC word of the line
before, RX_ER on a preamble byte or the SFD did not reject the frame, and
result_stream's checks rested on start values without reset. Every RTL
change that alters logic is in 6f384c7; the commits after it change
simulation-only code (`ifndef SYNTHESIS`), tests and documents.

## Cause and fix

| Fault | Cause | Fix |
|---|---|---|
| camera not lost after a `pix_clk` reset or at power-up | `link_core` cleared `lost` in reset, and the relock raised a loss only from RUN | `lost` set in reset until the line sequencer locks; a link with no camera stays lost; clearing the link enable in RUN raises a loss |
| labeler rate and freeing | completed roots usable only after the scan's release step; a run without a label, the next end-of-line record and the scan's port waited on each other; a plane's line store held 256 runs | a root is freed as the scan reads it; the joiner skips and closes a run in one step; the line store hands out blocks of 64 runs (511 a plane, 20 blocks a line) |
| matcher registers during a repeat | reference plane, line-type height, both minimums and the mark count read live | taken at the start of each repeat with the repeat length |
| line after a short idle gap | `accept` decided at SOL on `taken == committed`, about 13 words after the line before was committed | decided at word 128 of the new line on a registered `all_taken` |
| RX_ER in the preamble | `RX_PREAMBLE` ignored `rx_er` | `rx_er` on any preamble byte or the SFD marks the frame errored |
| checks on start values | result_stream's counts and flags had no reset; FIFO, Gray, counter, receiver, deframer and labeler checks ran before the first reset | counts reset with their flags; checks armed by the first reset; the reset synchronizers and trigger pins start at their configuration values in simulation |

## Tests added

Each fails on e526394 and passes on 6f384c7 and later.

| Test | On e526394 |
|---|---|
| `dr1_pix_reset_loss` | 0x002 reads 0x100 and 0x001 reads 0 39.6 us after the reset, no held result, the bar joined across the reset |
| `dr1_power_up_loss` | no camera lost at power-up, no held result of the link without a camera |
| `dr10_completion_rate` | block 2, 0x810 reads 0x226 on every camera |
| labeler bench `completion_rate` | longest line 844 cycles against 480 |
| labeler bench `speck_labels_51`, `speck_labels_52` | 74 and 68 runs dropped for want of a label |
| matcher bench, five `*_in_repeat` cases | each repeat closes with the new value |
| `link_short_idle` | camera 0 passes 67 of 97 lines |
| camera link bench, late and early line pairs | 684 passed, 4 failed |
| camera link bench, link enable cleared while running (added at the commit after 94f3373) | 689 passed, 8 failed with the RTL of e526394: no loss, camera not lost, status 0x004, loss count unchanged, beside the four line-pair failures |
| Ethernet bench, RX_ER step | 115 passed, 6 failed |
| `test_random_start_state[1-3]`, `test_random_start_state_output[1-3]` | assertions fire, lines numbered one less than the model's |

## Runs

Synthesis of 6f384c7 (build identifier `6f384c74`): 44,339 LUT4, 9,222
CCU2C, 1,111 TRELLIS_DPR16X4, 61,466 TRELLIS_FF, 202 DP16KD, 106 MULT18X18D;
69,766 TRELLIS_COMB (83%) after packing. Against e119530 (release 1.1):
1,000 more LUT4, 39 CCU2C, 67 TRELLIS_DPR16X4 and 692 flip-flops. Synthesis
of e526394, the commit before the mends (with the Ethernet receive queue of
be3da2f), gave 43,346 LUT4, 9,180 CCU2C, 1,047 TRELLIS_DPR16X4 and 60,794
flip-flops, so the mends of 6f384c7 add 993 LUT4, 42 CCU2C, 64 LUT RAMs and
672 flip-flops; they were not broken down by unit.

| Run | Commit | Result |
|---|---|---|
| `make fourstate` | 6f384c7 | passed: 22,743 samples to 25.38 us, 0 unknown pin values, every reset ended |
| `make smoke` | 6f384c7 | passed: netlist testbench built in 1,193 s; `netlist_smoke` (543 s), `cap_readback` (452 s), `flash_upgrade` (3,212 s) and `spot_tracked` (592 s) equal to the model on the netlist; with `u_eth.u_rx.crc_next_LUT4_Z` inverted the comparison fails, as it must |
| `make coverage` | 6f384c7 | failed: line coverage 95.03% (target 90%), but `dr1_pix_reset_loss` failed the pix_clk reset spot checks, which `scripts/coverage.py` applied to every case with a reset while `tests/test_top.py` applies them to spot cases only and runs the loss checks instead; the case passed in the test suite |
| `make coverage` | 94f3373 (the two scripts share one function of the checks) | passed: 45 cases, 95.04% (5,005 of 5,266 lines), 4,239 s with 3 cases at a time; seven files below 90%: `reg_bridge.sv` 82.5%, `link_receiver.sv` 89.7%, `link_deframer.sv` 74.1%, `link_relock.sv` 77.6%, `eth_rgmii_rx.sv` 78.4%, `regbus_engine.sv` 88.8%, `capture_writer.sv` 82.3% |
| `make seeds` | 6f384c7 | failed: the committed seed 1 missed `pix_clk` and `sys_clk`, seed 3 met every clock, seed 4 missed `pix_clk` and `sys_clk`, seed 2 did not finish (below); CDC check passed on seeds 1, 3 and 4 |
| `pytest -n 4 tests`, without `tests/test_build.py` | 9c9dc0f (RTL of 6f384c7) | 503 passed, 4 skipped, 6 failed: the six random start tests, before the simulation-only start values and check arming of 057a07b |
| random start tests, `smoke_basic`, `dr1_power_up_loss` | 057a07b merged | 8 passed |
| `pytest -n 4 tests/test_units.py tests/test_fourstate.py tests/test_planted.py tests/test_top.py` | 94f3373 | 89 passed, 4 skipped (the long cases), 63 minutes, beside the seeds |

The smoke test and the four-state run ran on a clean clone of 6f384c7
beside the first try of the seeds, the test suite and the benches above,
with up to 20 processes on 15 cores. Out-of-context runs of the changed units
(seeds 1 and 2 or 1 to 3, `ooc.sh` of each unit):

| Unit | Clock | Before (e526394) | After |
|---|---|---|---|
| camera link, deframer change | cam_clk 187 / pix_clk 133 | 203.87, 183.55 / 160.03, 162.68 | 196.77, 197.20 / 145.50, 156.89 |
| camera link, loss change | cam_clk 187 / pix_clk 133 | as above | 201.86, 191.24 / 164.10, 156.91 |
| labeler | obj_clk 100 | 98.33, 101.18, 99.58 | 98.45, 97.00, 98.77 |
| matcher | obj_clk 100 | 138.43, 135.01 | 134.35, 139.39 |

The labeler misses the 100 MHz out-of-context target on every seed by up to
3%, against 75 MHz in the device; its worst paths on seeds 2 and 3 are in
the execute stage, which the change did not touch.

## Seeds

Heap placer, `--threads 3`, no `--timing-allow-fail`, four seeds side by
side on a clean clone of 6f384c7. The first try, with the limit then at
9,000 s and the smoke test, coverage and test suite beside it, stopped
every seed while routing (34,000 to 92,000 arcs left). The second, on an
idle machine, placed in 2,638 to 4,458 s and annealed in 547 to 893 s, and
its router still had 56,000 to 117,000 arcs left after 1,640 to 3,700 s;
it was stopped, since no seed could finish in the limit. The third ran
with `PNR_LIMIT_S=14400`, beside the coverage run of 94f3373 for its first
76 minutes. Figures in MHz from the logs, hold from the timing summary.

| | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| cam_clk 0 to 3 | 140 | 180.25, 170.50, 163.61, 164.12 | not finished | 154.39, 175.56, 147.62, 177.90 | 161.81, 182.12, 151.84, 155.88 |
| `obj_clk` | 75 | 82.13 | | 82.98 | 80.19 |
| `pix_clk` | 100 | 80.42 (FAIL) | | 105.05 | 94.57 (FAIL) |
| RGMII | 125 | 170.77 | | 179.12 | 182.58 |
| `sys_clk` | 125 | 118.48 (FAIL) | | 131.20 | 112.49 (FAIL) |
| hold | 0 | met | | met | met |
| placement, annealing, router1 s | | 4,195, 865, 5,362 | 2,666, ..., stopped at 14,400 s with 34,294 arcs left | 4,165, 518, 4,875 | 2,480, 612, 6,997 |

Every miss is one flip-flop placed far from the logic it feeds:

```
seed 1 pix_clk  routing 3.88 Net gen_camera[3].u_segment.last_plane[0] (101,84) -> (94,13)
seed 1 sys_clk  routing 3.99 Net u_capture.take_done (48,80) -> (79,28)
                1.48 ns logic, 6.97 ns routing
seed 4 pix_clk  routing 4.08 Net pix_unit_ack[12] (94,90) -> (77,23)
                1.48 ns logic, 9.10 ns routing
seed 4 sys_clk  routing 3.80 Net u_eth.u_parse.data[7] (27,69) -> (60,40)
                1.48 ns logic, 7.41 ns routing
```

`last_plane` feeds only the round robin of its own segmentation unit, so
nothing in the netlist pulls it to row 84. The slack histograms show
fewer than 259 endpoints below zero on seed 1 and on seed 4. The packed
design fills 83% of the logic cells. A router run with `--debug-router`
on the placement of seed 4 spread the nodes it visited over many nets
(the largest, `sys_rst_unit[0]`, 0.69% of them) and over every unit:
the labelers, the Ethernet subsystem and capture came first. No single
net held the router up, unlike the reset stall of `runs/pnr-reset-stall.md`.

The timing summary failed (the committed seed missed) and the CDC check
passed on seeds 1, 3 and 4 (longest crossing `sys_clk` to `pix_clk`,
7.03 ns against its 8.00 ns bound, seed 4); seed 2 counts as a miss in
both. The placement of seed 3 is in `pnr-6f384c7-placement-seed3.png`.
