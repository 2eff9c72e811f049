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

## Second round: commit 835f979

The same count on the netlist of commit 835f979, which has every unit after a
second round of reductions and the carry map of `flow/carry_map.v` (the netlist
of the CI run at that commit, `build/n13`). The carry map adds one half-slice
to every chain with a constant carry-in, so the CCU2C column grows by about
500 while nextpnr no longer adds its feed-in and feed-out cells (below). The
1,793 LUT4 of "register fanout and other" are mostly the units' own register
decodes, which abc names after the register slice's `down_write` net that
feeds them; shading lost about as many.

| Unit | LUT4 | CCU2C | FF | LUT RAM | EBR | MULT | LUT-equivalent | Estimate LUTs | Estimate EBR | Estimate MULT |
|---|---|---|---|---|---|---|---|---|---|---|
| camera link | 5361 | 426 | 9289 | 64 | 8 | 0 | 6469 | 3600 | 8 | 0 |
| shading and separation | 2182 | 1617 | 9576 | 0 | 32 | 96 | 5416 | 8000 | 24 | 96 |
| segmentation and run FIFO | 2801 | 1120 | 5528 | 48 | 40 | 0 | 5233 | 4800 | 8 | 0 |
| labeler and divider | 14426 | 2402 | 13604 | 548 | 80 | 8 | 21422 | 20800 | 44 | 8 |
| matcher | 5197 | 1598 | 6740 | 8 | 20 | 0 | 8425 | 7200 | 12 | 4 |
| SDRAM and capture | 3870 | 876 | 4700 | 52 | 9 | 2 | 5830 | 3900 | 8 | 0 |
| Ethernet, register bus, results | 2875 | 407 | 4076 | 18 | 4 | 0 | 3761 | 2600 | 6 | 0 |
| encoder, triggers, supervision | 399 | 192 | 466 | 0 | 0 | 0 | 783 | 900 | 0 | 0 |
| configuration flash access | 808 | 30 | 520 | 0 | 1 | 0 | 868 |  |  |  |
| register fanout and other | 1793 | 39 | 966 | 0 | 0 | 0 | 1871 |  |  |  |
| total | 39712 | 8707 | 55465 | 738 | 194 | 106 | 60078 | 51800 | 110 | 108 |

nextpnr (`--pack-only`) packs it into 61,947 TRELLIS_COMB (74%), 55,465
TRELLIS_FF (66%), 738 TRELLIS_RAMW, 194 DP16KD (93%) and 106 MULT18X18D.

| Netlist | TRELLIS_COMB | of which nextpnr's carry feed cells | TRELLIS_FF |
|---|---|---|---|
| 96d1e81, stock carry map | 79,057 (94%) | 5,492 | 55,792 |
| 96d1e81 with unread carry outputs cut | 76,860 (91%) | 3,428 | 55,792 |
| 674b082, carry map and cut | 75,481 (90%) | | 55,824 |
| 34a8afb, matcher, labeler and camera link reduced | 66,644 (79%) | | 55,696 |
| 835f979, capture reduced | 61,947 (74%) | | 55,465 |

### Carry chains

nextpnr-ecp5 0.11 gives every carry chain whose first CIN is connected a
feed-in CCU2C, even when the CIN is a constant, and every chain whose last
COUT is connected a feed-out CCU2C, even when nothing reads that net. In the
netlist of 96d1e81 all 1,373 chains had both, 2,746 CCU2C or 5,492 logic cells
(6.6% of the device). 758 chains started from a constant 0 and 603 from a
constant 1, and 1,032 of the feed-outs drove nothing.

`flow/carry_map.v` maps every `$alu` with a constant carry-in into one chain
whose first half-slice has propagate 0 and generate equal to the constant, so
the chain makes its own carry and ignores whatever the slice before it gives.
Where the chain has a spare half at its top, the carry out of the top bit is
taken there as a sum, so a comparison needs no feed-out.
`flow/trim_carry.py` then leaves the CIN of those first cells open and cuts
every COUT that nothing reads. `tests/test_carry_map.py` proves, with SAT in
yosys, that the mapped and trimmed netlist of adders, subtracters, increments,
comparisons and add-subtracts of 5 to 16 bits equals its RTL for every input
and every carry into the chain, and sees a wrong carry constant and a carry
maker with propagate 1 fail.

### Second-round reductions

| Unit | Reduction made | Before (5aeb204, table above) | After (835f979) |
|---|---|---|---|
| camera link | streak counters and timers as LFSRs, word deskew in a four-word LUT RAM per lane, pass map back in shift registers (1,024 flip-flops a camera more), no offset multiplexer in the line sequencer (`runs/ooc-camera_link.md`) | 7,478 | 6,469 |
| segmentation and run FIFO | line queues in LUT RAM, one adder for the skid pointer and the line-end snapshot, one-subtraction free count in the asynchronous FIFO (`runs/ooc-segment.md`) | 5,800 | 5,233 |
| labeler and divider | wide divider queue fields in block RAM, four-slot prefetch ring, label-repeat bit in the line store, moment widths held to the specification, run y moment formed by the multiplier at the execute stage (`runs/ooc-labeler.md`) | 26,011 | 21,422 |
| matcher | result buffer and job table in block RAM, carried copies dropped from the pipeline (`runs/ooc-matcher.md`) | 9,168 | 8,425 |
| SDRAM and capture | write FIFO of two-word entries in two block RAMs behind a packing converter, one record parser for the four cameras, one slot engine with slot states in LUT RAM, block 6 counters over one adder (`runs/ooc-capture.md`) | 9,658 | 5,830 |

The remaining excess by unit, with its cause, is in each unit's run record:
the labeler's execute stage (four-way choice of 180-bit records), the camera
link's gearing multiplexer, status counters and CRC network, the matcher's
result former (one per camera, since a shared one would stall a labeler for
up to 6.4 line periods when four closes fall together), capture's four pixel
sides and slot manager, and segmentation's 10 block RAMs a camera.
