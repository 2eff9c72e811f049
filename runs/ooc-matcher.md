# Out-of-context timing of matcher

The matcher of one camera was built alone with `tests/unit/matcher/ooc.sh`
(Yosys `synth_ecp5`, nextpnr-ecp5 `--85k --package CABGA756 --speed 8
--out-of-context --placer static --freq 100`, one clock). The target is
obj_clk plus a third, 100 MHz. The final run is at commit 1970556. The ports
are unconstrained, so paths are timed only between registers and block RAMs.

The timing target is met. The LUT target of the requirements (7,200 LUTs for
four matchers, so 1,800 each) is not met. The unit stood at 2,660 LUTs after
the runs in the first table, and at 2,560 TRELLIS_COMB after the reduction
recorded at the end of this file.

| Run | obj_clk Fmax (target 100 MHz) | TRELLIS_COMB | TRELLIS_FF | DP16KD | Worst path |
|---|---|---|---|---|---|
| Job table in LUT RAM, sequential divider module (b536e88) | 116.48 MHz | 4,246 | 3,245 | 3 | `record_height` through the lead test to the `resolved` flags |
| Job table in the EBR shadow region, divider module kept (not committed) | 126.26 MHz | 3,984 | not recorded | 3 | not recorded |
| In-place division of the sums, one flag lookup a mark (44a3ae9) | 128.40 MHz | 2,908 | 3,111 | 3 | not recorded |
| Candidate-seen bit in the mark word (8d0df05) | 127.32 MHz | 2,743 | 3,049 | 3 | EBR `DOA` to the job-table read format and `reg_rdata` |
| Next prediction as base plus step plus R (c65e974) | 132.40 MHz | 2,652 | 3,070 | 3 | the same |
| `res_valid` held low in reset (8efa948) | 123.02 MHz | 2,636 | 3,070 | 3 | the same |
| Timer flag registered a cycle ahead, so `obj_ready` comes from flops (1970556) | 128.53 MHz | 2,660 | 3,071 | 3 | the same |

No MULT18X18D is used in any run, and no run after the first uses LUT RAM.

The first version kept the written job table in LUT RAM (34 TRELLIS_DPR16X4,
275 LUTs), divided with a separate module through 33-bit operand muxes, and
held four 32-bit flag arrays with several indexed reads each. The table now
sits in a third region of the three EBRs that already hold the marks, and a
register access to it stops the pipeline issuing until it has its port. The
sums are accumulated as 2e + 1 and divided by 2n in place, a negative sum as
its complement, so the divider needs no operand or result adders. The
candidate-seen, several-candidates and flagged bits moved into spare bits of
the mark words, and each mark's flags are looked up once and carried down the
pipeline.

The worst path starts at the EBR clock-to-out of 4.10 ns, because the read
port has no output register, and runs through the job-table read format and
the register read mux into `reg_rdata`. Registering the shadow word first
would lift it, but in a trial it added 120 LUTs, so it was not kept while
the unit is over its LUT target. The timing varies by about 10 MHz from run
to run with small netlist changes.

```
Info:   clk-to-q  4.10  4.10 Source ram_a.0.0.DOA7
Info:      setup  0.00  7.78 Source reg_rdata_TRELLIS_FF_Q_7.DI
Info: 4.82 ns logic, 2.96 ns routing
Info: Max frequency for clock 'clk': 128.53 MHz (PASS at 100.00 MHz)
Info: 	              DP16KD:       3/    208     1%
Info: 	          MULT18X18D:       0/    156     0%
Info: 	          TRELLIS_FF:    3071/  83640     3%
Info: 	        TRELLIS_COMB:    2660/  83640     3%
```

## Where the LUTs go

Each part below was taken out of a copy of the RTL and the copy was
synthesized again with Yosys, counting LUT4 plus two LUTs per CCU2C. The parts
share logic, so the figures overlap and do not add up to the total. They were
taken between 8d0df05 and c65e974.

| Part | LUTs |
|---|---|
| Result path: per-plane sums, division, reference subtraction, payload words | about 620 |
| Prediction arithmetic for the open and the next repeat (before c65e974) | about 310 |
| Gate test: differences, magnitudes, gate compares, distance, nearest | about 280 |
| Exact 0.9 ms timers: time stamps, earliest bound, expiry pass | about 220 |
| The two 32-bit counters with their read path | about 170 |
| Register read path | about 140 |

Most of the arithmetic is 24 to 32 bits wide because positions are Q8 line
numbers modulo 2^24 and the sums cover 32 marks. Narrowing the predicted px,
keeping dq in sign and magnitude, and folding the reference mean into the
accumulation were estimated at 40 LUTs or less each and were not done. The
result path runs once per repeat (776 cycles for 32 marks), so one result
former shared by the four matchers, which share obj_clk, would save about
three times 600 LUTs. That changes the architecture and needs its own review.

## Throughput seen in the bench

With 32 marks, an object or a line tick holds `obj_ready` low for 41 cycles
(the mark count plus 9). A timer that falls due adds a second pass of the same
length, and a tick that closes a repeat holds it for 776 cycles (384 with 8
marks). A plain register answers in 2 cycles, a job-table read in 3 and a
job-table write in at most 8, the longest seen being 4.

## Not checked

Timing was run on one seed with unconstrained ports, so paths from the
labeler's `obj_valid` and `obj_data` are timed only in the full design.
`obj_ready` is decoded from flops (the state, the resolved flags, the enable
and the registered timer flag), so its own depth is a few LUTs. The resource
and timing figures are out of context and will move when the four matchers are
placed with the rest of the image.

## Result buffer in LUT RAM

The 20-word result payload was a shift register of 640 flip-flops, filled
while the result is formed and shifted out word by word to the Ethernet
subsystem. It is now a 32 by 32 LUT RAM with a write and a read index, both
cleared when a repeat starts to close. A close waits until the previous result
has left, so the buffer is never written and read in the same repeat, and
`res_data` is the asynchronous read of the word at the read index, as it was
the head of the shift register. The matcher bench passed (98 checks), and the
whole-design lint stayed clean.

| Run | obj_clk Fmax (target 100 MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|---|
| Shift register (1970556) | 128.53 MHz | 2,660 | 3,071 | 0 | 3 |
| LUT RAM (1e2a2ea) | 127.53 MHz | 2,769 | 2,441 | 16 | 3 |

The 630 flip-flops saved a camera cost 109 TRELLIS_COMB, most of them the
sixteen TRELLIS_DPR16X4 of the buffer. The worst path is unchanged, from the
EBR read port through the job-table read format into `reg_rdata`.

```
Info:   clk-to-q  4.10  4.10 Source ram_b.0.0.DOA1
Info: 5.01 ns logic, 2.83 ns routing
Info: Max frequency for clock 'clk': 127.53 MHz (PASS at 100.00 MHz)
Info: 	          TRELLIS_FF:    2441/  83640     2%
Info: 	        TRELLIS_COMB:    2769/  83640     3%
```

## Reduction towards the LUT share

The synthesis figures below are from `synth_ecp5 -nowidelut` of the matcher
alone and the timing from `tests/unit/matcher/ooc.sh` on seeds 1 and 2
(nextpnr-ecp5 `--out-of-context --placer static --freq 100`). The flow had
lost `-nowidelut` in the earlier rows above, so the starting point was
synthesized again at commit 29832cf. LUT-equivalents count a CCU2C as two
LUTs. The matcher bench passed (98 checks) after every step.

| Step | Commit | LUT4 | CCU2C | LUT-equivalents | Flip-flops | DPR16X4 |
|---|---|---|---|---|---|---|
| Start | 29832cf | 1,542 | 450 | 2,442 | 2,441 | 16 |
| Reference taken off on the way into the result buffer | 26abedb, first half | 1,518 | 433 | 2,384 | 2,441 | 16 |
| Resolved flags in LUT RAM with a pending count | 26abedb | 1,413 | 439 | 2,291 | 2,420 | 18 |
| Rounding bit as the adder's carry, lead read from the record | 5e5fd43 | 1,443 | 410 | 2,263 | 2,379 | 18 |
| First word of a two-step read taken from its hold register | 549f4c4 | 1,439 | 410 | 2,259 | 2,303 | 18 |
| Timers on a 17-bit time base | 8a56e34 | 1,434 | 401 | 2,236 | 2,261 | 18 |
| Resets of registers set before use dropped | 39dc8d3 | 1,432 | 402 | 2,236 | 2,261 | 18 |
| Register answer held at zero outside the ack | fe46677 | 1,448 | 401 | 2,250 | 2,261 | 18 |

| Run | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|
| Start (29832cf) | 2,752 | 2,441 | 16 | 3 | 0 | 125.22 MHz | 125.94 MHz |
| After (fe46677) | 2,560 | 2,261 | 18 | 3 | 0 | 131.46 MHz | 125.23 MHz |

The steps work as follows. The reference plane's mean was subtracted from
both sums in place by two 32-bit subtractors. One subtractor now forms each
error word as it is written into the result buffer, and a plane without a
match subtracts zero. The 32 resolved flags with their decoder, their
32-to-1 read and the 32-input AND for the close are now a 32 x 1 LUT RAM read
at p1 and written at p5, as the flip-flops were, and a count of pending marks
closes the repeat at zero. An open pass writes every mark of the new table,
so the RAM needs no bulk set. The predicted position is base + step + R with
the rounding bit of the Q8 position as the carry of the first adder, which
removes two 13-bit incrementers and the lead's two rounding adders, and the
lead is read from the record in hand, which stays put until the open pass
drains. The first word of a two-step read stays in its hold register until
the next first word arrives, which is after p2 has taken it, so the copy
register at p1 went.

The timer change rests on an argument and on the bench, not on a proof. A
mark is pending with a candidate only while its repeat is open. The
earliest first-candidate time is exact, the expiry flag holds `obj_ready` low
and the expiry pass starts in the first idle cycle after it is due, which is
within one pass (at most 73 cycles, plus the few cycles a job-table access
holds the issue) of 67,500 cycles. A close happens only
with every mark resolved, and the next pass after it clears every candidate.
So no pending mark is ever older than 2^17 = 131,072 cycles, and ages
modulo 2^17 are exact. The 0.9 ms timer edge case of the bench passed.

Tried and not kept, each on one synthesis run:

| Trial | LUT4 | CCU2C | Why not kept |
|---|---|---|---|
| Read value formed on every cycle from a 4-bit address mux, without hold | 1,525 | 410 | 82 LUT4 more, and `reg_error` without reset failed the bench's unknown-output check |
| Gate magnitudes on 21 bits with a range flag | 1,517 | 402 | 74 LUT4 more for 8 CCU2C fewer |
| Best candidate distance in a 32 x 21 LUT RAM instead of recomputed from dq | 1,516 | 377 | 12 more DPR16X4 and 73 more LUT4 for 33 CCU2C fewer |
| Tracking minimum compared as it stands (equal to the old test for every register value, checked by enumeration) | 1,456 | 410 | 13 LUT4 more |

abc's mapping moved by up to 80 LUT4 on changes of a few gates, so a step
that saves less than about 30 LUT-equivalents cannot be told apart from that
spread on one run.

The worst path is the same as before, from the EBR read port (4.10 ns clock
to output, no output register) through the job-table read format and the
register read multiplexer into `reg_rdata`.

```
Info:   clk-to-q  4.10  4.10 Source ram_a.0.0.DOA0
Info:      setup  0.00  7.99 Source reg_rdata_TRELLIS_FF_Q_24.DI
Info: 5.00 ns logic, 2.99 ns routing
Info: Max frequency for clock 'clk': 125.23 MHz (PASS at 100.00 MHz)
```

### Where the LUTs go now

Each LUT and carry cell of the synthesized netlist at fe46677 was assigned to
the flip-flops, RAM ports and outputs whose input cone it lies in, shared
cells split evenly, and the registers were grouped by function. The figures
are LUT-equivalents and add up to the 2,250 of the synthesis.

| Part | LUT-equivalents | Cause |
|---|---|---|
| Result former | 568 | two 32-bit sums, the in-place divider, the reference subtractor, the seven-way payload multiplexer and the buffer write, the tracking decision |
| Gate test | 395 | Q8 differences of 24 and 26 bits, their magnitudes, both gate compares, the distance, the magnitudes of the stored best and the nearer test |
| Mark store ports | 274 | read address and write data multiplexers of the three EBRs, shared by the pipeline and the job-table register path |
| Sequencing | 251 | states, pass counter, record intake, pipeline control |
| Register port | 202 | the read multiplexer of ten registers and four job-table formats, without wide-LUT muxes |
| Prediction | 156 | base + step + R for the open and the next repeat |
| Timers | 144 | time base, earliest bound and its due compare, ages, the expired compare and the survivor |
| Error terms | 103 | measured position and its offset from the lead in y and x |
| Resolve and tick | 90 | gate end plus extent, the late compare, the pending count |
| Counters | 56 | the two 32-bit counters of block 4 |

The unit stays over its share, by 450 LUT-equivalents of the synthesis
(2,250 against 1,800) and by 760 TRELLIS_COMB, which also count the LUT RAM
cells. Most of the excess
is the width of the arithmetic: positions are Q8 line numbers modulo 2^24 and
the sums cover up to 32 marks in 32 bits, which the specification fixes. The
result former runs once per repeat, so one former shared by the four
matchers, which share obj_clk, would remove about three times 550
LUT-equivalents. That changes the interface between the matchers and the
Ethernet subsystem and needs its own review.

The whole design was synthesized with `make synth`'s commands at 29832cf and
at 9ba4f3f. The difference holds the four matchers, both fanouts, the
register engine and the result streamer.

| Whole design, synthesis | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_DPR16X4 | DP16KD |
|---|---|---|---|---|---|
| 29832cf | 42,938 | 8,661 | 53,896 | 606 | 160 |
| 9ba4f3f | 41,980 | 8,442 | 53,169 | 614 | 160 |

Not run for this section: placement and routing of the whole design, and any
seed but 1 and 2 out of context.


## Block RAM for the result buffer, the job table and the best distance

The unit table of the whole design counted the four matchers at 9,168
LUT-equivalents (LUT4 plus two per CCU2C plus four per TRELLIS_DPR16X4) and
9,044 flip-flops, 2,292 and 2,261 a camera against a share of 1,800 LUTs. The
requirement's block RAM estimate for the matchers is 12, and the budget now
allows two more a camera, so the result buffer and the job table moved into
block RAMs of their own, and the pipeline stopped carrying words that a block
RAM or an earlier stage already holds. The figures below are from
`synth_ecp5 -nowidelut` of the matcher alone (the `yosys` line of
`tests/unit/matcher/ooc.sh`), and the matcher bench passed (98 checks) after
every step.

| Step | Commit | LUT4 | CCU2C | DPR16X4 | LUT-equivalents | Flip-flops | DP16KD |
|---|---|---|---|---|---|---|---|
| Start | 96d1e81 | 1,448 | 401 | 18 | 2,322 | 2,261 | 3 |
| Result buffer in a block RAM, read one word ahead | dfe08b4 | 1,415 | 401 | 2 | 2,225 | 2,261 | 4 |
| Job table in a block RAM of its own | d11f392 | 1,372 | 401 | 2 | 2,182 | 2,171 | 5 |
| gy and gx at their register bit positions | 4c55857 | 1,369 | 401 | 2 | 2,179 | 2,171 | 5 |
| p1 taken from the read ports, no register stage | 298dcfa | 1,345 | 401 | 2 | 2,155 | 2,087 | 5 |
| Best candidate distance kept in the job block RAM | 5df67e3 | 1,361 | 368 | 2 | 2,105 | 2,001 | 5 |
| Offsets copied from hold, survivor at p4 | c8ef0f6 | 1,362 | 368 | 2 | 2,106 | 1,808 | 5 |
| Survivor at p2 | 342fcff | 1,358 | 368 | 2 | 2,102 | 1,740 | 5 |
| Plane sums at p4 | a4960ba | 1,358 | 368 | 2 | 2,102 | 1,683 | 5 |
| Plain registers decoded on four address bits | 26cf512 | 1,340 | 368 | 2 | 2,084 | 1,684 | 5 |
| Next prediction without the candidate-seen gate | 29ce67f | 1,322 | 368 | 2 | 2,066 | 1,684 | 5 |

| Run | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| Start (fe46677, from the section above) | 2,560 | 2,261 | 18 | 3 | 131.46 MHz | 125.23 MHz |
| Plane sums at p4 (a4960ba) | 2,296 | 1,683 | 2 | 5 | 135.24 MHz | 127.49 MHz |
| Register decode (26cf512) | 2,278 | 1,684 | 2 | 5 | 129.99 MHz | 137.12 MHz |
| Final (29ce67f) | 2,260 | 1,684 | 2 | 5 | 139.86 MHz | 135.14 MHz |

The result buffer was a 32 x 32 LUT RAM read asynchronously at the read
index. The block RAM now reads the word at the read index plus the accepted
word on every cycle, so `res_data` is the head word as before. The job table
left the third region of the mark store for a block RAM with two words a mark
(dy and dx, then gy, gx, plane, type and e) and a region with the distance of
each mark's best candidate. Only the register side and the best distance
write it, so the mark store's write ports lost their register multiplexers,
and a job-table write no longer waits for a free port. A load pass reads word
0 with its first step and word 1 when the mark reaches p2, in the cycles
between first steps, and an evaluation reads the best distance at p2 and
writes it at p4 on a take. The stored distance replaces the two 21-bit
magnitudes and the adder that recomputed it from dq. A register access to the
table waits until no evaluation or load is between issue and p4, and stops
new issues meanwhile. By construction that is at most seven cycles from the
request to the ack, within the eight the bench allows. The longest wait the
bench measured was three cycles.

The EBR output registers feed p2 directly, where the words were registered
once more before. That removed 106 flip-flops and shortened every pass by a
cycle (a close takes 767 cycles instead of 776 with 32 marks, and an object
holds `obj_ready` low for at most 73 instead of 74). A load writes its
offsets to the secondary region from the hold register three cycles after
its first step. A load at p2 stops the first step from issuing, so no p5
write falls in that cycle. The expiry survivor is taken at p2 and the plane
sums at p4, so ages, stamps, offsets and errors are no longer carried to p5.

Every register read, write and error answer of the matcher at 26cf512 was
compared with the matcher of 96d1e81 by a throwaway Icarus testbench that drove both
with read, write and read at every address from 0x000 to 0x3FF and at every
55th address above: 3,184 accesses, no difference. That testbench is not in
the repository.

The worst paths of the runs at a4960ba and 26cf512:

```
a4960ba seed 1
Info:   clk-to-q  4.26  4.26 Source ram_job.0.0.DOB12
Info:      setup  0.13  7.39 Source ram_job.0.0.DIB12
Info: Max frequency for clock 'clk': 135.24 MHz (PASS at 100.00 MHz)
a4960ba seed 2
Info:   clk-to-q  0.40  0.40 Source reg_pending_addr_TRELLIS_FF_Q_9.Q
Info:      setup  0.29  7.84 Source pass_sub_TRELLIS_FF_Q.LSR
Info: Max frequency for clock 'clk': 127.49 MHz (PASS at 100.00 MHz)
26cf512 seed 1
Info:   clk-to-q  0.40  0.40 Source sum_matched_TRELLIS_FF_Q_5.Q
Info:      setup  0.18  7.69 Source result_words.0.0.DIA9
Info: 2.35 ns logic, 5.35 ns routing
Info: Max frequency for clock 'clk': 129.99 MHz (PASS at 100.00 MHz)
26cf512 seed 2
Info:   clk-to-q  4.26  4.26 Source ram_b.0.0.DOB5
Info:      setup  0.00  7.29 Source p2_limit_TRELLIS_FF_Q_11.DI
Info: 5.35 ns logic, 1.94 ns routing
Info: Max frequency for clock 'clk': 137.12 MHz (PASS at 100.00 MHz)
```

At 29ce67f both seeds end in the tick limit taken from the mark store's read
port (7.15 and 7.40 ns, 5.3 ns of it logic including the 4.26 ns EBR clock to
output). The paths end in the read-merge-write of a job-table field, the
register hold that stops a pass from issuing, the payload word of the result
buffer and that tick limit. None is deeper than the 100 MHz target needs, and
the figure moves by about 10 MHz with placement.

### Remaining excess

At 2,066 LUT-equivalents a camera the matcher is still 266 over its share of
1,800 and 166 over the 1,900 aimed at. Each LUT and carry cell of the
netlists of 96d1e81 and 29ce67f was assigned to the flip-flops and RAM ports
whose input cone it lies in, shared cells split evenly, as before, and the
registers were grouped by name. The figures are LUT4 plus two per CCU2C,
without the LUT RAM cells (18 TRELLIS_DPR16X4 before, 2 after). The parts
share logic and the grouping follows names, so a few tens of LUTs can move
between neighbouring parts, and the result former gained the cone of the
buffer's write port that the sequencing held before.

| Part | 96d1e81 | 29ce67f |
|---|---|---|
| Result former: sums, divider, errors from the lead, reference, payload words | 654 | 724 |
| Gate test: differences, magnitudes, gate compares, distance, take | 394 | 328 |
| Mark store and job table ports | 274 | 299 |
| Register port | 206 | 157 |
| Prediction | 156 | 129 |
| Timers | 129 | 122 |
| Tick and resolve | 86 | 63 |
| Counters | 56 | 56 |
| Sequencing and other | 295 | 179 |
| Total | 2,250 | 2,058 |

The arithmetic is as wide as the specification makes it (Q8 positions modulo
2^24, 32-bit sums), and on this device a 2:1 multiplexer bit costs as much as
an adder bit, so sharing adders between passes gains nothing. Trials that
changed nothing measurable and were not kept: a simpler form of the
acquisition and tracking minima (checked by enumeration), the gate compares
written on the upper bits, and the subtractions split at bit 8 (synthesis
already drops the zero low bytes).

The result former runs once a repeat, and one former shared by the four
matchers would remove about three times 600 LUT-equivalents. It was not
made, because the rate budget does not hold with margin. A close holds
`obj_ready` low for 767 cycles, 1.6 line periods of 480 `obj_clk` cycles.
The closes of the four cameras are not tied to each other, so in the worst
case four fall together and the last camera waits for three closes before its
own, holding its labeler for 3,068 cycles, 6.4 line periods. At the run
budget of 256 runs a line the run FIFO of 512 records covers two line
periods, so runs would be dropped in that case.

The whole design was synthesized with `make synth`'s commands at 96d1e81,
73958fc and 29ce67f, and counted with `scripts/unit_table.py`. The netlists
differ in the matchers and the Ethernet transmitter only.

| Whole design, synthesis | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_DPR16X4 | DP16KD | LUT-equivalents |
|---|---|---|---|---|---|---|
| 96d1e81 | 46,821 | 9,182 | 55,792 | 1,358 | 166 | 70,617 |
| 73958fc | 46,349 | 9,049 | 53,404 | 1,294 | 174 | 69,623 |
| 29ce67f | 46,474 | 9,041 | 53,404 | 1,294 | 174 | 69,732 |
| matchers at 96d1e81 | 5,688 | 1,604 | 9,044 | 72 | 12 | 9,184 |
| matchers at 73958fc | 5,313 | 1,475 | 6,736 | 8 | 20 | 8,295 |
| matchers at 29ce67f | 5,186 | 1,473 | 6,736 | 8 | 20 | 8,164 |

Between these runs the unit table also moved several hundred LUT4 between
shading and separation, the Ethernet subsystem and the register fanout and
other cells, whose RTL did not change, because abc maps the whole netlist
afresh and names its cells by no fixed rule. From 73958fc to 29ce67f the
total rose by 109 LUT-equivalents while the matcher alone lost 72 LUT4 in its
own synthesis, so the whole-design figures carry a spread of a few hundred
LUT4, and only the difference of about 900 to 1,000 from 96d1e81 stands out
of it.

The top-level cases (`RMC_JOBS=2 python -m pytest -q tests/test_top.py`)
passed at 5df67e3, 73958fc and 29ce67f: 38 passed, the 4 long cases skipped,
and `r2_3_loss_flag`, which is listed as unsettled, passed each time. The
long cases `dr8_origin_step`, `r2_1_stripe_truncation` and `mdio_phy` passed
at 29ce67f with `RMC_LONG=1` (961 s). `cap_read_timeout` was not run. The
last commit of this work changes one comment of the matcher after those
runs, and its bench and lint passed again.

Not run: placement of the whole design and seeds other than 1 and 2.

## Result buffer and job table in LUT RAM

The spot-colour plane of the field upgrade brings the device to 206 of 208
block RAMs, so the matcher's result buffer and job table were moved from
block RAM to LUT RAM, which leaves the matcher with the three block RAMs of
the mark store. The memories as built at 50defb3 were these:

| Memory | Declared | Used |
|---|---|---|
| `result_words` | 32 x 32, one DP16KD | 20 words, written while the result is formed, read one word ahead of `res_data` |
| `ram_job` | 128 x 36, one DP16KD | 32 offset words of 32 bits (dy, dx) at even addresses 0 to 62, 32 shape words of 36 bits (gy, plane, type, gx, e) at odd addresses 1 to 63, and 32 best-candidate distances of 22 bits at even addresses 64 to 126 |

The job table is now three LUT RAMs of 32 words (`job_offsets`, `job_shape`,
`job_best`), 90 bits a mark, read at one mark index into three registers.
Each reader takes the register it needs: the first step of a load takes the
offsets, p4 of a load the shape, p4 of an evaluation the best distance, and
a register access the offsets for field 1 and the shape for the others. The
read address is the mark index of the old address, so every register holds
the word that the block RAM read gave in the same cycle. The three tables
share one write address, which is safe because a register write waits until
no evaluation is in flight. The result buffer keeps its registered read one
word ahead, so `res_data` still comes from a flop. LUT RAM reads are
asynchronous, so these registers now stand in fabric flip-flops (90 for the
job table, 32 for `res_data`) where the block RAM had its own.

The old and new matchers were compared cycle for cycle by a throwaway
wrapper that ran both on the inputs of every bench case (`run_bench.py --rtl`)
and compared `obj_ready`, `res_valid`, `res_data`, `res_last`,
`repeat_length` and the register answer on every cycle, reset cycles too:
2,531,764 cycles over the 17 bench cases, no difference. With
`hold_job` taken from the shape word instead, the wrapper stopped at cycle
4,278 of `acquire_track` on `obj_ready`. The wrapper is not in the
repository. The matcher bench passed (98 checks) and the whole-design lint
stayed clean.

| Run (matcher alone) | LUT4 | CCU2C | DPR16X4 | LUT-equivalents | Flip-flops | DP16KD |
|---|---|---|---|---|---|---|
| Block RAM tables (50defb3) | 1,322 | 368 | 2 | 2,066 | 1,684 | 5 |
| Result buffer in LUT RAM only (not committed) | 1,345 | 368 | 18 | 2,153 | 1,716 | 4 |
| Both in LUT RAM (362a773) | 1,443 | 368 | 64 | 2,435 | 1,828 | 3 |

| Run | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| Before (50defb3) | 2,260 | 1,684 | 2 | 5 | 139.86 MHz | 135.14 MHz |
| After (362a773) | 2,753 | 1,828 | 64 | 3 | 140.63 MHz | 138.75 MHz |

The result buffer costs 87 LUT-equivalents a camera (16 DPR16X4 and 23 LUT4
for the second bank and its multiplexer) and the job table 282 (46 DPR16X4
and 98 LUT4). The budget had priced them at 97 and 43. The 97 was measured
when the result buffer left LUT RAM (dfe08b4) and holds. The 43 was the
saving of d11f392, which moved the job table out of a region of the mark
store's block RAMs into a block RAM of its own, so it never priced LUT RAM.
The job table was last in LUT RAM at b536e88 (34 DPR16X4, first section of
this record), before the best distance was added to it. Together the two
tables cost 369 LUT-equivalents and 144 flip-flops a camera, 1,476 and 576
for four, against 560 and 360 in the budget.

The worst path on both seeds is the one of 50defb3, from the mark store's
read port through the tick limit adder into `p2_limit`, and no path through
the new LUT RAMs is the worst on either seed. Their own slack was not
extracted.

```
after, seed 1
Info:   clk-to-q  4.26  4.26 Source ram_b.0.0.DOB10
Info:      setup  0.00  7.11 Source p2_limit_TRELLIS_FF_Q_11.DI
Info: 5.24 ns logic, 1.87 ns routing
Info: Max frequency for clock 'clk': 140.63 MHz (PASS at 100.00 MHz)
after, seed 2
Info:   clk-to-q  4.26  4.26 Source ram_b.0.0.DOB7
Info:      setup  0.00  7.21 Source p2_limit_TRELLIS_FF_Q_11.DI
Info: 5.29 ns logic, 1.91 ns routing
Info: Max frequency for clock 'clk': 138.75 MHz (PASS at 100.00 MHz)
```

The whole design was synthesized with `make synth` at 50defb3 and at 88a85c3
(the matcher of 362a773 and the floorplan change) and counted with
`scripts/unit_table.py`. It took about 9 minutes each.

| Whole design, synthesis | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_DPR16X4 | DP16KD | LUT-equivalents |
|---|---|---|---|---|---|---|
| 50defb3 | 40,052 | 8,681 | 55,793 | 766 | 194 | 60,478 |
| 88a85c3 | 40,483 | 8,685 | 56,369 | 1,014 | 186 | 61,909 |
| matchers at 50defb3 | 5,201 | 1,598 | 6,740 | 8 | 20 | 8,429 |
| matchers at 88a85c3 | 5,623 | 1,595 | 7,316 | 256 | 12 | 9,837 |

The matchers grew by 1,408 LUT-equivalents and 576 flip-flops and gave back
8 EBR, as the unit alone predicts. The rest of the design moved by 23
LUT-equivalents, within the spread of abc's mapping.

The top-level cases (`python -m pytest -q --dist loadgroup -n 4
tests/test_top.py`) passed at 88a85c3 in 39 minutes: 38 passed, the 4 long
cases skipped, and `r2_3_loss_flag`, listed as unsettled, passed. The long
cases were not run, and neither was placement of the whole design.
