# Out-of-context timing of segment

The segmentation unit of one camera is built alone with
`SEED=n tests/unit/pixel/ooc.sh segment rtl/segment.sv` (Yosys `synth_ecp5
-nowidelut`, nextpnr-ecp5 `--85k --package CABGA756 --speed 8
--out-of-context --placer static --freq 133`, seeds 1 and 2). The current
figures are at commit a0638f0 and are given under "Reduction" below. The
runs in the first table were made before the flow took `-nowidelut` and
with seed 1 only. The ports are unconstrained, so `fifo_free` is timed only
from the point where it enters a register-to-register path.

| Run | pix_clk Fmax (target 133 MHz) | TRELLIS_COMB | Worst path |
|---|---|---|---|
| Skid buffers forced to block RAM, unpacked read register | no netlist | | Yosys found no block RAM mapping |
| Pick from live pointers (4b7b40e) | 117.83 MHz | | `end_count` to the plane pick to the skid EBR `CEB` |
| Pick from registered flags, unregistered EBR outputs (not committed) | 111.45 MHz | | skid EBR `DOA` to the record mux |
| EBR outputs registered (eecc71c) | 113.13 MHz | | `rec_valid` through the FIFO room subtraction to the drop and queue logic |
| Room tested by compares (2fc46d8) | 150.90 MHz | 2,263 | skid pointers to the dropped-run count |
| No collision logic on the skid EBR (e242e2d) | 158.30 MHz | 1,969 | |
| Skid outputs merged by OR (4430703) | 159.41 MHz | 1,879 | `rec_valid` through the header room test to the line queue |

Yosys took the unpacked array that held the skid read data for a memory of
its own, so the skid read became an asynchronous port that no DP16KD offers.
The read data and the queues are now packed vectors.

The serializer first chose a plane from pointer compares made in the same
cycle and drove the EBR read enable from that choice, about nine LUT levels.
It now picks from pending flags registered a cycle earlier, which only delays
a read by a cycle, and the EBR address comes from a register. A skid place is
freed only after its entry has been read, so a write never lands on the entry
being read.

The EBR clock-to-out of 4.10 ns left no time for the plane mux, so every skid
output is registered before it is used. The next fix replaced
`fifo_free - rec_valid` with two small compares, moved the dropped-run counter
behind a register, and let the line-queue test ignore a pop in the same cycle.

```
Info:   clk-to-q  0.40  0.40 Source rec_valid_TRELLIS_FF_Q.Q
Info:    routing  1.59  4.67 Net e_end_LUT4_C_Z[3] (57,37) -> (55,56)
Info: Max frequency for clock 'pix_clk': 159.41 MHz (PASS at 133.00 MHz)
```

## Resources at 4430703

These figures were made with wide LUTs allowed.

| Resource | Used | Target per camera |
|---|---|---|
| DP16KD | 8 | 8 |
| MULT18X18D | 0 | 0 |
| LUT4 (Yosys) | 1,123 | |
| CCU2C (Yosys) | 279 | |
| TRELLIS_COMB (nextpnr) | 1,879 | 1,200 |
| TRELLIS_FF | 1,430 | |

The LUT target is missed by 679 cells, 57%. Three changes were aimed at it.
Marking the skid memories `no_rw_check` removed the bypass mux and registers
that Yosys builds for a read that meets a write on another port (294 cells,
500 flip-flops); the design never uses such a read. Reading zero from every
plane that was not picked, through the reset of the EBR output register,
turned the four-way plane mux into an OR (90 cells). Writing the double sum as
two chained two-input adders saved only 19 cells and lengthened the loop, so
it was not kept.

The rest is the arithmetic of four planes at two pixels a clock: for each
plane and clock two 9-bit threshold subtractions, an 18-bit weight sum and a
27-bit double sum with three operands, which is about 230 CCU2C, or 460 cells,
before the record mux, the pointers of the four skid buffers, the line queues
and two 32-bit counters. No change was found that reaches the target without
dropping a function of the unit, so the best figure was then 1,879.

Not checked then: hold time, paths from `fifo_free` through the FIFO's own
register, and placement next to the other units of the camera.

## Reduction

The unit was measured again with `-nowidelut` at commit 29832cf and then
reduced at three causes. The bench (`sh tests/unit/pixel/run.sh`) passed with
139 records equal to the model, and the planted fault P4, which follows the
rewritten full test, was caught (`python3 scripts/plant.py run P4`).

- The double sum took either A or 2A, depending on whether the pair ended on
  its even pixel, so every plane had a 19-bit multiplexer ahead of its adder
  and a four-way case on the pixel step. The loop now always adds
  `2A + 2 w0 + w1`, which is exact because the weight of a pixel that is off
  is zero. A run that ends on an even pixel then carries its W once too often
  in S, and the serializer subtracts it after the four skid buffers, in one
  place instead of four. S stays below 2^27 with the extra W.
- The free pointer of a skid buffer stepped one cycle after its read pointer
  in every case, so it is now a register copy of the read pointer, and four
  6-bit incrementers are gone.
- The full test subtracted the free pointer from the write pointer and
  compared with 32. The pointers differ by 32 exactly when they differ in the
  top bit alone, so the test is an XOR and a compare.

| Run | TRELLIS_COMB | TRELLIS_FF | LUT4 (Yosys) | CCU2C (Yosys) | DP16KD | MULT18X18D | pix_clk seed 1 | pix_clk seed 2 |
|---|---|---|---|---|---|---|---|---|
| before (29832cf) | 1,734 | 1,430 | 978 | 279 | 8 | 0 | 148.83 MHz | 155.33 MHz |
| after (a0638f0) | 1,579 | 1,430 | 871 | 269 | 8 | 0 | 167.20 MHz | 164.61 MHz |

No LUT RAM is used. The worst path of the second run starts at `rec_valid`
and runs through the line-queue pop into the carry chain of the
lines-segmented counter:

```
Info:   clk-to-q  0.40  0.40 Source rec_valid_TRELLIS_FF_Q.Q
Info:      setup  0.12  5.98 Source lines_segmented_TRELLIS_FF_Q_30.DI
Info: Max frequency for clock 'pix_clk': 167.20 MHz (PASS at 133.00 MHz)
```

Two further changes were tried and dropped. Reassociating the three-operand
moment sum as `S + (2A + step)` left the CCU2C count at 279 and added 35
LUT4. Moving the two 32-bit counters into a LUT RAM with one shared adder,
as in the camera link, saves nothing here: two counters cost 32 CCU2C, and
the shared adder with eight TRELLIS_DPR16X4 costs about the same.

## Still over its share

The unit stays 379 cells above the 1,200 of its share. The arithmetic of four
planes at two pixels a clock is about 230 CCU2C (460 cells): eight 9-bit
threshold subtractions, four weight sums, four pixel steps, four 18-bit run
sums and four 27-bit three-operand double sums. The rest is the four skid
buffers' pointers and pick logic, the 72-bit record multiplexer with the
OR of the four skid outputs, the line queues and the two 32-bit counters
(32 CCU2C). The 1,430 flip-flops are mostly the run records on their way
into and out of the skid EBR (4 x 65 before and 4 x 65 after), the run
sums and the record register.

Not checked: hold time, the unit placed with the rest of the camera, and the
top-level cases on this netlist after place and route (the cases run on the
RTL).
