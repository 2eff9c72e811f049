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
at line 62.

| Line | Access | Model | RTL |
|---|---|---|---|
| 200 | capture status of camera 2 | slot 0 ready (state 2), window 0 | slot 0 being read (state 3), window 0 |
| 264 | capture status of camera 2 | slot 0 ready with window 0x21, the slot reused | slot 0 still being read with window 0, the new windows in other slots |
| 275 | chunk 1 of window 0, slot 0 | answered gone (status 1) | answered with the data of window 0 (status 0) |

The RTL kept the slot in the being-read state for at least 101 ms after the
request (line 264), where the model had already returned it to ready by line
200, 69 ms after the request. The read time-out of the RTL and of the model
therefore disagree, and the case fails. The cause was not looked for further:
the specification's 100 to 125 ms window, the model's start of the time-out
and the state after a one-chunk read are the places to compare.
