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

## mdio_phy and the reset copies

`mdio_phy` failed from the commit that gave every unit its own reset copy
(`reset_copy` in `rmc_top`) until 3425fe8. Every unit boundary, frame and MDIO
frame matched, and only the report of the host's PHY reset pulse was off:

```
tb: report phy_reset_n low_at_us=0.308 low_for_us=10002.272 held=0
DIFF reports: phy_reset_n low_for_us 10002.3, expected 10000 to 10001
```

The pulse compared was not the host's. The testbench numbers the low pulses of
`phy_reset_n` from time 0, and the model expects the power-up pulse as line 0
and the pulse written to block 0, 0x022 as line 1. A 20 us run of the
testbench on de9462c shows an extra pulse from time 0 that ends with a rise
of one `sys_clk` cycle, so the power-up pulse became line 1:

```
tb: report phy_reset_n low_at_us=0.000 low_for_us=0.300 held=0
```

The same run of 29ce67f has no such line. `eth_mdio` drives the pin from a
flop, `!(rst || reset_start || pulse)`, and since the copies its `rst` comes
from a plain flop behind the supervisor's synchronizer. That copy started at 0
(in Verilator, and at wake-up in the device, where a flop without an initial
value comes up 0) while the synchronizer's async-set flops start asserted. At
the first `sys_clk` edge, before either PLL had locked, the MDIO master saw no
reset and released the PHY for one cycle. The interface rule is that
`phy_reset_n` is low while `sys_clk` is in reset, so the RTL was wrong and the
model right.

Every reset copy now has an initial value of 1 (Yosys gives its flops
`REGSET=SET` instead of `RESET`). Release is unchanged, so only the first edges
after wake-up behave differently, and there the units now see the reset that
they saw before the copies.

| | de9462c | 3425fe8 |
|---|---|---|
| `phy_reset_n` pulses before the host's | 2 (0.300 us, then 10,002.272 us) | 1 (10,002.580 us from time 0) |
| host pulse, report line 1 | not compared | 10,000.008 us |
| `mdio_phy` | failed | passed, 28 equal, 0 different |

`RMC_LONG=1 python -m pytest -q tests/test_top.py -k mdio_phy` passed in
1,243.76 s at 3425fe8 and in 1,176.53 s at db682bb, with the report lines
above in both.

The power-up pulse ends 1,250,002 `sys_clk` cycles after the supervisor
releases `sys_clk` (two of them in the copy and the pin flop), which the model's
window of 10,000 to 10,001 us takes. `tests/unit/resets/run.sh` now also runs
`tb_phy_reset`, the supervisor, the `sys_clk` copies and `eth_regs` with clocks
that start before lock:

```
10002572000 ok   phy_reset_n rises with sys_clk out of reset (rise 0)
10002580000 ok   power-up: phy_reset_n rises 1250002 sys_clk cycles after the release
20011292000 ok   register reset: phy_reset_n rises 1250002 sys_clk cycles after the release
PASS
```

Built with the copy's initial value removed, the same bench fails at the first
edge (`300000 FAIL phy_reset_n rises with sys_clk out of reset (rise 0)`).

The PHY model of the testbench now counts a low pulse under 10 ms as an error
(db682bb), so a release like this one is named at once. On the RTL of de9462c
with that model a 20 us run gives
`tb: error: mdio: phy_reset_n low for 0.300 us, below 10000.000 us at 0.300 us`.
The model bench case `mdio_reset_short` must fail it, and
`tests/test_tbmodels.py` passed (53 cases).

The short top-level cases were run with the fix,
`python -m pytest -q --dist loadgroup -n 4 tests/test_top.py`. At db682bb they
gave `39 passed, 4 skipped, 1 xpassed in 1631.16s`, the skips being the long
cases and the unexpected pass `r2_3_loss_flag`. The same run at 3425fe8 had
one failure, `smoke_slow`, whose model run could not be started
(`OSError: [Errno 14] Bad address` from the Python executable), so that case
never reached the testbench there. The whole design was not synthesized or
placed with the change. Its one effect on the netlist is the set value of the
copy flops.
