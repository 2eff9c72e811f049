# Full runs for the release timing

Every run of this record places and routes the whole design on seeds 1 to 4
side by side with the heap placer and router1, as `make seeds` does. Runs
`r10` used `--timing-allow-fail` to see every path; the later runs are
`make seeds` itself, without it. Each seed is one nextpnr process; from `r11`
on the heap placer's solver has three threads.

## r10, commit 5529e36

The netlist of 5529e36 has the writer choice of capture from registered
camera views, segmentation's room tests a cycle ahead, the Ethernet FIFO
flags a cycle ahead, the labeler clear after its synchronizer and the matcher
tables in LUT RAM.

```
Info:              DP16KD:     186/    208    89%
Info:          TRELLIS_FF:   56761/  83640    67%
Info:        TRELLIS_COMB:   64547/  83640    77%
```

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| cam_clk 0 | 140 | 181.79 | 175.32 | 169.55 | 178.22 |
| cam_clk 1 | 140 | 187.58 | 196.66 | 192.01 | 203.05 |
| cam_clk 2 | 140 | 139.61, missed | 147.99 | 131.51, missed | 154.01 |
| cam_clk 3 | 140 | 189.93 | 182.02 | 204.33 | 138.29, missed |
| obj_clk | 75 | 90.83 | 85.24 | 85.24 | 88.03 |
| pix_clk | 100 | 105.21 | 104.90 | 108.75 | 102.81 |
| rgmii_rxc | 125 | 204.83 | 208.81 | 194.59 | 206.57 |
| sys_clk | 125 | 122.29, missed | 119.20, missed | 125.14 | 117.90, missed |
| annealing, router1 | | 939 s, 1,324 s | 709 s, 1,290 s | 689 s, 1,385 s | 608 s, 1,394 s |

pix_clk met on every seed, where the netlist of 62b4139 (the first run of
this round, `s0`, seeds 1 to 4) had 89.29 to 94.48 MHz on segmentation's
queue pop. Hold showed no violation within a clock on any seed, and
`scripts/check_cdc.py` passed on all four (longest sys_clk to pix_clk 5.96
ns against 8.00 ns).

Causes of the misses, each fixed in 2194034 and c7a0f7a:

- cam_clk 2 (seeds 1 and 3) and cam_clk 3 (seed 4): from the receiver's
  state and scan phase through one LUT into the clock enable of a lane's 128
  pass map flops, 6.0 to 6.9 ns of routing, because the map flops spread over
  tens of rows. Each lane's shift enable is now a register, formed from the
  state a cycle ahead, and a simulation check holds it to the state.

  ```
  Source gen_camera[2].u_link.u_core.u_receiver.scan_phase_LUT4_D.F
  routing  3.18  4.24 Net ..._LUT4_D_Z[2] (123,53) -> (93,90)
  routing  2.75  7.16 Net ..._LUT4_D_7_Z (93,90) -> (92,43)
  setup    0.00  7.16 Source ...u_receiver.pass_map[0]_TRELLIS_FF_Q_249.CE
  ```
- sys_clk, seed 2: the Ethernet reset copy drove the whole unit, and its flop
  sat 67 columns from the receive FIFO (5.81 ns of routing into its read
  accept). Every Ethernet block now has a reset copy of its own.
- sys_clk, seed 4: a capture write FIFO RAM placed on row 82, with its read
  data unregistered (4.26 ns clock to output) and 4.22 ns of routing into the
  channel. The FIFO RAMs now sit on the middle row next to the capture logic
  (`flow/place_blocks.py`).
- sys_clk, seed 1: capture's record count through the increment carry chain
  into `record_ready` (8.18 ns). `records_used + 1` is now a register, and the
  three possible next counts are compared in parallel.
