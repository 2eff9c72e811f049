# Out-of-context timing of capture_top

`capture_top` was placed and routed alone, with `sdram_ctrl` inside, by
`tests/unit/capture/ooc.sh`. The clocks are constrained a third above their
operating frequency, pix_clk at 133 MHz and sys_clk at 167 MHz. The SDRAM I/O
registers are the one-flop stand-ins of the SDRAM bench (`ooc_cells.v`),
because nextpnr packs IDDRX1F and ODDRX1F only next to a pin, and the dq
tristates become logic. The SDRAM controller is the one of the SDRAM branch,
copied into the worktree for these runs and not part of this branch.

## Result

The final run is at commit 6599726, seed 2 by the same nextpnr command with
`--seed 2` on the same netlist.

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| pix_clk | 133 MHz | 141.4 MHz, pass | 141.5 MHz, pass |
| sys_clk | 167 MHz | 127.1 MHz, fail | 135.3 MHz, fail |

| Resource | Use |
|---|---|
| LUT4 (synthesis) | 6,188 |
| CCU2C | 1,227 |
| TRELLIS_DPR16X4 | 296 |
| TRELLIS_COMB (nextpnr) | 11,216 |
| TRELLIS_FF | 5,240 |
| DP16KD | 5: four write FIFOs, one chunk buffer |
| MULT18X18D | 1: the width x lines check of block 6 |

The requirements give 3,900 LUTs to the SDRAM controller and the capture DMA
together. The unit uses about 11,200 TRELLIS_COMB, nearly three times that,
and 5,240 flip-flops. The largest parts are the four pixel-side writers
(about 700 LUT4, 140 CCU2C and 50 LUT RAM cells each, most of it the 32-group
queue, its 98-bit entry multiplexer and the 36-bit FIFO word multiplexer),
the slot manager (about 1,700 LUT4, most of it the next-state logic of 32
slot states with five kinds of event) and block 6 with its 32-bit counters
and read multiplexer (about 700 LUT4). A 64-group queue, which admits lines up
to the 672 pixels that the FIFO holds, cost about 300 LUT4 more per camera and
was cut to 32 groups (lines up to 360 pixels).

sys_clk misses the 167 MHz target and has little margin at its operating
125 MHz. The worst path on seed 1 is the slot manager's take: the chunk
reader's slot selects the slot state through a 32-way multiplexer, and the
take then enables that slot's state register. Three quarters of it is
routing.

```
Info:   clk-to-q  0.40  0.40 Source u_reader.take_slot_TRELLIS_FF_Q_2.Q
Info:      logic  0.18  5.22 Source u_slots.take_found_LUT4_C.F
Info:      logic  0.18  6.86 Source u_slots.take_hit_LUT4_Z_2.F
Info:      setup  0.00  7.87 Source u_slots.state_TRELLIS_FF_Q_52.CE
Info: 1.65 ns logic, 6.22 ns routing
```

On seed 2 the worst sys_clk path runs from a channel's remaining word count
through the burst length into its next SDRAM address (7.39 ns, 4.47 ns of it
routing).

The worst pix_clk path lies inside the write side of `async_fifo`, from the
free count through the accept and the pointer increment back into the free
count, as in the Ethernet unit's receive fifo.

## Runs

Each row is one run on seed 1 unless two figures are given (seed 1 / seed 2).
The cause is the worst path of that run, and the fix went into the next run.
Rows without a commit were intermediate states that were not committed.

| Run | Commit | pix_clk | sys_clk | COMB | FF | Worst path | Fix |
|---|---|---|---|---|---|---|---|
| 1 | 8fde115 | 78.6 | 80.7 | not kept | 5,926 (synthesis) | pix: line number and FIFO room compares at the first pair into the dropped-line counter; sys: the block 6 check through the width x lines multiplier into the register enables | counters moved to sys_clk, the check pipelined, room compares prepared a cycle ahead, multiplications by 3 done as shifts (6 MULT18X18D to 1) |
| 2 | | 85.7 | 104.6 | 12,724 | 4,628 | pix: line number compare into the first pair's counters and the queue write enable; sys: release window compare from LUT RAM into the slot state enables | counters after the first pair prepared ahead, take and release compares registered, queue cut to 32 groups |
| 3 | ff1b7a9 | 115.5 | 110.8 | 11,445 | 4,723 | pix: window start into the header entry of the queue; sys: chunk size into the last-chunk arithmetic | pixel stream delayed one stage behind the decision, chunk fetch planned a cycle after the take |
| 4 | | 125.8 | 117.9 | 11,570 | 4,984 | pix: the queue's combinational write enable into the fifo's free count; sys: slot choice into the start answer | fifo write registered, slot choice registered |
| 5 | d896033 | 134.7 | 100.5 | 10,863 | 5,141 | sys: take and start checks into the release decision | same-cycle conflicts left to the slot state priority |
| 6 | | 127.5 | 118.6 | 10,928 | 5,141 | sys: slot scan, LUT RAM read, age subtraction and compare | scan pipelined |
| 7 | 19c8ae0 | 136.2 / 120.2 | 111.8 / 106.8 | not kept | not kept | sys: window end choice of four channels into the slot states; pix, seed 2: window start into the window state enables | decision registered before the window state follows it, end choice registered |
| 8 | aeb19a0 | 132.5 / 128.6 | 103.6 / 130.7 | 11,176 | 5,191 | pix: width into the word count and the queued count; sys: take check into the reader | start word count registered, take answered a cycle after it is applied |
| 9 | 3ec7d78 | 144.8 / 134.5 | 134.6 / 107.5 | 11,166 | 5,233 | sys, seed 2: slot check of the chunk reader into its presentation | that check registered |
| 10 | 25442fe | 135.9 / 135.6 | 112.7 / 109.1 | 11,216 | 5,234 | sys: the reader's take request into the start check | a start and a take in one cycle left to the slot state priority |
| 11 | 83c9dd5 | 132.9 | 122.5 | 11,334 | 5,234 | sys: chosen slot's state through a 32-way multiplexer into the start | the chosen slot checked when the choice is registered |
| 12 | 30264a8 | 139.3 / 139.9 | 119.1 / 120.2 | 11,189 | 5,236 | sys: free slot search into the choice | free slot search registered |
| 13 | 6599726 | 141.4 / 141.5 | 127.1 / 135.3 | 11,216 | 5,240 | sys: take check into the slot state enables | none |

## Not checked

Only seeds 1 and 2 of the final netlist were run. Cross-domain paths are
reported by nextpnr but not constrained, and the crossings of this unit (write
FIFO pointers, the committed-record count, the settings exchange) have not
been added to the bounds of `scripts/check_cdc.py`. Hold time was not
checked. The unit has not been placed with the whole design, where its
11,200 TRELLIS_COMB would take the current netlist (68,659 of 83,640) to
about 95% of the device.
