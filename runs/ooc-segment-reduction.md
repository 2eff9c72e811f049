# Segmentation reduced with its outputs unchanged

With the spot plane the whole design packs into 85% of the logic cells and
does not place and route in practical time. Segmentation with its run FIFO
took about 1,800 LUT-equivalents a camera, against 1,200 in the requirements'
table. Five changes to `rtl/segment.sv` (commits 67c5217 to b04cb24) take 200
LUT-equivalents and 184 packed logic cells a camera out of segmentation and
its run FIFO out of context, and 203 LUT-equivalents a camera in the whole
design. In the lockstep simulations of Checks, every record, drop, flag and
register answer leaves on the same cycle as before. The run FIFO
(`rtl/async_fifo.sv`) is not changed, and no EBR is added.

## Where the cells went

The netlist of `segment` alone at 6fffe95 was grouped by the register that
each LUT4 and CCU2C feeds, with the cells of a cone shared out among the
registers they reach (a script in the build folder, not in the repository).
The largest groups, in LUT-equivalents:

| Group | LUT-eq | What it is |
|---|---|---|
| `e_run`, `run_moment`, `run_sum` | 439 | the five run formers, most of their 209 LUT4 a layer of full adders ahead of the double sum's carry chain |
| `rec_data` | 244 | OR of the five skid outputs, S correction, record multiplexer |
| `a_on`, `a_weight`, `h_sum`, `h_step` | 280 | thresholds and pair sums |
| `reg_rdata` | 106 | register read multiplexer |
| `pending`, `read_addr` and the pick | 130 | skid limits, round robin and the shared read address |
| `skid_out` | 66 | bank multiplexer of the plane-4 LUT RAM |

In the whole design (`make synth`, the flow of this branch without
`-cmp2softlogic`, and `scripts/unit_table.py` on its netlist) segmentation
with its run FIFO went from 7,162 LUT-equivalents for the four cameras at
6fffe95 to 6,350 at b04cb24, about 1,790 to 1,588 a camera, and the design
from 68,812 to 67,963:

| Commit | LUT4 | CCU2C | FF | LUT RAM | EBR | LUT-equivalent | A camera |
|---|---|---|---|---|---|---|---|
| 6fffe95 | 3,762 | 1,324 | 6,909 | 188 | 40 | 7,162 | 1,790 |
| b04cb24 | 2,550 | 1,524 | 6,644 | 188 | 40 | 6,350 | 1,588 |

The export of 6fffe95 has no Git history, so its build was given
`BUILD_ID=6fffe95e` on the `make` line. The identifier is only a constant of
`rmc_top`. Neither design was placed and routed.

## Changes

| Step (commit) | LUT4 | CCU2C | LUT RAM | FF | EBR | LUT-eq | TRELLIS_COMB | pix_clk seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|---|---|---|
| before (6fffe95) | 988 | 317 | 47 | 1,700 | 10 | 1,810 | 2,098 | 163.27 | 157.68 | 157.08 |
| read address from the free pointer (67c5217) | 970 | 317 | 47 | 1,695 | 10 | 1,792 | 2,080 | 153.07 | 156.91 | 154.97 |
| pair step as a sum of its own (a8ebf33) | 764 | 362 | 47 | 1,695 | 10 | 1,676 | 1,984 | 158.63 | 156.62 | 147.97 |
| register port decode (6cb9b08) | 735 | 356 | 47 | 1,695 | 10 | 1,635 | 1,939 | 155.96 | 150.58 | 157.90 |
| line records ORed in (09eb9c7) | 710 | 356 | 47 | 1,695 | 10 | 1,610 | 1,914 | 161.34 | 161.32 | 162.71 |
| plane-4 LUT RAM read late (b04cb24) | 710 | 356 | 47 | 1,636 | 10 | 1,610 | 1,914 | 169.64 | 160.93 | 157.73 |

The table is `segment_fifo` (segmentation with its run FIFO, one camera).
Fmax is in MHz against 133 MHz, and every run passed. `segment` alone went
from 959 LUT4, 302 CCU2C, 47 LUT RAM and 1,581 flip-flops (1,751 LUT-eq,
2,027 TRELLIS_COMB, 156.67, 163.29 and 158.38 MHz) to 664 LUT4, 341 CCU2C,
47 LUT RAM and 1,517 flip-flops (1,534 LUT-eq, 1,826 TRELLIS_COMB, 164.31,
167.95 and 163.88 MHz). LUT-equivalents count a CCU2C as two and a LUT RAM as
four. TRELLIS_COMB is nextpnr's packed count, which includes the feed-in cells
of every carry chain.

- Read address. The serializer chose the read pointer of the picked plane
  into a shared 5-bit address. In the cycle after a pick the free pointer of
  that plane holds exactly the read pointer before the pick, so each skid
  buffer is now read at its own free pointer. A plane that is not picked
  still reads zero through its output reset.
- Double sum. Yosys merged `S + 2A + step` into one three-operand sum and
  built it as a row of full adders in LUTs (about 40 LUT4 a plane) ahead of
  one 27-bit chain. The pair step `2A + step` is now a separate signal with
  `(* keep *)`, which leaves two carry chains: 45 more CCU2C and 206 fewer
  LUT4. Without the attribute the two sums are merged again (tried: the
  CCU2C count stayed at 302).
- Register port. The address ranges were decoded by a 12-bit subtraction and
  the read data was cleared through a chain of 32-bit multiplexers. The
  ranges are now compares of address bits, and the read data register is
  cleared by its reset in every cycle without a read, as before.
- Line records. A start or end of line record is only written with
  `x_valid` clear, and then every skid output, so the whole run field, is
  zero. The line record fields are ORed into the run fields instead of being
  chosen against them, and only the plane field is cleared. A simulation
  check reports a line record written while any skid output is not zero.
- Plane-4 LUT RAM. Its read data went through a 65-bit output register and
  then into the register that holds the EBR outputs. The LUT RAM is now read
  a cycle later from a registered copy of its address, straight into that
  register. The entry can be freed in that cycle at the earliest and is then
  rewritten at the clock edge that ends it, so the read still gets the run.
  This takes 59 flip-flops out and leaves the LUTs as they were.

Two further changes were tried and dropped. Taking a run's start with a
clock enable as its first pair enters the held stage saved at most 12 LUT4
and added 45 flip-flops, because the start then no longer shares its
register with `e_run`. Clearing the run sums through an explicit reset term
changed nothing, since Yosys already did so.

The worst `pix_clk` path with the run FIFO at 6fffe95 ran from `skid_held`
through the skid merge and the S correction to `rec_data` on all three seeds.
At b04cb24 it runs from the FIFO's `wr_free` through its own subtraction on
seeds 1 and 2, and on seed 3 along the same `skid_held` path:

```
Info:   clk-to-q  0.40  0.40 Source u_segment.skid_held_TRELLIS_FF_Q_298.Q
Info:      setup  0.00  6.34 Source u_segment.rec_data_TRELLIS_FF_Q_14.DI
Info: 2.15 ns logic, 4.18 ns routing
Info: Max frequency for clock 'pix_clk': 157.73 MHz (PASS at 133.00 MHz)
```

## Commands

Each commit was exported with `git archive` and synthesized once with the
commands of `tests/unit/pixel/ooc.sh`, `read_slang` and `synth_ecp5
-nowidelut` of `segment` (`rtl/segment.sv`) and of `segment_fifo`
(`rtl/cdc_sync.sv rtl/async_fifo.sv rtl/segment.sv
tests/unit/pixel/segment_fifo.sv`). Seeds 1, 2 and 3 were placed and routed
side by side from that netlist with `nextpnr-ecp5 --85k --package CABGA756
--speed 8 --out-of-context --placer static --freq 133`. The figures above
are from these netlists. A second synthesis as in `flow/synth.ys` (the carry
map of `flow/carry_map.v`) with `-cmp2softlogic` gave for `segment_fifo`
1,834 LUT-equivalents before (984 LUT4, 331 CCU2C) and 1,666 after (716
LUT4, 381 CCU2C).

## Checks

- The pixel unit bench, `sh tests/unit/pixel/run.sh`, passed at every step,
  with 20 and 211 segment checks passed, its planted run moment, plane change
  flag and free count fall caught, and lint of the unit by all three tools.
- `python3 -m pytest -q tests/test_planted.py -k P4` passed at b04cb24 (1
  passed in 417 s): the planted fault in the full test still makes the bench
  fail. The line of that fault was not changed.
- A lockstep bench built in the build folder (not in the repository) ran the
  6fffe95 segment beside the changed one on the same inputs and compared
  `rec_valid`, `rec_data` with `rec_valid`, `reg_ack`, `reg_error` and
  `reg_rdata` in every cycle. It ran the unit bench's stimulus for seeds 1 to
  3 of `gen_segment.py` and six random streams of 150 lines each (random
  plane patterns from empty to alternate pixels, stalled and slow readers,
  pairs with gaps, lines cut by a reset, threshold writes and reads of all of
  0x800 to 0x81F and of other addresses). At b04cb24 no cycle differed in
  26,097 cycles of each unit stream and 105,696 to 115,163 of each random
  one, and `rec_data` was also equal in every cycle without `rec_valid`. The
  same bench reported 5,246 differing cycles when the skid buffers were read
  at their read pointers instead.
- The line-record check was seen to fail once: with `ser_idle` taken out of
  the end-of-line test (not committed), the unit bench reported "line record
  written over a run" 16 times.
- Top-level cases at b04cb24, `python3 -m pytest -q tests/test_top.py -k
  "dr5_run_overflow or smoke_basic or spot_pix_reset or spot_tracked or
  up4_red_overprint or dr3_reset_access or r2_1_stripe_specks or
  dropped_runs"` with `RMC_JOBS=3`: 8 passed in 288 s. The run records of
  every camera matched the model (for example 327 and 326 units in
  `smoke_basic`, 197 in `spot_tracked`). `dr5_run_overflow` leaves its lines
  with dropped runs out of the record comparison.
- `make lint` passed at b04cb24.

Not checked: hold time, the unit placed with the rest of a camera, place and
route of the whole design, the other top-level cases, the long cases, the
four-state run and the netlist smoke test. The equality of outputs rests on
simulation of the streams above, not on a proof.
