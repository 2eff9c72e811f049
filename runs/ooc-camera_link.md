# Out-of-context timing of camera_link

The current run is at commit 66c968a and was made with
`make -j2 -C tests/unit/camera_link ooc`. It synthesizes `link_core` with Yosys
`synth_ecp5 -nowidelut` and places and routes it with nextpnr-ecp5 `--85k
--package CABGA756 --speed 8 --out-of-context --placer static` on seeds 1 and
2, with `cam_clk` at 187 MHz and `pix_clk` at 133 MHz from
`tests/unit/camera_link/ooc_clocks.py`. Runs before 29832cf allowed wide LUTs
and used the default seed only.

Out of context nextpnr cannot pack the I/O cells, because it puts DELAYF and
IDDRX2F into IOLOGIC only next to a pin-constrained PIO. The run therefore
times `link_core`, which is `camera_link` without ECLKSYNCB, CLKDIVF, DELAYF
and IDDRX2F. The I/O cells were placed in a second run, described below.

## Reduction for the whole-design fit

The whole design of commit 96d1e81 packed into 93% of the TRELLIS_COMB, and
the camera link took 1,876 LUT-equivalents a camera (LUT4, two per CCU2C,
four per TRELLIS_DPR16X4) against a share of 900. The steps below took 304 of
them out of `link_core` without changing any output of the unit in any cycle.
The training, the deskew and the relock keep their timing to the cycle.

| Module | LUT4 before | CCU2C before | LUT RAM before | LUT-eq. before | LUT4 after | CCU2C after | LUT RAM after | LUT-eq. after | FF before | FF after |
|---|---|---|---|---|---|---|---|---|---|---|
| `link_receiver` | 690 | 61 | 16 | 876 | 550 | 19 | 8 | 620 | 726 | 1,657 |
| `link_reader` | 265 | 47 | | 359 | 255 | 47 | | 349 | 276 | 276 |
| `link_deframer` | 260 | 10 | | 280 | 262 | 5 | | 272 | 187 | 188 |
| `counter_bank` | 79 | 16 | 8 | 143 | 79 | 16 | 8 | 143 | 21 | 21 |
| `link_relock` | 70 | 14 | | 98 | 78 | 0 | | 78 | 38 | 38 |
| `link_core` | 1,478 | 151 | 24 | 1,876 | 1,328 | 90 | 16 | 1,572 | 1,383 | 2,315 |

Yosys `synth_ecp5 -nowidelut` of each module alone, before at 96d1e81 and
after at 66c968a; the `link_core` row is the flattened unit
(`build/link/ooc/stat.txt` of `make -C tests/unit/camera_link ooc`).

- Streak counters. Each lane's 7-bit streak counter is a 7-bit LFSR
  (x^7 + x^6 + 1 with XNOR feedback, started from zero). Its states do not
  repeat within 127 steps, so it reaches the state of step 63 exactly where
  the binary counter reached 63, and every lane passes in the same cycle as
  before. The eight incrementers took 32 CCU2C.
- Word deskew. The three-word register chain and 4:1 delay multiplexer of
  each lane became a four-entry LUT RAM, written with the slipped nibble
  every cycle and read at the write address less one less the word delay.
  The entry read is the nibble that the chain held in the same cycle. This
  replaced 96 flip-flops and the eight multiplexers with 8 TRELLIS_DPR16X4
  and a 2-bit read address a lane. With the streak counters it took the
  receiver from 876 to 764 LUT-equivalents.
- Pass map. The 128 x 8 LUT RAM and its read multiplexer went back to one
  128-bit shift register a lane, which needs no LUT but its enable. RECORD
  shifts the pass bit of every lane in, and the scan shifts the lane being
  scanned once a tap, so that the head of its map holds the tap being
  scanned in the cycle where the registered LUT RAM word held it. A scan only
  follows a full sweep of 128 RECORD steps, so the head holds tap 0 when each
  lane's scan starts. This costs 1,024 flip-flops a camera. In the Yosys
  count of the whole design the flip-flops rise from 55,792 to 58,840 (70%
  of the device), while TRELLIS_COMB is the resource that limits the fit.
- Alternation run. The deskew asks only whether a lane's last four words
  alternated between the two idle nibbles, so the 3-bit saturating run count
  of each lane became a 4-bit history of that test. With the pass map this
  took the receiver from 764 to 632 LUT-equivalents.
- Timers. The receiver's training timer (11 bits) and grace count (8 bits),
  the deframer's idle timer (10 bits) and the relock sequencer's timer
  (20 bits) and quiet count (7 bits) are only ever cleared, stepped and
  compared with fixed counts, so each became an LFSR (12, 8, 11, 20 and 7
  bits) compared with the state that its step count reaches. Each LFSR is
  long enough that no state repeats before the largest count it is compared
  with, including the training timer's 2,047 and the idle timer's 1,023 at
  which it stops. The relock timeout state after 2^19 - 1 steps is written as
  a number, because the loop that finds it is longer than the elaboration of
  a constant function allows, and an `initial` check in simulation reports a
  number that does not fit `LOCK_TIMEOUT` (it fired in an Icarus run with
  `LOCK_TIMEOUT` set to 2^18 and stayed silent at the default). This took 29
  CCU2C out and added 18 LUT4, 40 LUT-equivalents in all.
- Learned offset. The sequencer took `trig_count + ~number` every cycle and
  chose between it and `offset` for the line number. It now takes it at the
  end of MEASURE only while unlocked or being unlocked, so that it equals
  `offset` whenever the sequencer is locked, and the line number is
  `number + learn_offset` without the 16-bit multiplexer.

Every step was run in the camera link bench and its two variants
(`make -C tests/unit/camera_link run variants`, 690, 710 and 686 checks
passed) built with a monitor that is not part of the repository. The monitor
hashed the receiver's word and flags every `cam_clk` cycle and every output of
the unit every `pix_clk` cycle, and printed the delay controls, trained,
aligned and the taps at each change. Its output was the same as at 96d1e81 in
all three runs, line for line. `make -C tests/unit/camera_link four-state
lint icarus planted` passed, the planted crossed lanes failing as they
must. The top-level cases ran at 35af2b5, before the timer step, at 66c968a
with every step, and at 09f2522, which only renames loop indices, with the
same result and the same relock lines each time:

```
RMC_JOBS=3 python -m pytest -q tests/test_top.py
38 passed, 4 skipped, 1 xfailed in 896.85s (0:14:56)
tb: relock camera 1 passes line 00f3 476.259 us after it was plugged in
tb: relock camera 3 passes line 00f3 472.916 us after it was plugged in
tb: relock camera 1 passes line 00b6 476.246 us after it was plugged in
tb: relock camera 1 passes line 0042 202.922 us after it was plugged in
```

The first three are `dr1_replug`, `r2_3_loss_flag` and `dr3_reset_access`,
the last is `dr1_replug_slow`; every relocked camera passed the same line as
in `runs/relock-rule.md`. The skipped cases are the four long cases and the
expected failure is `r2_3_loss_flag`. Two of the long cases, which carry
about 4,300 lines a camera through the link, were run at 09f2522 as well:

```
RMC_LONG=1 RMC_JOBS=2 python -m pytest -q tests/test_top.py -k "dr8_origin_step or r2_1_stripe_truncation"
2 passed, 41 deselected in 977.52s (0:16:17)
```

`mdio_phy` and `cap_read_timeout` were not run. Note that
`pytest -n 3 tests/test_top.py` without `--dist loadgroup` runs every case in
every worker, in the same folders, and fails cases with empty outputs; the
run above used no worker processes.

Out of context (`make -j2 -C tests/unit/camera_link ooc`):

| Clock | Target | 35af2b5 seed 1 | 35af2b5 seed 2 | 66c968a seed 1 | 66c968a seed 2 |
|---|---|---|---|---|---|
| `cam_clk` | 187 MHz | 239.23 MHz | 214.45 MHz | 218.05 MHz | 207.47 MHz |
| `pix_clk` | 133 MHz | 150.83 MHz | 159.21 MHz | 150.81 MHz | 158.18 MHz |

| Resource | 96d1e81 (edee134 RTL) | 35af2b5 | 66c968a |
|---|---|---|---|
| TRELLIS_COMB | 2,038 | 1,730 | 1,666 |
| TRELLIS_FF | 1,383 | 2,313 | 2,315 |
| TRELLIS_RAMW | 24 | 16 | 16 |
| DP16KD | 2 | 2 | 2 |

```
Info: Max frequency for clock 'pix_clk': 150.81 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'cam_clk': 218.05 MHz (PASS at 187.02 MHz)
Info: Max delay posedge cam_clk -> posedge pix_clk: 1.68 ns
Info: Max delay posedge pix_clk -> posedge cam_clk: 0.97 ns
```

At 66c968a the worst `pix_clk` paths are the status counters' slot and valid
bits into the write port of their LUT RAM (6.63 ns on seed 1, 6.32 ns on
seed 2). The worst `cam_clk` paths are the CRC loop (4.59 ns) and
`lane_pass` into `grace` (4.82 ns). The worst crossings are the header slot
into the reader (1.68 ns) and `hold` into its synchronizer (0.97 ns).

### Whole design

`make synth` with `scripts/unit_table.py`, at 96d1e81 and at 66c968a:

| Unit | LUT-eq. 96d1e81 | LUT-eq. 66c968a | A camera, 66c968a | FF 96d1e81 | FF 66c968a |
|---|---|---|---|---|---|
| camera link | 7,496 | 6,251 | 1,563 | 5,561 | 9,289 |
| segmentation and run FIFO | 5,654 | 5,151 | 1,288 | 6,204 | 5,524 |
| Ethernet, register bus, results | 3,699 | 3,638 | | 4,153 | 4,153 |
| SDRAM and capture | 9,733 | 9,665 | | 4,921 | 4,921 |
| whole design | 70,543 | 68,831 | | 55,792 | 58,840 |

The Ethernet and capture rows hold the other `async_fifo` instances. The
units whose RTL did not change moved by up to 362 LUT-equivalents between the
two netlists (shading and separation, 6,154 and 6,516), so a difference of a
few hundred between two whole-design counts is not a change of the design.
The new netlist was not placed.

### Still over the share

At 1,572 LUT-equivalents alone (1,563 in the whole design) the unit is
about 670 over its share of 900 and 270 over the 1,300 aimed at in this
round. Measured by taking each part out of a copy
of the module at 35af2b5 and synthesizing again, the largest parts are the CRC-32
network for a word a cycle (113 LUTs), the 48-bit 4:1 gearing from the 64-bit
line buffer read to a pixel pair a cycle (about 140 LUTs: a copy with a
two-input function of 48 LUTs in its place was 95 smaller), the five status
counters with their shared adder and LUT RAM (143), the deskew's break
detection with the word delays it sets (91 LUTs), the bit slip multiplexers
(86), the word delay in LUT RAM (67), the read-back of the eight taps (52)
and the tap compares of the setting pass (40). The rest of the deframer,
about 165 LUTs, is spread over its counters, the address and the framing.

Four further ideas were weighed and not made.

- Training the lanes one after another would share the streak and idle
  checks, but it multiplies the sweep by up to eight and moves the relock,
  which the relock rule of the specification fixes.
- The status counters could add a nibble a cycle from a nibble-wide LUT RAM
  (about 90 LUT-equivalents less), but a counter read would then answer after
  about ten cycles instead of one.
- The pass map could live in the free block of the line buffer's EBR during
  training, but the EBR's clock-to-out of about 4.1 ns leaves no room for the
  lane select before `scan_taken` at 187 MHz, and its output register would
  need the first tap's address in the RECORD cycle that writes tap 127.
- A line buffer of three 16-bit banks would give a pixel pair a cycle without
  the gearing multiplexer, but needs a third DP16KD a camera.

## Lane scan target from a register

The release runs on 035ffb6 found the lane scan's target load as the worst
`cam_clk` path of a camera on three of four seeds, and a miss of camera 2 on
seed 1 (`runs/release-1.0.md`, Fourth run): `best_start` through the carry
chain that adds half of `best_length`, into `target`, with the three cells
far apart in the whole design. The receiver now keeps that sum in `best_mid`,
updated in the same cycle as `best_start` and `best_length` and set to
`best_start` when they are cleared, and `SCAN_LANE` loads the target from it.
Every target keeps its value and its cycle. The unit bench checks at every
edge after the first scan that `best_mid` equals `best_start` plus half of
`best_length`; with the update planted one short for odd lengths it failed
(`690 passed, 1 failed`), while its other checks passed.

`make -C tests/unit/camera_link ooc` on the working tree of this change,
seeds 1 and 2 one after the other:

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| `cam_clk` | 187 MHz | 201.98 MHz | 209.16 MHz |
| `pix_clk` | 133 MHz | 153.70 MHz | 162.50 MHz |

Synthesis of `link_core` alone: 1,346 LUT4, 86 CCU2C, 24 TRELLIS_DPR16X4,
2,331 TRELLIS_FF and 2 DP16KD. Out of context the scan was never the worst
path, so these figures do not show the gain; only the whole design does.
In the release run of 17cbaa0, which carries this change
(`runs/release-1.0.md`, Fifth run), no worst `cam_clk` path of any camera on
any of the four seeds runs from `best_start` into `target`, the worst of
eight of the sixteen is into `best_mid` (at most 2.11 ns of logic and 4.22
ns of routing), and the lowest `cam_clk` over the four seeds rose from
136.80 MHz (035ffb6) to 153.28 MHz.

## Result at edee134

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| `cam_clk` | 187 MHz | 208.81 MHz | 225.84 MHz |
| `pix_clk` | 133 MHz | 158.48 MHz | 150.53 MHz |

| Resource | Used | Share of the requirement (3,600 LUTs, 8 RAMs, 0 multipliers for four cameras) |
|---|---|---|
| TRELLIS_COMB | 2,038 (Yosys: 1,478 LUT4, 151 CCU2C, 24 TRELLIS_DPR16X4) | 900, missed by a factor of 2.3 |
| TRELLIS_FF | 1,383 | |
| TRELLIS_RAMW | 24 | |
| DP16KD | 2 | 2 |
| MULT18X18D | 0 | 0 |

```
Info: Max frequency for clock 'pix_clk': 158.48 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'cam_clk': 208.81 MHz (PASS at 187.02 MHz)
```

The worst `cam_clk` paths are now training control with about 1.3 ns of
logic and 3.1 to 3.5 ns of routing (the tap register through the pass map
into the enable of `streak_clear` on seed 1, the lane pass flags into
`dwell_end` on seed 2). The worst `pix_clk` paths are the read-modify-write
of the shared status counters (6.31 ns, seed 1) and the sequencer's decision
from the registered distance (6.64 ns, seed 2). The worst crossing paths
are the header slot into the reader (1.62 ns, seed 1) and the held taps
(1.23 ns, seed 2) from `cam_clk`, and the taken-line Gray count (1.16 ns)
the other way.

```
Info: Max delay posedge cam_clk -> posedge pix_clk: 1.62 ns
Info: Max delay posedge pix_clk -> posedge cam_clk: 1.16 ns
```

## Reduction and timing at 187 and 133 MHz

The first runs with `-nowidelut` on seeds 1 and 2 (commit 29832cf) missed
`pix_clk` on seed 1 at 128.01 MHz, on the line sequencer's distance
`number - last - 1` and its compares feeding the decision in the same cycle.
The unit then took 2,320 TRELLIS_COMB and 1,648 flip-flops. Each step below
removed a cause found in the run before it, and each was checked with the
camera link bench (`make -C tests/unit/camera_link run`), which chose the
same eight taps and passed the same 155 lines every time. The four-state,
variant and planted runs (`four-state variants planted`) were made at
168ffa4, a0638f0 and a990508, whose RTL is that of edee134, and passed there
(690, 710 and 686 checks, the planted run failing as it must).

| Step (commit) | cam_clk s1 | cam_clk s2 | pix_clk s1 | pix_clk s2 | COMB | FF | RAMW |
|---|---|---|---|---|---|---|---|
| before (29832cf) | 195.58 | 193.46 | 128.01 | 134.08 | 2,320 | 1,648 | 16 |
| shared counters, registered distance (168ffa4) | 180.60 | 176.58 | 156.91 | 161.16 | 2,153 | 1,499 | 24 |
| registered idle, SOL and tap flags (e65c493) | 212.54 | 195.58 | 163.85 | 160.18 | 2,116 | 1,440 | 30 |
| CRC check in the register, held taps (a0638f0) | 205.34 | | 148.94 | | 2,099 | 1,350 | 30 |
| one-hot scan lane, counter valid bits (5b726ae) | 228.15 | 223.56 | 157.18 | 159.29 | 2,071 | 1,349 | 30 |
| one header slot in flip-flops, registered tracker (edee134) | 208.81 | 225.84 | 158.48 | 150.53 | 2,038 | 1,383 | 24 |

Frequencies are in MHz. Commit a0638f0 was placed on seed 1 only. Yosys
counts of `link_core` alone with `synth_ecp5 -nowidelut`:

| Cell | before (29832cf) | after (edee134) |
|---|---|---|
| LUT4 | 1,642 | 1,478 |
| CCU2C | 224 | 151 |
| TRELLIS_FF | 1,648 | 1,383 |
| TRELLIS_DPR16X4 (LUT RAM) | 16 | 24 |
| DP16KD | 2 | 2 |
| MULT18X18D | 0 | 0 |

- Status counters. The five 32-bit block 1 counters (lines committed, CRC
  errors, mismatches, gaps, losses) each had their own 32-bit adder and sat in
  the read multiplexer. Each steps at most once a line, so they now share one
  adder in `counter_bank`: every counter collects its steps in a 2-bit
  pending count, an update slot adds the pending counts into a 5 x 32 LUT RAM
  in turn, and a read takes the RAM's read port for its cycle. A valid bit
  per counter stands for the reset, so the RAM is never cleared. A
  simulation assertion in `counter_bank` reports a step that a full pending
  count would lose. It did not fire in the benches, and `make counters`
  shows it firing on steps crowded against a held read port. This step,
  with the registered distance below, took 65 CCU2C and 149 flip-flops out
  of the unit for eight TRELLIS_DPR16X4.
- Line sequencer. The distance is registered in a new MEASURE state between
  taking a line and deciding on it, which costs one `pix_clk` cycle a line.
  `number - last - 1` is written as `number + ~last`, and the learned offset
  `trigger - 1 - number` as `trigger + ~number`, so the separate
  trigger-minus-one register and its adder went. The line number of a passed
  line is `number + offset` in both states, with the learned offset taken
  while unlocked. The line number and flags go straight from the decision to
  the outputs, which change a cycle after `px_last` of the line before at the
  earliest, and the camera flags are taken with the line.
- Word compares. The assembled word gets a second register stage, and the
  IDLE_A, IDLE_B and SOL compares sit between the two. The deframer and the
  alignment check then start from registered flags, the 32-bit register of
  the previous word is gone, and the compares that the deframer made again on
  the same word were removed. The per-lane idle bookkeeping keeps two flags
  instead of the previous nibble.
- CRC check. The received CRC word is added into the CRC register like every
  other word, so a good line leaves the constant `~START_TERM` there. The
  32-bit register of the received CRC and its 32-bit compare went.
- Training. The tap compares of the setting pass and the end-of-sweep tap
  compare are registered a cycle ahead, with the tap step moved to SET_HIGH
  so that the setting pass keeps its length. SLIP waits for a registered
  all-lanes-pass flag, a cycle later than before. The lane being scanned is
  one-hot, its pass bit is registered in the second cycle of a tap, and the
  run tracker updates from registers in the cycle after, which adds one
  cycle (SCAN_END) per lane. The scan step path from the lane select to
  `best_start` had been the worst `cam_clk` path, down to 187.55 MHz in an
  uncommitted run.
- Header slot. The reader takes every committed line before the writer
  accepts the next one, so at most one committed line waits, and the four
  header slots with their multiplexer became one 24-bit slot. A first try
  held four slots in LUT RAM, but nextpnr does not time the path from the
  LUT RAM's write clock to its asynchronous read, so that crossing would have
  left the report that `scripts/check_cdc.py` reads. The slot is therefore in
  flip-flops.
- Delay taps. The taps were synchronized into `pix_clk` through two stages,
  112 flip-flops. They change only in a training, which starts with trained
  clear, and a camera reset no longer clears them, so `pix_clk` now takes
  them in one stage while the synchronized trained level is set.
- The line buffer write address counts from the line's start block, and the
  line ends when it reaches the last word of the third block, so the word
  count and its adder went. The read row counts the same way.

Two attempts were dropped. Registering the pass bit of the scanned lane
straight from the pass map put the map's 8:1 depth multiplexer and the lane
multiplexer in one path (tap to `scan_bit`, 6.02 ns, 181.85 MHz). Holding the
header slots in LUT RAM is described above.

Relock timing. The training is longer by one cycle at the end of SLIP and
eight cycles in the scan, and the word reaches the deframer one `cam_clk`
cycle later. The decision on a line comes one `pix_clk` cycle later. In the
bench the lanes were trained at 113.7 us instead of 113.6 us, with the same
taps, and every later event fell on the same line. In the top-level cases
the relocked camera passed its first line 476.259 us (`dr1_replug`) and
456.236 us (`dr3_reset_access`) after the plug-in, as at 29832cf, and 472.916
us in `r2_3_loss_flag` before and after. No relock lost a different line in
these runs.

## Whole design

`make synth` at e3887be synthesized the whole design, with the camera link
and segmentation changes above in all four cameras, in 6 minutes. The
second full run synthesized commit 51007f4, whose RTL is that of 29832cf.

| Cell | 51007f4 (`runs/pnr-r5-second-full.md`) | e3887be |
|---|---|---|
| LUT4 | 42,938 | 41,916 |
| CCU2C | 8,661 | 8,327 |
| TRELLIS_DPR16X4 | 606 | 638 |
| TRELLIS_FF | 53,896 (after packing) | 52,874 (Yosys) |
| DP16KD | 160 | 160 |
| MULT18X18D | 104 | 104 |

The new netlist was not placed.

## Where the LUTs go

Yosys counts of each module synthesized alone with `-nowidelut` at edee134,
in LUT4 plus two per CCU2C:

| Module | LUT4 | CCU2C | Cells | FF | LUT RAM |
|---|---|---|---|---|---|
| `link_receiver` | 690 | 61 | 812 | 726 | 16 |
| `link_deframer` | 260 | 10 | 280 | 187 | |
| `link_reader` | 265 | 47 | 359 | 276 | |
| `link_relock` | 70 | 14 | 98 | 38 | |
| `counter_bank` | 79 | 16 | 111 | 21 | 8 |
| rest of `link_core` | 114 | 3 | 120 | 135 | |
| `link_core` | 1,478 | 151 | 1,780 | 1,383 | 24 |

The receiver is over the whole unit's share by itself. Every lane checks its
samples against both idle patterns at four slips, counts a 64-cycle streak
and keeps its pass slip, which is about 40 cells a lane. Every lane has a
4:1 slip multiplexer and a 4:1 word-delay multiplexer on its 4-bit nibble,
about 130 cells for the eight lanes, and its own idle run and break history
for the deskew. Training the lanes one after another would share the streak
and match logic, but it multiplies the training time by up to eight, which
moves the relock by several hundred microseconds and changes which lines a
relock loses, so it was not done. The deframer's 280 cells are mostly the
CRC-32 network for a 32-bit word a cycle. The reader's are the 48-bit 4:1
gearing multiplexer from the 64-bit buffer read to two pixels a cycle (about
100 cells) and the sequencer's three 16-bit adders.

## Closure

The first build missed `cam_clk` by 24%, and each step removed the worst path
of the run before it. The steps up to b10184b were made on the working copy
between commits 3a4a3d8 and b10184b. The three area steps after it are
committed one by one.

| Step | `cam_clk` Fmax | `pix_clk` Fmax | TRELLIS_COMB | Worst `cam_clk` path of that run |
|---|---|---|---|---|
| first build (RTL of 3a4a3d8) | 141.48 MHz | 148.08 MHz | | slip multiplexer, idle run and break, training timer enable |
| slip output and break detection registered | 152.25 MHz | 159.01 MHz | | end of a tap's dwell fanning out into eight lanes' run bookkeeping |
| bookkeeping moved to its own state | 163.59 MHz | 152.18 MHz | | `run_length + 1 > best_length`, an adder ahead of the compare |
| compare written without the adder | 174.76 MHz | 154.73 MHz | | CRC loop, five LUT levels with the start-value multiplexer |
| CRC loop started from zero, start term added after the line, run compare registered | 171.17 MHz | 154.25 MHz | | CRC loop, still five levels |
| CRC feedback built from fixed groups of four bits (`keep`) | 180.12 MHz | 142.96 MHz | | streak counter into its synchronous reset |
| streak inputs registered | 163.64 MHz | 148.72 MHz | | CRC data term, six levels from the word register |
| data term in two register stages (b10184b) | 196.85 MHz | 155.91 MHz | 3,102 | deskew measurement, training only |
| word added into the CRC register ahead of the step (033330f) | 197.98 MHz | 161.81 MHz | 2,810 | |
| pass maps and one run tracker, deskew from a break history (1881bc1) | 194.25 MHz | 154.82 MHz | 2,365 | |
| shared sequencer distance, tap setting by equality (e42d4d4) | 193.09 MHz | 141.22 MHz | 2,347 | pass map shift enable, training only |

The CRC feedback has at most 17 terms per bit. abc shared subterms between
bits and reached five levels, so the loop is built as eight group sums of four
register bits per output bit, held apart by `keep`, and a tree over the
groups, three LUTs deep with the word. Of the 236 group sums only 108 differ
and 81 are single bits, so Yosys merges most of them. A 32-bit step of this
CRC maps `crc ^ word`, so the register holds the CRC with the next word
already added, and the loop needs no data term of its own. Starting from zero
removes the start value from the loop; every line has 769 words, so the
all-ones start adds a constant that is applied in the compare.

The tap sweep first kept a run tracker per lane. The pass bit of every lane
and tap now goes into a 128-bit map per lane, and after the sweep one tracker
scans the eight maps in turn, two cycles a tap, which adds 15 us to a training
and trades about 330 LUTs for about 820 flip-flops.

## I/O cells

`make -C tests/unit/camera_link io-check` synthesizes the whole `camera_link`
and places it with `tests/unit/camera_link/io_check.lpf`, which puts the
forwarded clock on N6 and the lanes on K6, K5, H6, L2, J4, K2, K1 and H2 in
bank 7 as LVDS with 100 ohm termination, and a 280 MHz FREQUENCY on the clock
pin. The 160 other ports have no pins, so this run uses
`--lpf-allow-unconstrained` and is not a release run. At commit 9813435, which
has the same link files as e42d4d4, nextpnr packed each DELAYF with its
IDDRX2F into one IOLOGIC and promoted the edge clock:

```
Info: IOLOGIC component gen_lane[0].u_delay connected to PIO Bel X0/Y38/PIOA
Info: Promoted 'cam_eclk' to bank 7 ECLK0.
Info:     Derived frequency constraint of 280.0 MHz for net cam_eclk
Info: 	             IOLOGIC:       8/    224     3%
Info: 	             CLKDIVF:       1/      4    25%
Info: 	           ECLKSYNCB:       1/     10    10%
Info: Max frequency for clock               '$glbnet$cam_clk': 191.68 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$pix_clk$TRELLIS_IO_IN': 144.22 MHz (PASS at 100.00 MHz)
Info: Max delay posedge $glbnet$cam_clk               -> posedge $glbnet$pix_clk$TRELLIS_IO_IN: 2.87 ns
Info: Max delay posedge $glbnet$pix_clk$TRELLIS_IO_IN -> posedge $glbnet$cam_clk              : 2.85 ns
```

## Not met or not checked

The unit still takes 2.3 times its LUT share, for the causes given under
"Where the LUTs go". At e42d4d4 it took 2.6 times.

No path on `cam_eclk` appears in the report, so the 280 MHz capture in the
IDDRX2F and the DELAYF setting are not timed by nextpnr. Hold was not
reported, and the unit was not placed with the other three cameras or the
rest of the design, where `cam_clk` routed at 128 to 133 MHz in the first
full run (`runs/pnr-r2-first-full.md`).

## Pass map in LUT RAM

During training the receiver recorded the pass bit of every lane at every
delay tap by shifting it into a 128-bit map a lane, 1,024 flip-flops in all,
and the scan shifted each lane's map out again, two cycles a tap. The map is
now a 128 by 8 LUT RAM, written at the tap being recorded with the eight lane
bits. The scan registers the word of its tap in the first of the two cycles
and takes the bit of the lane being scanned in the second, which gives the
same bit in the same cycle as the head of the old shift register. Every tap
is recorded once in a sweep before the scan starts, so no stale word is read.

The bench (`make -C tests/unit/camera_link run variants`, with its build folder
moved out of the shared one) passed 690, 710 and 686 checks. Its three logs
were compared with those of the same bench on the previous commit and differ
only in the simulator's wall time, with the same trained taps and the same
first lock at 169.6 us.

| Run | cam_clk Fmax (target 187 MHz) | pix_clk Fmax (target 133 MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|---|
| Shift-register map (e42d4d4) | 193.09 MHz | 141.22 MHz | 2,347 | 2,658 | 0 |
| LUT RAM map (804ec29) | 205.59 MHz | 149.01 MHz | 2,552 | 1,648 | 16 |

The 1,010 flip-flops saved in `link_core` cost 205 TRELLIS_COMB, the sixteen
TRELLIS_DPR16X4 and the read multiplexer of the map. The worst `cam_clk` path
is now the scan step, from `tap` through its compare into the reset of
`scan_phase`, with 2.00 ns of logic and 2.87 ns of routing.

```
Info: Max frequency for clock 'pix_clk': 149.01 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'cam_clk': 205.59 MHz (PASS at 187.02 MHz)
Info: 	          TRELLIS_FF:    1648/  83640     1%
Info: 	        TRELLIS_COMB:    2552/  83640     3%
Info: 	        TRELLIS_RAMW:      16/  10455     0%
```

The I/O cell run described above was not repeated at 804ec29. It was
repeated at edee134 (`make -C tests/unit/camera_link io-check`), with the same
packing of the eight DELAYF and IDDRX2F into IOLOGIC and the edge clock on
bank 7 ECLK0:

```
Info: Promoted 'cam_eclk' to bank 7 ECLK0.
Info: Max frequency for clock               '$glbnet$cam_clk': 217.72 MHz (PASS at 140.02 MHz)
Info: Max frequency for clock '$glbnet$pix_clk$TRELLIS_IO_IN': 144.20 MHz (PASS at 100.00 MHz)
```
