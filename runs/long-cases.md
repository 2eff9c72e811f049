# Long top-level cases after the first-line rule

`dr8_origin_step` and `r2_1_stripe_truncation` had last been run before the
model learned that the receiver drops the first line after training, when both
differed from the RTL by that one line. They were run again at commit 29832cf,
two at a time:

```
RMC_LONG=1 RMC_JOBS=2 python -m pytest -q tests/test_top.py -k "dr8_origin_step or r2_1_stripe_truncation"
2 passed, 29 deselected in 990.55s (0:16:30)
```

| Case | Simulated | Wall time | Lines per camera compared | Result frames per camera |
|---|---|---|---|---|
| `dr8_origin_step` | 29 ms | 906 s | 4,297 | 33 |
| `r2_1_stripe_truncation` | 30 ms | 910 s | 4,397 | 22 |

Every unit boundary and every frame kind matched (`25 equal, 0 different or
unreadable` in both comparisons). The model outputs of both cases are the same
with the later model of capture and relock, apart from three new empty files,
so the result stands for it.

## cap_read_timeout to its end

`cap_read_timeout` (280 lines at 2,000 lines/s, 140 ms) had been stopped by the
1,800 s simulation limit of `tests/test_top.py`. It was run outside pytest at
commit 3718888 (RTL of 62b4139) with the testbench built for the rate runs (45f3e6b), the limit
that `run_case` computes (286,200 us) and no wall-clock limit:

```
tb: done at 140341.170 us
- Verilator: $finish at 140ms; walltime 4619.507 s; speed 30.427 us/s
DIFF tx capture chunk: unit 1 (got line 25, expect line 9)
DIFF tx register response: unit 6 (got line 24, expect line 8)
  byte 115 got 03 want 02
26 equal, 2 different or unreadable
```

The simulation ended without an error in 77 minutes. Every unit boundary of
the four cameras (277 lines each) and every result frame equalled the model,
but the slot that the case reads behaves differently. Camera 2 writes 4-line
windows every 8 lines, and the host asks for one chunk of window 0 in slot 0
at line 62 (model time 31.23 ms). The register responses carry sequence numbers
5, 6 and 7 for the status reads at lines 200, 264 and 276. The comparison
names the first differing unit of a frame kind only, unit 6 (the read at line
264), and the read at line 276 differs as well.

| Line | Access | Model | RTL |
|---|---|---|---|
| 200 | capture status of camera 2 | slot 0 being read (0x00030000), window 0 | the same |
| 264 | capture status of camera 2 | slot 0 ready (0x00020000), window 0 | slot 0 being read (0x00030000), window 0 |
| 275 | chunk 1 of window 0, slot 0 | answered gone (status 1) | answered with the data of window 0 (status 0) |
| 276 | capture status of camera 2 | slot 0 ready with window 0x21, the slot reused | slot 0 still being read with window 0, the new windows in other slots |

The model returned the slot to ready exactly 100 ms after the request (131.23
ms, line 262), while the RTL still held it 107.0 ms after the request (line
276). The cause is taken up in the next section.

## cap_read_timeout with the time-out window

The model and the RTL count the time-out from the same point, the last chunk
request taken on the slot, and on the same time base (trigger times from the
encoder start, the host frames placed 0.45 line after their trigger). The
capture slot manager stamps a slot with its 25 ms tick number at the take
(`TICK_CYCLES` 3,125,000 at 125 MHz) and its sweep after each tick returns the
slot to ready when five ticks have passed (`TIMEOUT_TICKS`). That is more than
100 ms and at most 125 ms after the take, plus a sweep of a few hundred
nanoseconds, depending on the phase of the tick, which is what the
specification asks for. The model instead fixed the time-out at exactly 100 ms
and refused only accesses within 20 us of it. The old case placed its status
reads and its second chunk request 101.0 to 107.0 ms after the request, inside the
window where either state is correct, so the RTL of 62b4139 was not wrong and
the model's prediction was not one that the specification allows.

The model now keeps a slot being read until 125 ms after the last take and
returns it to ready then. It refuses a block 6 access or chunk request of the
camera from 20 us before the 100 ms to 20 us after the 125 ms, and a window
start in that time that would take the slot had it timed out (no free slot and
the slot holding the oldest window of those ready or timing out). The old
timing of the case is now refused (`tests/test_model_capture.py`,
`test_read_timeout_case_is_refused_with_its_old_timing`). The model outputs of
the other capture cases and of the two rate cases are unchanged.

The case was retimed so that it tests what it describes. Camera 2 writes 4-line
windows every 33 lines, so windows 1 to 7 go to free slots while slot 0 is
read, and window 8, the first that needs a used slot, starts at line 267
(133.5 ms), after the latest time-out.

| Trigger | Access | Model time | Since the request | Expected |
|---|---|---|---|---|
| 10 | chunk 0 of window 0, slot 0 | 5.23 ms | | data |
| 200 | capture status of camera 2 | 100.2 ms | 95.0 ms | slot 0 being read, window 0 (0x00030000) |
| 272 | capture status of camera 2 | 136.2 ms | 131.0 ms | slot 0 ready with window 8 (0x00020008) |
| 274 | chunk 1 of window 0, slot 0 | 137.2 ms | 132.0 ms | gone (status 1) |
| 276 | capture status of camera 2 | 138.2 ms | 133.0 ms | slot 0 ready with window 8 |

The retimed case was run to its end at commit ae2e7a3, whose RTL is that of
329d0b9 (the RTL of 7f419cf with capture's `used_plus` check armed at the first
reset), with the testbench built by pytest and a wall-clock limit of 7,200 s:

```
RMC_LONG=1 RMC_CASE_LIMIT_S=7200 RMC_JOBS=1 python -m pytest -q tests/test_top.py -k cap_read_timeout
tb: done at 140341.210 us
- Verilator: $finish at 140ms; walltime 4926.884 s; speed 28.503 us/s
tx capture chunk: 2 frames equal
tx register response: 8 frames equal
28 equal, 0 different or unreadable
1 passed, 45 deselected in 4970.28s (1:22:50)
```

| Run | Lines compared per camera | Register responses | Chunks | Result |
|---|---|---|---|---|
| 62b4139 RTL, old case and model | 277 | 6 of 8 equal | 1 of 2 equal | fails at lines 264, 275 and 276 |
| 329d0b9 RTL, retimed case and model | 277 | 8 of 8 equal | 2 of 2 equal | passes |

The slot was being read 95 ms after the request and ready with window 8 after
the time-out, and the chunk of window 0 was answered gone. The first attempt of
this run, with the testbench built from the RTL of 7f419cf, stopped at 300 ns on
capture's `used_plus` check, which fired before the first reset. The exact point
of the RTL's time-out within the 100 to 125 ms was not measured, because the
case reads no status inside that window.
