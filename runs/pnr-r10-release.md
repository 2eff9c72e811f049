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

## r12, commit 7f419cf

The netlist adds the registered pass map enable, the Ethernet reset copies,
the capture FIFO sites, `records_used + 1` in a register, the slot tables
written with their state, the dense labeler line store and the flash MISO
pin without a driver. `make seeds`, without `--timing-allow-fail`. Seed 3
stayed in router1 at 219,000 iterations with 151,000 overused wires for over
an hour (its rip-up time column rose from 612 to 730 s per report line) and
was stopped when r13 was under way; it is not a routed result.

| Clock | Target MHz | seed 1 | seed 2 | seed 4 |
|---|---|---|---|---|
| cam_clk 0 | 140 | 165.32 | 163.53 | 202.10 |
| cam_clk 1 | 140 | 198.53 | 175.69 | 203.83 |
| cam_clk 2 | 140 | 185.36 | 162.42 | 190.91 |
| cam_clk 3 | 140 | 201.25 | 207.21 | 204.92 |
| obj_clk | 75 | 89.33 | 89.17 | 91.47 |
| pix_clk | 100 | 119.22 | 104.73 | 111.63 |
| rgmii_rxc | 125 | 206.57 | 202.35 | 204.21 |
| sys_clk | 125 | 122.52, missed | 135.19 | 120.57, missed |
| hold violations within a clock | 0 | 0 reported | 0 reported | 0 reported |
| annealing, router1 s | | 644, 1390 | 692, 1187 | 734, 1752 |
| TRELLIS_COMB | | 64976 (77%) | 64976 (77%) | 64976 (77%) |
| TRELLIS_FF | | 56991 (68%) | 56991 (68%) | 56991 (68%) |
| TRELLIS_RAMW | | 1014 (9%) | 1014 (9%) | 1014 (9%) |
| DP16KD | | 186 (89%) | 186 (89%) | 186 (89%) |
| MULT18X18D | | 106 (67%) | 106 (67%) | 106 (67%) |

Seed 2 met every clock. The misses:

- sys_clk, seed 1: capture's `record_done` into `record_ready` of channel 2,
  2.02 ns of logic and 6.15 ns of routing from the writer to the channel.
- sys_clk, seed 4: the register engine's response RAM, read unregistered
  (4.28 ns clock to output) with 4.01 ns of routing into `response_word`. The
  Ethernet RAMs have no fixed site, and the same path limited seed 2 of r13
  at 127.55 MHz.

## r13, commit 3498b14

The netlist of r12 with the reset copies starting asserted and the model's
build identifier (no other RTL change). `make seeds`, all four seeds routed.

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| cam_clk 0 | 140 | 189.29 | 163.00 | 145.22 | 182.05 |
| cam_clk 1 | 140 | 173.97 | 191.46 | 209.03 | 177.81 |
| cam_clk 2 | 140 | 163.48 | 176.55 | 186.60 | 194.02 |
| cam_clk 3 | 140 | 129.87, missed | 203.87 | 184.06 | 193.57 |
| obj_clk | 75 | 89.15 | 82.87 | 87.24 | 88.11 |
| pix_clk | 100 | 109.41 | 110.01 | 110.00 | 108.68 |
| rgmii_rxc | 125 | 186.39 | 191.50 | 179.69 | 181.65 |
| sys_clk | 125 | 132.36 | 127.55 | 122.28, missed | 129.23 |
| hold violations within a clock | 0 | 0 reported | 0 reported | 0 reported | 0 reported |
| annealing, router1 s | | 683, 1412 | 615, 2632 | 701, 1138 | 605, 1396 |
| TRELLIS_COMB | | 64949 (77%) | 64949 (77%) | 64949 (77%) | 64949 (77%) |
| TRELLIS_FF | | 56991 (68%) | 56991 (68%) | 56991 (68%) | 56991 (68%) |
| TRELLIS_RAMW | | 1014 (9%) | 1014 (9%) | 1014 (9%) | 1014 (9%) |
| DP16KD | | 186 (89%) | 186 (89%) | 186 (89%) | 186 (89%) |
| MULT18X18D | | 106 (67%) | 106 (67%) | 106 (67%) | 106 (67%) |

Seeds 2 and 4 met every clock and hold within each clock.
`scripts/check_cdc.py` passed on all four logs: all 22 pairs of the clock
plan present, every timed pair within its bound, the longest sys_clk to
pix_clk at 6.93 ns against 8.00 ns. `make seeds` stopped after the timing
summary, which failed as it must on the two misses, so the CDC check was run
by hand on the same logs.

Causes of the misses, fixed in bb7c6d7:

- cam_clk 3, seed 1: the deframer's idle timer enable, formed by an 11-bit
  compare with the idle limit that it shared with `rx_loss`, sat 6.95 ns of
  routing from the timer's flops. The limit is now a flag registered from the
  next count, checked against the timer in simulation.

  ```
  Source gen_camera[3].u_link.u_core.u_deframer.idle_timer_TRELLIS_FF_Q_9.Q
  Sink   gen_camera[3].u_link.u_core.u_deframer.idle_timer_TRELLIS_FF_Q_9.CE
  0.75 ns logic, 6.95 ns routing
  ```
- sys_clk, seed 3 (and the worst sys_clk path of seed 1 at 132.36 MHz):
  capture's synchronized Gray count through its decode and the compare into
  `record_ready`, 2.38 ns of logic and 5.80 ns of routing. The decoded count
  is now registered once more, which only delays a committed record by a
  cycle.

## r14, commit f30b464: the release timing run

The netlist of r13 with the deframer's idle limit flag and capture's
registered count decode (bb7c6d7). `make seeds`, without
`--timing-allow-fail`, seeds 1 to 4 side by side, heap placer with three
solver threads; the four seeds took 49 minutes from the end of synthesis to
the last log line.

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| cam_clk 0 | 140 | 184.33 | 195.39 | 154.30 | 156.94 |
| cam_clk 1 | 140 | 208.77 | 183.32 | 189.32 | 209.29 |
| cam_clk 2 | 140 | 191.39 | 181.32 | 197.98 | 195.89 |
| cam_clk 3 | 140 | 198.26 | 199.28 | 189.36 | 201.01 |
| obj_clk | 75 | 92.25 | 87.57 | 92.00 | 90.50 |
| pix_clk | 100 | 106.35 | 114.43 | 113.97 | 114.78 |
| rgmii_rxc | 125 | 210.88 | 196.81 | 195.85 | 205.34 |
| sys_clk | 125 | 132.84 | 118.96, missed | 128.68 | 128.85 |
| hold violations within a clock | 0 | 0 reported | 0 reported | 0 reported | 0 reported |
| annealing, router1 s | | 819, 1185 | 727, 1250 | 820, 1208 | 569, 1229 |
| TRELLIS_COMB | | 64942 (77%) | 64942 (77%) | 64942 (77%) | 64942 (77%) |
| TRELLIS_FF | | 57035 (68%) | 57035 (68%) | 57035 (68%) | 57035 (68%) |
| TRELLIS_RAMW | | 1014 (9%) | 1014 (9%) | 1014 (9%) | 1014 (9%) |
| DP16KD | | 186 (89%) | 186 (89%) | 186 (89%) | 186 (89%) |
| MULT18X18D | | 106 (67%) | 106 (67%) | 106 (67%) | 106 (67%) |

Seed 1, the committed seed, and seeds 3 and 4 met every clock, with no hold
violation within a clock. Seed 2 missed sys_clk at 118.96 MHz. Hold between
clocks and at the pins is not analysed by nextpnr and is listed as unchecked
by the timing summary (`runs/hold-check.md`).

`scripts/check_cdc.py` passed on all four logs, with all 22 pairs of the
clock plan present. Longest routed path of each pair over the four seeds, ns:

| Pair | Longest |
|---|---|
| cam_clk[i], pix_clk | 3.69 |
| eth_rx_clk, sys_clk | 2.14 |
| obj_clk, pix_clk | 1.71 |
| obj_clk, sys_clk | 4.94 |
| pix_clk, sys_clk | 6.58 |

Worst path of each clock on seed 1:

```
cam_clk 3: gen_camera[3].u_link.u_core.u_receiver.map_pass_TRELLIS_FF_Q_4.Q -> gen_camera[3].u_link.u_core.u_receiver.dwell_end_TRELLIS_FF_Q.DI; 1.29 ns logic, 3.75 ns routing
cam_clk 2: gen_camera[2].u_link.u_core.u_receiver.best_start_TRELLIS_FF_Q_2.Q -> gen_camera[2].u_link.u_core.u_receiver.target[0]_TRELLIS_FF_Q_17.M; 1.08 ns logic, 4.15 ns routing
cam_clk 1: gen_camera[1].u_link.u_core.u_receiver.timer_TRELLIS_FF_Q_10.Q -> gen_camera[1].u_link.u_core.u_receiver.timer_TRELLIS_FF_Q_2.DI; 1.48 ns logic, 3.32 ns routing
cam_clk 0: gen_camera[0].u_link.u_core.u_receiver.run_length_TRELLIS_FF_Q_7.Q -> gen_camera[0].u_link.u_core.u_receiver.best_start_TRELLIS_FF_Q_6.M; 1.12 ns logic, 4.31 ns routing
obj_clk: gen_camera[2].u_labeler.u_join.cache_count[3]_TRELLIS_FF_Q_1.Q -> gen_camera[2].u_labeler.u_join.fetch_pointer[0]_TRELLIS_FF_Q_6.DI; 3.07 ns logic, 7.77 ns routing
pix_clk: gen_camera[2].u_shading.reg_state_TRELLIS_FF_Q.Q -> gen_camera[2].u_shading.reg_state_TRELLIS_FF_Q.DI; 2.19 ns logic, 7.21 ns routing
rgmii_rxc: u_eth.u_rx.wr_en_TRELLIS_FF_Q.Q -> u_eth.u_rx.u_rx_fifo.wr_free_TRELLIS_FF_Q_11.DI; 2.16 ns logic, 2.58 ns routing
sys_clk: u_flash.page.0.0.DOB1 -> u_flash.page_data_TRELLIS_FF_Q_18.DI; 4.44 ns logic, 3.09 ns routing
```

The miss of seed 2 runs from the reset copy of capture's SDRAM controller
into the chunk reader's `final_word`:

```
sys_clk: u_capture.u_sdram.sys_rst_TRELLIS_FF_Q.Q -> u_capture.u_reader.final_word_TRELLIS_FF_Q.DI; 2.19 ns logic, 6.21 ns routing
```

The reset copy drives the whole controller and the reader, and the placer put
it away from the reader. It is not fixed here; a reset copy of the reader's
own would take it off this path. The Ethernet register engine's response RAM
and the flash engine's page RAM, both read unregistered and placed freely,
are the worst sys_clk paths of seeds 3 and 1 (4.44 ns from the RAM clock and
3.1 to 3.3 ns of routing), still within 125 MHz.

`make flash-image` was not run as such on this seed, because `make seeds`
deleted the routed configurations as intermediate files (the Makefile now
keeps them). Seed 1's configuration was copied as its nextpnr ended, and the
three commands of `make flash-image` were run on it by hand: `ecppack
--bootaddr 0 --usercode 0xf30b4644`, `scripts/flash_image.py` and
`scripts/check_flash_image.py --usercode 0xf30b4644`, which passed (an image of
2,358,873 bytes with 186 block RAM records in each 4 MiB region, `flash image
matches the layout`).
