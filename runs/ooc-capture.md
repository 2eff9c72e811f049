# Out-of-context timing of capture_top

`capture_top` was placed and routed alone, with `sdram_ctrl` inside, by
`tests/unit/capture/ooc.sh`. The clocks are constrained a third above their
operating frequency, pix_clk at 133 MHz and sys_clk at 167 MHz. The SDRAM I/O
registers are the one-flop stand-ins of the SDRAM bench (`ooc_cells.v`),
because nextpnr packs IDDRX1F and ODDRX1F only next to a pin, and the dq
tristates become logic. The SDRAM controller is the one of the SDRAM branch,
copied into the worktree for these runs and not part of this branch.

## Result

The final run is at commit 4ec1e82, seed 2 by the same nextpnr command with
`--seed 2` on the same netlist.

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| pix_clk | 133 MHz | 134.9 MHz, pass | 127.0 MHz, fail |
| sys_clk | 167 MHz | 129.6 MHz, fail | 121.6 MHz, fail |

| Resource | Use |
|---|---|
| LUT4 (synthesis) | 6,393 |
| CCU2C | 1,191 |
| TRELLIS_DPR16X4 | 296 |
| TRELLIS_COMB (nextpnr) | 11,333 |
| TRELLIS_FF | 5,223 |
| DP16KD | 5: four write FIFOs, one chunk buffer |
| MULT18X18D | 2: the width x lines check of block 6, and the window size at a start |

The requirements give 3,900 LUTs to the SDRAM controller and the capture DMA
together. The unit uses about 11,300 TRELLIS_COMB, nearly three times that,
and 5,223 flip-flops. The largest parts are the four pixel-side writers
(about 700 LUT4, 140 CCU2C and 50 LUT RAM cells each, most of it the 32-group
queue, its 98-bit entry multiplexer and the 36-bit FIFO word multiplexer),
the slot manager (about 1,700 LUT4, most of it the next-state logic of 32
slot states with five kinds of event) and block 6 with its 32-bit counters
and read multiplexer (about 700 LUT4). A 64-group queue, which admits lines up
to the 672 pixels that the FIFO holds, cost about 300 LUT4 more per camera and
was cut to 32 groups (lines up to 360 pixels).

sys_clk misses the 167 MHz target on both seeds, and on seed 2 also its
operating 125 MHz. pix_clk meets 133 MHz on seed 1 only. The worst path on seed 1 runs from one slot's state through the
slot manager's event decode into another slot's state enable, 7.72 ns of
which 6.05 ns is routing. In run 13 the worst path was the take: the chunk
reader's slot selects the slot state through a 32-way multiplexer, and the
take then enables that slot's state register.

```
Info:   clk-to-q  0.40  0.40 Source u_slots.state_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.72 Source u_slots.state_TRELLIS_FF_Q_36.CE
Info: 1.67 ns logic, 6.05 ns routing
```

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
| 13 | 6599726 | 141.4 / 141.5 | 127.1 / 135.3 | 11,216 | 5,240 | sys: take check into the slot state enables; seed 2: a channel's remaining word count into its next SDRAM address | none for timing; the model's capture cases then asked for the window size from the start and for capture before the SDRAM is initialized |
| 14 | b4a82a3 | not kept | 99.6 | not kept | not kept | sys: free slot search through the new words x lines multiplier into the size | multiplier operands registered at the start of the scan |
| 15 | 4ec1e82 | 134.9 / 127.0 | 129.6 / 121.6 | 11,333 | 5,223 | sys: slot state through the event decode into another slot's state | none |

## Not checked

Only seeds 1 and 2 of the final netlist were run. Cross-domain paths are
reported by nextpnr but not constrained, and the crossings of this unit (write
FIFO pointers, the committed-record count, the settings exchange) have not
been added to the bounds of `scripts/check_cdc.py`. Hold time was not
checked. The unit has not been placed with the whole design, where its
11,300 TRELLIS_COMB would take the current netlist (68,659 of 83,640) to
about 96% of the device.
