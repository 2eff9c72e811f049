# Clock crossings of the last full runs against the clock plan

`scripts/check_cdc.py` of commit d6a116e, which now also fails a crossing
that the clock plan does not list and a planned crossing that the routed
report lacks, was run on the logs of runs `t1` and `t2` (netlist of 5f0118e,
seeds 1 and 2, `runs/pnr-r9-full.md`). Both passed: the report has exactly
the 22 pairs of `doc/clocks.rst`, and every timed pair is within the shorter
of its two periods.

```
cdc: sys_clk -> pix_clk: 5.76 ns, bound 8.00 ns, ok
cdc: sys_clk -> obj_clk: 5.50 ns, bound 8.00 ns, ok
cdc: cam_clk[2] -> pix_clk: 2.66 ns, bound 7.14 ns, ok
cdc: pins -> pix_clk: 8.58 ns, not bounded (pin or reset)
```

Longest routed path of each pair, ns:

| Source | Destination | Bound | `t1` | `t2` |
|---|---|---|---|---|
| cam_clk[0] | pix_clk | 7.14 | 2.07 | 1.82 |
| cam_clk[1] | pix_clk | 7.14 | 1.73 | 1.84 |
| cam_clk[2] | pix_clk | 7.14 | 2.66 | 2.40 |
| cam_clk[3] | pix_clk | 7.14 | 1.62 | 2.59 |
| pix_clk | cam_clk[0] | 7.14 | 1.81 | 1.77 |
| pix_clk | cam_clk[1] | 7.14 | 2.07 | 2.07 |
| pix_clk | cam_clk[2] | 7.14 | 1.77 | 1.77 |
| pix_clk | cam_clk[3] | 7.14 | 2.02 | 2.03 |
| pix_clk | obj_clk | 10.00 | 1.87 | 1.85 |
| obj_clk | pix_clk | 10.00 | 1.63 | 2.65 |
| pix_clk | sys_clk | 8.00 | 1.91 | 2.29 |
| sys_clk | pix_clk | 8.00 | 5.76 | 6.57 |
| obj_clk | sys_clk | 8.00 | 1.98 | 2.44 |
| sys_clk | obj_clk | 8.00 | 5.50 | 5.55 |
| eth_rx_clk | sys_clk | 8.00 | 1.15 | 1.18 |
| sys_clk | eth_rx_clk | 8.00 | 1.47 | 1.65 |
| pins | pix_clk | none | 8.58 | 7.39 |
| pins | obj_clk | none | 7.26 | 5.97 |
| pins | sys_clk | none | 6.84 | 7.29 |
| pins | eth_rx_clk | none | 7.14 | 7.55 |
| pix_clk | pins | none | 9.90 | 9.19 |
| sys_clk | pins | none | 6.03 | 6.49 |

The figure of a pair is nextpnr's longest path between the two clocks, so it
covers every crossing of the pair at once and says nothing of which signal it
is. On `t1` the longest two, from sys_clk, start at a register bridge's held
address (`u_eth.u_pix_bridge.held_addr`, `u_eth.u_obj_bridge.held_addr`) and
run through the fanout's port decode into its request logic, eight and six
LUT levels:

```
Info:   clk-to-q  0.40  0.40 Source u_eth.u_obj_bridge.held_addr_TRELLIS_FF_Q_23.Q
Info:                          Sink gen_obj_slice[2].u_slice.up_req_TRELLIS_FF_Q.LSR
Info:      setup  0.29  5.50 Source gen_obj_slice[2].u_slice.up_req_TRELLIS_FF_Q.LSR
Info: 1.94 ns logic, 3.56 ns routing
```

The address is written in the same sys_clk cycle as the request level and
held until after the acknowledge, and the request reaches the decode only
through two flops of the destination clock, so the decode has at least one
whole destination period to settle. Pin paths are not bounded here, and no pair is checked for hold
(`runs/hold-check.md`).
