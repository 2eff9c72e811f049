# Layout of f2eb2a6

f2eb2a6 holds the RTL of 6f384c7 (the six mends of faults seen at the pins
of `rmc_top`, `runs/pnr-6f384c7.md`) with three further changes: the
labeler's timing change (`runs/ooc-labeler-100mhz.md`), and fixes of the
four flip-flops that were the worst paths of the clocks missed in the
layout of 6f384c7, each placed 30 to 70 tiles from the logic it fed. The
commits after it change documents only. The layout was made from a clean
clone of f2eb2a6 (build identifier `f2eb2a6d`).

## Cause and fix of the far flip-flops

| Path in the layout of 6f384c7 | Cause | Fix (10b4f91, 97d17ac) |
|---|---|---|
| seed 1 `pix_clk`: segmentation 3's `last_plane` (101,84) into its pick logic (94,13) | a 3-bit register with an enable and a reset of its own, both LUT-driven, and no other load | loaded through its data input, no enable or reset |
| seed 1 `sys_clk`: capture's `take_done` (48,80) into the slot engine (79,28) | one flip-flop fed both the reader, far away, and the slot engine's own take decision | the engine keeps its own copy (`take_seen`, kept apart from `take_done` in synthesis) |
| seed 4 `pix_clk`: `up_ack` of slice 12 (94,90) through the merge of thirteen answers into the fanout's `active` enable | the merge ran from flip-flops spread over the device through six LUTs into the fanout's state in one cycle | the `pix_clk` fanout registers the merged ack, read data and error beside it; its timeout is 18 cycles so that each unit keeps its window |
| seed 4 `sys_clk`: the parser's `data` (27,69) into its 32-bit address compares (60,40) | the stage byte also fed the history, checksum and operation words, which pulled it away | the field compares read their own copy of the stage byte (`field_data`) |

Each copy has a simulation check that it agrees with its original, armed
by the first reset. A wrong `take_seen` failed the capture slots bench (after
the bench was made to fail on an error of the RTL), and a wrong `field_data`
failed the Ethernet bench.

## Runs before the layout

| Run | Commit | Result |
|---|---|---|
| labeler `ooc.sh`, 100 MHz | f2eb2a6 | 106.15, 109.22, 109.91 MHz on seeds 1 to 3 (98.45, 97.00, 98.77 on 6393cc4) |
| segmentation out of context (`tests/unit/pixel/ooc.sh segment`), 133 MHz | 7a31b48 (RTL of f2eb2a6) | 156.76 and 161.32 MHz, seeds 1 and 2 |
| Ethernet subsystem `ooc.sh`, `sys_clk` 167 MHz | 7a31b48 | 167.87 and 172.44 MHz, seeds 1 and 2; `pix_clk`, `obj_clk` and RGMII receive met |
| capture `ooc.sh`, `sys_clk` 167 MHz | 7a31b48 | 162.31 (FAIL), 172.68, 152.77 (FAIL), 179.24 MHz on seeds 1 to 4; `pix_clk` 146.82 to 161.06, met |
| capture `ooc.sh`, the same seeds | 6393cc4 | 173.94, 167.67, 171.06, 171.82 MHz, met; `pix_clk` 159.77 to 170.59 |
| pixel, capture, capture slots, Ethernet benches | 10b4f91, 97d17ac | passed (Ethernet 117 passed) |
| labeler bench | f2eb2a6 | 40 passed, 0 failed, three planted faults caught, every case's cycles as before |
| `pytest -q -n 4 --dist loadgroup tests`, without `tests/test_build.py` | 7a31b48 | 502 passed, 4 skipped (the long cases), 0 failed, 60 minutes beside the seeds |

The two capture misses are on paths that the change did not touch: channel
1's `reset_due` into its FIFO's `rd_ready` (1.43 ns logic, 4.73 ns routing)
on seed 1 and the reader's `last_chunk` into `gone_number` through the
last-chunk compare on seed 3. The change itself made the unit 60 LUT4
smaller (4,369 to 4,309) and added one flip-flop. A first run of the test
suite without `--dist loadgroup` (which `make ci` passes, to keep tests that
share a build folder on one worker) failed many `test_tbmodels` scenarios and
errored on top-level cases, and a run of the short test files beside it
failed 30 scenarios; one of them run alone passed. That run was stopped, and
the run above is the one that counts.

## Sign-off on the clean clone

| Run | Result |
|---|---|
| synthesis | 44,579 LUT4, 9,274 CCU2C, 1,111 TRELLIS_DPR16X4, 61,575 TRELLIS_FF, 202 DP16KD, 106 MULT18X18D (6f384c7: 44,339 LUT4, 9,222 CCU2C, 61,466 flip-flops) |
| `make fourstate` | passed: 22,743 samples to 25.38 us, 0 unknown pin values, every reset ended |
| `make smoke` | passed: netlist testbench built in 881 s; `netlist_smoke` (247 s), `cap_readback` (205 s), `flash_upgrade` (2,779 s) and `spot_tracked` (300 s) equal to the model; with `u_eth.u_rx.crc_next_LUT4_Z` inverted the comparison fails, as it must |
| `make coverage` | passed: 45 cases, line coverage 95.10% (5,043 of 5,303 lines) against 90%; files below 90%: `reg_bridge.sv` 82.5%, `link_receiver.sv` 89.7%, `link_deframer.sv` 74.1%, `link_relock.sv` 77.6%, `eth_rgmii_rx.sv` 78.4%, `regbus_engine.sv` 88.8%, `capture_writer.sv` 82.3% |

The four-state run, smoke test and coverage ran at `nice -n 10` beside the
seeds from 16:00 UTC.

## Seeds

`make seeds` on the clean clone from 16:00 UTC: heap placer, `--threads 3`,
no `--timing-allow-fail`, `PNR_LIMIT_S` 14,400 s, the four seeds side by side
with the sign-off runs above beside them for their first 80 minutes and the
test suite for 60. Figures in MHz from the logs, hold from the timing
summary.

| | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| cam_clk 0 to 3 | 140 | 175.56, 185.94, 181.65, 163.32 | 165.48, 190.95, 179.69, 170.79 | 181.55, 179.69, 177.27, 160.03 | not finished |
| `obj_clk` | 75 | 84.67 | 80.89 | 78.05 |  |
| `pix_clk` | 100 | 107.55 | 104.31 | 83.45 (FAIL) |  |
| RGMII receive | 125 | 188.29 | 218.05 | 202.27 |  |
| `sys_clk` | 125 | 128.78 | 119.40 (FAIL) | 103.76 (FAIL) |  |
| hold | 0 | met | met | met |  |
| placement, annealing, router1 s | | 4,871, 849, 5,880 | 2,964, 562, 7,778 | 4,420, 711, 6,518 | 4,512, 798, stopped at 14,400 s with 2,314 arcs left after 9,024 s |

The committed seed met every clock, and none of its worst paths is one of
the four fixed. The misses of the other seeds are again flip-flops or
LUT-driven set/resets placed far from their logic:

```
seed 2 sys_clk  routing 4.65 Net u_eth.u_results.trig_step[0] (88,5) -> (50,67)
                1.29 ns logic, 7.08 ns routing
seed 3 pix_clk  routing 4.96 Net u_spot_fill.remainder[0][30] (65,69) -> (18,13)
                routing 5.47 Net u_spot_fill.remainder[0]_TRELLIS_FF_Q_4_LSR (19,13) -> (72,86)
                1.55 ns logic, 10.43 ns routing
seed 3 sys_clk  routing 3.22 Net eth_rst_more[6] (83,3) -> (56,41)
                routing 3.55 Net u_eth.u_tx.bus_header_TRELLIS_FF_Q_25_LSR (80,41) -> (107,83)
                1.22 ns logic, 8.42 ns routing
```

Seed 4 was stopped at the limit while routing. Its router had 17,879 arcs
left after 8,071 s and 2,314 when it was stopped, after 9,024 s:

```
Info:    1161000 |   455001     696937 |   75   794 |      2206|       3.95    8975.25|
Info:    1165000 |   457228     698702 |  570   430 |      2314|       9.64    9024.23|
```

The timing summary failed: the committed seed 1 met every clock and hold,
and none of the other three did (`timing: FAIL, the committed run seed1 met
and 0 of the other 3 met every check`). The CDC check passed on seeds 1 to
3 (longest `sys_clk` to `pix_clk` crossing 6.34 to 6.67 ns against its
8.00 ns bound); seed 4 counts as a miss in both.

The placement of seed 1 is in `pnr-f2eb2a6-placement-seed1.png`.
