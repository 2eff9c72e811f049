# Clock globals, floorplan regions and router2

Runs of the whole design after the second full run, all with nextpnr-ecp5
0.11.1, `--placer static`, seed 1 unless named, `--timing-allow-fail`.

## pix_clk and obj_clk were on general routing

nextpnr-ecp5 promotes up to 16 clock nets and then routes them onto the
global networks one by one. Only globals 0 to 7 can reach a fabric input
other than a flip-flop clock, and a clock that feeds a block RAM or a
multiplier counts as reaching the fabric. A clock that only feeds I/O cells
takes the lowest free global, which is one of those eight. A fabric clock
that finds no fabric global left is skipped without a message and routed
on general routing.

The design had ten promoted clocks: eight that reach the fabric (pix_clk,
obj_clk, sys_clk, the four cam_clk and rgmii_rxc) and two that reach only
I/O cells (sys_clk_90 for RGMII TXC, and PLL1 CLKOS2 for the SDRAM clock
pin). The two I/O clocks took globals 0 and 1, and pix_clk and obj_clk,
with about 20,000 and 13,000 loads, were left on general routing in every
full run so far, the first routed run included (its log lists eight
"routing clock net" lines and neither of them).

A small design with ten fabric clocks and two I/O clocks showed the same
allocation. The fix moves TXC and the SDRAM clock onto `sys_clk`: each pin is
an ODDRX1F on `sys_clk` followed by a DELAYG (80 taps for TXC, a quarter
period; the inverted clock and 44 taps for the SDRAM clock, 5.1 ns), and PLL1
keeps one output. With eight promoted clocks every one gets a global:

```
Info:     routing clock net $glbnet$sys_clk using global 5
Info:     routing clock net $glbnet$pix_clk using global 6
Info:     routing clock net $glbnet$obj_clk using global 7
```

Putting the three domain resets on globals through DCCA was tried first and
taken out again: with eight fabric clocks there is no fabric global left for
them, and in that run (`pnr_xR2`) they were skipped like the two clocks.

## Floorplan regions

`flow/floorplan.py` constrains web A (cameras 0 and 1) to the left half,
web B to the right half, and the Ethernet subsystem to the lower left next
to bank 6, with `createRectangularRegion` and `constrainCellToRegion` from
`--pre-place`. The script reported 54,808 cells in web A, 53,806 in web B
and 7,556 in the MAC region.

| Placer | Regions | Result |
|---|---|---|
| static | none | strict legalisation of 75,213 cells took under a minute, placement about 10 minutes |
| static | all cells of the web | stayed in "Strict legalising 75213 cells" for 10 minutes, stopped |
| static | fabric cells only (I/O cells left free) | stayed in strict legalisation for 12 minutes, stopped |
| heap | fabric cells only | `Unable to find legal placement for cell 'gen_camera[3].u_link.u_core.u_reader...' after 10001 attempts` |

The static placer spreads the regions in its analytic stage (HPWL after
legalising the first cells fell from 589,581 to 491,295) but its final
legalisation does not finish with them, so the full runs below have no
floorplan. The placement picture shows the cameras of both webs mixed.

## Router2

router2 (`--router router2 --threads 2`) wrote congestion heatmaps each
iteration. On the netlist of the second full run the overused wires fell
from 95,525 to 10,482 in 13 iterations (about 30 s each) and then rose
again to 14,840 by iteration 19. On the netlist with the clocks fixed
(`pnr_g1`) they fell to 15,080 by iteration 13 and stayed there. The most
congested nets in both were `pix_rst` (about 5,000 loads on general routing:
3,451 flip-flop resets and 1,364 clock enables), the register bus address
bits after the register slices (`pix_local_addr[0]`, `pix_local_addr[109]`),
and the encoder's register read mux. The congestion by tile was highest in
the upper left quarter, where camera 0 and 1 logic meets the matchers.

router1 made steady progress on the same placement and is the router kept
for the full runs.
