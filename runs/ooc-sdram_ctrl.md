# Timing of sdram_ctrl alone

The controller was placed and routed alone with `tests/unit/sdram/ooc.sh 1`
and `tests/unit/sdram/ooc.sh 2`, with sys_clk constrained to 167 MHz, a third
above its 125 MHz. The script makes two placements on each seed.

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

Commit 9a29a6e, the RTL as it stands (unchanged since):

| Placement | Seed 1 | Seed 2 |
|---|---|---|
| out of context, stand-in I/O registers | 266.81 MHz | 265.32 MHz |
| I/O cells on the SDRAM pins | 205.97 MHz | 204.46 MHz |

Both placements pass 167 MHz on both seeds. The resource figures below are
those of commit fb29854. At 9a29a6e nextpnr packed 213 TRELLIS_COMB out of
context and 228 on the pins.

| Resource | Out of context | On the pins |
|---|---|---|
| LUT4 (nextpnr total) | 184: 138 logic, 46 carry | 176: 130 logic, 46 carry |
| TRELLIS_FF | 238 | 187 |
| SIOLOGIC | | 56 (24 outputs, 32 data with IDDRX1F and ODDRX1F) |
| TRELLIS_IO | | 160, of which 56 are SDRAM pins |
| DP16KD | 0 | 0 |

Out of context, the 88 flip-flops that stand in for the I/O registers are
counted as fabric flip-flops. On the pins, 32 of the 187 flip-flops are the dq
output enables. The unit is far inside the 3,900 LUTs that the requirements
give to the SDRAM controller and the capture DMA together.

## Runs

| Commit | Change | Out of context, seeds 1 / 2 | On the pins, seeds 1 / 2 |
|---|---|---|---|
| bebd10f | first version, one dq output enable flop after synthesis | 273.82 / 265.32 MHz | 202.92 / 188.89 MHz |
| fb29854 | 32 output enable flops kept apart with `keep` | 269.69 / 262.88 MHz | 187.72 / 184.50 MHz |
| 9a29a6e | issue flag kept a cycle ahead in a register, so that the write take leaves a register | 266.81 / 265.32 MHz | 205.97 / 204.46 MHz |

In the first version Yosys merged the 32 identical output enable flops into
one, which drove every dq tristate from a single place. The `keep` attribute
on their process holds them apart, so that the placer can put each beside its
pad. The enables switch a cycle ahead of the data they guard, so the single
flop was not a timing fault, and the change costs 31 flip-flops.

## Worst paths

The paths below are those of commit fb29854. At 9a29a6e the worst path out
of context, seed 1, still starts at the burst word count, and on the pins it
runs from the wait counter through the next-state logic and the issue flag's
next state back into the wait counter (4.86 ns, 3.79 ns of it routing).

Out of context, seed 1, the worst path runs from the burst word count
through the next-state logic into the wait counter.

```
Info:   clk-to-q  0.40  0.40 Source remaining_q_TRELLIS_FF_Q_4.Q
Info:      setup  0.00  3.71 Source delay_TRELLIS_FF_Q.M
Info: 1.32 ns logic, 2.39 ns routing
```

On the pins, seed 1, the worst path is the wait counter's next state. Part of
its logic is shared with the write take, which feeds the clock enables of the
write data register beside the dq pins, and the placer put that LUT 19 rows
from the state machine, toward the top edge.

```
Info:   clk-to-q  0.40  0.40 Source delay_TRELLIS_FF_Q_3.Q
Info:    routing  1.59  2.80 Net cmd_valid_LUT4_A_1_Z_LUT4_Z_1_C[3] (64,47) -> (57,28)
Info:    routing  1.32  4.30 Net write_q_LUT4_C_Z[1] (57,28) -> (57,47)
Info:      setup  0.00  5.33 Source delay_TRELLIS_FF_Q_3.M
Info: 1.06 ns logic, 4.27 ns routing
```

Seed 2 on the pins has the same endpoint (5.42 ns, 4.36 ns of it routing).

## Not checked

The user-side ports sit on arbitrary pins in the pin placement, so the paths
from and to them (`sys_rst` to `rd_valid`, `cmd_valid` in) show up as
unconstrained paths of up to 6.9 ns that say nothing about the unit inside
the capture unit. nextpnr does not time the pads, so the SDRAM setup, hold and
read capture margins come from the written budget in `doc/budgets.rst`
("SDRAM timing") and not from these runs. Hold time was not analysed.
