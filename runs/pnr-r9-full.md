# Sixth full runs: block sites per camera, and the whole design routed

All runs with nextpnr-ecp5 0.11.1 and `--timing-allow-fail`. Runs `x1` to
`x12` use the netlist of commit 835f979 (the CI synthesis, build identifier
835f9798); from `x1` on, except `x5`, with the LUT RAM address tie of
`flow/tie_ram_address.py` applied to it.

## Cause

The netlist of 835f979 has fewer logic cells than that of ee32940, which
routed (61,947 against 69,510 TRELLIS_COMB), but the placers gave it far
more wire. The annealer's final wirelength was 816,000 to 838,000 on every
run, against 629,000 to 670,000 for ee32940 (`pnr_g1`, `pnr_h1`, `pnr_h2`).
Half-perimeter wirelength of the placed netlist (`x1`, heap, seed 1), summed
by the unit that drives each net:

| Unit | Wirelength | Share | Nets | Tiles a net |
|---|---|---|---|---|
| shading and separation | 243,166 | 28.7% | 20,181 | 12.0 |
| labeler | 206,812 | 24.4% | 43,552 | 4.7 |
| camera link | 90,296 | 10.6% | 17,041 | 5.3 |
| capture | 84,478 | 10.0% | 12,270 | 6.9 |
| matcher | 76,246 | 9.0% | 17,961 | 4.2 |
| segmentation | 58,681 | 6.9% | 13,080 | 4.5 |
| Ethernet | 36,262 | 4.3% | 8,582 | 4.2 |

The shading nets ran 12 tiles on average because each camera's 24
multipliers lay over 55 columns and two of the three multiplier rows.
With 194 of the 208 block RAMs in use the placer legalised the RAMs wherever
a site was free: camera 3's labeler RAMs lay from column 10 to column 120 of
row 22, and its shading table across three rows. Logic density was even
across the device (about 10 cells a tile everywhere), so the overuse was a
matter of total wire, not of a hot spot.

## Fix

`flow/place_blocks.py` gives each camera one quarter of the block RAM sites
and half of one multiplier row before placement, in the order of its pixel
path (`doc/floorplan.rst`). Both placers honour the sites.

| Run | Placer | Seed | Block sites | Legal wirelength after spreading | Final wirelength |
|---|---|---|---|---|---|
| `x1` | heap | 1 | no | about 1,000,000 | 837,612 |
| `x4` | static | 1 | no | | 815,372 |
| `x7` | heap | 1 | yes | 650,316 | 583,091 |
| `x9` | heap | 2 | yes | 656,122 | 579,056 |
| `x11` | static | 1 | yes | | 560,479 |
| `x12` | static | 2 | yes | | 541,554 |

## Routing

| Run | Placer, router | Result |
|---|---|---|
| `x1` | heap, router2 | 41,594 overused wires at the fifth pass, as on 835f979 without the tie (39,500); stopped |
| `x4` | static, router2 | 32,271 overused at the seventh pass, 39,572 at the eleventh; stopped |
| `x5` | heap seed 2, router1, no tie | 198,469 arcs left after 1,200 s (`pnr_f2`: 203,404); stopped |
| `x6` | heap seed 1, router1 | 269,215 arcs left after 527 s; stopped |
| `x8` | heap, blocks, router2 | 2,300 overused at the 47th pass, between 1,600 and 2,300 from the 30th; stopped |
| `x10` | static, blocks, router2 | 2,114 overused at the 13th pass, 1,653 at the 81st; stopped |
| `x7` | heap seed 1, blocks, router1 | routed, 1,019 s of routing, 31 min 29 s in all |
| `x9` | heap seed 2, blocks, router1 | routed, 1,163 s of routing, 36 min 3 s in all |
| `x11` | static seed 1, blocks, router1 | routed, 1,069 s of routing, 31 min 27 s in all |
| `x12` | static seed 2, blocks, router1 | routed, 934 s of routing, 30 min 43 s in all |

The LUT RAM tie alone changed neither router's course (`x1`, `x5`, `x6`), and
`--placer-heap-beta 0.75` left the heap placer's figures the same as the
default through its seventh pass, so that run was stopped. With the block
sites router2 still stalled: the 3,326 overused wires left at the 81st pass
of `x10` were 53% capture and 18% Ethernet nets, in columns 48 to 72 and rows
24 to 56, where the shared units lie between the four quarters. Router1
routes every seed. A heap run of seed 2 without the block sites (`x3`) had
not left the analytic placer's first pass after 35 minutes and was stopped.

## Timing of the routed runs

`scripts/timing_summary.py`, MHz:

| Clock | Target | `x7` | `x9` | `x11` | `x12` |
|---|---|---|---|---|---|
| cam_clk 0 | 140 | 177.68 | 185.98 | 169.78 | 132.26 |
| cam_clk 1 | 140 | 175.10 | 205.68 | 177.05 | 149.97 |
| cam_clk 2 | 140 | 175.84 | 155.23 | 160.13 | 146.18 |
| cam_clk 3 | 140 | 210.97 | 207.68 | 151.42 | 172.98 |
| obj_clk | 75 | 88.68 | 90.69 | 88.00 | 87.29 |
| pix_clk | 100 | 90.82 | 87.18 | 85.46 | 88.15 |
| rgmii_rxc | 125 | 151.86 | 150.83 | 163.72 | 155.40 |
| sys_clk | 125 | 97.94 | 107.81 | 113.13 | 119.30 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

`scripts/check_cdc.py` passes on all four: the longest crossing between
named clocks is sys_clk to pix_clk, 6.29 ns on `x7` and 6.66 ns on `x9`
against 8.00 ns.

The worst path of pix_clk was the same on all four runs: from a register
slice's address through the camera link's counter read decode, the LUT RAM
address multiplexer, the RAM and the 32-bit update adder into the RAM's write
data (11.01 ns on `x7`, 7.80 ns of it routing), although no update is written
in a read cycle. The worst sys_clk path ran from capture's held unit address
through ten levels of shared decode into the write enables of the window
settings (10.21 ns on `x7`, 8.02 ns routing). Both are changed in 6733e13:
the counters have a read port for the update and one for the register read,
and capture registers the field decode a cycle before the answer.

The heap placer is kept: the static placer placed no faster once the sites
were fixed, and missed cam_clk 0 on seed 2.

## Long paths, step by step

Each later netlist was synthesized by `make synth` at the commit named and
placed and routed on seeds 1 and 2 with the flow of the Makefile (heap
placer, block sites, router1). MHz of the clocks that missed at some step:

| Runs | Commit | pix_clk | sys_clk | cam_clk, lowest | obj_clk | Time |
|---|---|---|---|---|---|---|
| `x7`, `x9` | 835f979 | 90.82, 87.18 | 97.94, 107.81 | 155.23 | 88.68, 90.69 | 31.5, 36.0 min |
| `y1`, `y2` | 6733e13 | 96.72, 99.41 | 117.43, 106.99 | 136.59 (camera 3, seed 2) | 92.06, 91.17 | 33.6, 32.6 min |
| `z1`, `z2` | 6c9509e | 108.55, 96.37 | 108.81, 113.88 | 147.36 | 89.86, 89.90 | 35.9, 40.4 min |
| `w1`, `w2` | 2b879d6 | 100.22, 102.53 | 109.16, 115.96 | 135.24 (camera 3, seed 1) | 85.78, 87.68 | 38.2, 40.5 min |
| `t1`, `t2` | 5f0118e | 105.78, 92.46 | 114.96, 110.86 | 153.92 | 85.80, 85.94 | 36.9, 35.2 min |

Hold had no violation and `scripts/check_cdc.py` passed on every run.

The worst paths and what was done at each step:

- `y1`, `y2`, pix_clk: from the run FIFO's free count through the
  segmentation's record checks into the queue pop and on through the 32-bit
  carry chain of the segmented-line counter (10.34 and 10.06 ns). The
  counter now takes the pop as its enable (2d95453).
- `y1`, sys_clk: from the reader's window size through the last-chunk
  subtraction, the compare and the increment into the gone chunk number
  (8.52 ns). The last chunk is now loaded with the size (725ddfe).
- `y2`, sys_clk: from a channel's used-record count through record_ready and
  the writer's choice into its state (9.35 ns). record_ready is now a
  register formed from the next counts (725ddfe).
- `y2`, cam_clk of camera 3: a lane-pass enable placed at (122,2), across the
  device from its flip-flop at (94,36), 6.57 ns of routing in two nets. Only
  this seed showed it, and nothing was changed for it.
- `z1`, sys_clk: from capture's chunk buffer (4.26 ns block RAM clock to
  output) across the device into the transmitter's payload multiplexer
  (9.19 ns). The transmitter takes a word four cycles after addressing it,
  so the word is now registered once more (e5350d5).
- `z1`, `z2`, pix_clk: from the run FIFO's free count through the room
  compare, mapped to a carry chain, into the queue pop and the line queue
  counts (9.21 and 10.38 ns, 8.9 ns of routing on seed 2). The room tests are
  now plain logic (7f504a4).
- `z2`, sys_clk: from the writer's camera register through its start and
  end tests into the burst address enable (8.78 ns), not changed.
- `w1`, cam_clk of camera 3: the same lane-pass loop as on `y2` (135.24
  MHz). The pass map now shifts in a kept copy of the flags, so the flags stay
  at their enable logic (5f0118e).
- `w1`, sys_clk: from capture's channel reset through the used count into the
  new record_ready register (9.16 ns). The reset now selects the compare's
  reset value (5f0118e).

The runs `w1` and `w2` of 2b879d6 (Ethernet and capture with copied resets
and selects, labeler with registered clear and selects) had pix_clk at 100.22
and 102.53 MHz, the first netlist to meet pix_clk on both seeds.

## Final runs of 5f0118e

`t1` and `t2` are the netlist of 5f0118e, which the CI run of that commit
also placed and routed; its seed 1 came out the same as `t1` (sys_clk 114.96
MHz, 1,103 s of routing against 1,119 s).

```
Info:          DP16KD:     194/    208    93%
Info:      MULT18X18D:     106/    156    67%
Info:      TRELLIS_FF:   55793/  83640    66%
Info:    TRELLIS_COMB:   62415/  83640    74%
Info:    TRELLIS_RAMW:     766/  10455     7%
```

| Clock | Target MHz | `t1` (seed 1) | `t2` (seed 2) |
|---|---|---|---|
| cam_clk 0 | 140 | 188.50 | 179.95 |
| cam_clk 1 | 140 | 192.75 | 183.76 |
| cam_clk 2 | 140 | 164.64 | 153.92 |
| cam_clk 3 | 140 | 188.29 | 176.96 |
| obj_clk | 75 | 85.80 | 85.94 |
| pix_clk | 100 | 105.78 | 92.46, missed |
| rgmii_rxc | 125 | 156.23 | 152.98 |
| sys_clk | 125 | 114.96, missed | 110.86, missed |
| hold violations | 0 | 0 | 0 |
| longest crossing, sys_clk to pix_clk | 8.00 ns | 5.76 ns | 6.57 ns |
| time, place and route | | 36 min 56 s | 35 min 12 s |

Heap placement took 516 and 467 s, annealing 513 and 501 s, router1 1,119
and 1,080 s. `scripts/check_cdc.py` passes on both.

Remaining worst paths:

- sys_clk, both seeds: from capture's writer camera register through the
  slot manager's start test, the channel's head-valid multiplexer and the
  burst request logic into the writer's state enable, ten LUT levels (8.70
  and 9.02 ns, 6.5 to 6.8 ns of it routing). Capture's logic lies between
  the four quarters (`runs/pnr-r9-placement-t1.png`), where its nets are
  long. Out of context the unit reaches only 141 to 151 MHz
  (`runs/ooc-capture.md`), so the writer's choice needs a pipeline stage,
  which changes its cycle behaviour and was not made here.
- pix_clk, seed 2: from the run FIFO's free count through its write accept,
  the serializer's record checks and the queue pop into the line queue's end
  count (10.82 ns, 9.0 ns of it routing). On seed 1 the same path meets
  100 MHz at 9.45 ns.

## Flash image

`make flash-image BUILD=... SEED=1` on `t1` failed its check: the
bitstream is compressed although the target packs without `--compress`,
because the LPF sets `SYSCONFIG COMPRESS_CONFIG=ON`. Packed from the same
configuration without that setting, the image is 2,377,417 bytes, which
does not fit the 2 MiB upgrade slot of `doc/flash.rst`. The 1,927,725 bytes
that the layout was sized for are those of a design with no block RAM; the
whole design adds the initial contents of its 194 block RAMs (about 450,000
bytes). Neither was changed here.

`runs/pnr-r9-placement-x7.png` and `runs/pnr-r9-placement-t1.png` show the
placements of `x7` and `t1` by camera (camera 0 blue, 1 green, 2 red, 3
purple, Ethernet orange, capture brown, flash pink, other grey).
