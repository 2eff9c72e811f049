# Labeler out of context at 100 MHz after the freeing mend

The run is `tests/unit/labeler/ooc.sh` (whole-unit synthesis with
`-nowidelut -cmp2softlogic`, nextpnr-ecp5 out of context, static placer,
100 MHz, seeds 1 to 3). The labeler's files of release 1.1 (e119530) gave
98.33, 101.18 and 99.58 MHz; with the freeing and line store of 6f384c7 the
run gave 98.45, 97.00 and 98.77 MHz, reproduced on 6393cc4 before the change.

On seed 1 the joiner's fetch choice was critical:
the ring occupancy was formed as `cache_count + inflight` per plane, compared
with four, the plane chosen by priority, and the chosen plane's pointer then
went through a shared 9-bit incrementer into `fetch_pointer`. On seeds 2 and 3
the survivor test of a merge was critical. Synthesis turned the hold and clear
of `comp_age` and `comp_young` into a clock enable and a set/reset, so the
25-bit age-and-label compare reached the registers through four or five more
LUT levels and the LSR pin (0.29 ns setup).

The joiner now keeps the occupancy as its own 3-bit count, whose top bit is the
full flag, grants the fetch one-hot, and steps each plane's pointer from its
own register. The age register is written through its data input in and-or
form, with the survivor test in the last level. The survivor test compares the
age with each candidate and the labels side by side (older, as old, lower
label) instead of one 25-bit compare per candidate. `equal_comp` drops the
survivor compare, because `comp_label` takes the survivor with every merge.
Each later run moved the critical path to the joiner's decision: its ring
addresses are now formed for both values of the take and the pop and chosen in
and-or form, and the defer branch reads a registered `next_apart` test instead
of combining `next_same` with `chain_here` and `emitted`. Every shortened term
is checked against the term it replaces in the bench's simulation checks
(occupancy, fetch grant, `equal_comp`, survivor test, age result).

| Run | Seed 1 | Seed 2 | Seed 3 | LUT4 | TRELLIS_FF | TRELLIS_DPR16X4 |
|---|---|---|---|---|---|---|
| 6393cc4 | 98.45 | 97.00 | 98.77 | 4,291 | 3,921 | 195 |
| f2eb2a6 | 106.15 | 109.22 | 109.91 | 4,316 | 3,937 | 195 |

CCU2C went from 532 to 544, DP16KD (21) and MULT18X18D (2) are unchanged. Runs
in between that failed: the fetch and age changes alone gave 101.84, 96.41 and
98.50 MHz (survivor test and snoop matches); with the addresses chosen by array
index, synthesis folded the copies' offset adds back behind the select (93.89,
92.88, 101.65); with the and-or select, the survivor test into the merge table
data was left (97.75, 100.66, 104.62); with the side-by-side compares, the
decision loop through `defer` was left (102.80, 109.03, 104.34).

Before, seeds 1 and 2:

```
Info:   clk-to-q  0.40  0.40 Source u_join.inflight[4]_TRELLIS_FF_Q.Q
Info:      setup  0.00  10.16 Source u_join.fetch_pointer[1]_TRELLIS_FF_Q_7.M
Info:   clk-to-q  0.40  0.40 Source comp_label_TRELLIS_FF_Q_8.Q
Info:      setup  0.29  10.31 Source comp_young_TRELLIS_FF_Q.LSR
```

After, seeds 1 and 2:

```
Info:   clk-to-q  0.40  0.40 Source waiting_head_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  9.42 Source waiting_label[1]_TRELLIS_FF_Q_5.DI
Info:   clk-to-q  0.40  0.40 Source u_join.other_address[0]_TRELLIS_FF_Q_4.Q
Info:      setup  0.00  9.16 Source u_join.tests_TRELLIS_FF_Q.DI
```

The labeler bench (`make -C tests/unit/labeler test`) ends with
`40 passed, 0 failed`, and the three planted faults are caught. The bench
was also run on a build of the 6393cc4 RTL: every case takes the same total
cycles and the same longest line before and after (`completion_rate`,
`speck_labels_51` and `speck_labels_52` at 480 cycles). `make lint` at the top
level and the unit lint pass. The figures above come from `ooc.sh` on the
labeler of f2eb2a6.
`ooc.sh` was run on seeds 1 to 3 only. The top-level testbench, the full
synthesis and place and route of `rmc_top`, and `make seeds` were not run.
