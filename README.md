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
| `doc/floorplan.rst` | block RAM and multiplier sites of every camera |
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
| `make synth` | `synth_ecp5 -nowidelut` of `rmc_top` with the carry chains of `flow/carry_map.v`, then `flow/trim_carry.py` and `flow/tie_ram_address.py`, into `build/synth/` |
| `make pnr SEED=n` | nextpnr-ecp5 `--placer heap --placer-heap-cell-placement-timeout 0` with the pin plan and the block RAM and multiplier sites of `flow/place_blocks.py`, into `build/pnr/seedn/`, with the placement written to `placement.txt` before routing |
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
| `tests/test_units.py` | the unit benches: camera link, pixel path, labeler, matcher, Ethernet, SDRAM controller, capture, flash engine, MDIO master, and the sys_clk reset in the supervisor |
| `tests/test_tbmodels.py` | the testbench's SDRAM, flash and PHY models and its receive directives, each check against a sequence that breaks it |
| `tests/test_top.py` | the top-level testbench against the model on the cases in `tests/cases/`, and the comparison tool on corrupted files |
| `tests/test_flash_image.py` | the flash image packer and checker on small synthetic layouts, wrong layouts and images packed by ecppack |
| `tests/test_planted.py` | every planted fault of `tests/planted/faults.tsv` must make its check fail |
| `tests/test_timing_summary.py`, `tests/test_cdc_check.py` | the timing summary and the CDC check, each on logs that must fail |
| `tests/test_carry_map.py` | a SAT proof that adders and comparisons of 5 to 16 bits through `flow/carry_map.v` and `flow/trim_carry.py` equal their RTL for any carry into the chain, and two wrong maps that must fail it |
| `tests/test_tie_ram_address.py` | a netlist with 4- and 8-word LUT RAMs simulated against its RTL before and after `flow/tie_ram_address.py` moves their constant address bits, and a wrong move that must fail |
| `tests/test_place_blocks.py` | `flow/place_blocks.py` against a stand-in of nextpnr's context: every camera's block RAMs and multipliers on sites of their own in the camera's quarter, and a unit that the script does not know or a row too full must fail |
| `tests/test_build.py` | synthesis of the whole design, place and route on seed 1, and packing |

`make ci` ends with the line `N passed, N failed`; expected failures and skips
are counted on the line before it. CI places and routes with
`--timing-allow-fail`, so that the image is packed whatever its timing, and
the release runs do not use that option. The whole design placed and routed
in 31 to 41 minutes in every router1 run with the block sites of
`flow/place_blocks.py` (`runs/pnr-r9-full.md`), so CI stops place
and route after 75 minutes (`RMC_PNR_LIMIT_S`) and fails that step like any
other error.

## Status

Figures name the run that made them. Out-of-context runs are per unit and per
camera, at a third above the unit's clock.

| Item | Target | State | Source |
|---|---|---|---|
| Whole chain against the bit-exact model, four cameras at full width, with capture readout, flash access and MDIO | bit for bit at every unit boundary, byte for byte on the wire | met on the 39 short top-level tests; `r2_3_loss_flag` passed but stays unsettled (known issues) | `.ci/run` on a clean clone at commit 5f0118e: every short top-level test passed, 4 long cases skipped, `r2_3_loss_flag` reported as an unexpected pass |
| Long top-level cases | as above | `dr8_origin_step` and `r2_1_stripe_truncation` met at commit 29832cf, and again after the matcher, camera link and labeler reductions (29ce67f, 09f2522); `mdio_phy` (the full 10 ms PHY reset and 5 ms wait) met at commit d373f99 in 1,201 s and at 29ce67f; `cap_read_timeout` (140 ms) undecided on the RTL, stopped by the 1,800 s simulation limit on the capture branch | `runs/long-cases.md`; `RMC_LONG=1 pytest tests/test_top.py -k mdio_phy` |
| Centroid accuracy of the model, 2% RMS noise | 0.1 pixel RMS | met, 0.021 to 0.025 line in y and 0.048 to 0.050 pixel in x | `runs/accuracy.md`, commit e7b817f |
| Register bus sessions and capture slots, Murphi | no error, no deadlock | met at the model sizes stated there; the slot model predates the slot manager as built | `runs/murphi.md` |
| Pin plan, every port with its pin, bank and I/O standard | checked against the iodb | met | `tests/test_pins.py` |
| Relock of a replugged camera | 20 ms | met in simulation, 476 us | `dr1_replug` |
| Result latency after the last mark | 1 ms | met in simulation, 12 to 18 us at 150,000 and 35,000 lines/s | `dr7_latency_*` |
| Capture bandwidth, four windows open with the readout running | no write FIFO overflow, within 350 MB/s | partly met: four 2,048-line windows of 128 pixels at 150,000 lines/s per camera, twice, with the readout running; every line and every chunk equal to the model and no line dropped, SDRAM 276.4 MB/s over the run and 91.5% busy in its busiest 10 us, result latency 11.6 to 24.8 us; the deepest write FIFO level reached the whole FIFO (2,048 bytes) on every camera, and the readout as the model paces it reached 101.1 MB/s, not the 110 MB/s of the requirement | `runs/capture-rate.md`, `make capture-rate` at commit 7dbc33f |
| SDRAM bus efficiency | 80% for 96-word writes and 256-word reads | met, 92.2% and 96.7%, 93.7% for the capture mix with refresh | `tests/unit/sdram/run.sh`, commit fb29854 |
| SDRAM refresh interval under full load | 7.8 us | met, 7.68 us in the unit bench | same |
| LUT estimate of the requirements | 51,800 | not met: 39,712 LUT4, 8,707 CCU2C and 738 LUT RAM, 60,078 LUT-equivalents | `runs/unit-table.md`, commit 835f979 |
| Block RAM estimate | 110 | not met: 194 of 208 | same |
| Multipliers | 108 | met, 106 | same |
| Design fits the device | 83,640 LUTs | met: placed and routed on seeds 1 and 2 at 62,415 TRELLIS_COMB (74%), 55,793 FF (66%), 194 DP16KD (93%) and 106 MULT18X18D | `runs/pnr-r9-full.md`, runs `t1` and `t2` (seeds 1 and 2) of commit 5f0118e |
| pix_clk in the whole design | 100 MHz | met on seed 1, 105.78 MHz; not met on seed 2, 92.46 MHz (segmentation queue pop, known issues) | `runs/pnr-r9-full.md`, runs `t1` and `t2` (seeds 1 and 2) of commit 5f0118e |
| obj_clk | 75 MHz | met, 85.80 and 85.94 MHz | same |
| sys_clk | 125 MHz | not met, 114.96 and 110.86 MHz (capture writer, known issues) | same |
| cam_clk | 140 MHz | met, 164.64 to 192.75 MHz and 153.92 to 183.76 MHz | same |
| rgmii_rxc | 125 MHz | met, 156.23 and 152.98 MHz | same |
| Hold | no violation | met, none reported on either seed | same |
| Clock crossings, routed delay within the shorter period | every crossing between named clocks | met on both seeds, longest sys_clk to pix_clk 5.76 and 6.57 ns against 8.00 ns | same, `scripts/check_cdc.py` |
| Whole design with capture routed | all clocks, two seeds | routed in every router1 run since the block sites of `flow/place_blocks.py` (12 runs on seeds 1 and 2 and the CI run, 31 to 41 minutes each); clocks as above | `runs/pnr-r9-full.md`, runs `t1` and `t2` (seeds 1 and 2) of commit 5f0118e; earlier runs in the same record |
| Camera link out of context | 187 and 133 MHz | met, cam_clk 208.81 and 225.84 MHz, pix_clk 158.48 and 150.53 MHz on seeds 1 and 2 | `runs/ooc-camera_link.md`, commit edee134 |
| Shading, segmentation, encoder out of context | 133 MHz | met, 148.3, 167.2 (164.6 on seed 2), 169.1 MHz | `runs/ooc-*.md` |
| Labeler out of context | 100 MHz | met, 100.05 and 106.45 MHz on seeds 1 and 2 after the registered clear and selects (110.96 and 105.91 MHz at 9c17695) | `runs/ooc-labeler.md`, commit c7140a1 |
| Labeler rate at the shortest line period | 480 obj_clk cycles a line | met, longest bench line 396 cycles (dense cases) | `make -C tests/unit/labeler test` at commit 9c17695 |
| Matcher out of context | 100 MHz | met, 139.86 and 135.14 MHz | `runs/ooc-matcher.md`, commit 29ce67f |
| Register read-back of 13 ports, register engine | 133, 167 MHz | met, 199.16 and 199.76 MHz; 185.43 and 184.23 MHz | `tests/unit/regbus/ooc.sh` |
| Ethernet out of context | 167 MHz | not met: sys_clk 162.34 and 161.26 MHz, rgmii_rxc 165.26 and 171.23 MHz on seeds 1 and 2 | `runs/ooc-eth_subsystem.md`, commit 1f5c342 |
| Capture out of context | 133 and 167 MHz | pix_clk met at 156.2 and 158.6 MHz; sys_clk not met at 141.6 and 151.0 MHz (seeds 1 and 2, 152.6 and 153.3 MHz before the high-fanout changes) | `runs/ooc-capture.md`, commit 1f5c342 |
| SDRAM controller out of context | 167 MHz | met, 269.69 and 262.88 MHz; 187.72 and 184.50 MHz with its I/O cells on the pins | `runs/ooc-sdram_ctrl.md` |
| Flash engine and MDIO master out of context | 167 MHz | met, 180.86 and 187.23 MHz; 277.16 and 266.45 MHz | `runs/ooc-flash_ctrl.md` |
| Flash image layout | as `doc/flash.rst` | checked by script on synthetic and ecppack images in CI; `make flash-image` of the real design fails its check: the LPF makes every image compressed, and uncompressed the image (2,377,417 bytes) does not fit the 2 MiB upgrade slot (known issues) | `tests/test_flash_image.py`; `runs/pnr-r9-full.md`, run `t1` |
| CI time | twenty minutes | not met: `.ci/run` on a clean clone with an empty HOME took 50 minutes 8 seconds at 0e0fb21 (279 passed, 0 failed, 4 skipped, `r2_3_loss_flag` an unexpected pass) and 46 minutes 51 seconds at 5f0118e with two other place and route runs on the machine (the same counts) | `.ci/run` at commits 0e0fb21 and 5f0118e |
| Four seeds of the whole design, hold, netlist smoke test, coverage, four-state run | release runs | not run | |

## Known issues

- sys_clk misses 125 MHz in the whole design, 114.96 and 110.86 MHz on
  seeds 1 and 2 at 5f0118e. The worst path on both runs from capture's
  writer camera register through the slot manager's start test, the
  channel's head-valid multiplexer and the burst request logic into the
  writer's state enable, ten LUT levels with 6.5 to 6.8 ns of routing.
  Capture misses its out-of-context target too, and its logic lies between
  the four camera quarters, where router2 also left its last overused wires.
  The writer's choice needs a pipeline stage, which changes its cycle
  behaviour (`runs/pnr-r9-full.md`).
- pix_clk misses 100 MHz on seed 2 of 5f0118e at 92.46 MHz, on the path from
  the run FIFO's free count through its write accept and segmentation's
  record checks into the queue pop and the line queue counts, 9.0 ns of its
  10.82 ns in routing. Seed 1 meets it at 105.78 MHz; in the CI run of
  0e0fb21, the same RTL with another build identifier, seed 1 reached 99.19
  MHz and sys_clk 114.82 MHz.
- cam_clk met on every seed of 5f0118e, but a pass-flag loop of camera 3's
  link missed it on two earlier runs (135.24 and 136.59 MHz) when the pass
  map drew the flag across the device. The map now takes a kept copy of the
  flags; two seeds are all that show it.
- `make flash-image` of the whole design does not give a valid factory
  image. The LPF sets `SYSCONFIG COMPRESS_CONFIG=ON`, so ecppack compresses
  every image whatever its options, and `scripts/check_flash_image.py`
  rejects it. Uncompressed, the image is 2,377,417 bytes (the initial
  contents of 194 block RAMs come on top of the 1,927,725 bytes the layout was
  sized for), which does not fit the 2 MiB upgrade slot of `doc/flash.rst`.
- Synthesis merges equal flip-flops unless every one of them is kept, so a
  registered copy whose original is not kept disappears without a message.
  The first copy of block 6's access camera was lost this way. Copies are
  therefore checked in the packed netlist (`runs/ooc-capture.md`).
- The design exceeds the requirement's LUT estimate by 16% (60,078
  LUT-equivalents against 51,800) and its block RAM estimate by 76% (194
  against 110), with the causes by unit in `runs/unit-table.md`.
- The floorplan fixes only the block RAM and multiplier sites
  (`doc/floorplan.rst`). Rectangular regions from `flow/floorplan.py` are not
  used: with them the static placer did not leave its final strict
  legalisation in 10 to 12 minutes, and the heap placer could not place a
  cell (`runs/pnr-r6-globals.md`). Capture, Ethernet and flash RAMs have no
  fixed sites.
- The full runs before `pnr_h1` had pix_clk and obj_clk on
  general routing, because nextpnr-ecp5 gave two of its eight fabric globals
  to PLL outputs that only reach I/O cells. RGMII TXC and the SDRAM clock now
  come from `sys_clk` through ODDRX1F and DELAYG, and the timing summary fails
  a run in which a promoted clock has no global.
- Every unit except the camera links and the encoder now takes its reset
  from a flop of its own (`rmc_top`), which split `pix_rst` (about 5,000 loads
  on general routing) into one net per unit. The camera links and the encoder
  stay on the supervisor's `pix_clk` reset, because with the links behind a
  copy `dr1_replug` and `dr3_reset_access` lost a different line at relock.
- Each labeler registers its clear from the first stage of its abort
  synchronizer through one LUT (`doc/resets.rst`), which takes that LUT and
  its routing off the time the first stage has to settle. No routed figure
  bounds that path yet.
- The carry map of `flow/carry_map.v` and the open chain inputs of
  `flow/trim_carry.py` rest on the CCU2C behaviour as the Yosys model gives
  it and as nextpnr's own feed-in cells assume it (propagate 0 blocks the
  carry from the slice before, and an unconnected LUT input reads 1). The SAT
  proof of `tests/test_carry_map.py` uses the Yosys model; nothing has been
  tried on a board.
- CI takes about 50 minutes on a clean clone (0e0fb21), against the twenty
  minutes aimed at, because synthesis and place and route of the whole design
  alone take about 45 minutes; the rest of the tests run beside them.
- `pytest -n N tests/test_top.py` without `--dist loadgroup` runs the session
  fixture in every worker, which builds the testbench and runs every case into
  the same folders at once, and cases then fail with empty outputs. `make ci`
  passes `--dist loadgroup`; run the top-level cases alone with `RMC_JOBS` and
  no `-n`, or with `--dist loadgroup`.
- The camera links keep their pass maps in shift registers again, 1,024
  flip-flops a camera more than the LUT RAM version, for about 300 fewer
  LUT-equivalents a camera (`runs/ooc-camera_link.md`).
- `r2_3_loss_flag` unplugs camera 3 so close to the close of its repeat 1 that
  the order of that result and the loss in `sys_clk` is decided by tens of
  nanoseconds. As the design stands the loss wins, and the held copy carries
  repeat 0 where the model expects repeat 1. One more `sys_clk` cycle per
  register datagram flipped the outcome once. The case runs in CI as an
  unsettled case, reported either way; the rule for a result in flight at a
  loss is not yet in the specification.
- Capture admits window lines up to 360 pixels, so a wider window is written
  with every line dropped and flagged incomplete, and from 337 pixels up lines
  can be dropped at the full line rate. The limit came from the pixel queue
  that the two-word-wide write FIFO has replaced, and the FIFO alone would
  admit lines up to 672 pixels, but the specification keeps 360. A block 6
  write that reaches the pixel side in the three `pix_clk` cycles before a
  line's first pair moves a window start due on that line to the next line,
  even if it leaves the value unchanged. A capture line header that finds
  fewer than two free FIFO words is lost, and if it was the window's last line
  the slot stays being written until the camera's next window starts.
- The capture write FIFO (`capture_fifo`) takes every write without a full
  check and relies on the pixel side admitting a line only into room that it
  has counted, and the pixel side's gearbox relies on the link unit leaving at
  least three idle cycles between lines. Both are checked only by simulation
  errors in the RTL. One writer serves the four cameras, so the lines of a
  window without a slot are discarded by it word by word, one word a cycle,
  while the other cameras' lines wait.
- The Murphi model of the capture slots was not updated for the slot manager as
  built (one slot event applied at a time, window starts and ends ahead of
  releases and takes, the 100 to 125 ms read time-out) and was not run again.
- After a `sys_clk` reset alone no result is sent until the host writes block
  0 again, because the result destination and enables return to their reset
  values (`doc/design_review.rst`, V-2). The reset also pulses the PHY reset
  for 10 ms, as the rule for `phy_reset_n` says, so the link drops and must
  negotiate again. A reset during a page program can leave part of the page
  programmed, so the host must erase and write the slot again.
- Both cameras of a side share one bank (7 and 2), because nextpnr cannot route
  ECLK0 of two banks of one side to that side's CLKDIVFs
  (`runs/pnr-edge-clocks.md`).
- The first line after every training is used to measure the lane word skew
  and is not passed on.
- The relock rule of the specification cannot say to the line where a replug
  ends, because the phase of the relock sequencer's restart loop when the
  clock returns decides whether the camera domain is reset at all. The model
  takes the latest start of training and the RTL may relock up to a line
  earlier, which the comparison allows (`runs/relock-rule.md`). A camera that
  comes back unreset may pass lines with the training of the lost connection
  (`doc/design_review.rst`, V-1).
- The 280 MHz capture in IDDRX2F and DELAYF is not in nextpnr's timing report.
  The DELAYF and DELAYG tap step (25 ps) is assumed, and the DELAYG insertion
  delay, which adds to the SDRAM clock phase and to TXC, is not known.
- The SDRAM timing budget rests on assumed part, pad and board figures and
  leaves 0.4 ns of read setup and hold at d = 5.1 ns. nextpnr does not time
  the pads. The read return of `sdram_ctrl` counts on the IDDRX1F presenting a
  word one cycle after it samples it, as the behavioural model does.
- The testbench models have limits: the SDRAM model cannot see the row of a
  READ or WRITE at the pins and checks neither tRRD nor the longest row-open
  time, read data return after one assumed board delay (3.2 ns), the
  `sys_release` directive places a frame within 4 ns of its aim, and the RGMII
  receive driver ignores `phy_reset_n`. Their timing figures are assumed
  typical values (`tb/README.md`).
- The flash boot rule rests on the ECP5 dual-boot documentation and on the
  jump that `ecpmulti` writes; nothing has been tried on a board, including
  the 256 bytes of 0xFF that `ecpmulti` puts ahead of each image. The flash
  engine's poll limit is exercised in its unit bench at 200 polls only, and
  the `USRMCLK` delay in the SPI budget is assumed.
- Every unit must hold its register answer at zero outside its ack, because
  the fanouts merge answers with an OR. The testbench checks this on every
  `pix_clk` and `obj_clk` register port; it found the labeler holding its last
  answer, which was fixed.
- In the capture rate run every write FIFO reached its full 2,048 bytes
  without dropping a line, so the margin of the 2 KB FIFO at the full line
  rate is nil, and the readout, paced by one 16-chunk request at a time,
  reached 101.1 MB/s against 110 MB/s (`runs/capture-rate.md`).
- The matcher (2,066 LUT-equivalents per camera in the synthesis of the unit
  alone, against 1,800), the labeler and the camera link remain over their
  shares after their reductions, with the causes in `runs/unit-table.md` and
  `runs/ooc-matcher.md`. The matcher uses 5 block RAMs per camera, 2 more
  than the requirement's estimate. The Ethernet subsystem with the register
  bus and results stays between 3,700 and 4,000 LUT-equivalents against 2,600
  (`runs/ooc-eth_subsystem.md`), and its out-of-context rgmii_rxc misses
  167 MHz on both seeds inside the receive fifo.
- The labeler bench cannot see the line store's repeated-label flag: forced to
  zero, it only makes the joiner issue one more join of a run to a component
  that the run has already joined, and every case still passes. No bench case
  walks a find from places 1 or 4 of the find queue (`runs/ooc-labeler.md`).
