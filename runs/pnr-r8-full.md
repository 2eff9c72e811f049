# Fifth full runs: the whole design at 74% of the logic cells

All runs with nextpnr-ecp5 0.11.1, `--placer heap`,
`--placer-heap-cell-placement-timeout 0` and `--timing-allow-fail`, on the
netlist of commit 835f979 (every unit after the second round of reductions,
the carry map of `flow/carry_map.v` and the cut of `flow/trim_carry.py`). The
netlist is the one that the CI run at that commit synthesized (`build/n13`,
build identifier 835f9798).

## Utilization

```
Info:          RAMW LUTs:   1476/20910     7%
Info:               DP16KD:    194/   208    93%
Info:           MULT18X18D:    106/   156    67%
Info:           TRELLIS_FF:  55465/ 83640    66%
Info:         TRELLIS_COMB:  61947/ 83640    74%
Info:         TRELLIS_RAMW:    738/ 10455     7%
```

The netlist of 96d1e81 packed into 79,057 TRELLIS_COMB (94%).
The causes and the reductions are in `runs/unit-table.md`: 5,492 of those
cells were nextpnr's carry feed cells, and capture, the labeler, the camera
link and the matcher lost the rest.

## Placement

The heap placer's attempts per cell come from the cell count squared in an
`int`, which wraps above 46,340 cells. The netlist of 34a8afb (66,644
TRELLIS_COMB) got 10,000 attempts, and both seeds stopped with a flip-flop
left unplaced:

```
ERROR: Unable to find legal placement for cell 'u_eth.u_results.u_fifo.rd_hold_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 10001 attempts
ERROR: Unable to find legal placement for cell 'gen_camera[1].u_segment.read_plane_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 10001 attempts
```

Earlier netlists got 69.9 to 184.9 million attempts by the same wrap and
stayed in their first legalisation for 29 to 75 minutes until they were
stopped (`pnr_p1`, `pnr_t1`, `pnr_t2`, and `pnr_hf2` of `runs/pnr-r7-full.md`). With the limit lifted, every
run of 835f979 placed:

| Run | Seed | Analytic placement | Annealing |
|---|---|---|---|
| CI at 835f979 | 1 | 959 s | 535 s |
| `pnr_f2` | 2 | 820 s | 677 s |
| `pnr_f3` | 3 | 687 s | 573 s |

The heap placer keeps each web on its own side, cameras 0 and 1 on the left
next to bank 7 and cameras 2 and 3 on the right next to bank 2, the
Ethernet subsystem in the upper left next to bank 6, and capture between the
webs under the SDRAM banks (`runs/pnr-r8-placement-seed2.png`, by camera:
camera 0 blue, 1 green, 2 red, 3 purple, Ethernet orange, capture brown,
flash pink, other grey).

## Routing

Router1 routes far more slowly than it did on the netlist without capture
(`pnr_h1`, 69,510 TRELLIS_COMB), although this netlist has fewer logic cells:

| Seconds of routing | `pnr_h1` arcs left | CI seed 1 | `pnr_f2` | `pnr_f3` |
|---|---|---|---|---|
| 600 | 150,686 | 251,195 | 235,351 | 256,102 |
| 1,200 | 84,431 | 235,779 | 203,404 | 227,467 |
| 1,800 | 49,513 | 217,718 | 191,089 | 215,038 |
| 2,400 | 28,292 | 208,992 | 180,479 | 203,728 |
| 3,000 | 7,606 | | | |
| 6,870 to 7,170 | | 174,397 | 130,731 | 128,324 |

`pnr_h1` routed 303,678 arcs in 3,242 s; the runs of 835f979 start from
about 292,000 arcs and clear 15 to 30 a second after their first half hour,
and about 10 a second after the second hour. The runs were stopped there,
the CI run by its limit.

The netlist differs from that of `pnr_h1` in capture with the SDRAM pins on
banks 0 and 1, in 33 more block RAMs (194 of 208, from 161: 16 in the
labelers' divider queues, 8 in the matchers, 9 in capture), and in 3,072
more flip-flops in the camera links' pass maps. The block RAM rows are the
likeliest hot spot, but no router1 run reports where it congests; the
router2 runs below write a congestion map.

Router2 (`--router router2 --threads 4 --router2-heatmap`) on the same
placements of seeds 1 and 2 (`pnr_r2s1`, `pnr_r2s2`) brought the overused
wires from about 108,000 after its first pass to about 38,000 after the fifth
and then stopped improving, and from the tenth pass it rose again (62,734
on seed 2 at the fourteenth):

```
Info:     iter=1 wires=1333101 overused=107623 overuse=131524 archfail=NA
Info:     iter=5 wires=1437489 overused=39688 overuse=40956 archfail=NA
Info:     iter=8 wires=1473662 overused=38974 overuse=40063 archfail=NA
```

Its congestion by net, summed by unit over the last map written, points at
the labelers and the shading units, which hold 30 to 33% and 21 to 23% of the
overuse against about 36% and 9% of the logic:

| Unit | Overuse, seed 1 | Overuse, seed 2 |
|---|---|---|
| labeler | 26,677 (33.2%) | 24,560 (29.8%) |
| shading and separation | 18,779 (23.4%) | 17,341 (21.1%) |
| matcher | 7,013 (8.7%) | 10,216 (12.4%) |
| capture | 5,981 (7.4%) | 7,915 (9.6%) |
| camera link | 5,162 (6.4%) | 4,946 (6.0%) |
| Ethernet | 4,950 (6.2%) | 5,095 (6.2%) |
| segmentation | 3,187 (4.0%) | 3,827 (4.6%) |

The most congested single nets are the labeler's record selects in front of
the execute stage's adders (`from_history4`, `from_ram4`, `first4_go`,
`absorbed_issue`: each steers a four-way choice of 180-bit records), the
constant-0 net that ties the upper read-address bits of shallow LUT RAMs
(about 4,000 sinks), and the Ethernet's reset and chunk-port decodes. The
shading units put 24 multipliers a camera in the DSP rows, and their
products and sums leave those rows on wide buses. By coordinate
most of the overuse lies in columns 16 to 80 and rows 16 to 64, the left and
centre of the device, where the web A pipelines, the Ethernet subsystem and
capture meet.

The next reductions follow from this: a narrower or registered record choice
in the labeler's execute stage, the shading products placed with their
sums, LUT RAM depths that use every address bit, and the Ethernet decodes.

## Not done

No run of 835f979 has finished routing, so there is no routed Fmax, hold or
clock-crossing figure for the whole design with capture. The release runs
(four seeds, netlist smoke test, coverage, four-state run) were not made.
