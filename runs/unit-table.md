# Logic by unit against the requirement's estimates

`scripts/unit_table.py` counts the cells of the flattened `synth_ecp5
-nowidelut` netlist of `rmc_top` by instance path. LUT-equivalent is LUT4 plus
two per CCU2C plus four per TRELLIS_DPR16X4 (a 16 x 4 LUT RAM takes the LUTs
of two slices). The estimates are the requirement's unit table, four cameras
together where the unit is per camera. The flash engine has no estimate of
its own. nextpnr packs the same netlist into more TRELLIS_COMB than the LUT4
and CCU2C count, because LUT RAM, carry chains and flip-flop feed-throughs
take whole cells.

## Before: second full run, commit 51007f4

| Unit | LUT4 | CCU2C | FF | LUT RAM | EBR | MULT | LUT-equivalent | Estimate LUTs | Estimate EBR | Estimate MULT |
|---|---|---|---|---|---|---|---|---|---|---|
| camera link | 6429 | 892 | 6589 | 64 | 8 | 0 | 8469 | 3600 | 8 | 0 |
| shading and separation | 2804 | 1493 | 9160 | 0 | 32 | 96 | 5790 | 8000 | 24 | 96 |
| segmentation and run FIFO | 4129 | 1140 | 6196 | 0 | 40 | 0 | 6409 | 4800 | 8 | 0 |
| labeler and divider | 19041 | 2761 | 17501 | 460 | 64 | 8 | 26403 | 20800 | 44 | 8 |
| matcher | 6385 | 1797 | 9764 | 64 | 12 | 0 | 10235 | 7200 | 12 | 4 |
| SDRAM and capture | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 3900 | 8 | 0 |
| Ethernet, register bus, results | 2779 | 357 | 3933 | 18 | 4 | 0 | 3565 | 2600 | 6 | 0 |
| encoder, triggers, supervision | 561 | 201 | 455 | 0 | 0 | 0 | 963 | 900 | 0 | 0 |
| register fanout and other | 810 | 20 | 298 | 0 | 0 | 0 | 850 |  |  |  |
| total | 42938 | 8661 | 53896 | 606 | 160 | 104 | 62684 | 51800 | 110 | 108 |

Other cells: $_TBUF_ 1, CLKDIVF 4, DELAYF 32, ECLKSYNCB 4, EHXPLLL 2, IDDRX1F 5, IDDRX2F 32, ODDRX1F 7, USRMCLK 1

## After: commit 5aeb204, every unit of the design

| Unit | LUT4 | CCU2C | FF | LUT RAM | EBR | MULT | LUT-equivalent | Estimate LUTs | Estimate EBR | Estimate MULT |
|---|---|---|---|---|---|---|---|---|---|---|
| camera link | 5898 | 598 | 5561 | 96 | 8 | 0 | 7478 | 3600 | 8 | 0 |
| shading and separation | 2992 | 1519 | 9148 | 0 | 32 | 96 | 6030 | 8000 | 24 | 96 |
| segmentation and run FIFO | 3600 | 1100 | 6196 | 0 | 40 | 0 | 5800 | 4800 | 8 | 0 |
| labeler and divider | 17435 | 2536 | 14389 | 876 | 64 | 8 | 26011 | 20800 | 44 | 8 |
| matcher | 5668 | 1606 | 9044 | 72 | 12 | 0 | 9168 | 7200 | 12 | 4 |
| SDRAM and capture | 6082 | 1196 | 4865 | 296 | 5 | 2 | 9658 | 3900 | 8 | 0 |
| Ethernet, register bus, results | 3040 | 367 | 4153 | 18 | 4 | 0 | 3846 | 2600 | 6 | 0 |
| encoder, triggers, supervision | 395 | 174 | 466 | 0 | 0 | 0 | 743 | 900 | 0 | 0 |
| configuration flash access | 612 | 28 | 519 | 0 | 1 | 0 | 668 |  |  |  |
| register fanout and other | 430 | 20 | 299 | 0 | 0 | 0 | 470 |  |  |  |
| total | 46152 | 9144 | 54640 | 1358 | 166 | 106 | 69872 | 51800 | 110 | 108 |

Other cells: $_TBUF_ 33, $scopeinfo 3, CLKDIVF 4, DELAYF 32, DELAYG 2, ECLKSYNCB 4, EHXPLLL 2, IDDRX1F 37, IDDRX2F 32, ODDRX1F 63, USRMCLK 1

nextpnr packed this netlist into 78,075 TRELLIS_COMB (93% of 83,640) and
54,640 TRELLIS_FF (65%), with 166 DP16KD and 106 MULT18X18D
(the full runs of `runs/pnr-r7-full.md`).
Between the two netlists the camera pipelines, the encoder and the fanouts
lost 3,419 LUT-equivalents and 4,860 flip-flops, and capture with the SDRAM
controller, the flash engine and the Ethernet additions (chunk readout, MDIO)
added 10,607 LUT-equivalents.

## Causes of the excess

| Unit | Over by | Cause | Reduction made |
|---|---|---|---|
| camera link | 3,878 | per-lane training and deskew of the receiver (tap scan, bit slip, word alignment of eight lanes), five status counters, and the header and line sequencer | counters share one adder over LUT RAM, registered idle and SOL checks, CRC word folded into the CRC register, header slots in one register (`runs/ooc-camera_link.md`) |
| segmentation and run FIFO | 1,000 LUTs, 32 EBR | four planes at two pixels a clock each carry a weight sum and a moment sum; the per-plane skid buffers and the run FIFO take 10 EBR per camera | even-end correction moved after the skid buffers, free pointers follow the read pointers (`runs/ooc-segment.md`) |
| labeler and divider | 5,211 LUTs, 20 EBR | the execute stage forwards three 180-bit moment records into its adders; the joiner's registered tests need 192 carry cells; four tables take a block RAM each only for its ports | joiner decision in two stages from registered tests, prefetch and intake records in LUT RAM, one shared adder for five event counters (`runs/ooc-labeler.md`) |
| matcher | 1,968 | one result former per camera; sharing one among the four changes the architecture and needs its own review | shared reference subtractor, resolved flags in LUT RAM, 17-bit time base, resets dropped (`runs/ooc-matcher.md`) |
| SDRAM and capture | 5,758 | four pixel-side writers with a 32-group queue and wide entry and word multiplexers, the slot manager's next-state logic for 32 slot states with five kinds of event, block 6 with 32-bit counters (`runs/ooc-capture.md`) | queue cut from 64 to 32 groups, which limits windows to 360 pixels |
| Ethernet, register bus, results | 1,246 | chunk request parsing and chunk frames, the MDIO registers, two register bridges | byte-wise sequence compare, OR-merged read-back (`runs/ooc-eth_subsystem.md`) |
| shading and separation | under its share in LUTs, 8 EBR over | the dark and gain tables take 8 EBR per camera against 6 | none |

Every reduction kept the model comparison and the top-level cases passing on
its branch; the merged design passed 37 of the 39 short top-level cases at
5aeb204, and the capture, flash and MDIO cases again at d373f99 after the
model's sys_clk reset rule was settled (`README.md`, Status).
