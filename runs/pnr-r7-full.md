# Third and fourth full runs: the heap placer routes the design

All runs with nextpnr-ecp5 0.11.1, `--timing-allow-fail`, router1, with every
clock on a global network (`runs/pnr-r6-globals.md`) and no floorplan.

## The netlist before capture routes

The netlist of commit ee32940 (camera pipelines before their reductions,
Ethernet with MDIO and the flash engine, no capture) was placed on seed 1 by
the static placer and by the heap placer.

| Run | Placer | Placement | Routing |
|---|---|---|---|
| `pnr_g1r1` | static | about 17 minutes | 26,150 arcs left after 3,957 s, the router slowing to 195 s per 1,000 iterations; stopped |
| `pnr_h1` | heap | 666 s analytic and legalisation, 763 s annealing | complete after 3,242 s (`Router1 time 3242.12s`) |

The static placer mixes the four cameras over the whole device (the earlier
pictures); the heap placer puts cameras 0 and 1 on the left and cameras 2 and
3 on the right, next to their banks, with the Ethernet subsystem in the lower
left (`runs/pnr-r7-placement-heap.png`: camera 0 blue, 1 green, 2 red, 3
purple, Ethernet orange, flash pink). Its routing congestion stayed local, and
router1 converged. The Makefile now places with the heap placer.

Utilization of `pnr_h1`: 69,510 TRELLIS_COMB (83%), 54,538 TRELLIS_FF (65%),
161 DP16KD, 104 MULT18X18D.

`scripts/timing_summary.py build/pnr_h1`:

| Clock | Target MHz | Achieved MHz | |
|---|---|---|---|
| cam_clk 0, 1, 2, 3 | 140.0 | 152.77, 156.10, 173.46, 174.34 | pass |
| obj_clk | 75.0 | 77.17 | pass |
| pix_clk | 100.0 | 71.99 | FAIL |
| rgmii_rxc | 125.0 | 143.78 | pass |
| sys_clk | 125.0 | 123.29 | FAIL |
| hold | | 0 violations | pass |

`scripts/check_cdc.py` passes on the routed log: every crossing between named
clocks is within the shorter period, the longest being sys_clk to pix_clk at
7.78 ns against 8.00 ns. Paths from and to `<async>` (reset inputs and pins)
are listed and not bounded.

The same netlist on seed 2 (`pnr_h2`, heap placer, 815 s analytic, 875 s
annealing) routed in 2,982 s (`runs/pnr-r7-placement-heap-seed2.png`):

| Clock | Target MHz | Achieved MHz | |
|---|---|---|---|
| cam_clk 0, 1, 2, 3 | 140.0 | 149.34, 184.13, 169.95, 193.39 | pass |
| obj_clk | 75.0 | 71.62 | FAIL |
| pix_clk | 100.0 | 78.76 | FAIL |
| rgmii_rxc | 125.0 | 151.10 | pass |
| sys_clk | 125.0 | 117.51 | FAIL |
| hold | | 0 violations | pass |

On seed 2 `scripts/check_cdc.py` fails: the crossing from sys_clk to pix_clk
(the register bridge's held request and data) has 8.65 ns against its bound of
8.00 ns. The worst sys_clk path starts at the `sys_rst` register, and the
worst pix_clk path again at the merged register slice address.

## Worst paths and their causes

pix_clk, 13.89 ns (2.02 ns logic, 11.88 ns routing): from the address register
of register slice 12 across the device into the request decode of slice 10,
through the encoder's register error logic and into the read data of camera
2's shading unit. Synthesis had merged the address registers of all thirteen
register slices into one, because they load the same value every cycle, so
one register fed every unit's decode and the decodes of different units
shared logic. The slices now load address, write bit and write data only with
their own port's request, which keeps a separate register per unit. This
change (commit after 5cba113) has no routed figure yet.

sys_clk, 8.11 ns (1.12 ns logic, 7.00 ns routing): from the flash engine's
state register at (34,90) to its `programn` enable logic at (62,4), 5.47 ns of
routing in one net. The flash engine's control logic was placed across the
device from its state, between the USRMCLK site at the bottom and the
`programn` pin at the top.

obj_clk and the camera clocks pass. The worst obj_clk path is inside the
labeler's free list.

## The netlist with capture

The netlist of commit 5aeb204 (every unit, 93% of the logic cells) was placed
on seeds 1 and 2.

| Run | Placer | Result |
|---|---|---|
| static seed 1 | static | 311,272 arcs left after 1,205 s of routing; stopped to free the machine |
| static seed 2 | static | 315,090 arcs left after 1,371 s of routing, at 46 s per 1,000 iterations; stopped |
| `pnr_hf1` | heap | placed; 219,208 arcs left after 3,768 s of routing, the router slowing to 195 s per 1,000 iterations |
| `pnr_hf2` | heap | the analytic placer had not finished after 70 minutes (`max placement attempts per cell = 117094052`) |
| CI, commit 5cba113, seed 1 | heap | 902 s analytic placement, 1,350 s annealing, then 267,655 arcs left after 1,282 s of routing, when the 60-minute limit of `tests/test_build.py` stopped it |

At 93% of the logic cells neither placer gives a placement that routes in an
hour. The netlist has to shrink before the whole design can route; the causes
by unit are in `runs/unit-table.md`.
