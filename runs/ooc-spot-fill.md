# One hue fill engine for the four cameras

The build with the spot plane packed 85% of the logic cells, and each camera's
spot classifier carried a fill engine of its own: the cell centre and sector,
eight divider stages of remainder, divisor and sector, the issue counter and
the window test. The hue and chroma of a table entry depend on its index only,
so at b7353d9 one engine (`spot_fill`) streams index, hue and doubled chroma to
the four cameras, one index a cycle, and each classifier keeps its window test,
its write count and its busy bit. A fill takes 16,384 consecutive entries of
the stream, starting wherever the stream stands, and its timing is unchanged
(16,396 cycles from the write to busy clear in every fill of the unit bench).

The engine merges the cell centre into the first divider stage, so its index
counter reaches a camera's table write in 11 cycles, the wait from a fill's
first issue to its first write. A `pix_clk` reset restarts the engine and
every fill on one edge, and no camera writes an entry from the nine cycles in
which the stream's index and hue do not yet belong together.

## Whole design

`make synth BUILD=build` and `python3 scripts/unit_table.py
build/synth/netlist.json` at 6fffe95 (before) and b7353d9 (after), each with
the `flow/synth.ys` of 6fffe95, which has no `-cmp2softlogic`. Packed with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/synth/rmc_top.json
--lpf constraints/rmc_top.lpf --pack-only`. Yosys 0.69, nextpnr-ecp5 0.11.1.

| Figure | 6fffe95 | b7353d9 | Change |
|---|---|---|---|
| shading and separation, four cameras: LUT4 | 4,737 | 4,274 | -463 |
| CCU2C | 2,241 | 2,005 | -236 |
| flip-flops | 11,687 | 10,600 | -1,087 |
| `u_spot_fill` (in "register fanout and other"): LUT4, CCU2C, flip-flops | | 117, 74, 260 | |
| whole design, LUT-equivalents | 68,834 | 68,172 | -662 |
| whole design, flip-flops | 60,860 | 60,041 | -819 |
| packed TRELLIS_COMB (of 83,640) | 71,383 (85.3%) | 70,723 (84.6%) | -660 |
| packed TRELLIS_FF | 60,860 | 60,041 | -819 |

The `u_spot_fill` figures count the netlist cells whose names lie under
the instance. `scripts/unit_table.py` has no row for the engine and adds it to
"register fanout and other", which grew from 744 to 969 LUT-equivalents.

```
6fffe95:  Info:         TRELLIS_COMB:   71383/  83640    85%
b7353d9:  Info:         TRELLIS_COMB:   70723/  83640    84%
```

The saving is about a quarter of what the count of about 550 LUT-equivalents
a camera for the fill had suggested. Alone, the engine is 117 LUT4 and 72
CCU2C (261 LUT-equivalents), and a camera still needs its window test (two
11-bit and one 10-bit comparisons), its 14-bit write count, 35 flip-flops for
the stream as it arrives and 15 for the write address and entry. The build
stays well above the 78% of release 1.0.

## Out of context

`SEED=n sh tests/unit/pixel/ooc.sh shading_sep rtl/pixel_table_ram.sv
rtl/spot_classifier.sv rtl/shading_sep.sv` in clean exports of 6fffe95 and
b7353d9, and `SEED=n sh tests/unit/pixel/ooc.sh spot_fill rtl/spot_fill.sv`
at b7353d9, for seeds 1 to 3. Ports are unconstrained, so only paths inside
the unit are timed. The 6fffe95 runs give the figures of 7015acd in
`runs/ooc-pixel-spot.md` again.

| Unit, commit | Seed 1 | Seed 2 | Seed 3 | LUT4 | CCU2C | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|---|
| shading_sep, 6fffe95 | 144.91 MHz | 145.62 MHz | 141.46 MHz | 1,107 | 533 | 2,499 | 2,820 |
| shading_sep, b7353d9 | 141.78 MHz | 140.37 MHz | 147.06 MHz | 1,039 | 453 | 2,215 | 2,579 |
| spot_fill, b7353d9 | 202.68 MHz | 202.92 MHz | 220.60 MHz | 117 | 72 | 311 | 261 |

Every run meets 133 MHz. The worst path of shading_sep on every seed is still
a register into a separation multiplier. That of the engine is the merged
centre stage, from the index counter through the sum and difference of the
centre and the sector choice into the first stage:

```
b7353d9 spot_fill seed 1:
Info:   clk-to-q  0.40  0.40 Source entering_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  4.93 Source divisor[0]_TRELLIS_FF_Q_13.DI
Info: 1.85 ns logic, 3.08 ns routing
b7353d9 shading_sep seed 2:
Info:   clk-to-q  0.40  0.40 Source ink_in[1]_TRELLIS_FF_Q_13.Q
Info:      logic  3.07  5.52 Source product[1]_TRELLIS_FF_Q_31_DI_MULT18X18D_P9.P3
Info:      setup  0.00  7.12 Source product[1]_TRELLIS_FF_Q_34.M
```

## Checks

`sh tests/unit/pixel/run.sh` passes at b7353d9 (shading bench 34,992 passed,
0 failed, 8 fills of 16,396 cycles, first stream indices 0, 0, 44, 7958, 330,
6454, 7517, 0, 546 and 0, of which the fill at 330 was cut by a window write
and the one at 546 by a reset). The bench checks that a fill's writes come on consecutive
cycles, that no address is written twice, that every address has been
written when busy falls, and that each write carries the hue and chroma of
its address by the specification's formula. Three faults were planted in
copies of the RTL, not committed, and each failed the bench:

| Fault | Failed checks |
|---|---|
| one issue dropped at write count 5,000 | 9 gaps, 8 addresses written twice, 8 fills incomplete, 6 of 8 tables one entry off |
| index counters held one cycle at 9,000 | 8 addresses written twice, 8 fills incomplete, 72 writes with a foreign hue, 4 of 8 tables one entry off |
| 10 cycles from issue to write instead of 11 | 4 writes with a foreign hue (the first write after each reset), every table as expected |

The last fault leaves every table as the model expects, because each fill
after a reset has the reset window, and both the foreign hue (128) and the
right one (896) of entry 16,383 lie outside it. Only the hue check sees it.

Not run: place and route of the whole design, so the routes from the engine
to the four cameras' stream registers, which cross the device, have not been
timed; hold time; the netlist smoke test and the four-state run of the whole
design.
