# Out-of-context timing of labeler

The labeler of one camera (`labeler` with `labeler_join` and
`centroid_divider`) was built alone with `make -C tests/unit/labeler ooc`,
which runs Yosys `synth_ecp5` and nextpnr-ecp5 `--85k --package CABGA756
--speed 8 --out-of-context --placer static --freq 100`. There is one clock,
obj_clk, and the target is obj_clk plus a third, 100 MHz. The ports are
unconstrained, so only paths between registers and block RAMs are timed.

The target is not met. The best run reaches 95.46 MHz at commit 91d80ff, and
the worst path there is the joiner's own decision loop. The block RAM and LUT
targets of the requirements (44 RAMs and 20,800 LUTs for four labelers, so 11
and 5,200 each) are not met either. The two multipliers are within their
target.

| Run | obj_clk Fmax | LUT4 + 2 CCU2C (Yosys) | DP16KD | Worst path |
|---|---|---|---|---|
| First full build, merge table in LUT RAM (1b0cf69) | 73.48 MHz | 7,856 | 14 | root test flag, walk address, 512-word LUT RAM table, compare, table write enable |
| Completion reads pipelined, compression registered (61030a8) | 76.46 MHz | | 14 | intake record through the `stop + 1` and `start - 1` adders and compares to the intake enable |
| Joiner decides from remaining counts and precomputed bounds (b60e969) | 70.08 MHz | | 14 | 32-bit minimum pixel compare to the completion read grant to the moment RAM address, through a read-first bypass that Yosys added |
| Memory reads in their own blocks (4f1025c) | 73.49 MHz | | 14 | moment RAM `DOA` (4.10 ns) to the lazy flags of the emission slot |
| Completed records queued (1cd9812) | 72.28 MHz | | 14 | joiner decision loop |
| Ages carried with forwarded records, joiner flags registered (9963918) | 84.20 MHz | 9,993 | 14 | LUT RAM root test and walk compare into `label2` |
| Merge table in block RAM, held stages (0d4fe9f) | 94.14 MHz | 6,217 | 16 | `merge_check` `DOB` (4.26 ns) to the walk compare |
| Find at fixed latency with a queue (31aeeb9) | 81.89 MHz | | 16 | joiner decision loop |
| Intake loaded from a registered choice (47fa048) | 90.65 MHz | | 16 | origin test of the RAM record to the `My` adder |
| Age and origin of the RAM record formed as it is read (ba809a8) | 92.52 MHz | | 16 | divider queue pointers to `queue_full` to the emission slot enable |
| Divider full flag registered (4703392) | 86.47 MHz | | 16 | forwarding match to the survivor compare to `comp_age` |
| Survivor tested against every candidate in parallel (91d80ff) | 95.46 MHz | 7,976 | 16 | joiner decision loop to the intake enable |
| Intake read by pointer from LUT RAM (not committed) | 87.03 MHz | | 16 | intake LUT RAM read at the start of the joiner loop |
| Only the decision fields of the intake shift, the rest by pointer (not committed) | 94.87 MHz | | 16 | joiner decision loop to the per-plane run counters |

Blank LUT cells were not recorded. The figure moves by about 5 MHz between
runs with small netlist changes, because most of every critical path is
routing (7.65 ns of 10.48 ns in the last run).

## Cause and fix

The merge table was first a LUT RAM with two asynchronous read ports. A read
of 512 words is a 32-way mux spread over about 100 slices, and the root test
and the walk put two such reads and a compare in one cycle. The table is now
three block RAMs (find, root test and walk, scan) written at the execute edge.
The find runs at a fixed latency and is never held: each read is registered
and then corrected for the one merge that was on the bus while it was read,
and a read of the label that merge absorbed is replaced by the survivor. A
queue of eight takes the found labels in front of the stage that can stall,
and its labels follow every merge. Together with `no_rw_check` below, this
took the LUT count from 9,993 to 6,217, and the find queue and later changes
brought it back to 7,976.

Yosys emulated read-before-write on every block RAM whose read and write fall
on the same edge, which put an address compare and a bypass mux on the RAM
output. The moment RAM, the lists, the free fifo and the line store now carry
`no_rw_check`, because the pipeline forwards across a collision on the moment
RAM and the others never read what is being written. The scan's copies of the
merge table and the stamps keep read-before-write, since a torn parent or
stamp could pass for a completed root.

The block RAM outputs (4.1 to 4.3 ns clock to out) no longer drive logic
before a register on any path that was critical: completed records wait in a
four-place LUT RAM queue, the scan's root test is registered, and the age and
origin test of the record read for the execute stage are formed on the way
into its register. The ages and origin tests of the three forwarded records
travel with them, and the survivor of a merge is tested against every
candidate at once, so the execute stage has no subtract after its forwarding
mux.

The joiner makes one decision a cycle (skip an entry, join one, or close the
run) from the intake head and the two oldest cached entries of its plane, and
the decision steps the intake pointer and the cache. Its bounds are formed
when the record arrives, the plane index is decoded on the way in, and the
existence of a head or next entry is kept in registered flags, which took the
loop from 13.1 ns to 10.5 ns. What remains is about eight LUT levels with a
10-bit compare, and the fanout of the take to the intake registers. Two trials
that cut that fanout, by reading the intake through a pointer, either put a
LUT RAM read at the start of the loop or only moved the end of the path to the
per-plane run counters, so neither was kept. Closing the loop at 100 MHz will
need the decision split over two cycles, for example by skipping previous-line
entries a record ahead of the join.

## Last run

```
Info: Max frequency for clock 'obj_clk': 95.46 MHz (FAIL at 100.00 MHz)
Info:   clk-to-q  0.40  0.40 Source intake_bounds[0]_TRELLIS_FF_Q_70.Q
Info:      setup  0.00  10.48 Source intake[0]_TRELLIS_FF_Q_181.CE
Info: 2.83 ns logic, 7.65 ns routing
Info: 	              DP16KD:      16/    208     7%
Info: 	          MULT18X18D:       2/    156     1%
Info: 	          TRELLIS_FF:    4295/  83640     5%
Info: 	        TRELLIS_COMB:    9100/  83640    10%
Info: 	        TRELLIS_RAMW:     129/  10455     1%
```

The 16 block RAMs are five for the moment records (180 bits by 512), four for
the line store (two lines of four planes of 256 runs), three copies of the
merge table, one each for the stamps, the touched lists, the absorbed lists
and the free fifo.

## Not checked

Hold time was not examined, and no other placer seed was run. The ports carry
no input or output delay. The LUT use was not broken down by part.

# Chained runs, and a second round on the joiner loop

## Line rate

The brick line of `rate_bricks` (255 runs on a line, each touching two runs of
the line above, all in different components) took 528 cycles against the
480-cycle budget. Every run gave two join operations, and the union pipeline
takes one operation a cycle, so 512 operations could not fit whatever the
joiner did.

A run whose first entry is the entry that the run before it (same plane, next
record) ended on is already part of that run's component. When such a run
reaches exactly one more entry, the joiner now issues only the join of that
entry, marked deferred, and the union side adds the run's moments into an
accumulator at the queue head instead of into the operation. Before the next
operation that is not deferred, the queue head inserts a flush, a first join
that adds the accumulated moments to comp. The sums stay within the run
widths because the runs lie on one line of one plane. Moments, pixel count and
span are the same sums as before, so the objects are unchanged bit for bit.
The brick line now takes 275 cycles.

| Case | Longest line before | Longest line after |
|---|---|---|
| `rate_bars` | 284 | 284 |
| `rate_one_plane` | 274 | 274 |
| `rate_bricks` | 528 (fail) | 275 |
| `rate_skips` | 325 | 325 |

A bench case `chains` was added. It has chains of one to seven runs in every
plane across the 4,096-line origin step, ending on another plane, a new label,
the end of the line, and a run that skips the shared entry to reach a pair.
With the flush disabled it fails (and so do the three random cases), and it
failed with a joiner that kept the chain across a skipped entry, a fault that
the first version had. All 22 cases pass at e7fb892 under Verilator.

## Timing

Every run below is `synth_ecp5` and nextpnr-ecp5 `--placer static --freq 100`
with the default seed unless a seed is given. LUT4 is `TRELLIS_COMB` after
packing. Every run used 16 DP16KD and 2 MULT18X18D.

| RTL | obj_clk Fmax | LUT4 | Worst path |
|---|---|---|---|
| 91d80ff, rerun | 95.46 MHz | 9,100 | joiner decision loop to the intake enable |
| Chained runs, earlier form with a fold at the queue head (not committed) | 99.94 MHz | 9,390 | merge table `DOB` (4.26 ns) to the truncation root test and the control state |
| Chained runs (6f4cd73) | 94.97 MHz | 8,710 | forwarding match, `base_age`, height-limit compare, truncation list write enable |
| Truncation tests from registers (c7c728e) | 95.80 MHz, seed 2 95.37 MHz | 8,758 | joiner decision loop to the intake enable |
| Take and pop applied a cycle late, view mux on the record (e663f38) | 82.30 MHz | 8,632 | intake, view mux, plane mux, compare, decision |
| Decision fields in their own register (52a3654) | 94.63 MHz | 8,142 | `root4` compare to `hit_comp`, `is_merge`, adder, `comp` |
| Comp match registered (1ea7187) | 87.86 MHz, seed 2 91.22 MHz | 8,081 | joiner current record to its own load mux |
| c7c728e joiner with the comp match registered (7ea6a65) | 95.61 MHz, seed 2 89.73 MHz | 8,408 | joiner decision loop to the intake enable |
| Head and next tests formed a cycle ahead for both possible records (not committed) | 78.00 MHz, seed 2 86.91 MHz | 8,616 | record plane index through the decision (eight LUT levels) to the take and the intake |
| Committed (e7fb892, same RTL as c7c728e) | 95.80 MHz, seed 2 95.37 MHz | 8,758 | joiner decision loop to the intake enable |

The target of 100 MHz is not met. The best committed figure is 95.80 MHz, with
the same worst path as before:

```
Info:   clk-to-q  0.40  0.40 Source u_join.cache[1]_TRELLIS_FF_Q_84.Q
Info:      setup  0.00  10.44 Source intake[0]_TRELLIS_FF_Q_16.CE
Info: 3.02 ns logic, 7.42 ns routing
ERROR: Max frequency for clock 'obj_clk': 95.80 MHz (FAIL at 100.00 MHz)
```

Two paths were taken off the block RAM and forwarding outputs. The truncation
root test at line end compared the merge table output directly, and is now
taken from a register one state later. The height-limit test of a touched root
compared the forwarded age, and is now made a cycle after the execute, so the
truncation list is written a cycle later, well before the line-end control
reads it.

Two attempts to take the wide registers out of the joiner loop were routed and
dropped. Both apply the take and the pop a cycle after the decision, so that
the decision drives only about a hundred registers instead of the intake and
the cache. With a mux in front of the compares choosing the record, the loop
got longer (82.30 MHz). With the decision fields in a register of their own,
loaded with the following record on a take, the joiner reached 10.57 ns or
better, but its own load mux then closed a loop of 11.38 ns on the next
netlist. Registering the execute stage's match with comp takes the label
compare out of the comp loop, but the joiner stayed the worst path and the two
seeds came out lower than without it, so it was not kept either.

A third attempt formed the head and next tests a cycle ahead, for the current
and the following record and for the entries with and without a pop, so that
the decision started from registers. It passed the bench (with the longest
rate line at 373 cycles, because a record that arrives straight from the fifo
waits a cycle for its tests) but routed at 78.00 and 86.91 MHz. Its worst path
held no compare at all: the decision itself is eight LUT levels from the
record's plane index to the take, and the take then fans out to the intake.

The spread between seeds and between small netlist changes is about 6 MHz, and
routing is two thirds to three quarters of every joiner and execute path, so
a single run cannot rank changes of a few tenths of a nanosecond. The three
attempts show that the compares are not the limit. Closing at 100 MHz needs a
shallower decision, for example a two-stage joiner that handles skips and
joins in separate cycles, with the rate slack (284 of 480 cycles on the
densest line) paying for the extra cycles.

## Not checked

Hold time was not examined. Only the default seed and seed 2 were routed, and
seed 2 only for the runs marked. The ports carry no input or output delay. The bench ran
under Verilator only, and Icarus was used for lint.

# Registered joiner tests and LUT RAM queues

From this run on, the unit is built as the top-level flow builds it.
`tests/unit/labeler/ooc.sh` (also `make -C tests/unit/labeler ooc`)
synthesizes with `synth_ecp5 -nowidelut`, once with the hierarchy kept for the
table of parts and once flat for place and route, and routes seeds 1 and 2
with nextpnr-ecp5 `--out-of-context --placer static --freq 100`. The figures
in the two sections above were synthesized without `-nowidelut`. With it, the
RTL at the start of this run (29832cf) reached only 87.00 MHz (seed 1) and
82.43 MHz (seed 2).

The 100 MHz target is now met at e7e9714 on seeds 1 and 2, and also on seeds 3
and 4, which were routed from the same netlist with the same command and
`--seed 3` and `--seed 4`:

| Seed | obj_clk Fmax | Worst path | Logic, routing |
|---|---|---|---|
| 1 | 104.16 MHz | `flush4` through the operand choice and the adders into `comp` | 2.90 ns, 6.70 ns |
| 2 | 107.53 MHz | find queue read pointer to the stage-3 enables (`new3`) | 1.84 ns, 7.47 ns |
| 3 | 105.88 MHz | `flush4` into `comp`, as seed 1 | 2.67 ns, 6.77 ns |
| 4 | 109.28 MHz | `valid_a1` to the skid enables (`skid_y`) | 2.72 ns, 6.43 ns |

```
Info: Max frequency for clock 'obj_clk': 104.16 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'obj_clk': 107.53 MHz (PASS at 100.00 MHz)
```

The LUT share of the requirements is not met.

## Resources

Per part, from the synthesis with the hierarchy kept. LUT RAM is
TRELLIS_DPR16X4, 16 words of 4 bits.

| Part | LUT4 before | LUT4 after | CCU2C before | CCU2C after | FF before | FF after | LUT RAM before | LUT RAM after |
|---|---|---|---|---|---|---|---|---|
| `labeler`, own logic | 3,680 | 3,289 | 512 | 375 | 3,557 | 3,162 | 81 | 107 |
| `labeler_join` | 967 | 945 | 91 | 192 | 730 | 331 | 0 | 80 |
| `centroid_divider` | 348 | 246 | 88 | 66 | 232 | 238 | 48 | 48 |
| whole unit | 4,995 | 4,480 | 691 | 633 | 4,519 | 3,731 | 129 | 235 |

The block RAMs (12 in the labeler, 4 in the joiner) and the two multipliers
did not change. The flat synthesis that is placed and routed gives:

| Count | Before (29832cf) | After (e7e9714) |
|---|---|---|
| LUT4 | 4,978 | 4,402 |
| CCU2C | 691 | 634 |
| LUT4 + 2 CCU2C | 6,360 | 5,670 |
| TRELLIS_FF | 4,477 | 3,695 |
| TRELLIS_DPR16X4 | 129 | 233 |
| DP16KD, MULT18X18D | 16, 2 | 16, 2 |
| TRELLIS_COMB after packing (nextpnr) | 7,496 | 7,462 |
| TRELLIS_RAMW after packing | 129 | 233 |

nextpnr counts LUT RAM in TRELLIS_COMB, with one TRELLIS_RAMW each. The
packed logic is therefore about as large as before (34 TRELLIS_COMB fewer),
while LUT4 + 2 CCU2C fell by 690 and the flip-flops by 782. The gain is in
flip-flops, which held the whole design's placement back, and in timing.

The whole design with four such labelers, `make synth` at 2ce8c35 (the RTL of
e7e9714), counts 41,193 LUT4, 8,432 CCU2C, 50,784 TRELLIS_FF and 1,022
TRELLIS_DPR16X4. The synthesis of the second full run counted 42,938 LUT4,
8,661 CCU2C and 606 TRELLIS_DPR16X4. It was not placed or routed.

Grouped by the names of the nets that the cells drive, which is approximate
because ABC renames and merges logic across groups:

| Function | LUT4 + 2 CCU2C before | after | FF before | after |
|---|---|---|---|---|
| execute stage, forwarding records | 1,675 | 1,459 | 1,103 | 1,107 |
| joiner, with its prefetch | 1,199 | 1,448 | 643 | 245 |
| find pipeline, find queue, walk | 950 | 975 | 881 | 869 |
| completion scan, record queue, emission | 948 | 737 | 659 | 508 |
| divider | 511 | 368 | 224 | 230 |
| block 3 registers and counters | 389 | 241 | 214 | 91 |
| intake | 225 | 119 | 279 | 156 |
| moment RAM write mux | 206 | 0 | 0 | 0 |
| skid, line state, other | 257 | 323 | 474 | 489 |

## Timing runs

Each run is the script above or the same commands by hand, on the commit
given. LUT4, CCU2C and FF are of the flat synthesis. Seeds 3 and 4 were routed
for the last four rows only.

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 / CCU2C / FF | Worst path |
|---|---|---|---|---|---|---|
| 29832cf, start | 87.00 | 82.43 | | | 4,978 / 691 / 4,477 | seed 1: find correction, compression hold-off against the root-test address, merge table write enable; seed 2: `root4` compare, `hit_comp`, record mux, `My` adder, `comp` |
| 00b7337 | 87.54 | 85.91 | | | | joiner decision loop on both seeds |
| 222fdbe | 94.23 | 89.87 | | | | seed 1: 9-bit fetch compare to the line store address; seed 2: joiner loop |
| ada13e5 | 95.17 | 94.50 | | | | seed 1: label availability compare to the free list address; seed 2: joiner loop |
| 43f928f | 96.69 | 98.44 | | | 5,099 / 702 / 4,565 | joiner tests, decision, next tests |
| 300ee9d | 101.53 | 101.96 | | | 5,179 / 698 / 4,576 | execute stage into `comp` |
| 409f9c4 | 101.04 | 102.25 | | | | not recorded |
| e391446 | 103.00 | 101.78 | 98.49 | 101.07 | 4,303 / 634 / 3,686 | execute stage, `op4` and `flush4` through the operand choice and the adders into `comp` |
| e2a3dca | 99.51 | 100.76 | 97.75 | 104.45 | 4,384 / 634 / 3,693 | seeds 1 and 2: find queue head to the stage-3 enables; seed 3: joiner decision loop |
| fe95e76, taken back | 97.59 | 96.11 | 102.06 | 102.07 | 4,409 / 634 / 3,696 | seeds 1 and 2: ring read, compares and the step logic into the next tests |
| e7e9714 | 104.16 | 107.53 | 105.88 | 109.28 | 4,402 / 634 / 3,695 | see the table above |

Frequencies are in MHz. The spread between seeds is up to 8 MHz on one
netlist, and routing is 70 to 80% of every worst path, so single runs rank
changes of a few tenths of a nanosecond poorly. The last row is the only
netlist that met 100 MHz on all four seeds.

## Cause and fix

The joiner's decision read the cached entries through a plane mux, compared
them with the record, decided, and drove the pops, the take and the intake in
the same cycle, twelve LUT levels under `-nowidelut`. The decision now reads
registered tests only. Every cycle, the tests of the next cycle are formed for
the four states that the decision can leave: this record or the one behind
it, each with or without a pop of the record's plane. The step is worked out
from the tests and enabled last, so the enable and the step pick the next
tests in two levels. Whether the record is a run to join travels with the
tests, and the chain's plane match is a register of its own, so the decision
decodes nothing. The decisions and the operations are those of the previous
joiner, so the objects are unchanged bit for bit.

Taking the step itself apart for each of the four states (fe95e76) made the
decision one level deep, but moved four levels onto the path from the ring
reads through the compares into the next tests, and it failed seeds 1 and 2.
It was taken back.

Three things keep the rate. A fourth intake place keeps the record behind in
hand while reads stream, since with three places the second record was on its
way from the fifo at every take. Entries that arrive in the cycle of the tests
count as not yet fetched, so the prefetch holds five entries a plane and
gains a step on every stall. The prefetch is a ring of eight slots a plane in
LUT RAM, with one copy for each of the five entries that the tests read, at
addresses that are formed a cycle ahead like the tests. That replaced the
shifting queues and their plane muxes, which had taken the joiner to 1,517
LUT4 and 868 FF at 43f928f.

| Bench case | Longest line at 29832cf | Longest line at e7e9714 |
|---|---|---|
| `rate_bars` | 284 | 289 |
| `rate_one_plane` | 274 | 277 |
| `rate_bricks` | 275 | 277 |
| `rate_skips` | 325 | 311 |
| `dense_41_ready100` (new) | 384 | 389 |
| `dense_42_ready50` (new) | 389 | 392 |

The execute stage's match with comp is registered. It is formed a cycle early
against comp as it will stand after the current operation: a merge leaves comp
and the absorbed label as the two labels that it joined, so no survivor test
is needed. The operands are picked one-hot, the record found for the root (or
nothing) on one side and the run or comp on the other, so the forwarding mux
and the choice of side make one level in front of the adders. The kind of the
operation is decoded on the way into the stage. Three shorter paths came off
the BRAM and compare outputs: the compression hold-off compares against the
registers that the root-test address is chosen from, the prefetch keeps flags
of entries left to fetch, and label availability is a register formed from the
counts of the next cycle, with the free list read ahead by a stored pointer.

The other reductions:

- A truncated root restarts through `comp`, which is free at the line end
  because the joiner holds every later run until the line closes. The mux in
  front of the moment RAM's write port went.
- Truncated records join the completed records in their LUT RAM queue with a
  flag, so the 180-bit control record and a second set of height, flag and
  size arithmetic went. The control waits for the queue to drain before the
  line rotates, because the height of a truncated record is taken from
  `line_y`.
- The minimum pixel count is kept split on write, so the size test is a
  22-bit compare.
- The divider divides `Mx x 256` and `My x 256` and takes one quotient bit
  more, which rounds, instead of adding `W/2` to 48- and 51-bit dividends. Tick
  fields are zeroed as they load, so the object record is plain wiring.
- The five event counters share one adder and live in LUT RAM. Events collect
  in three-bit pending counts, and each counter takes its pending count once
  every five cycles. A counter read waits for its turn, at most five cycles.
- The intake keeps only the tested fields in registers, and the records wait
  in LUT RAM for the operation.

Counting the entries left to fetch per plane, in place of the fetch pointer
compare, came out 173 LUT4 larger after ABC (bbc77f3) and was taken back.

## Still over the share

The unit's LUT4 + 2 CCU2C is 5,670 against the share of 5,200, with 233
TRELLIS_DPR16X4 beside it, and after packing it takes as many TRELLIS_COMB as
before. The largest part is the execute stage. The moment RAM is read two
cycles before the execute and written one cycle after it, so three 180-bit
records (`comp`, `wrote`, `history`) forward into the adders beside the RAM
record, and the sums, the extents and the origin shift are all formed in the
one cycle of the comp loop. The joiner's registered tests cost 192 CCU2C for
their compares, four sets where the single decision had one, and its ring
takes 80 LUT RAM. The find queue follows every merge in each of its eight
labels.

The block RAM count is 16 against the share of 11: five for the 180-bit moment
records, four for the line store, three copies of the merge table (one for
each read port), and one each for the stamps, the touched lists, the absorbed
lists and the free list. The last four hold less than 18 Kbit each but need
ports of their own.

## Checks

- `make -C tests/unit/labeler test`: 25 cases pass at e7e9714. The new case
  `exhaustion_recycled` runs out of labels a second time, from the free list.
  It passes on the RTL at 29832cf and failed on a label availability that
  missed a pop, planted once by hand. The two `dense` cases pass on the RTL at
  29832cf too. Faults planted by hand in the execute match (merges), the
  restart line, the truncated flag, the freeing of truncated labels, the
  divider's rounding, the counters' pending counts, the ring addresses of the
  record behind and the chain's plane match each failed at least one case.
  Twelve more random cases of the bench's own generator (seeds 21 to 32, ready
  35 to 100%) passed at e391446 and are not kept.
- `make lint`: passes.
- `RMC_JOBS=2 python -m pytest -q -p no:xdist tests/test_top.py`: 29 passed
  and the two long cases skipped, at ada13e5, bbc77f3, e391446 and e7e9714.

## Not checked

Hold time was not examined. The ports carry no input or output delay. The
whole design was not placed or routed with the new labeler. The two long
top-level cases and the four-state run were not run.

# Smaller labeler for the whole-design fit

The whole design packed into 93% of the device's TRELLIS_COMB
(`runs/unit-table.md`) and did not route in the time available, and the
labeler was its largest unit.
This round took the unit's logic and LUT RAM down at the causes listed above,
with the objects unchanged bit for bit. LUT RAM is counted here at six LUT
positions (two slices in RAM mode and the TRELLIS_RAMW slice that carries the
write address and data), so "LUT-equivalent at six" is LUT4 + 2 CCU2C + 6
TRELLIS_DPR16X4. The unit table's count, with LUT RAM at four, is given beside
it.

## Changes

| Change | Commit | LUT4 | CCU2C | LUT RAM | FF | DP16KD | LUT-eq. at four | at six |
|---|---|---|---|---|---|---|---|---|
| Start | 96d1e81 | 4,413 | 634 | 233 | 3,695 | 16 | 6,613 | 7,079 |
| Divider queue's wide fields in block RAM, prefetch ring of four slots a plane | efd62ba | 4,143 | 633 | 157 | 3,687 | 20 | 6,037 | 6,351 |
| Repeated-label flag in the line store, 27-bit run x moment, 31-bit origin shift, 4-bit origin add | f4515f3 | 4,124 | 632 | 153 | 3,679 | 20 | 6,000 | 6,306 |
| List lengths of two lines in registers, ages saturating at 4,096 | eb23f35 | 3,889 | 618 | 153 | 3,637 | 20 | 5,737 | 6,043 |
| Fetch pointer step and two-runs test formed once (taken back in part below) | 4ee60ae | 3,844 | 573 | 153 | 3,637 | 20 | 5,602 | 5,908 |
| Deferred-run sums cleared by synchronous reset | 23217e8 | 3,754 | 573 | 153 | 3,637 | 20 | 5,512 | 5,818 |
| Two-runs test by equality per plane | 9fd4176 | 3,846 | 563 | 153 | 3,637 | 20 | 5,584 | 5,890 |
| Quotients rounded on the way out | 2e79a2c | 3,770 | 562 | 153 | 3,637 | 20 | 5,506 | 5,812 |
| Six find queue places instead of eight | e7624e8 | 3,662 | 564 | 153 | 3,617 | 20 | 5,402 | 5,708 |
| Run's y moment formed as it enters the execute stage | 9c17695 | 3,659 | 539 | 146 | 3,478 | 20 | 5,321 | 5,613 |

Every row is the flat `synth_ecp5 -nowidelut` of the unit, the same commands
as `tests/unit/labeler/ooc.sh`. The unit uses two MULT18X18D throughout.

The divider queue keeps its weight, moments, pixel count, plane, flags and
tick bit (143 bits) in four DP16KD, read at the address of the following
cycle, and the first line, height and x extent in LUT RAM. An entry counts
for the divider a cycle after it is written, once the block RAM has read it
back, so an object that finds the queue empty leaves a cycle later than before.
The 16 places and the drop rule are unchanged. This took 36 LUT RAM.

The joiner's prefetch ring holds four entries a plane instead of five in a
ring of eight, so each of its five copies is one LUT RAM row deep. This took 40
LUT RAM and the 2:1 read muxes of the 32-word rings, and costs rate, which
stays within the 480-cycle budget:

| Bench case | Longest line at 96d1e81 | Longest line at 9c17695 |
|---|---|---|
| `rate_bars` | 289 | 301 |
| `rate_one_plane` | 277 | 360 |
| `rate_bricks` | 277 | 361 |
| `rate_skips` | 311 | 324 |
| `dense_41_ready100` | 389 | 390 |
| `dense_42_ready50` | 392 | 396 |

Each entry of the line store now carries whether its label is that of the
entry before it in its plane, formed as the run is stored. The joiner's
"next has the same label" test reads this bit, so the copies of the ring that
are only tested against the bounds hold no label, and three 9-bit compares
went.

The other changes need no new state:

- The moment about x = 0 of a run is at most 255 x (0 + ... + 1,023), below
  2^27, so the product `(end + 1) x W` is kept to 27 bits and the run's x
  moment travels in 27 bits through the find queue and the deferred sums.
- The origin shift `W << 12` is added to the top 31 bits of My only, and cy
  adds the origin to the top four bits of the quotient.
- The touched and absorbed lists still have four line slots, but only the
  lengths of the current and the previous line are ever read, so they are two
  registers each instead of four slots with an indexed add.
- The gap and drop ages are only compared against 4,095, so they stop at
  4,096 instead of 8,191.
- The deferred-run sums are cleared by the flip-flops' synchronous reset at
  each flush instead of being selected against the first run.
- The quotients are rounded by adders on the output instead of by a last
  register step, and a line tick loads its line one bit up with a clear
  rounding bit. The matcher registers cx and cy as they arrive.
- The find queue in front of the stalling stage has six places. With four
  finds in flight, six are as fast as eight on every bench case, and five
  would lengthen `rate_bars` to 339 cycles. The places are selected by compares
  on the pointers, since an indexed array of six was built with eight.
- A run's y moment, the line offset times its weight, is formed by the
  multiplier as the run enters the execute stage, instead of before the find
  queue, so the queue no longer carries it (30 bits a record). The deferred
  runs of a chain lie on one line and share the offset, so they keep only
  their weight sum, and the flush is multiplied like a run. The step of a
  first join to a root of the previous origin block, `W << 12`, is now added
  through the My shift term of the merges instead of a second registered sum.

Forming the fetch pointer step and the test for two more runs once, after the
choice of the fetching plane, put the 10-bit compare behind the plane choice
and failed seed 1 (97.96 MHz). The test is now an equality per plane: a plane
that had two runs left to fetch keeps two unless its pointer reaches its run
count less two, stored at the line end. The pointer step stays shared.

Taking the line of the completions once at the start of the line end, for
the truncated records and the scan alike, and keeping the free-label count as
a counter (4adbd51) saved 13 LUT4, but the netlist routed at 99.87 MHz on
seed 1, on a path that the change did not touch, so it was taken back
(f8a9c01). The RTL at the end of this round is that of 9c17695.

Taking the run on the x side for a first join to comp, so that comp drives
only the y side, came out 7 LUT4 larger and was dropped. Moving the run's
origin step into the shift term alone came out one LUT-equivalent larger; it
pays only together with the later product of 9c17695.

## Resources

Per part, from the synthesis with the hierarchy kept (`parts.txt` of
`ooc.sh`):

| Part | LUT4 | CCU2C | FF | LUT RAM | DP16KD |
|---|---|---|---|---|---|
| `labeler`, own logic | 3,195 to 2,732 | 376 to 336 | 3,162 to 2,951 | 107 to 99 | 12 |
| `labeler_join` | 945 to 749 | 192 to 137 | 331 to 322 | 80 to 37 | 4 |
| `centroid_divider` | 246 to 200 | 66 | 238 to 239 | 48 to 12 | 0 to 4 |
| whole unit | 4,386 to 3,681 | 634 to 539 | 3,731 to 3,512 | 235 to 148 | 16 to 20 |

The figures run from 96d1e81 to 9c17695. The flat synthesis below, which is
what the top-level flow builds and what is placed and routed, merges a little
more logic across the parts.

| Count (flat) | 96d1e81 | 9c17695 |
|---|---|---|
| LUT4 | 4,413 | 3,659 |
| CCU2C | 634 | 539 |
| TRELLIS_DPR16X4 | 233 | 146 |
| TRELLIS_FF | 3,695 | 3,478 |
| DP16KD, MULT18X18D | 16, 2 | 20, 2 |
| LUT-equivalent at four | 6,613 | 5,321 |
| LUT-equivalent at six | 7,079 | 5,613 |
| TRELLIS_COMB after packing (nextpnr, seed 1) | 7,473 | 5,947 |
| TRELLIS_RAMW after packing | 233 | 146 |

The whole design (`make synth`, then `scripts/unit_table.py`) counts for the
four labelers:

| Commit | LUT4 | CCU2C | FF | LUT RAM | DP16KD | MULT18X18D | LUT-eq. at four | at six |
|---|---|---|---|---|---|---|---|---|
| 5aeb204 (unit table) | 17,435 | 2,536 | 14,389 | 876 | 64 | 8 | 26,011 | 27,763 |
| 2de516d | 14,416 | 2,257 | 14,157 | 576 | 80 | 8 | 21,234 | 22,386 |
| 9c17695 | 14,640 | 2,162 | 13,601 | 548 | 80 | 8 | 21,156 | 22,252 |

At 9c17695 that is 5,289 LUT-equivalents a camera counted as in the unit
table and 5,563 with LUT RAM at six. The whole design's synthesis keeps a few
LUT RAM a camera fewer than the unit alone, and its LUT4 count moves by a few
hundred between netlists with ABC. It was not placed or routed.

The LUT RAM that remains: the completed-record queue (48, 4 x 190 bits), the
find queue's records (22), the five ring copies (36), the intake records (16),
the divider queue's narrow fields (12), the event counters (8), the line
store's last labels (3) and the truncation list (3).

## Timing

| RTL | Seed 1 | Seed 2 | TRELLIS_COMB | Worst path |
|---|---|---|---|---|
| 96d1e81, start | 105.19 | 101.76 | 7,473 | seed 1: joiner tests into `head_overlaps` |
| efd62ba | 105.10 | 107.79 | 6,745 | not recorded |
| f4515f3 | 104.30 | 99.49 | 6,700 | seed 2: find queue read pointer, root flag, pop, deferred-sum enables |
| 4ee60ae | 97.96 | 103.14 | 6,258 | seed 1: plane choice, pointer mux, shared fetch compare into `fetch_two` |
| 9fd4176 | 102.69 | 101.20 | 6,232 | not recorded |
| e7624e8 | 104.28 | 115.69 | 6,050 | seed 1: joiner's `emitted` flag through the decision and the next tests into `head_before`; seed 2: `comp_age` through the survivor test into the merge-table write data |
| 9c17695 | 110.96 | 105.91 | 5,947 | see below |
| 4adbd51, taken back | 99.87 | 108.64 | 5,934 | seed 1: `ram_age` through the survivor test and the new-label case into the synchronous reset of `comp_young` |

Frequencies are obj_clk Fmax in MHz from nextpnr-ecp5 `--85k --package CABGA756
--speed 8 --out-of-context --placer static --freq 100`, seeds 1 and 2. The run
at f4515f3 missed 100 MHz on seed 2 by 0.05 ns on a path that this round did
not change, within the seed spread noted above.

At 9c17695 (`make -C tests/unit/labeler ooc`, the same figures as the run
of the same netlist above):

```
Info: Max frequency for clock 'obj_clk': 110.96 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'obj_clk': 105.91 MHz (PASS at 100.00 MHz)
Info:          TRELLIS_FF:    3478/  83640     4%
Info:        TRELLIS_COMB:    5947/  83640     7%
Info:        TRELLIS_RAMW:     146/  10455     1%
```

On seed 1 the worst path runs from the joiner's `chain_here` through the
decision and the next tests into `next_beyond` (9.01 ns, 6.46 ns of it
routing). On seed 2 it runs from the find queue's read pointer through the
head's flags and the flush decision into the synchronous reset of the
deferred sums (9.44 ns, 7.14 ns of it routing).

## Still over

At 9c17695 the unit alone is 5,613 LUT-equivalents counted with LUT RAM at
six, against a target of 5,400, and 5,321 counted as in the unit table (LUT RAM at four),
against the requirements' share of 5,200. The block RAM count is 20 against
11. The remaining logic, grouped by the registers that each LUT feeds:

| Part | LUT-equivalent (LUT4 + 2 CCU2C) |
|---|---|
| execute stage into `comp` | 1,036 |
| joiner's registered tests (four sets of compares and their choice) | 393 |
| find queue labels, root flags and pointers | 215 |
| emission slot: flags, height, size test | 208 |
| register read-back and event counters | 200 |
| divider quotients, with the rounding | 191 |
| intake places | 153 |

The grouping follows each LUT to the registers it feeds and splits shared
LUTs between them, so it is approximate.

The execute stage is a four-way one-hot choice of 180-bit records in front of
the adders (about three LUT4 a bit) and the 43-bit three-operand My sum, which
the forwarding of `comp`, `wrote` and `history` needs as long as the moment
RAM is read two cycles before the execute and written one cycle after it.

The largest LUT RAM is the completed-record queue. One way to remove most of
it, not made in this round: write the wide fields of each completed record
from the moment RAM straight into the divider's block RAMs as a 512-entry ring
indexed by arrival, keep only the fields that the emission slot tests in the
record queue, and let the divider queue carry the ring index. That saves about
26 LUT RAM (156 LUT positions) and the emission slot's wide register, but
small objects keep arriving while a stalled output holds queued objects, so
the scan must be held off before the ring wraps onto a queued record, and that
hold-off needs a bench case of its own.

## Checks

- `make -C tests/unit/labeler test`: 26 cases pass at 9c17695. 2de516d adds the
  case `deep_find_places` (the deep find pattern 24 times, after different
  numbers of single-pixel runs, in two planes 30 lines apart). It passes on
  the RTL at 96d1e81 too. Dropping the walk result for one find queue place
  fails it for places 0, 2, 3 and 5, and no bench case puts a walked entry on
  places 1 or 4.
- Reading the divider queue's block RAM without waiting for the write, planted
  by hand, fails every case. Leaving out the origin step of a first join, which
  now goes through the shift term, fails `origin_step`, `height_limit` and
  `chains`.
- A repeated-label flag forced to zero, planted by hand, passes every case:
  without it the joiner issues one more join of a run to a component that it
  has already joined, which changes no object. The bench cannot see a fault
  there, only the rate.
- `make -C tests/unit/labeler lint` and `make lint` (Verilator, Icarus and
  Yosys `read_slang`): pass at 2de516d and at 9c17695.
- `RMC_JOBS=3 RMC_BUILD_JOBS=3 python -m pytest -q -p no:xdist tests/test_top.py`
  at 2de516d and again at 9c17695: 38 passed, the four long cases skipped, and
  `r2_3_loss_flag` reported as an expected failure, as before this round (924
  and 954 s).

## Not checked

Hold time was not examined, and the ports carry no input or output delay. The
whole design was not placed or routed with this labeler. The long top-level
cases were not run.

# Registered clear and selects

The whole design placed but did not route, and the labelers held about a third
of router2's overuse. The worst labeler nets were control nets that a LUT drove
into hundreds of sinks: the clear (`obj_rst || abort`), the execute stage's
record enables and its one-hot choice of four 180-bit records. Each is now a
set of registers loaded a cycle earlier from the terms that the LUT combined,
one for each part or slice, with the same value in every cycle. Each copy is
written in a `(* keep *)` process, so Yosys does not merge them.

- The clear is ten registers, one for each part, loaded from a new port
  `clear_next`. `rmc_top` forms it from `obj_rst` ahead of the labeler's reset
  flop and from the first stage of the abort synchronizer, now two one-stage
  `cdc_sync` instances, so `obj_rst || abort` follows it by exactly one edge.
  The list lengths left the line-end control block for a copy of their own.
- The four record picks, the run or comp choice of the y side and the enables
  of comp, wrote, history and comp's restart are registered from the stage-3
  terms (operation kind, flush, and the comp, wrote and history matches), with
  a copy for each quarter (picks) or half (enables) of the record. The stage-4
  data registers are no longer held under clear, since every use of them is
  gated by the cleared flags or by `comp_valid`.
- The completed-record queue is four LUT RAM slices with their own write flag
  and pointers, the joiner's five ring copies have a write enable each, and the
  emission slot loads its record in quarters, each enabled through a copy of
  `emit_valid` so that synthesis cannot merge the enables.
- The divider loads its work record from two registered copies of its pop,
  formed from the state and pointers of the following cycle.
- The records of the find queue and of the intake are kept in two LUT RAM
  halves each, read through copies of their read pointers.

In simulation the labeler compares the clear copies with `obj_rst || abort`,
and every other copy with the expression that it replaced, in every cycle, and
the divider does the same for its pop. Each check was seen to fail once: the
bench with `clear_next` lacking the abort term or taken a cycle late, the
record queue's write flag without the truncation read, the find queue's
pointer copies without their wrap at six, and the divider's copies without
the queue test.

The choice between the history and the RAM record was not moved a stage
earlier. It rests on the match of `root3_next` with the wrote and history
labels, formed in the cycle before the execute from the merge on the bus, so a
180-bit multiplexer in front of `ram4` would be steered by an unregistered
select of 180 sinks, the kind of net this round removes.

## Fanout after packing

Sinks per net from `nextpnr-ecp5 --pack-only` on the unit's flat synthesis,
counted by `tests/unit/labeler/fanout.py`, which `ooc.sh` now runs. Clock and
constant nets are left out.

| Net | fb96d38 | c7140a1 |
|---|---|---|
| clear, `obj_rst \|\| abort` (LUT) | 827 | ten registers, 8 to 98 |
| `executed_now`, enables of comp, wrote and history (LUT) | 579 | seven registers, 66 to 90 |
| record queue write flag, two read pointer bits (FF) | 199, 192, 192 | four copies each, 49 to 50 |
| `control_write`, restart of comp (FF) | 193 | 10, and copies of 90 and 96 |
| `run4_go`, run or comp on the y side (FF) | 188 | 46, and copies of 57 or fewer |
| record picks from `first4_go`, `joined4_go`, `from_ram4` (LUTs) | 178, 178, 178, 165 | sixteen registers, 43 to 45 |
| `load_completed`, emission slot record (LUT) | 175 | four LUTs, 24 to 45 |
| `u_join.fetch_returning`, ring writes (FF) | 140 | five registers, 24 to 32 |
| `obj_rst` port | 130 | 131 |
| divider pop, work load (LUT) | 114 | two registers, each through a LUT with the reset, 58 and 52 |
| joiner line-end reset (LUT) | 110 | below 98 |
| divider tick clear of work (LUT) | 108 | two LUTs, 57 and 50 |
| find queue read pointer, three bits (FF) | 88 each | 8 to 9, and copies of 38 to 52 |
| intake read pointer, two bits (FF) | 64 each | copies of 29 to 38 |

Apart from `obj_rst`, the largest labeler net now has 98 sinks
(`clear_join`). `obj_rst` is already a register in `rmc_top`, and a copy with
the same timing would need the reset ahead of it as a further port.

The whole design was synthesized (`make synth`) at fb96d38 and at c7140a1
and packed with `nextpnr-ecp5 --pack-only` and the project's LPF. There the
LUT RAM address tie doubles the sinks of some read pointers. Per camera:

| Net | fb96d38 | c7140a1 |
|---|---|---|
| clear (LUT) | 814 to 841 | ten registers, 94 or fewer |
| `executed_now` (LUT) | 577 to 580 | seven registers, 64 to 90 |
| record queue read pointer bits (FF) | 352 each | copies of 97 and 98 |
| find queue read pointer (FF) | 176 | copies, 100 at most |
| intake read pointer (FF) | 128 each | copies of 57 to 74 |
| largest labeler net other than `obj_rst_unit[i]` | 833 | 103 (`turn[0]`, the event counter turn) |
| `obj_rst_unit[i]` (FF in `rmc_top`) | 136 | 135 to 136 |

The whole design packs into 62,083 TRELLIS_COMB and 55,701 TRELLIS_FF at
c7140a1, against 61,939 and 55,465 at fb96d38. The 236 flip-flops are the
copies of the four labelers, and the 144 LUTs more are within the spread that
ABC gives between netlists.

## Timing and size

`make -C tests/unit/labeler ooc`, obj_clk Fmax in MHz at a 100 MHz target:

| RTL | Seed 1 | Seed 2 | TRELLIS_COMB | TRELLIS_FF | Worst path |
|---|---|---|---|---|---|
| fb96d38, start | 110.96 | 105.91 | 5,947 | 3,478 | seed 2: find queue read pointer, flush decision, deferred sums |
| clear and execute copies, stage-4 data still held under clear (not committed) | 98.10 | 97.97 | | 3,510 | both seeds: as above, with the issue stage's clear copy (369 sinks) in the deferred sums' reset |
| stage-4 data not held, record queue and ring writes split (b056c34) | 105.39 | 96.24 | | 3,529 | seed 2: joiner decision loop into `next_beyond` |
| controls split, emission in quarters (0cd6543) | 105.90 | 107.55 | 5,929 | 3,536 | seed 1: `comp_age`, survivor test, merge table write data |
| divider pop registered (78af69f) | 105.52 | 100.02 | 5,934 | 3,537 | seed 2: joiner decision loop into `head_before` |
| find queue and intake read through pointer copies (c7140a1) | 100.05 | 106.45 | 5,937 | 3,537 | seed 1: joiner decision loop into `next_same` |

The start was rerun at fb96d38 and gave the figures of 9c17695 above, whose
RTL it has. At c7140a1 the unit has 3,655 LUT4 (3,659 before), 539 CCU2C,
145 TRELLIS_DPR16X4, 20 DP16KD and 2 MULT18X18D, and 59 more flip-flops for
the copies.

```
Info: Max frequency for clock 'obj_clk': 100.05 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'obj_clk': 106.45 MHz (PASS at 100.00 MHz)
Info:   clk-to-q  0.40  0.40 Source u_join.chain_here_TRELLIS_FF_Q.Q
Info:      setup  0.00  9.99 Source u_join.next_same_TRELLIS_FF_Q.DI
Info: 2.73 ns logic, 7.26 ns routing
```

The remaining worst paths, the joiner's decision loop and the find queue's
flush decision, were not changed in this round and were the worst paths of
earlier rounds. At b056c34 seed 2 missed by 0.39 ns on the joiner loop, and
the next netlist, with the joiner unchanged, met 100 MHz on both seeds, which
is the seed spread noted above.

## Checks

- `make -C tests/unit/labeler test`: 26 cases pass at each commit of this
  round. `make -C tests/unit/labeler lint` and `make lint` pass.
- `python -m pytest -q tests/test_model_labeler.py tests/test_model.py`: 46
  passed.
- `python scripts/plant.py run P7` and `run P6` at 78af69f and at c7140a1:
  both caught by the labeler bench. Their anchor lines were not touched.
- `python -m pytest -q -n 3 --dist loadgroup tests/test_top.py` at 78af69f
  and at c7140a1: 38 passed, the four long cases skipped, and
  `r2_3_loss_flag` reported as an unexpected pass (1,508 s and 1,505 s).

## Not checked

The whole design was synthesized and packed but not placed or routed with
this labeler, so its effect on router2's congestion is not known. Hold time
was not examined, and the ports carry no input or output delay. The time that the first stage
of the abort synchronizer has to settle, less the LUT that forms
`clear_next`, was not bounded by a routed figure.

# Clear after the abort synchronizer, and bench cases for walks and repeated labels

## Clear

`clear_next` was formed from the first flop of the abort synchronizer through
one LUT, so the clear copies sampled a level that had only part of a cycle to
settle from a metastable state. At 5ba8e45 `u_abort_sync` is a full two-flop
`cdc_sync` and `u_abort_hold` one register behind it. `clear_next` is the OR
of `obj_rst` and the synchronizer's output, and `abort` is the register after
it, so the copies still equal `obj_rst || abort` in every cycle, which the
labeler checks in simulation. The labeler RTL did not change, and its
out-of-context figures above stand. The LUT is now an ordinary `obj_clk` path
between two registers, timed by nextpnr in the whole design. An abort reaches
the labeler one `obj_clk` cycle later than before.

The top-level cases at 5ba8e45 (`python -m pytest -q --dist loadgroup -n 4
tests/test_top.py`, `RMC_JOBS=3`) gave 38 passed, 4 long cases skipped and
`r2_3_loss_flag` passed as an unsettled case in 2,700 s. Among them
`dr1_replug`, `dr1_replug_slow`, `dr3_reset_access` and `r2_3_loss_flag`
abort a camera's objects. The bench case `abort` passes, as it drives
`clear_next` itself.

## Find queue places

The bench now counts on a planted walk that is dropped on one place. A copy of
the labeler that printed the find queue place of every walk step (not in the
repository) gave, at 0e2a66f:

| Case | Walk steps by place 0, 1, 2, 3, 4, 5 |
|---|---|
| `deep_find` | 0, 0, 0, 0, 2, 0 |
| `deep_find_places` | 12, 0, 12, 12, 0, 12 |
| `walk_places` | 4, 6, 2, 4, 6, 2 |

`walk_places` repeats the deep find pattern twelve times, each copy in lines
of its own, 20 or 21 lines after the one before, and with 0 to 11
single-pixel runs ahead of it on the line that walks. With the walk result
dropped on any one place (the W_TEST update skipped when `waiting_read` is
that place), the walk never ends and the case stops. Dropped on place 1, only
`walk_places` catches it, and dropped on place 4, `deep_find` does too. The
bench now stops a case that reads no record for 200,000 cycles, which ends
such a run in about a second instead of at the 1,800 s limit of `run.py`.

## Repeated-label flag

The flag is seen at the ports only through the rate. Without it the joiner
issues a second join of a run to a component that the run has already
joined, which changes no object, and the line takes longer. `same_label_pairs`
alternates lines of 254 runs that each reach one entry with lines of 127 runs
that each reach two entries of one label, 40 lines in plane 0, back to back:

| Labeler at 0e2a66f | Cycles | Longest line |
|---|---|---|
| as built | 12,375 | 334 |
| `store_same` forced to zero | 13,655 | 397 |

The case has a line budget of 360 cycles, which the second row fails. The
flag is kept. It costs one bit of each line store entry, four 9-bit registers
and one compare, and saves a cycle on every run that reaches two entries of
one label.

`tests/unit/labeler/plants.py`, run by `make -C tests/unit/labeler test`
after the cases, builds three planted copies (flag forced to zero, walk
dropped on place 1, walk dropped on place 4) and passes only if each fails its
case: 3 passed at 0e2a66f, in 58 s. `make -C tests/unit/labeler test` gave 28
cases passed at 0e2a66f.

## Not checked

The labeler out of context was not run again, as its RTL did not change. The
whole design with the added abort register was placed and routed on seeds
1 to 3 at 0e2a66f (`runs/ooc-segment.md`), obj_clk 88.87 to 90.92 MHz. On
seed 2 (90.92 MHz) the worst path ran from a run FIFO block RAM output into
the joiner's `own_address` (11.00 ns, 4.26 ns of it block RAM clock to
output), so the clear path was not the worst obj_clk path. Its own routed
delay was not read out.
