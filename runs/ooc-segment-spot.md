# Out-of-context timing of segment with the spot plane

Segmentation now carries five planes: a fifth threshold at 0x804, a fifth run
former, a five-way round robin into the run FIFO and a 32-run skid buffer for
plane 4 in LUT RAM (commit 11a08cd). The release 1.0 unit (commit 978c566) was
built beside it in the same way. Each commit was exported with `git archive`
and synthesized once with the commands of `tests/unit/pixel/ooc.sh`
(`read_slang` and `synth_ecp5 -nowidelut`), for `segment` alone and for
`segment_fifo` (segment with its run FIFO). Seeds 1, 2 and 3 were then placed
and routed side by side from that netlist with `nextpnr-ecp5 --85k --package
CABGA756 --speed 8 --out-of-context --placer static --freq 133`. The ports are
unconstrained, as in the earlier segment runs.

## Timing

Every run met pix_clk at 133 MHz. The lowest figure went from 153.40 to
156.67 MHz for `segment` alone and from 158.88 to 157.08 MHz with the run
FIFO, which is within the spread between seeds.

| Unit, seed | pix_clk 978c566 | pix_clk 11a08cd | Worst path at 11a08cd |
|---|---|---|---|
| segment, 1 | 160.69 MHz | 156.67 MHz | `queue_head` through the end queue to `ser_state` |
| segment, 2 | 167.14 MHz | 163.29 MHz | `skid_held` through the skid merge and the S correction to `rec_data` |
| segment, 3 | 153.40 MHz | 158.38 MHz | `queue_head` through the end queue to `ser_state` |
| segment with run FIFO, 1 | 166.61 MHz | 163.27 MHz | `skid_held` to `rec_data` |
| segment with run FIFO, 2 | 158.88 MHz | 157.68 MHz | `skid_held` to `rec_data` |
| segment with run FIFO, 3 | 158.98 MHz | 157.08 MHz | `skid_held` to `rec_data` |

At 978c566 the worst paths ran from the skid pointers into the write data of
the end queue's LUT RAM, or from `end_count` to `ser_state`. With five planes
the end queue's read of the line-end pointers, the limit compare and the
drained test lead into `ser_state` on two seeds:

```
Info:   clk-to-q  0.40  0.40 Source queue_head_LUT4_C_Z_TRELLIS_FF_DI.Q
Info:      setup  0.00  6.38 Source ser_state_TRELLIS_FF_Q.DI
Info: 1.48 ns logic, 4.91 ns routing
Info: Max frequency for clock 'pix_clk': 156.67 MHz (PASS at 133.00 MHz)
```

On the others the merge of the five skid outputs takes two LUT levels ahead of
the even-end correction of S and the record multiplexer:

```
Info:   clk-to-q  0.40  0.40 Source skid_held_TRELLIS_FF_Q_168.Q
Info:      setup  0.00  6.12 Source rec_data_TRELLIS_FF_Q_11.DI
Info: 1.98 ns logic, 4.15 ns routing
Info: Max frequency for clock 'pix_clk': 163.29 MHz (PASS at 133.00 MHz)
```

No logic was changed for timing.

## Resources

| Commit | LUT4 | CCU2C | TRELLIS_DPR16X4 | FF | DP16KD | LUT-equivalent | TRELLIS_COMB (nextpnr) |
|---|---|---|---|---|---|---|---|
| 978c566, four planes | 712 | 247 | 12 | 1,265 | 8 | 1,254 | 1,424 |
| 11a08cd, five planes | 959 | 302 | 47 | 1,581 | 8 | 1,751 | 2,027 |
| difference | 247 | 55 | 35 | 316 | 0 | 497 | 603 |

LUT-equivalents count a CCU2C as two and a LUT RAM as four. In the netlist of
11a08cd, 34 of the LUT RAMs are the plane-4 skid buffer (`gen_skid[4]`, two
banks of 16 runs of 65 bits), 8 the end queue (one more than before, for the
fifth line-end pointer) and 5 the start queue, which gained the plane change
bit. The EBR count is unchanged. The plane-4 skid buffer needs a 2:1
multiplexer between its banks and a 65-bit register behind it, which the EBR
of planes 0 to 3 hold in their output registers.

## Not checked

Hold time, the unit placed with the rest of a camera, and the whole design.
The whole-design lint fails on this branch until the pixel path drives the
80-bit ink bus and `ink_change`. Only seeds 1 to 3 were run.
