# Out-of-context timing of shading_sep with the spot plane

The shading and separation unit of one camera was synthesized and placed alone
before and after the spot classifier was added, on seeds 1 to 3 side by side,
each in its own clean export of the commit:

```
SEED=n sh tests/unit/pixel/ooc.sh shading_sep rtl/pixel_table_ram.sv rtl/shading_sep.sv
SEED=n sh tests/unit/pixel/ooc.sh shading_sep rtl/pixel_table_ram.sv rtl/spot_classifier.sv rtl/shading_sep.sv
```

The first command is the run of 978c566 (release 1.0 RTL of the unit), the
second of 9783bc3, 2bc185b and 7015acd. The tools were Yosys 0.69 (`synth_ecp5
-nowidelut`) and nextpnr-ecp5 0.11.1 (`--85k --package CABGA756 --speed 8
--out-of-context --placer static --freq 133`). The ports are unconstrained, so
only register-to-register paths inside the unit are timed.

| Commit | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| 978c566, before | 151.03 MHz | 151.38 MHz | 146.46 MHz | 1,755 | 2,286 | 8 | 24 |
| 9783bc3, spot plane | 142.47 MHz | 139.55 MHz | 145.22 MHz | not kept | 2,820 | 9 | 24 |
| 2bc185b, wrap flag from the registers | 140.04 MHz | 147.32 MHz | 150.72 MHz | 2,547 | 2,820 | 9 | 24 |
| 7015acd, a dead sector default removed | 144.91 MHz | 145.62 MHz | 141.46 MHz | 2,499 | 2,820 | 9 | 24 |

Every run meets pix_clk at 133 MHz. The last commit, 7015acd, changes no
logic, but synthesis then gives 48 LUT4 fewer, and its placements differ from
those of 2bc185b by up to 10 MHz on a seed. The worst path of every seed at
7015acd and 9783bc3, of seeds 1 and 3 at 2bc185b and of every seed before the
change is the one the unit has had since 1.0: a register into the
unregistered input of a separation multiplier (3.07 ns in the MULT18X18D) and
on to `product`. With the spot logic the unit takes more of the device, and
the routing of that path grows by up to about 0.5 ns (3.16 ns on seed 1
before, 3.44 to 3.68 ns after).

```
978c566 seed 3:
Info:   clk-to-q  0.40  0.40 Source ink_in[0]_TRELLIS_FF_Q_23.Q
Info:    routing  1.39  1.78 Net ink_in[0][23] (86,59) -> (100,58)
Info:      logic  3.07  4.85 Source product[0]_TRELLIS_FF_Q_DI_MULT18X18D_P9.P6
Info: 3.46 ns logic, 3.37 ns routing

7015acd seed 3:
Info:   clk-to-q  0.40  0.40 Source ink_in[1]_TRELLIS_FF_Q_20.Q
Info:    routing  2.67  3.07 Net ink_in[1][20] (63,57) -> (109,58)
Info:      logic  3.07  6.13 Source product[1]_TRELLIS_FF_Q_176_DI_MULT18X18D_P9.P12
Info: 3.46 ns logic, 3.61 ns routing
Info: Max frequency for clock 'pix_clk': 141.46 MHz (PASS at 133.00 MHz)
```

On seed 2 of 2bc185b the worst path is the register read data: from the
shading table pointer through the address compare and five LUTs of the read
mux into `reg_rdata`, whose last level now also chooses the spot registers.

```
Info:   clk-to-q  0.40  0.40 Source pointer_TRELLIS_FF_Q.Q
Info:      logic  0.33  1.92 Source reg_write_LUT4_C_Z_LUT4_Z_C_CCU2C_S1_S0_CCU2C_S1$CCU2_COMB0.F
Info:      logic  0.18  6.67 Source u_spot.line_effect_LUT4_C_1_Z_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_8.F
Info:      setup  0.00  6.79 Source reg_rdata_TRELLIS_FF_Q_11.DI
Info: Max frequency for clock 'pix_clk': 147.32 MHz (PASS at 133.00 MHz)
```

No path of the fill engine, the table index or the spot value was the worst
of any seed. The hue table is one DP16KD, whose outputs go straight into
fabric registers, and synthesis added no MULT18X18D.

Not checked: hold time, paths through the unconstrained ports, placement next
to the camera's other units with the block RAM sites of `flow/place_blocks.py`,
and the whole design, whose segmentation does not yet take the 80-bit ink bus
on this branch.
