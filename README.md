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
| `make pack SEED=n` | ecppack of that placement |
| `make pins` | writes `constraints/rmc_top.lpf` from `constraints/pinplan.py` and the Trellis iodb |
| `make check-pins` | checks every port's pin, bank and I/O standard against the iodb and the bank plan |
| `make model` | the Murphi models of the register bus and the capture slots (outside CI) |
| `make seeds`, `make release` | full-size runs for a release (outside CI) |

`.ci/run` installs what it needs, builds a Python environment in `/tmp`, and
calls `make ci`. The pytest files are:

| Test | Checks |
|---|---|
| `tests/test_lint.py` | the three lint runs |
| `tests/test_pins.py` | the pin plan, that the LPF is what the generator writes, and six bad plans that must fail |
| `tests/test_model*.py` | the reference model against hand-computed values from the specification |
| `tests/test_units.py` | the bring-up benches of the camera link, pixel path, labeler, matcher, Ethernet and capture units |
| `tests/test_top.py` | the top-level testbench against the model on the cases in `tests/cases/`, and the comparison tool on corrupted files |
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
| Whole chain against the bit-exact model, four cameras at full width | bit for bit at every unit boundary | met on 29 top-level cases, again in the CI dry run of a clean clone at commit 51007f4; the two long cases have not been run since the model's first-line rule changed | `tests/test_top.py`, local run at commit affab33 |
| Centroid accuracy of the model, 2% RMS noise | 0.1 pixel RMS | met, 0.021 to 0.025 line in y and 0.048 to 0.050 pixel in x | `runs/accuracy.md`, commit e7b817f |
| Register bus sessions and capture slots, Murphi | no error, no deadlock | met at the model sizes stated there | `runs/murphi.md` |
| Pin plan, every port with its pin, bank and I/O standard | checked against the iodb | met | `tests/test_pins.py` |
| Relock of a replugged camera | 20 ms | met in simulation, 476 us | `dr1_replug`, `tests/test_top.py` |
| Result latency after the last mark | 1 ms | met in simulation, 12 to 18 us at 150,000 and 35,000 lines/s | `dr7_latency_*` |
| Design fits the device | 83,640 LUTs | placed and routed at 74,030 TRELLIS_COMB (89%) in the first full run; the current netlist places at 68,659 COMB (82%) and 53,896 FF (64%), but its routing did not converge in 45 minutes | `runs/pnr-r2-first-full.md`, `runs/pnr-r5-second-full.md` |
| LUT estimate of the requirements | 51,800 | not met: 42,938 LUT4 and 8,661 CCU2C | `runs/pnr-r5-second-full.md` |
| Block RAM estimate | 110 | not met: 160 of 208 | `runs/pnr-r5-second-full.md` |
| Multipliers | 108 | 104 | `runs/pnr-r2-first-full.md` |
| pix_clk | 100 MHz | not met, 73.70 MHz | `runs/pnr-r2-first-full.md`, seed 1 |
| obj_clk | 75 MHz | not met, 58.21 MHz | same |
| sys_clk | 125 MHz | not met, 66.68 MHz | same |
| rgmii_rxc | 125 MHz | met, 130.92 MHz | same |
| cam_clk | 140 MHz | not met, 128.24 to 132.61 MHz | same |
| Labeler out of context | 100 MHz | not met, 95.80 MHz (seed 1), 95.37 MHz (seed 2) | `runs/ooc-labeler.md` |
| Labeler rate at the shortest line period | 480 obj_clk cycles a line | met, longest bench line 325 cycles | `runs/ooc-labeler.md` |
| Camera link out of context | 187 and 133 MHz | met, 193.09 and 141.22 MHz | `runs/ooc-camera_link.md` |
| Shading, segmentation, encoder out of context | 133 MHz | met, 148.3, 159.4, 169.1 MHz | `runs/ooc-*.md` |
| Matcher out of context | 100 MHz | met, 128.5 MHz | `runs/ooc-matcher.md` |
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
  (`runs/pnr-r5-second-full.md`), so the register stage added for the pix_clk
  path of the first run has no routed figure.
- The design exceeds the requirement's LUT and block RAM estimates. Per camera,
  the labeler, the camera link, the matcher and segmentation are over their
  shares; the figures are in `runs/ooc-*.md`.
- Both cameras of a side share one bank (7 and 2), because nextpnr cannot route
  ECLK0 of two banks of one side to that side's CLKDIVFs
  (`runs/pnr-edge-clocks.md`). The plan had one camera per bank.
- The first line after every training is used to measure the lane word skew and
  is not passed on, because the two-word idle pattern cannot tell a lane one
  word early from one word late.
- The relock of a camera in the model uses a bound of 520 us after its clock
  returns, fitted to the RTL at 150,000 lines/s; top-level cases keep marks
  away from that window.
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
- Two long top-level cases (`dr8_origin_step`, `r2_1_stripe_truncation`, about
  11 minutes each) are left out of CI and run with `RMC_LONG=1`. They were run
  once by hand before the model learned that the first line after training is
  dropped, when both differed from the RTL by that one line, and not since.
- The flash boot rule rests on the ECP5 dual-boot documentation and on
  `ecpmulti`, which cannot build the required layout as it stands; nothing is
  checked by a script or on a board.
- The PHY reset is released with sys_clk's reset; its pulse length is not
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
