# Line coverage of the top-level testbench

The release asks that the top-level testbench cover 90% of the RTL's lines.
`make coverage` builds `tb_top` as `tb/Makefile` does, with a file list that
adds Verilator's `--coverage-line` and turns coverage off in `tb/` and
`sim/ecp5/`, so that only `rtl/` carries coverage points. Every case then runs
as in `tests/test_top.py` (model, testbench, comparison) and writes a coverage
file of its own, and `scripts/coverage.py` adds them up.

Verilator puts a line point on each procedural block and a branch point on
each arm of an `if` or `case`, and every point spans a set of source lines.
The counts of a point are added over its instances and over the cases. A line
is covered when every point that spans it was reached at least once, so a
line whose `if` has an arm that was never taken counts as a miss even though
the line ran. Lines that carry no point, such as declarations, instances and
continuous assignments without a conditional operator, are not counted, and
`rmc_pkg.sv`, `camera_link.sv` and `eth_rgmii_tx.sv` have none. No line is
excluded.

The script fails when a case fails in the model, the testbench or the
comparison, when a coverage file is missing, lacks its header or has a line or
span that it cannot parse, when no point of `rtl/` is found, and when the total
is below 90%. A failing case is reported and its coverage is not counted.
`tests/test_coverage.py` gives the script made-up coverage files for each of
these faults, and one at 88% that must fail. No unit bench was run with
coverage, and nothing from the unit benches is merged.

## Runs

The RTL and the testbench are those of commit 62b4139 in every run below; the
later commits change only the coverage script, its test, the Makefile and the
new case. The machine was shared with other simulations and place and route
runs throughout (load average 33 to 36 on 15 cores), so the wall times are
long.

| Run | Cases | Result | Wall time |
|---|---|---|---|
| A, `scripts/coverage.py run --jobs 3` at 62b4139 with the script of 88cf25a | the 27 short top-level cases of CI | all passed, 4,428 of 4,813 lines, 92.00% | 43 min, three at a time |
| B, `--case cov_register_readback` at 119314a | the new register case | passed | 47 s |
| C, `--case mdio_phy --case dr8_origin_step --timeout 6000` at 88cf25a | two long cases | `dr8_origin_step` passed (1,337 s); `mdio_phy` failed in the comparison (1,385 s) | 23 min, two at a time |
| D, `--case r2_1_stripe_truncation --timeout 6000` at 119314a | one long case | passed | 1,118 s |
| `scripts/coverage.py report` over A, B, C and D | 30 passing cases | 4,531 of 4,813 lines, 94.14% | |

```
line coverage 94.14% meets the target of 90%
```

`mdio_phy` matched the model at every unit boundary and on every frame, and
failed only on the length of the power-up PHY reset pulse:

```
tb: report phy_reset_n low_at_us=0.308 low_for_us=10002.272 held=0
DIFF reports: phy_reset_n low_for_us 10002.3, expected 10000 to 10001
27 equal, 1 different or unreadable
```

The testbench built without coverage gives the same pulse
(`RMC_LONG=1 python -m pytest -q tests/test_top.py -k mdio_phy` at 728095b,
`1 failed` in 1,203 s, the same three report lines), so the miss belongs to
the design or the model at 62b4139 and not to the coverage build. The cause
was not looked into. Its coverage file would raise the total to 4,557 lines (94.68%), all of them
MDIO frame logic in `eth_mdio.sv` and the `mdio` pin driver in `rmc_top.sv`.
Those lines are left out of the figure above. `make coverage` keeps
`mdio_phy` among its cases, so it fails until the case passes.

The long cases that `make coverage` runs are `r2_1_stripe_truncation` and
`mdio_phy`. `dr8_origin_step` reached no line that the short cases and
`r2_1_stripe_truncation` miss, so it is left out. `cap_read_timeout` was not
run, because its 140 ms outlasted the 1,800 s simulation limit even without
coverage. The capture slot expiry that it exercises stays uncovered
(`capture_slots.sv` lines 276 to 287).

## Per file

"Short cases" is run A, and "all counted" adds runs B, C (`dr8_origin_step`
alone) and D.

| File | Lines | Covered, short cases | Covered, all counted | Share, all counted |
|---|---:|---:|---:|---:|
| `rtl/rmc_pkg.sv` | 0 | 0 | 0 | no points |
| `rtl/cdc_sync.sv` | 4 | 4 | 4 | 100.0% |
| `rtl/async_fifo.sv` | 62 | 62 | 62 | 100.0% |
| `rtl/reset_sync.sv` | 3 | 3 | 3 | 100.0% |
| `rtl/reset_copy.sv` | 2 | 2 | 2 | 100.0% |
| `rtl/reset_supervisor.sv` | 27 | 27 | 27 | 100.0% |
| `rtl/reg_fanout.sv` | 41 | 36 | 38 | 92.7% |
| `rtl/reg_slice.sv` | 8 | 8 | 8 | 100.0% |
| `rtl/reg_bridge.sv` | 63 | 48 | 48 | 76.2% |
| `rtl/counter_bank.sv` | 22 | 20 | 22 | 100.0% |
| `rtl/link_receiver.sv` | 263 | 235 | 235 | 89.4% |
| `rtl/link_deframer.sv` | 108 | 80 | 80 | 74.1% |
| `rtl/link_line_buffer.sv` | 9 | 9 | 9 | 100.0% |
| `rtl/link_reader.sv` | 117 | 108 | 108 | 92.3% |
| `rtl/link_relock.sv` | 74 | 59 | 59 | 79.7% |
| `rtl/link_core.sv` | 50 | 41 | 48 | 96.0% |
| `rtl/camera_link.sv` | 0 | 0 | 0 | no points |
| `rtl/pixel_table_ram.sv` | 7 | 7 | 7 | 100.0% |
| `rtl/shading_sep.sv` | 118 | 103 | 115 | 97.5% |
| `rtl/segment.sv` | 233 | 224 | 229 | 98.3% |
| `rtl/encoder_trigger.sv` | 78 | 67 | 71 | 91.0% |
| `rtl/labeler_join.sv` | 253 | 248 | 248 | 98.0% |
| `rtl/labeler.sv` | 797 | 740 | 779 | 97.7% |
| `rtl/centroid_divider.sv` | 80 | 79 | 79 | 98.8% |
| `rtl/matcher.sv` | 451 | 421 | 439 | 97.3% |
| `rtl/eth_crc.sv` | 4 | 4 | 4 | 100.0% |
| `rtl/eth_rgmii_rx.sv` | 49 | 38 | 38 | 77.6% |
| `rtl/eth_rgmii_tx.sv` | 0 | 0 | 0 | no points |
| `rtl/eth_rx_parse.sv` | 91 | 90 | 90 | 98.9% |
| `rtl/eth_tx.sv` | 189 | 187 | 187 | 98.9% |
| `rtl/eth_mdio.sv` | 52 | 25 | 27 | 51.9% |
| `rtl/eth_regs.sv` | 84 | 84 | 84 | 100.0% |
| `rtl/regbus_engine.sv` | 122 | 109 | 109 | 89.3% |
| `rtl/result_stream.sv` | 107 | 106 | 106 | 99.1% |
| `rtl/eth_subsystem.sv` | 28 | 28 | 28 | 100.0% |
| `rtl/sdram_io.sv` | 2 | 2 | 2 | 100.0% |
| `rtl/sdram_ctrl.sv` | 109 | 108 | 108 | 99.1% |
| `rtl/flash_ctrl.sv` | 256 | 246 | 246 | 96.1% |
| `rtl/capture_fifo.sv` | 65 | 65 | 65 | 100.0% |
| `rtl/capture_pixel.sv` | 137 | 133 | 133 | 97.1% |
| `rtl/capture_channel.sv` | 44 | 44 | 44 | 100.0% |
| `rtl/capture_writer.sv` | 140 | 112 | 112 | 80.0% |
| `rtl/capture_slots.sv` | 172 | 150 | 162 | 94.2% |
| `rtl/capture_reader.sv` | 105 | 95 | 95 | 90.5% |
| `rtl/capture_regs.sv` | 132 | 119 | 119 | 90.2% |
| `rtl/capture_top.sv` | 48 | 46 | 46 | 95.8% |
| `rtl/rmc_top.sv` | 7 | 6 | 6 | 85.7% |
| total | 4,813 | 4,428 | 4,531 | 94.14% |

## What stays uncovered

Of the 282 lines that are missed, these groups make up most of the count:

- The constant functions behind localparams of `link_receiver.sv`,
  `link_deframer.sv` and `link_relock.sv` (51 lines). They run only at
  elaboration, so no case can reach them.
- The `default` arms of state machines whose states are all named (28
  lines).
- Receive cases that the RGMII receive driver cannot send: a frame that
  starts with its delimiter, a preamble that breaks or ends early, and a
  receive overflow (`eth_rgmii_rx.sv`). Register datagrams with a bad magic
  or version, a wrong length or no operations, and a second open of the
  current session (`regbus_engine.sv`), which the model cannot express.
- Resets of the `pix_clk` and `obj_clk` domains alone (`reg_bridge.sv`, the
  capture writer's abort), a camera link disabled through block 1, and
  reverse encoder travel. The model covers only camera domain resets, and the
  encoder driver moves forward only.
- Capture windows cut short by a lost camera (the writer's `S_CLOSE` path),
  which the model refuses, and the slot expiry of `cap_read_timeout`.
- Register reads whose value the model does not follow: the delay taps, the
  lines segmented, the free labels and the encoder positions.
- The flash engine's poll limit and write-enable fault, which the
  testbench's flash model never provokes.
- The MDIO frame logic, reached only by the failing `mdio_phy`.

The register case `cov_register_readback` reads every `pix_clk` and `obj_clk`
register that the model can predict on all four cameras, writes the
read-only ones, and reads unmapped addresses and blocks. It added 59 lines.

## Release 1.0

`make coverage` in the release 1.0 run (`runs/release-1.0.md`, Fifth run) on
a clean clone of commit 17cbaa0 ran the 30 short cases with `mdio_phy` and
`r2_1_stripe_truncation`, three at a time, and all 32 passed in 2,010 s.
`dr8_origin_step` and `cap_read_timeout` were left out for the reasons
given above. The clone's `runs/capture-rate.md` had been rewritten by the
capture rate run, hence the `+` after the commit. Its table, as
`scripts/coverage.py` wrote it:

| File | Lines | Covered | Share |
|---|---:|---:|---:|
| `rmc_pkg.sv` | 0 | 0 | no points |
| `cdc_sync.sv` | 4 | 4 | 100.0% |
| `async_fifo.sv` | 86 | 86 | 100.0% |
| `reset_sync.sv` | 7 | 7 | 100.0% |
| `reset_copy.sv` | 3 | 3 | 100.0% |
| `reset_supervisor.sv` | 27 | 27 | 100.0% |
| `reg_fanout.sv` | 41 | 38 | 92.7% |
| `reg_slice.sv` | 8 | 8 | 100.0% |
| `reg_bridge.sv` | 63 | 48 | 76.2% |
| `counter_bank.sv` | 22 | 22 | 100.0% |
| `link_receiver.sv` | 269 | 241 | 89.6% |
| `link_deframer.sv` | 113 | 85 | 75.2% |
| `link_line_buffer.sv` | 9 | 9 | 100.0% |
| `link_reader.sv` | 117 | 108 | 92.3% |
| `link_relock.sv` | 74 | 59 | 79.7% |
| `link_core.sv` | 50 | 48 | 96.0% |
| `camera_link.sv` | 0 | 0 | no points |
| `pixel_table_ram.sv` | 7 | 7 | 100.0% |
| `shading_sep.sv` | 118 | 115 | 97.5% |
| `segment.sv` | 241 | 237 | 98.3% |
| `encoder_trigger.sv` | 78 | 71 | 91.0% |
| `labeler_join.sv` | 253 | 248 | 98.0% |
| `labeler.sv` | 797 | 779 | 97.7% |
| `centroid_divider.sv` | 80 | 79 | 98.8% |
| `matcher.sv` | 455 | 443 | 97.4% |
| `eth_crc.sv` | 4 | 4 | 100.0% |
| `eth_rgmii_rx.sv` | 49 | 38 | 77.6% |
| `eth_rgmii_tx.sv` | 0 | 0 | no points |
| `eth_rx_parse.sv` | 95 | 94 | 98.9% |
| `eth_tx.sv` | 189 | 187 | 98.9% |
| `eth_mdio.sv` | 52 | 52 | 100.0% |
| `eth_regs.sv` | 84 | 84 | 100.0% |
| `regbus_engine.sv` | 122 | 109 | 89.3% |
| `result_stream.sv` | 122 | 121 | 99.2% |
| `eth_subsystem.sv` | 28 | 28 | 100.0% |
| `sdram_io.sv` | 2 | 2 | 100.0% |
| `sdram_ctrl.sv` | 109 | 108 | 99.1% |
| `flash_ctrl.sv` | 256 | 246 | 96.1% |
| `capture_fifo.sv` | 67 | 67 | 100.0% |
| `capture_pixel.sv` | 137 | 133 | 97.1% |
| `capture_channel.sv` | 65 | 65 | 100.0% |
| `capture_writer.sv` | 155 | 127 | 81.9% |
| `capture_slots.sv` | 180 | 170 | 94.4% |
| `capture_reader.sv` | 109 | 99 | 90.8% |
| `capture_regs.sv` | 138 | 128 | 92.8% |
| `capture_top.sv` | 54 | 52 | 96.3% |
| `rmc_top.sv` | 7 | 7 | 100.0% |
| total | 4,946 | 4,693 | 94.88% |

Seven files are below 90%:
`reg_bridge.sv` (76.2%), `link_receiver.sv` (89.6%), `link_deframer.sv` (75.2%), `link_relock.sv` (79.7%), `eth_rgmii_rx.sv` (77.6%), `regbus_engine.sv` (89.3%) and `capture_writer.sv` (81.9%). The
three link files hold the constant functions that run only at elaboration
(above) among their missed lines; the missed lines of all seven are of the
kinds listed under What stays uncovered. The first release run, of 99a9899,
gave 94.88% as well, 4,687 of 4,940 lines, with the same seven files below
90%.
