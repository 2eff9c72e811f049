# Out-of-context timing of segment

The segmentation unit of one camera is built alone with
`SEED=n tests/unit/pixel/ooc.sh segment rtl/segment.sv` (Yosys `synth_ecp5
-nowidelut`, nextpnr-ecp5 `--85k --package CABGA756 --speed 8
--out-of-context --placer static --freq 133`, seeds 1 and 2). The current
figures are at commit 35af2b5, whose segmentation RTL is that of 66c968a,
and are given in the first section below. The runs in the first table of
"Earlier runs" were made before the flow took `-nowidelut` and with seed 1
only. The ports are unconstrained, so `fifo_free` is timed only
from the point where it enters a register-to-register path.

## Room tests a cycle ahead

Seed 2 of the whole design at 5f0118e (`runs/pnr-r9-full.md`, run `t2`)
missed pix_clk at 92.46 MHz on a path from the run FIFO's `wr_free` register
through the room test, which shares its LUTs with the FIFO's write accept,
into `header_eol`, the queue pop and the line queue's `end_count` (10.82 ns,
8.98 ns of it routing). The LUTs sat at the FIFO, and the pop at the far end
of the camera's segmentation logic.

The room tests are now registered a cycle ahead (5baab9e). Only the write of
the record in `rec_data` takes a FIFO place, so `fifo_free - rec_valid` is a
lower bound of the next cycle's free count, and `places_after[k]` registers
that this bound holds at least k places. `room_header` and `room_run` choose
between two of these flags by `rec_valid` as before. The tests now miss the
places that the reader freed in the last cycle, so near a full FIFO a record
can leave a cycle later or a run can be dropped that the old test would have
sent. The end-of-line test reads `ser_idle`, a register equal to `!x_valid &&
!w_valid && !read_valid`, and the queue pop lost its redundant `!pix_rst`.

The bound fails only at a flush, where the free count drops to zero. The
segment checks it in simulation (an error when the free count falls by more
than the write and is not zero), and the bench plants a free count three
places low for one cycle (`PLANT_FREE_FALL`), which that check reports. A
flush from the read side already lost the record chosen in the cycle before
the hold, and it can now lose the one after it as well. The labeler discards
records up to the first start-of-line record after its reset, so neither
reaches an object.

`tests/unit/pixel/segment_fifo.sv` places segmentation with its run FIFO, so
that out-of-context timing sees the paths from `wr_free`. Both units were built
by `SEED=n sh tests/unit/pixel/ooc.sh segment rtl/segment.sv` and
`SEED=n sh tests/unit/pixel/ooc.sh segment_fifo rtl/cdc_sync.sv
rtl/async_fifo.sv rtl/segment.sv tests/unit/pixel/segment_fifo.sv` at 133
MHz, before (62b4139) and after (5baab9e):

| Unit, seed | pix_clk before | pix_clk after | Worst path after |
|---|---|---|---|
| segment, 1 | 162.13 MHz | 160.69 MHz | `free_ptr` to the end queue write data |
| segment, 2 | 165.95 MHz | 167.14 MHz | `start_count` to the end queue write data |
| segment with run FIFO, 1 | 150.26 MHz | 160.49 MHz | `queue_head` to `ser_state` |
| segment with run FIFO, 2 | 145.43 MHz | 156.45 MHz | `end_count` to `ser_state` |

Seed 2 of the pair showed the whole-design path before the change:

```
Info:   clk-to-q  0.40  0.40 Source u_run_fifo.wr_free_TRELLIS_FF_Q_2.Q
Info:    routing  1.49  4.50 Net u_segment.queue_pop_LUT4_Z_D[1] (86,48) -> (71,53)
Info:    routing  1.38  6.07 Net u_segment.queue_pop (71,53) -> (84,50)
Info: Max frequency for clock 'pix_clk': 145.43 MHz (PASS at 133.00 MHz)
```

and after it:

```
Info:   clk-to-q  0.40  0.40 Source u_segment.end_count_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  6.39 Source u_segment.ser_state_TRELLIS_FF_Q_1.DI
Info: Max frequency for clock 'pix_clk': 156.45 MHz (PASS at 133.00 MHz)
```

In the synthesized pair the longest path from `fifo_free` to a segmentation
flip-flop went from 6 LUT levels (into `end_count` and `start_count`) to 3
(into `places_after`). From `places_after`, `rec_valid` or `x_valid` to
`end_count` it is 5. These depths were counted on the Yosys netlists by a
script that is not in the repository. `segment` alone went from 713 to 712
LUT4 and from 1,260 to 1,265 flip-flops, with 247 CCU2C, 12 LUT RAM and 8
DP16KD unchanged.

The pixel bench (`sh tests/unit/pixel/run.sh`) passes, 13 and 139 checks.
A copy of the segment bench that logs every FIFO write with its time gave the
same 2,851 records in the same order before and after. 103 of them, written
in the slow-reader lines at 1 to 4 free places, came one cycle later. The
top-level cases passed on 5ba8e45, which has this change and the labeler's
abort stage (`python -m pytest -q --dist loadgroup -n 4 tests/test_top.py`
with `RMC_JOBS=3`: 38 passed, 4 long cases skipped, `r2_3_loss_flag` passed
as an unsettled case, 2,700 s). The whole design of 0e2a66f, which has both changes and only bench changes
after them, was synthesized by `make synth` (10.5 minutes) and placed and
routed by `make pnr` on seeds 2, then 1 and 3 side by side (37 to 38 minutes
each, router1 1,040 to 1,161 s). pix_clk met 100 MHz on all three, and its
worst path no longer touches segmentation. sys_clk still misses, on
capture's writer as before.

| Clock | Target MHz | `t2` (5f0118e, seed 2) | 0e2a66f, seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|
| pix_clk | 100 | 92.46, missed | 115.71 | 105.04 | 113.30 |
| obj_clk | 75 | 85.94 | 88.87 | 90.92 | 90.07 |
| sys_clk | 125 | 110.86, missed | 119.96, missed | 120.22, missed | 119.89, missed |
| cam_clk, lowest | 140 | 153.92 (camera 2) | 168.58 (camera 0) | 149.48 (camera 3) | 171.12 (camera 3) |
| rgmii_rxc | 125 | 152.98 | 150.15 | 148.35 | 133.98 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| longest crossing, sys_clk to pix_clk | 8.00 ns | 6.57 ns | 5.45 ns | 5.96 ns | 5.50 ns |

```
Info:   clk-to-q  0.40  0.40 Source gen_camera[0].u_shading.reg_ack_TRELLIS_FF_Q.Q
Info:      setup  0.00  9.52 Source u_pix_fanout.active_TRELLIS_FF_Q_9.CE
Info: 1.48 ns logic, 8.05 ns routing
```

The worst pix_clk path of seeds 2 and 3 runs from a shading unit's register
ack through the `pix_clk` register fanout's merge into its `active` enable,
and that of seed 1 into the shading unit's own ack. The build identifier of
0e2a66f differs from that of `t2`, which alone moves the placement, so the
runs show that the segmentation path left the top of the report on three
seeds, not that a given seed improved by the change. Seed 4 was not run.
`scripts/timing_summary.py` reported sys_clk as the only failure on each
seed, and `scripts/check_cdc.py` passed on each.

## Reduction for the whole-design fit

The whole design of commit 96d1e81 packed into 93% of the TRELLIS_COMB.
Segmentation with its run FIFO took 5,800 LUT-equivalents for the four
cameras (LUT4, two per CCU2C, four per TRELLIS_DPR16X4), about 1,450 a camera,
of which `segment` alone took 1,409. The steps below took 135 out of `segment`
and 27 out of the 72 x 512 run FIFO without changing a record, a register
answer or the cycle of either.

| Step (commit) | LUT4 | CCU2C | LUT RAM | FF | LUT-equivalent |
|---|---|---|---|---|---|
| before (96d1e81) | 871 | 269 | 0 | 1,430 | 1,409 |
| line queues in LUT RAM, one write pointer sum (c753b62) | 727 | 257 | 12 | 1,260 | 1,289 |
| drained from the limit compare (35af2b5) | 720 | 257 | 12 | 1,260 | 1,282 |
| even-end correction as a gated subtrahend (35af2b5) | 712 | 257 | 12 | 1,260 | 1,274 |

Yosys `synth_ecp5 -nowidelut` of `segment` alone. The run FIFO
(`async_fifo` with 72 bits and 512 places, alone) went from 80 LUT4 and
15 CCU2C (110) to 53 LUT4 and 15 CCU2C (83).

- Line queues. The four start entries (18 bits) and end entries (four 6-bit
  skid pointers and the dropped flag) sat in flip-flops and were read through
  4:1 multiplexers at the queue head. They are now two LUT RAMs of four
  words, written at the head plus the count and read at the head. A read in
  the cycle of a write to the same entry returns the old word, as the
  flip-flops did. With the next step this took 170 flip-flops, 144 LUT4 and
  12 CCU2C out for 12 TRELLIS_DPR16X4.
- Write pointers. The line-end snapshot `wr_ptr + push` is now also the next
  write pointer, so the separate incrementers went.
- Drained. With a line waiting, the limit of a skid buffer is its line-end
  pointer, so `drained` is the limit compare and needs no compare of its own.
- Even-end correction. `S - W` or `S` became `S - (W or 0)`, which gates the
  18-bit subtrahend instead of choosing between two 27-bit values.
- Run FIFO. The free count `DEPTH - (wr_ptr_next - wr_seen_rd_ptr)` is one
  subtraction with `DEPTH` added as the top bit of the seen read pointer, and
  the empty test compares the read pointer's Gray count with the registered
  Gray count of the write pointer, so the read side needs no Gray-to-binary
  conversion. Both give the same value in every cycle. The FIFO is shared
  with capture, the Ethernet receive path and the result stream, which gain
  the same reduction.

Each step was run in the segmentation bench (`sh tests/unit/pixel/run.sh`,
13 and 139 checks passed, the planted run moment caught, and the FIFO
benches with their planted Gray jump) and, in a copy of the bench with a
monitor that is not part of the repository, every record written to the FIFO
and every register answer with its time was the same as at 96d1e81 (2,865
lines). The top-level cases passed at 35af2b5 (`runs/ooc-camera_link.md`).

Out of context at 35af2b5 (`SEED=n tests/unit/pixel/ooc.sh segment
rtl/segment.sv`, seed 2 placed from the same netlist):

| Run | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | pix_clk seed 1 | pix_clk seed 2 |
|---|---|---|---|---|---|---|
| a0638f0 | 1,579 | 1,430 | 0 | 8 | 167.20 MHz | 164.61 MHz |
| 35af2b5 | 1,452 | 1,260 | 12 | 8 | 163.64 MHz | 160.67 MHz |

```
Info: Max frequency for clock 'pix_clk': 163.64 MHz (PASS at 133.00 MHz)
Info: Max frequency for clock 'pix_clk': 160.67 MHz (PASS at 133.00 MHz)
```

The worst path of seed 1 runs from a free pointer through the full test and
the line-end entry into the write port of the end queue's LUT RAM (6.11 ns),
that of seed 2 from `rec_valid` through the room test into `rec_data`
(6.22 ns).

Three further changes were tried and dropped. Taking the start of a run
when its first pair enters the held stage, instead of choosing it at the
end, added 6 LUT-equivalents, and deciding `pending` from the next read
pointer instead of two compares added 7. Letting the threshold follow its
shadow outside a line, so that the first pair needs no shadow multiplexer,
saved 13 but relies on every line ending before the next one starts, and was
not kept.

In the whole design (`make synth` and `scripts/unit_table.py`), segmentation
with its run FIFO went from 5,654 LUT-equivalents for four cameras at
96d1e81 to 5,151 at 66c968a, whose segmentation RTL is that of 35af2b5:

| Commit | LUT4 | CCU2C | FF | LUT RAM | EBR | LUT-equivalent | A camera |
|---|---|---|---|---|---|---|---|
| 96d1e81 | 3,454 | 1,100 | 6,204 | 0 | 40 | 5,654 | 1,414 |
| 35af2b5 | 2,831 | 1,052 | 5,524 | 48 | 40 | 5,127 | 1,282 |
| 66c968a | 2,855 | 1,052 | 5,524 | 48 | 40 | 5,151 | 1,288 |

The two later rows have the same segmentation and FIFO RTL, so about 25
LUT4 of the count move with the rest of the netlist. The unit stays about 40
above the 1,250 aimed at in this round and about 90 above its share of
1,200. The rest is the arithmetic of four planes at two pixels a clock (about
230 CCU2C), the 65-bit OR of the four skid outputs, the record multiplexer
and the two 32-bit counters, whose adders and read-back take about 108. The
10 EBR a camera (two per skid buffer, two for the run FIFO) are unchanged: a
skid buffer takes a 65-bit run in every cycle and so needs two 36-bit write
ports.

## Earlier runs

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
