# Hold analysis of nextpnr-ecp5

`scripts/timing_summary.py` took a routed log without a "Hold/min time
violations" line as a run without hold violations. Every full run of the
design so far had no such line, so the hold verdict had never been seen to
fail. Four small designs in `tests/cases/hold/` were placed and routed on the
LFE5U-85F, speed 8, CABGA756 with nextpnr-ecp5 0.11.1, seed 1 and
`--timing-allow-fail`, from the files of commit 18f861e (logs under
`/tmp`, not kept). Each has a flop-to-flop path through one short net.

| Design | Capture clock against launch clock | Hold in silicon | nextpnr 0.11.1 |
|---|---|---|---|
| `single_clock` | same global clock | met | no line |
| `late_launch` | launch clock behind eight kept LUT4 | met by more than the chain delay | `1 Hold/min time violations` |
| `late_capture` | capture clock behind eight kept LUT4 | fails by at least 1.34 ns | no line |
| `pll_phase` | CLKOS 90 degrees (2.5 ns) behind CLKOP of one PLL | fails by about 1.9 ns | no line |

The violation that nextpnr reports is in the design that has none:

```
Info: 1 Hold/min time violations (showing 10 worst paths):
Warning: Hold/min time violation for path 'posedge late_clk[8]' -> 'posedge $glbnet$clk$TRELLIS_IO_IN':
Info: clk-to-clk -1.44 -1.44 Net  (5,3) -> (4,3)
Info:   clk-skew  0.43 -1.01 Net  (5,3) -> (4,3)
Info:   clk-to-q  0.33 -0.68 Source launch_TRELLIS_FF_Q.Q
Info:    routing  0.52 -0.16 Net launch (5,3) -> (4,3)
Info:       hold -0.23 -0.39 Source q_TRELLIS_FF_Q.M
```

and the design that fails is passed without a word, its chain delay counted
as if it delayed the data:

```
Info: Critical path report for cross-domain path 'posedge $glbnet$clk$TRELLIS_IO_IN' -> 'posedge late_clk[8]':
Info: clk-to-clk  1.44  1.44 Net  (5,3) -> (4,3)
Info:   clk-skew -0.51  0.93 Net  (5,3) -> (4,3)
Info:   clk-to-q  0.40  1.32 Source launch_TRELLIS_FF_Q.Q
Info:    routing  0.51  1.84 Net launch (5,3) -> (4,3)
```

With nextpnr's own figures the late-capture hold slack is 0.33 + 0.51 - 0.51
- 1.44 - 0.23 = -1.34 ns. The routing inside the chain and into its first LUT,
which nextpnr leaves out of the clock-to-clock delay, only makes it worse. The
PLL pair is 2.5 ns of phase against a 0.85 ns shortest data path and a 0.23 ns
hold time, before any difference between the two clock routes.

Cause. nextpnr-ecp5 0.11.1 checks hold with the shortest delays and the clock
routing to each flop, but only for a launch and a capture on one clock net and
for two clocks that it traces to one net through combinational cells. For the
second kind it adds the delay of those cells with the sign of a data delay, so
a late capture clock looks safe and a late launch clock looks like a
violation. Two outputs of one PLL, two PLLs, a pin clock and the pins
themselves are never checked for hold.

Fix. The summary still fails on a reported hold violation. It now also fails a
run in which a clock is derived through logic, and lists every pair of
unrelated clocks and every pin path as not analysed. Those fail the run
unless `--hold-unchecked-crossings` or `--hold-unchecked-pins` accepts them,
and `make seeds` passes both, because the crossings of this design are
synchronized and bounded by `scripts/check_cdc.py` and the pins are covered by
the interface budgets. The design has no clock derived through logic.
`tests/test_hold_check.py` places and routes the four designs in about ten
seconds and checks each verdict.

| Design | Summary at 62b4139 | Summary at 18f861e, both flags |
|---|---|---|
| `single_clock` | pass | pass |
| `late_launch` | fail, `1 hold violations` | fail, `1 hold violations`, the derived clock and its -694.44 MHz pair Fmax |
| `late_capture` | pass | fail, derived clock |
| `pll_phase` | pass | pass, `early_clk -> late_clk` listed as unchecked (fails without the flag) |

Not checked. Hold within one clock net was never seen to fail: no same-clock
design with enough clock skew was built, so that part of nextpnr's analysis
rests on its source and on the zero count of the full runs. The PLL case
passes the summary once the crossings are accepted, so a phase-related pair of
PLL outputs must not be added to the design without its own hold budget.
The hold time of 0.23 ns is the figure that nextpnr prints for the
TRELLIS_FF data input.
