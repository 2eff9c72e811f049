# yassel-rmc register mark controller

This is the production FPGA image of a four-camera register mark controller
for web-offset presses, on a Lattice LFE5U-85F, speed grade 8, CABGA756. Four
8-lane LVDS camera links at 560 Mb/s per lane are received, shaded and
separated into cyan, magenta, yellow and black. The planes are segmented into
runs, labeled into objects with sub-pixel centroids, and matched against the
job's mark sequence. The register error of every ink goes to the press drives
over gigabit Ethernet, which also carries the register bus. No CPU is used.

The design is described in `doc/`:

| Document | Contents |
|---|---|
| `doc/specification.rst` | data formats and arithmetic of every unit, the rules the model and the RTL share |
| `doc/interface.rst` | pins, register bus behaviour, and every case where requests meet on one resource |
| `doc/registers.rst` | register map |
| `doc/units.rst` | unit ports and hierarchy |
| `doc/budgets.rst` | derived rates, depths, widths and margins |
| `doc/resets.rst` | resets of each clock domain, relock, power-up |
| `doc/flash.rst` | flash layout and boot rule for the field upgrade |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `doc/verification.rst` | reference model and testbench exchange files |

## Build and test

The tools are Yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator 5,
Icarus Verilog 13 and Python 3 with NumPy and pytest. `build/` holds every
output and is not committed.

| Command | What it does |
|---|---|
| `make ci PYTHON=...` | the test command: every test below under pytest, six at a time |
| `make lint` | Verilator `-Wall`, Icarus and `read_slang` on the whole top |
| `make synth` | `synth_ecp5 -nowidelut` of `rmc_top` into `build/synth/` |
| `make pnr SEED=n` | nextpnr-ecp5 `--placer static` with the pin plan, into `build/pnr/seedn/` |
| `make pack SEED=n` | ecppack of that placement, with the build identifier as USERCODE |
| `make flash-image` | the factory flash contents `build/flash/rmc_flash.bin` from that placement, checked by `scripts/check_flash_image.py` (outside CI) |
| `make pins` | writes `constraints/rmc_top.lpf` from `constraints/pinplan.py` and the Trellis iodb |
| `make check-pins` | checks every port's pin, bank and I/O standard against the iodb and the bank plan |
| `make model` | the Murphi models of the register bus and the capture slots (outside CI) |
| `make capture-rate` | four full windows at 150,000 lines/s with the readout running, written to `runs/capture-rate.md` (outside CI) |
| `make seeds`, `make release` | full-size runs for a release (outside CI) |

`.ci/run` installs what it needs, builds a Python environment in `/tmp`, and
calls `make ci`. The pytest files are:

| Test | Checks |
|---|---|
| `tests/test_lint.py` | the three lint runs |
| `tests/test_pins.py` | the pin plan, that the LPF is what the generator writes, and six bad plans that must fail |
| `tests/test_model*.py` | the reference model against hand-computed values from the specification |
| `tests/test_units.py` | the bring-up benches of the camera link, pixel path, labeler, matcher, Ethernet and SDRAM units |
| `tests/test_units.py` | the bring-up benches of the camera link, pixel path, labeler, matcher, Ethernet, flash engine and MDIO units, and of the sys_clk reset in the supervisor |
| `tests/test_flash_image.py` | the flash image packer and checker on small synthetic layouts, wrong layouts and images packed by ecppack |
| `tests/test_units.py` | the bring-up benches of the camera link, pixel path, labeler, matcher, Ethernet and capture units |
| `tests/test_top.py` | the top-level testbench against the model on the cases in `tests/cases/`, and the comparison tool on corrupted files |
| `tests/test_tbmodels.py` | the testbench's SDRAM, flash and PHY models and its receive directives, each check against a sequence that breaks it |
| `tests/test_planted.py` | every planted fault of `tests/planted/faults.tsv` must make its check fail |
| `tests/test_build.py` | synthesis of the whole design, place and route on seed 1, and packing |

CI places and routes with `--timing-allow-fail`, so that the image is packed
whatever its timing. The release runs do not use that option. CI stops place
and route after 90 minutes (`RMC_PNR_LIMIT_S`) and reports that step as an
expected failure, because netlists with flip-flops above about 70% of the
device did not leave the placer's final legalisation
(`runs/pnr-r3-legalise.md`); any other failure of the step fails CI.

## Status

Figures name the run that made them. Out-of-context runs are per unit and per
camera, at a third above the unit's clock.

| Item | Target | State | Source |
|---|---|---|---|
| Whole chain against the bit-exact model, four cameras at full width | bit for bit at every unit boundary | met on 29 top-level cases, again in the CI dry run of a clean clone at commit 51007f4; the two long cases met at commit 29832cf | `tests/test_top.py`, local run at commit affab33; `runs/long-cases.md` |
| Capture, readout, flash access and MDIO against the model | byte for byte | not built; their 8 cases run on the model, the 6 short ones fail against this RTL as expected while the 21 other short cases pass | `RMC_JOBS=2 python -m pytest tests/test_top.py` at commit 0a61281, 33 passed, 4 skipped, 6 xfailed in 914 s |
| Whole chain against the bit-exact model, four cameras at full width | bit for bit at every unit boundary | met on 28 of the 29 short top-level cases at commit af0de96; `r2_3_loss_flag` fails there and at every earlier commit tried back to affab33 (known issues); all 29 were reported met at affab33 and in the CI dry run of a clean clone at commit 51007f4; the two long cases have not been run since the model's first-line rule changed | `tests/test_top.py`, local run at commit af0de96 |
| Whole chain against the bit-exact model, four cameras at full width | bit for bit at every unit boundary | met on the 20 top-level cases that CI runs (29 tests of `tests/test_top.py` passed, 2 skipped) in a local run at commit 263aa9d, as in the CI dry run of a clean clone at commit 51007f4; the two long cases have not been run since the model's first-line rule changed | `tests/test_top.py`, local runs at commits affab33 and 263aa9d |
| Centroid accuracy of the model, 2% RMS noise | 0.1 pixel RMS | met, 0.021 to 0.025 line in y and 0.048 to 0.050 pixel in x | `runs/accuracy.md`, commit e7b817f |
| Register bus sessions and capture slots, Murphi | no error, no deadlock | met at the model sizes stated there | `runs/murphi.md` |
| Pin plan, every port with its pin, bank and I/O standard | checked against the iodb | met | `tests/test_pins.py` |
| Testbench models of the SDRAM, flash and PHY management | every check seen to fail on its own violation | met, 50 tests of the model bench; every top-level case carries the three model reports with no model error | `tests/test_tbmodels.py`, `tests/test_top.py` |
| Relock of a replugged camera | 20 ms | met in simulation, 476 us | `dr1_replug`, `tests/test_top.py` |
| Result latency after the last mark | 1 ms | met in simulation, 12 to 18 us at 150,000 and 35,000 lines/s | `dr7_latency_*` |
| Design fits the device | 83,640 LUTs | placed and routed at 74,030 TRELLIS_COMB (89%) in the first full run; the current netlist places at 68,659 COMB (82%) and 53,896 FF (64%), but its routing did not converge in 45 minutes | `runs/pnr-r2-first-full.md`, `runs/pnr-r5-second-full.md` |
| LUT estimate of the requirements | 51,800 | not met: 41,916 LUT4 and 8,327 CCU2C at e3887be (42,938 and 8,661 at 51007f4) | `runs/ooc-camera_link.md` (whole design), `runs/pnr-r5-second-full.md` |
| LUT estimate of the requirements | 51,800 | not met: 42,938 LUT4 and 8,661 CCU2C at 51007f4; 41,980 LUT4, 8,442 CCU2C and 53,169 flip-flops in synthesis at 9ba4f3f, not placed | `runs/pnr-r5-second-full.md`, `runs/ooc-matcher.md` |
| Block RAM estimate | 110 | not met: 160 of 208 | `runs/pnr-r5-second-full.md` |
| Multipliers | 108 | 104 | `runs/pnr-r2-first-full.md` |
| pix_clk | 100 MHz | not met, 73.70 MHz | `runs/pnr-r2-first-full.md`, seed 1 |
| obj_clk | 75 MHz | not met, 58.21 MHz | same |
| sys_clk | 125 MHz | not met, 66.68 MHz | same |
| rgmii_rxc | 125 MHz | met, 130.92 MHz | same |
| cam_clk | 140 MHz | not met, 128.24 to 132.61 MHz | same |
| Labeler out of context | 100 MHz | not met, 95.80 MHz (seed 1), 95.37 MHz (seed 2) | `runs/ooc-labeler.md` |
| Labeler rate at the shortest line period | 480 obj_clk cycles a line | met, longest bench line 325 cycles | `runs/ooc-labeler.md` |
| Camera link out of context | 187 and 133 MHz | met, cam_clk 208.81 and 225.84 MHz, pix_clk 158.48 and 150.53 MHz on seeds 1 and 2 | `runs/ooc-camera_link.md`, commit edee134 |
| Shading, segmentation, encoder out of context | 133 MHz | met, 148.3, 167.2 (164.6 on seed 2), 169.1 MHz | `runs/ooc-*.md` |
| Labeler out of context | 100 MHz | met, 104.16 MHz (seed 1), 107.53 MHz (seed 2), also 105.88 and 109.28 MHz on seeds 3 and 4, synthesized with `-nowidelut` | `runs/ooc-labeler.md`, `tests/unit/labeler/ooc.sh` at commit e7e9714 |
| Labeler rate at the shortest line period | 480 obj_clk cycles a line | met, longest bench line 311 cycles | `runs/ooc-labeler.md`, `make -C tests/unit/labeler test` |
| Camera link out of context | 187 and 133 MHz | met, 193.09 and 141.22 MHz | `runs/ooc-camera_link.md` |
| Shading, segmentation, encoder out of context | 133 MHz | met, 148.3, 159.4, 169.1 MHz | `runs/ooc-*.md` |
| Matcher out of context | 100 MHz | met, 128.5 MHz | `runs/ooc-matcher.md` |
| Ethernet out of context | 167 MHz | not met: sys_clk 167.3 and 164.3 MHz on seeds 1 and 2, rgmii_rxc 151.1 and 153.0 MHz | `runs/ooc-eth_subsystem.md` |
| SDRAM controller out of context | 167 MHz | met, 269.69 and 262.88 MHz on seeds 1 and 2; 187.72 and 184.50 MHz with its I/O cells on the SDRAM pins | `runs/ooc-sdram_ctrl.md`, commit fb29854 |
| SDRAM bus efficiency | 80% for 96-word writes and for 256-word reads | met, 92.2% and 96.7%, and 93.7% for the capture mix, refresh included | `tests/unit/sdram/run.sh`, commit fb29854 |
| SDRAM refresh interval under full load | 7.8 us | met, 7.68 us longest in the unit bench, 7.70 us by derivation | `tests/unit/sdram/run.sh`, commit fb29854, `doc/budgets.rst` |
| Matcher out of context | 100 MHz | met, 131.46 and 125.23 MHz on seeds 1 and 2, at 2,560 TRELLIS_COMB against a share of 1,800 LUTs | `runs/ooc-matcher.md`, commit fe46677 |
| Ethernet out of context | 167 MHz | not met: sys_clk 170.24 and 162.63 MHz on seeds 1 and 2, rgmii_rxc 151.01 and 141.48 MHz, synthesized with `-nowidelut`; the failing sys_clk path is inside `async_fifo` | `runs/ooc-eth_subsystem.md`, commit 263aa9d |
| pix_clk register read-back, 13 ports out of context | 133 MHz | met, 199.16 and 199.76 MHz | `runs/ooc-eth_subsystem.md`, `tests/unit/regbus/ooc.sh` |
| Four seeds of the whole design, hold, netlist smoke test, coverage, four-state run | release runs | not run | |

Not built yet: the capture DMA (the SDRAM controller `sdram_ctrl` is built and
tested alone, but no unit instantiates it yet, so the SDRAM pins are driven
idle), capture readout over Ethernet, the configuration flash access and the
field upgrade path (block 7 and the flash layout are specified in
`doc/flash.rst` only), and the MDIO master (MDC is held low).
| Ethernet out of context | 167 MHz | not met: sys_clk 167.3 and 164.3 MHz on seeds 1 and 2, rgmii_rxc 151.1 and 153.0 MHz; with the MDIO registers sys_clk 154.68 and 156.30 MHz, rgmii_rxc 150.76 and 154.37 MHz | `runs/ooc-eth_subsystem.md`, `runs/ooc-flash_ctrl.md` |
| Flash engine and MDIO master out of context | 167 MHz | met, flash_ctrl 180.86 and 187.23 MHz, eth_mdio 277.16 and 266.45 MHz on seeds 1 and 2 | `runs/ooc-flash_ctrl.md` |
| Flash image layout | as `doc/flash.rst` | checked by script on synthetic and ecppack images in CI; `make flash-image` run only with a one-flip-flop design standing in for the placed design | `tests/test_flash_image.py` |
| Four seeds of the whole design, hold, netlist smoke test, coverage, four-state run | release runs | not run | |

Not built yet: the SDRAM controller and capture DMA (the SDRAM pins are driven
idle) and capture readout over Ethernet. The flash engine (block 7), the flash
image and the MDIO master are built and tested in their unit benches only, and
no top-level case touches them yet.
`doc/flash.rst` only), and the MDIO master (MDC is held low). The model
already follows them, and their top-level cases (`cap_*`, `flash_upgrade`,
`mdio_*`) run on the model alone and are listed as expected failures of
`tests/test_top.py` until the RTL is there. After the RTL is integrated, these
entries must be taken out of the expected failures (they are strict), and
`make capture-rate` is to be run once for `runs/capture-rate.md`.
| Ethernet out of context | 167 MHz | not met: sys_clk 155.2 and 153.1 MHz on seeds 1 and 2 with the capture readout (167.3 and 164.3 before it), rgmii_rxc 150.5 and 151.2 MHz | `runs/ooc-eth_subsystem.md` |
| Capture bench, windows read back through the chunk port | bytes equal to the pixels written; slot states, release, read time-out, drops, skips, resets | met: 222 checks on the SDRAM stand-in, 231 on `sdram_ctrl` with the SDRAM part model, and a flipped SDRAM bit fails the bench | `tests/unit/capture/run.sh` |
| Capture out of context | 133 and 167 MHz | not met: pix_clk 134.9 and 127.0 MHz on seeds 1 and 2, sys_clk 129.6 and 121.6 MHz, the second below the operating 125 MHz | `runs/ooc-capture.md` |
| LUT estimate of the SDRAM controller and capture DMA | 3,900 | not met: 11,333 TRELLIS_COMB out of context | `runs/ooc-capture.md` |
| Four seeds of the whole design, hold, netlist smoke test, coverage, four-state run | release runs | not run | |

Not built yet: the configuration flash access and the field upgrade path
(block 7 and the flash layout are specified in `doc/flash.rst` only, and block 7
answers every access with the error bit), and the MDIO master (MDC is held
low).

## Known issues

- Placement is fragile near the device's limits: netlists with flip-flops at
  72-74% of the device did not leave the static placer's final legalisation,
  and the design came back to a legal placement only after the receiver's pass
  map and the matcher's result buffer moved into LUT RAM (64.4% flip-flops,
  `runs/pnr-r3-legalise.md`). CI reports a place and route that outlasts 90
  minutes as an expected failure.
- Timing is not closed on any fabric clock but rgmii_rxc in the whole design
  (`runs/pnr-r2-first-full.md`). The device was 89% full, and most of every
  failing path is routing. The current netlist has been placed but not routed
  (`runs/pnr-r5-second-full.md`), so the register stage and the OR merge of
  the register answers added for the pix_clk path of the first run, and the
  two-step sequence compare of the register engine, have no routed figure.
- The design exceeds the requirement's LUT and block RAM estimates. Per camera,
  the labeler, the camera link, the matcher and segmentation are over their
  shares; the figures are in `runs/ooc-*.md`. The camera link takes 2,038
  TRELLIS_COMB against 900, most of it in the per-lane training and deskew of
  the receiver, and segmentation 1,579 against 1,200, most of it in the
  arithmetic of four planes at two pixels a clock.
- The top-level case `r2_3_loss_flag` fails: camera 3 sends a held result of
  repeat 0 (status 0x07) ahead of its result of repeat 1, which the model
  sends first, so the comparison finds a held result that it does not
  expect. With the testbench, model and case as they are now, unchanged
  since affab33, and Verilator 5.046, the RTL of affab33, e7fb892, 971779d,
  1e2a2ea, 29832cf, 377bbbe and af0de96 all fail in the same way, and the
  relock passed the same line at the same time (472.916 us after the
  plug-in) at 29832cf, 377bbbe and af0de96. The pass recorded at affab33 has
  not been reproduced, and the cause has not been found.
  shares; the figures are in `runs/ooc-*.md`. The labeler is at 4,402 LUT4
  and 634 CCU2C with 233 LUT RAM and 16 block RAMs, against 5,200 LUTs and 11
  block RAMs, mostly for the forwarding of its 180-bit moment records and its
  one-port-per-copy tables. After packing it takes as many TRELLIS_COMB as
  before its reduction, which saved flip-flops (4,477 to 3,695) and closed
  its timing (`runs/ooc-labeler.md`).
- The labeler meets 100 MHz out of context on four seeds with 0.4 to 0.9 ns to
  spare, and has not been placed in the whole design.
- Both cameras of a side share one bank (7 and 2), because nextpnr cannot route
  ECLK0 of two banks of one side to that side's CLKDIVFs
  (`runs/pnr-edge-clocks.md`). The plan had one camera per bank.
- The first line after every training is used to measure the lane word skew and
  is not passed on, because the two-word idle pattern cannot tell a lane one
  word early from one word late.
- The relock rule of the specification cannot say to the line where a replug
  ends, because the phase of the relock sequencer's restart loop when the
  clock returns decides whether the camera domain is reset at all. The model
  takes the latest start of training (1,024 words and 96 `pix_clk` cycles
  after the return), and the RTL passed its first line at that line in
  `dr1_replug` and `dr3_reset_access` and one line earlier in
  `r2_3_loss_flag` (`runs/relock-rule.md`). Top-level cases keep marks away
  from the lines around a loss. A camera that comes back unreset may pass
  lines with the training of the lost connection (`doc/design_review.rst`,
  V-1).
- `scripts/check_cdc.py` bounds the routed clock-crossing delays in the release
  runs. It has only been run on the first full run's log, where every crossing
  between named clocks was within its bound and the check failed on the old
  name of the sys_clk net (pll_sys_feedback), since renamed. Reset and pin
  paths are listed, not bounded. Hold time is not analysed by nextpnr-ecp5 and
  has not been checked.
- The 280 MHz capture in IDDRX2F and DELAYF is not in nextpnr's timing report.
  The DELAYF tap step (25 ps, 128 taps) in the simulation model is assumed.
- CI synthesizes and tries to place and route the whole design, which takes up
  to about 100 minutes of the CI run, far above the twenty minutes aimed at.
  The other tests take about 15 minutes.
- `r2_3_loss_flag` unplugs camera 3 two lines after the tick that closes its
  repeat 1, so the order of that result and the loss is decided by tens of
  nanoseconds. One more sys_clk cycle per register datagram in the setup
  (about 40 ns over the case) let the loss overtake the result, and the held
  result then carried repeat 0. The case passes as the design stands, but its
  loss sits too close to the close to stand such a shift.
- Two long top-level cases (`dr8_origin_step`, `r2_1_stripe_truncation`, about
  11 minutes each) are left out of CI and run with `RMC_LONG=1`. They were run
  once by hand before the model learned that the first line after training is
  dropped, when both differed from the RTL by that one line, and not since.
- The flash boot rule rests on the ECP5 dual-boot documentation and on the
  jump that `ecpmulti` writes. `scripts/flash_image.py` builds the layout and
  `scripts/check_flash_image.py` checks it, but nothing has been tried on a
  board, including the 256 bytes of 0xFF that `ecpmulti` puts ahead of each
  image and this layout does not. The `USRMCLK` delay in the SPI budget is
  assumed.
- The flash engine's poll limit (6,000,000 status polls, about 4 s) is
  exercised in its unit bench at 200 polls only.
- A sys_clk reset alone also pulses the PHY reset for 10 ms, as the rule for
  `phy_reset_n` requires, so the Ethernet link goes down and must negotiate
  again before the host can reach the device. The pulse length is not
  checked against a PHY.
- The SDRAM timing budget (`doc/budgets.rst`, SDRAM timing) rests on assumed
  part, pad and board figures. At the chosen clock phase of 5.2 ns it leaves
  0.3 ns of read setup and 0.5 ns of read hold, and nextpnr does not time the
  pads, so nothing but the written budget checks these margins.
- The read return of `sdram_ctrl` (`READ_DELAY`, 7 cycles) counts on the
  IDDRX1F presenting a word one `sys_clk` cycle after the edge that sampled
  it, as the behavioural model in `sim/ecp5` does. The device's latency has
  not been checked against that model.
- The unit bench's SDRAM model makes read data unknown outside its valid
  window, but the FPGA's own input setup, hold and skew are not modelled, so
  the bench checks the capture edge and not the margins.
- The reference model does not know block 0, 0x020 to 0x022, or block 7, and
  answers them with the error bit, so no top-level case may access them.
- A sys_clk reset during a page program transfer can leave part of the page
  programmed, so the host must erase and write the slot again
  (`doc/flash.rst`).
- The sys_clk reset alone is tested in the Ethernet, flash and supervisor
  benches only. No top-level case resets sys_clk alone yet, and none checks
  a chunk request or a result in the first cycle after it.
- Four long top-level cases are left out of CI and run with `RMC_LONG=1`:
  `dr8_origin_step` and `r2_1_stripe_truncation` (about 15 minutes each, both
  passed at commit 29832cf), and `cap_read_timeout` (140 ms, for the 100 ms read
  time-out) and `mdio_phy` (35 ms, for the full PHY reset pulse and wait),
  which have been run on the model only.
- The capture, flash and MDIO cases were written from the specification
  before their RTL, and the model settles a few points that the specification
  leaves open (`model/README.md`, Capture, flash and MDIO). The build
  identifier that the model expects (0) and the PHY and flash figures of the
  testbench models are assumed to match the testbench.
- The flash boot rule rests on the ECP5 dual-boot documentation and on
  `ecpmulti`, which cannot build the required layout as it stands; nothing is
  checked by a script or on a board.
- The PHY reset is released with sys_clk's reset; its pulse length is not
  checked against a PHY. The testbench's RGMII receive driver sends frames
  whatever the level of `phy_reset_n`.
- The testbench's SDRAM model cannot see the row of a READ or WRITE at the
  pins, so a wrong row shows only as wrong data read back. It checks neither
  tRRD nor the longest time a row may stay open. The timing figures of the
  SDRAM, flash and PHY models are assumed typical values (`tb/README.md`), not
  those of a chosen part. The SDRAM read data come back after one assumed
  board delay (3.2 ns unless a case sets another), so a top-level run checks
  one point of the read capture window and not its ends.
- The `sys_release` directive of the testbench places a frame's last byte
  within half a receive clock period (4 ns) of its aim, because the receive
  clock is not locked to `sys_clk`. A case that must hit one `sys_clk` cycle
  checks the offset that the run reports.
  checked against a PHY.
- The capture DMA with the SDRAM controller takes about 11,300 TRELLIS_COMB
  and 5,200 flip-flops out of context, almost three times the requirement's
  3,900 LUTs (`runs/ooc-capture.md`). It has not been placed with the whole
  design, which it would take to about 96% of the LUTs, where placement has
  already proved fragile.
- Capture's sys_clk paths (slot manager and chunk reader) miss the 167 MHz
  out-of-context target, and on seed 2 also the operating 125 MHz (121.6 MHz);
  pix_clk meets 133 MHz on seed 1 only (`runs/ooc-capture.md`). Most of each
  failing path is routing.
- Lines of capture windows wider than 360 pixels are never admitted, because
  the pixel-side queue holds 32 groups, so such a window is written with every
  line dropped and flagged incomplete. From 337 pixels up, two lines no longer
  fit the 2 KB write FIFO, and lines can be dropped at the full line rate.
- A block 6 settings change that reaches the pixel side in the three pix_clk
  cycles before a line's first pair moves a window start due on that line to
  the next delivered line, which departs from the window rule. The pixel side
  waits that long for the values it prepares from the settings.
- A capture line header that finds fewer than two free words in the write
  FIFO is lost. The line is counted as dropped and the window flagged, but if
  it was the window's last line, the slot stays being written until the
  camera's next window starts. It needs the FIFO to stay full for a whole line
  period, which the arbiter's worst wait rules out while the SDRAM runs.
- The Murphi model of the capture slots was not updated for the slot manager
  as built (registered take and release compares, a start winning over a take
  or release in the same cycle, the 100 to 125 ms read time-out) and was not
  run again.
- No top-level case in this tree exercises capture or chunk readout. Capture
  is checked by its unit bench, and the chunk datagrams by the Ethernet unit
  bench against a capture stand-in.
- The capture crossings (write FIFO pointers, the committed-record count, the
  settings exchange) are not yet bounded by `scripts/check_cdc.py`. The sys
  side starts a line's SDRAM burst on the record count, which steps eight
  pix_clk cycles after the line's last word so that the FIFO's own write
  pointer is seen first. That order holds only while both crossings stay
  within the bound.
- `rtl/files.f` lists `sdram_io.sv` and `sdram_ctrl.sv`, the capture bench
  takes `tests/unit/sdram/sdram_model.sv` and the ODDRX1F model of the SDRAM
  controller's work, and `tests/unit/capture/ooc.sh` takes its
  `tests/unit/sdram/ooc_cells.v`. This branch does not contain them, so lint,
  the capture bench, its timing run and the top-level testbench need that work
  merged.
