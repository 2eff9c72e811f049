# Router stalls on seed 1 of 65bd329: the pix_clk reset net

In the second release run (commit 65bd329, `runs/release-1.0.md`, Second
run) the router of seed 1 stalled: batches of 1,000 arcs that normally take
1 to 3 s took 98 to 1,687 s, and after 3,414 s of routing 182,880 arcs were
still to route, a count that had stopped falling. Seeds 2 to 4 of the same
netlist routed in about 1,450 s. Earlier runs show the same pattern less
often: a few stalled batches on seed 3 of 7f419cf (`r12`), seed 2 of 3498b14
(`r13`) and seed 1 of 99a9899 (release run 1, which then finished).

Batches over 60 s in the seed-1 log of 65bd329 (router1 progress table):

| arcs routed | arcs with rip-up in the batch | batch s | total s | arcs left |
|---|---|---|---|---|
| 76,000 | 544 | 165.21 | 309.03 | 246,350 |
| 77,000 | 454 | 213.50 | 522.53 | 246,154 |
| 78,000 | 210 | 109.08 | 631.61 | 245,501 |
| 119,000 | 369 | 421.24 | 1,118.37 | 212,517 |
| 160,000 to 166,000 | 259 to 561 | 98.31 to 543.14 each | 3,414.00 | 182,880 |

## Run with router debug output

The same placement was made again from the release run's netlist
(`build/synth/rmc_top.json` of 65bd329) with the Makefile's placer options,
seed 1 and `--debug-router`, which prints every routed arc with its net and
the number of routing nodes that its search visited. The placement was the
same as in the release run (equal wire length at every placer iteration) and
the router's progress table matched it line for line: the same stalls at
75,000 to 78,000 and at 119,000 arcs. The run was stopped after 129,000
arcs; the debug log was read, not committed.

| arcs | arcs routed in the range | of them on `pix_rst` | nodes visited in the range | of them by `pix_rst` arcs |
|---|---|---|---|---|
| 74,000 to 79,000 | 5,000 | 2,911 | 71,994,676 | 71,434,081 (99.2%) |
| 118,000 to 120,000 | 2,000 | 505 | 51,047,881 | 50,738,357 (99.4%) |

`pix_rst` was the supervisor's `pix_clk` reset as it then was: one
flip-flop driving the four camera links and the encoder, 981 sinks from the
left edge of the device to the right (the camera links sit at both edges).
Each of its arcs searched 100,000 to 480,000 nodes, because router1 routes
every arc of a net from the net's source through the tree already built.
Where the routing around the net was crowded, its arcs were ripped up by
other nets and routed again, over and over, and the router spent nearly all
of its time on this one net. No other net took more than 0.2% of the
search.

## Change

The `pix_clk` synchronizer now has six copies of its last stage, each fed
from the second stage and set by the same asynchronous request: one for
`pix_rst` (the unit reset copies) and one for each camera link and the
encoder (`pix_rst_link`). They change on the same edge as before, so the
design's behaviour is unchanged cycle for cycle; the supervisor bench checks
the copies against `pix_rst` from power-up and fails with one copy held low,
and the top-level testbench checks them in every case. With one copy fed
from the first stage instead of the second (released a cycle early), the
top-level case `smoke_basic` failed with `tb: error: pix_rst copies 11011
against pix_rst 1`, and the supervisor bench with one copy held low reported
12 pix_clk cycles apart (`tests/unit/resets/run.sh`, which runs the latter
every time). Each link's reset net
now stays within its link's region. In the fourth release run, on 035ffb6 with this change
(`runs/release-1.0.md`), no batch of 1,000 arcs on any of the four seeds took more
than 15 s, and router1 took 1,467 to 1,582 s, against 1,299 to 2,059 s on the
four seeds of the first release run and the stalls above. Four seeds are
too few to say that a stall cannot come back.
