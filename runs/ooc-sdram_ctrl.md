# Timing of sdram_ctrl alone

The controller was placed and routed alone with `tests/unit/sdram/ooc.sh 1`
and `tests/unit/sdram/ooc.sh 2` on the RTL of commit bebd10f, with sys_clk
constrained to 167 MHz, a third above its 125 MHz. The script makes two
placements on each seed.

The out-of-context placement (`--out-of-context`) cannot take the I/O cells,
because nextpnr packs IDDRX1F and ODDRX1F only next to a pin. It therefore
reads the one-flop stand-ins of `tests/unit/sdram/ooc_cells.v` in their
place, and Yosys `tribuf -formal` turns the 32 dq tristates into logic. The
paths into and out of the I/O registers are then timed as fabric paths.

The second placement is not out of context. It keeps the 56 I/O cells on the
SDRAM pins of `constraints/rmc_top.lpf` and lets nextpnr place the user-side
ports (`cmd_*`, `wr_*`, `rd_*`, `sys_clk`, `sys_rst`) on free pins with
`--lpf-allow-unconstrained`. It shows that nextpnr packs an IDDRX1F, an
ODDRX1F and a fabric output enable on one pad, and it times the fabric
registers against I/O cells at the top edge of the die.

## Result

| Placement | Seed 1 | Seed 2 |
|---|---|---|
| out of context, stand-in I/O registers | 273.82 MHz | 265.32 MHz |
| I/O cells on the SDRAM pins | 202.92 MHz | 188.89 MHz |

Both placements pass 167 MHz on both seeds.

| Resource | Out of context | On the pins |
|---|---|---|
| LUT4 (nextpnr total) | 182: 136 logic, 46 carry | 186: 140 logic, 46 carry |
| TRELLIS_FF | 240 | 156 |
| SIOLOGIC | | 56 (24 outputs, 32 data with IDDRX1F and ODDRX1F) |
| TRELLIS_IO | | 160, of which 57 are SDRAM pins |
| DP16KD | 0 | 0 |

Out of context, the 88 flip-flops that stand in for the I/O registers are
counted as fabric flip-flops. The unit is far inside the 3,900 LUTs that the
requirements give to the SDRAM controller and the capture DMA together.

## Worst paths

Out of context, seed 1, the worst path runs from the burst word count
through the next-state logic into the command register.

```
Info:   clk-to-q  0.40  0.40 Source remaining_q_TRELLIS_FF_Q_4.Q
Info:      setup  0.00  3.65 Source delay_TRELLIS_FF_Q_3.M
Info: 1.32 ns logic, 2.33 ns routing
```

On the pins, seed 1, the worst path is the write take from the state
registers to the clock enables of the write data register, which sits next
to the dq pins at the top edge, 26 columns away from the state machine.

```
Info:   clk-to-q  0.40  0.40 Source delay_TRELLIS_FF_Q.Q
Info:    routing  2.93  4.14 Net cmd_valid_LUT4_A_1_Z_LUT4_Z_2_D[4] (68,48) -> (46,16)
Info:      setup  0.00  4.93 Source dq_out_q_TRELLIS_FF_Q_5.CE
Info: 0.75 ns logic, 4.17 ns routing
```

On the pins, seed 2, it is the power-up count into the address register's
clock enable, again with most of the delay in the route to the top edge
(5.29 ns, 4.17 ns of it routing).

## Not checked

The user-side ports sit on arbitrary pins in the pin placement, so the paths
from and to them (cmd_valid in, cmd_ready and rd_valid out) show up as
unconstrained paths of up to 8.5 ns that say nothing about the unit inside
the capture unit. nextpnr does not time the pads, so the SDRAM setup, hold and
read capture margins come from the written budget in `doc/budgets.rst`
("SDRAM timing") and not from these runs. Hold time was not analysed.
