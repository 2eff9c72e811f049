# Capture out of context after the take_done copy

The run is `tests/unit/capture/ooc.sh 1 2 3 4`, which synthesizes
`capture_top` with `sdram_ctrl` inside once and places and routes it out of
context on each seed with the static placer, sys_clk constrained at 167 MHz and
pix_clk at 133 MHz. The kept `take_seen` copy of 10b4f91, which the full-device layout
needs, left the unit at 162.31 and 152.77 MHz on seeds 1 and 3 (8f54e88).

On seed 1 (8f54e88) the worst path left channel 1's `reset_due`, crossed 1.11 ns
of routing to the FIFO's `rd_accept`, and went through four LUT levels into
`rd_ready`. The register also feeds the writer's registered view and the
channel's own `record_ready`, so the placer left it between them. Synthesis
had put the read enable ahead of the pointer compare. On seed 3 (8f54e88)
the reader's `last_chunk` went through the shared last-chunk carry chain, the
`next_fetch > last_chunk` test and the `last_chunk + 1` select into
`gone_number`, 1.49 ns of logic and 5.06 ns of routing.

Three changes were made. The channel keeps its own copy of `reset_due`
(`reset_due_read`, kept) for the FIFO read enable, and the FIFO forms both
outcomes of the read compare before the read picks one. The reader drops the
`gone_number` register, because a gone chunk is sent only after the last fetch
has stepped `next_fetch`, or when nothing was fetched, so `next_fetch` then
already holds the number that the plan computed. The channel forms
`record_ready` for both values of the writer's `record_done` (kept wires) and
lets `record_done` pick last, after an intermediate run moved seed 1's worst
path to `record_done` crossing 1.75 ns into five LUT levels of the channel's
`record_ready`. The `reset_due` copy and the gone chunk number have simulation
checks, armed by the first reset. The copy is compared with `reset_due`, and
the number sent with the one that the old rule computes from the take and the
plan.

```
8f54e88 seed 1: Max frequency for clock 'sys_clk': 162.31 MHz (FAIL at 167.00 MHz)
8f54e88 seed 1: Info: 1.43 ns logic, 4.73 ns routing
8f54e88 seed 3: Max frequency for clock 'sys_clk': 152.77 MHz (FAIL at 167.00 MHz)
8f54e88 seed 3: Info: 1.49 ns logic, 5.06 ns routing
815b8e2 seed 1: Max frequency for clock 'sys_clk': 173.82 MHz (PASS at 167.00 MHz)
815b8e2 seed 3: Max frequency for clock 'sys_clk': 173.31 MHz (PASS at 167.00 MHz)
```

| Run | sys_clk seed 1 | seed 2 | seed 3 | seed 4 | pix_clk seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|---|
| 8f54e88 | 162.31 | 172.68 | 152.77 | 179.24 | 146.82 | 158.18 | 156.03 | 161.06 |
| `reset_due` copy, FIFO compare, gone number (not committed) | 164.47 | 171.44 | 164.26 | 167.64 | 159.44 | 150.67 | 160.26 | 157.58 |
| the same with `record_ready` split (not committed) | 170.77 | 177.46 | 170.74 | 172.38 | 157.55 | 154.61 | 163.99 | 162.44 |
| 815b8e2 | 173.82 | 168.92 | 173.31 | 177.87 | 158.88 | 159.54 | 161.50 | 154.08 |

The last uncommitted row differs from 815b8e2 only in that the gone chunk
number is not yet a named wire. Its netlist still differs (4,413 against 4,361
LUT4), and so do the placements, which shows how far these figures move
between runs. Synthesis of 815b8e2 has 4,361 LUT4 against 4,309 on 8f54e88,
452 PFUMX against 421, 5,773 TRELLIS_FF against 5,789 and 779 CCU2C against
785. On 815b8e2 the worst sys_clk paths of seeds 1 and 3 run from a FIFO block
RAM output (4.26 ns clock to output) into the channel's next entry, on seed 2
from the writer's `words_left` into `pop_held`, and on seed 4 from the slot
manager's `release_rd` into the clock enable of `op_window`.

The capture benches (`python -m pytest -q -n 2 tests -k capture`, 68 passed),
`make lint` and the top-level cases smoke_basic, cap_readback,
cap_request_queue and cap_slot_reused passed on 815b8e2. With `reset_due_read`
held at zero the capture bench under Icarus still passed its 240 checks, but
the copy check failed 332 times, so `run.sh` fails. With the gone chunk number
planted one high the number check failed 4 times and the bench 3 of its 240
checks.

The runs of the change were made on a branch commit (2dcf418) whose capture
RTL is that of 815b8e2 on main, so the figures stand for 815b8e2.

Not checked here: the full-device layout of 815b8e2, which must show whether
the copies are placed beside their own logic there too, and seeds beyond 4.
The planted faults were run on a copy of the RTL, under Icarus only.
