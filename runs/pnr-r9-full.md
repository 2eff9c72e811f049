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

`runs/pnr-r9-placement-x7.png` shows the placement of `x7` by camera (camera
0 blue, 1 green, 2 red, 3 purple, Ethernet orange, capture brown, flash pink,
other grey).
