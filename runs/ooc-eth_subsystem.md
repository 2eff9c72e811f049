# Out-of-context timing of eth_subsystem

The unit was placed and routed alone with `tests/unit/eth/ooc.sh` at commit
4ab1efb, on two placer seeds (seed 2 by the same nextpnr command with
`--seed 2` on the same netlist). The clocks are constrained a third above their
operating frequency: sys_clk, sys_clk_90 and rgmii_rxc (the received clock,
eth_rx_clk inside) at 167 MHz, pix_clk at 133 MHz and obj_clk at 100 MHz.
nextpnr will not pack IDDRX1F or ODDRX1F unless a top-level pin drives or
takes them, so the script synthesizes the behavioural models from `sim/ecp5`
in their place. The I/O register paths are therefore timed as fabric flops,
which is pessimistic and does not stand for the real pad timing.

## Result

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| sys_clk | 167 MHz | 167.3 MHz, pass | 164.3 MHz, fail |
| rgmii_rxc | 167 MHz | 151.1 MHz, fail | 153.0 MHz, fail |
| pix_clk | 133 MHz | 331.9 MHz | 257.7 MHz |
| obj_clk | 100 MHz | 175.2 MHz | 156.3 MHz |

| Resource | Use |
|---|---|
| LUT4 (nextpnr total) | 3,686: 2,864 logic, 714 carry, 72 RAM, 36 RAM write |
| TRELLIS_FF | 3,975 |
| DP16KD | 4 |
| MULT18X18D | 0 |

The requirements give 2,600 LUTs for the MAC, register bus and streaming
together, so the unit is over its share by about 1,100 LUT4. The largest
part is the transmitter (about 970 LUT4, most of it the 54-byte header
register with its load multiplexer). An attempt to replace the header
register by a byte multiplexer indexed by position gave 1,206 LUT4 instead of
972 and was not kept. Moving the 12-byte register bus header out of the
header register into the response store was estimated at 95 LUT4 and 190
flip-flops and was not made. Sharing one result fifo between the four
cameras took the result streamer from about 850 to 650 LUT4.

## Worst paths

The sys_clk path that fails on seed 2 lies inside the read side of the
receive fifo (`async_fifo`, 2,048 entries), from the read pointer through the
empty compare and the read accept to the Gray pointer enable.

```
Info:   clk-to-q  0.40  0.40 Source u_rx.u_rx_fifo.rd_ptr_TRELLIS_FF_Q_5.Q
Info:      logic  0.18  4.23 Source u_rx.u_rx_fifo.rd_accept_LUT4_Z.F
Info:      setup  0.00  6.09 Source u_rx.u_rx_fifo.rd_gray_TRELLIS_FF_Q_7.CE
Info: 1.49 ns logic, 4.60 ns routing
```

The worst rgmii_rxc path on both seeds lies inside the write side of the
same fifo, from the write enable through the write accept, the 12-bit pointer
increment and the 12-bit free count subtraction.

```
Info:   clk-to-q  0.40  0.40 Source u_rx.wr_en_TRELLIS_FF_Q.Q
Info:      logic  0.13  2.37 Source u_rx.u_rx_fifo.wr_accept_PFUMX_Z_BLUT_LUT4_Z.OFX
Info:      logic  0.33  6.42 Source u_rx.u_rx_fifo.wr_free_TRELLIS_FF_Q_DI_CCU2C_S1$CCU2_COMB0.F
Info: 2.56 ns logic, 3.98 ns routing
```

Neither path contains logic of this unit beyond the registered enables, which
the fifo gates with its own empty and free flags. Closing 167 MHz on every
seed needs a change inside `async_fifo`, for example a registered empty flag
and a free count taken from the registered write pointer, which is one cycle
more pessimistic.

## Fixes that were made

Each row is one run on seed 1 unless two figures are given (seed 1 / seed 2).
The cause is the worst sys_clk path of that run, and the fix went into the
next run.

| Run | sys_clk | rgmii_rxc | Worst sys_clk path | Fix |
|---|---|---|---|---|
| 1 | 107.5 | 156.8 | receive fifo RAM output (4.26 ns clock to output) into the 48-bit address compares | a register stage after the fifo |
| 2 | 131.7 | 150.6 | 32-bit `last + 1` add and compare in the session decode | `next_sequence` kept in a register, the checks registered a cycle ahead |
| 3 | 130.6 | 150.8 | four fifo empty flags through a 4:1 multiplexer into the read enable | one-hot drain turn |
| 4 | 124.8 | 155.6 | block 0 read multiplexer on the engine's address | the access registered first, the read taken from an indexed table |
| 5 | 138.3 | 145.2 | operation RAM output into the engine's data multiplexer | operation and response RAM outputs registered once more |
| 6 | 136.7 | 155.8 | block 0 write decode into the register enables | the write decode registered with the access |
| 7 | 143.8 | 155.1 | loss resend subtract and compare | resend on equality with a registered due count |
| 8 | 150.7 | 139.6 | result RAM output into the payload multiplexer | result RAM output registered once more, payload words addressed two ahead |
| 9 | 138.4 | 144.2 | transmit arbitration into the descriptor registers | arbitration registered before the descriptor is taken |
| 10 | 157.5 / 170.9 | 158.7 / 147.1 | result fifo read side, inside `async_fifo` | read enables taken from registers only |
| 11 | 152.5 / 143.3 | 153.7 / 150.0 | receive fifo empty flag into the parser's read enable; loss due compare | parser read enable from registers, due compare registered |
| 12 | 158.9 / 165.3 | 138.5 / 151.9 | parser length checks at the frame end; parser field enables | lengths checked at byte 40, fields taken on the byte position alone |
| 13 | 146.5 / 142.4 | 151.4 / 142.2 | result fifo read side, inside `async_fifo`, on both seeds | result fifos halved to 16 words, to save LUT RAM |
| 14 | 161.1 / 159.9 | 143.6 / 151.8 | result fifo read side, inside `async_fifo`, on both seeds | one result fifo shared by the four cameras, to save LUTs |
| 15 | 149.1 / 151.5 | 152.4 / 154.8 | session-open check from the received header into the sequence reset | open and empty checks registered with the others |
| 16 | 166.9 / 164.4 | 144.0 / 150.7 | receive fifo read side; repeat-length and due checks into the resend | the resend checks registered one step further |
| 17 | 167.3 / 164.3 | 151.1 / 153.0 | seed 1 passes; receive fifo read side on seed 2 | none in this unit |

From run 10 on, the worst paths move between seeds and runs with placement.
The best sys_clk figure, 170.9 MHz, came from run 10 on seed 2, and the best
rgmii_rxc figure, 169.0 MHz, from a run between 5 and 6 that is not listed
because its transmitter change was taken back. Only seeds 1 and 2 were run.

## Not checked

Cross-domain paths are reported by nextpnr but not constrained. The worst
crossing path of each pair of clocks (bridge answers and requests, fifo Gray
pointers and flags) comes out between 1.0 ns and 1.7 ns of routed delay in
the final run, well inside a 6 ns bound, but no bound is enforced and only
the worst path of each pair is reported. Hold times and the real IOLOGIC placement of the
RGMII pins are left to the top-level run.

## Register engine, read-back and loss resend

These runs synthesize with `-nowidelut`, which `tests/unit/eth/ooc.sh` now
passes like the whole-design flow. Without it the figures above are not
comparable, so the starting point was run again at commit 29832cf. Both
columns are seeds 1 and 2 of the same netlist.

| Clock | Target | 29832cf | 263aa9d |
|---|---|---|---|
| sys_clk | 167 MHz | 149.34 / 145.45 MHz | 170.24 / 162.63 MHz |
| rgmii_rxc | 167 MHz | 140.61 / 149.66 MHz | 151.01 / 141.48 MHz |
| pix_clk | 133 MHz | 205.93 / 276.17 MHz | 209.38 / 250.13 MHz |
| obj_clk | 100 MHz | 164.66 / 165.56 MHz | 158.38 / 173.88 MHz |

| Resource | 29832cf | 263aa9d |
|---|---|---|
| LUT4 (synthesis) | 2,867 | 2,770 |
| CCU2C | 357 | 325 |
| TRELLIS_FF | 3,975 | 3,968 |
| TRELLIS_DPR16X4 | 18 | 18 |
| DP16KD | 4 | 4 |
| MULT18X18D | 0 | 0 |

sys_clk meets 167 MHz on seed 1 and misses it on seed 2, so it has no margin.
At 29832cf the worst sys_clk path of both seeds lay inside the read side of
the result fifo (`async_fifo`), from the read pointer through the empty
compare and the read accept into the pointer's reset and enable. At 263aa9d
it lies in the parser on seed 1 and inside the read side of the receive fifo
on seed 2, with about 65% routing. Neither module belongs to the files of
this work, and the fifo needs the change named under Worst paths above.

```
Info:   clk-to-q  0.40  0.40 Source u_rx.u_rx_fifo.rd_seen_wr_ptr_TRELLIS_FF_Q_5.Q
Info:      setup  0.29  6.15 Source u_rx.u_rx_fifo.rd_gray_TRELLIS_FF_Q_6.LSR
Info: 2.12 ns logic, 4.03 ns routing
Info: Max frequency for clock   'sys_clk': 162.63 MHz (FAIL at 167.00 MHz)
```

Register engine. The routed full design of the first full run had the
engine's 32-bit sequence compare at 15.0 ns, on a netlist older than the
registered checks of run 2 above. The compares of the sequence number against
the next and the last number and of the session number are now taken a byte
at a time in the check cycle, and the decision combines the bytes with one
more LUT, so no compare is deeper than two LUTs in one cycle. `last + 1` is
still formed where it is stored, as a plain carry chain from the parser's
registers. A first version put the whole-word step in a cycle of its own. It
passed the bring-up bench, but the extra sys_clk cycle per datagram moved the
whole top-level schedule by about 40 ns, and in `r2_3_loss_flag` camera 3's
loss then overtook its repeat-1 result, so the held result carried repeat 0.
Out of context the engine is bounded by its response RAM, not by the
compares. `tests/unit/regbus/ooc.sh` times it with registered inputs at
167 MHz:

| Engine with registered inputs | LUT4 | CCU2C | Flip-flops | Seed 1 | Seed 2 |
|---|---|---|---|---|---|
| 29832cf | 324 | 39 | 847 | 185.80 MHz | 185.39 MHz |
| 263aa9d | 288 | 39 | 854 | 185.43 MHz | 184.23 MHz |

Both runs end at `response_word`, from the response RAM's read port (EBR
clock to output) through its first output register.

Loss resend. Each lost camera's result was resent when the synchronized
trigger count, converted from Gray to binary, equalled a due count kept as a
16-bit sum. The count now steps down by one for every change of the
synchronized Gray code of its web, which is one trigger, since a count steps
at most once in 640 pix_clk cycles, and the result is resent and the count
reloaded with R when it reaches zero. A repeat length of zero loads zero,
which never counts, as before. The two conversions, the four sums and their
compares went, 62 LUT4 and 32 CCU2C of the subsystem (synthesis at
fe46677 against ad3dfe3). The bring-up bench (66 checks, with its
resend sequence) passed.

Register read-back on pix_clk. The worst pix_clk path of the first full run
ran from the fanout's address register through decode and read-back logic of
several units. A register stage per port had been added before this work.
Now every unit holds `reg_rdata` and `reg_error` at zero outside its ack (all
did but the matcher), the slices pass the answers through, and the fanout
merges them with an OR into its own registers instead of multiplexing on the
active port. Address, write flag and data are registered on every cycle,
since the bridge holds them for the whole access. The read latency is
unchanged: a unit that acks 8 cycles after its request is seen 9 cycles after
the fanout's request, well inside the 16-cycle time-out.
`tests/unit/regbus/ooc.sh` places the fanout, thirteen slices and thirteen
stand-in units that answer one cycle after their request at 133 MHz:

| Read-back of 13 ports | LUT4 | Flip-flops | Seed 1 | Seed 2 |
|---|---|---|---|---|
| fanout and slice of 29832cf | 1,008 | 578 | 179.66 MHz | 164.39 MHz |
| fanout and slice of fe46677 | 645 | 578 | 199.16 MHz | 199.76 MHz |

The stand-ins are the same in both rows. Out of context the units sit close
together, so these figures show the logic depth and not the routing of the
full device, where the units are spread over the die. The remaining path
runs from a unit's ack through the 13-input ack merge into the fanout's
`error` and `rdata` registers.

Resets and enables. In `reg_fanout` the address, write flag, write data and
read data registers now load on every cycle, so 77 flip-flops a fanout lost
their enable, and the read data is cleared through the flip-flops' own reset
input when no unit answered. `reg_slice`, `regbus_engine`, `reg_bridge` and
`result_stream` were read for the same: each resets only state, handshake
and flag registers that the reset rules need, and the new resend count is
loaded at the loss before it is used, so it has no reset.

That the other units hold their answers at zero outside the ack was read
from their RTL (camera link, shading, segmentation, encoder, labeler), not
checked by a testbench. The matcher bench checks it since 9ba4f3f, and that
check failed on the matcher of 29832cf. The top-level cases passed with the
merge, 29 tests of `tests/test_top.py` at 263aa9d.

Not run: routing of the whole design, so neither change has a routed figure
in place. A placement of the whole design on seed 1 (`--placer static
--no-route`, netlists of 29832cf and 9ba4f3f) gave estimates of pix_clk
62.08 and 51.56 MHz, sys_clk 65.62 and 61.61 MHz and obj_clk 48.00 and
50.55 MHz, but also cam_clk of camera 0 125.93 and 78.57 MHz, in logic that
this work did not touch. Without routing nextpnr names no critical path, so
these estimates do not show where the time goes and decide nothing.
A first attempt registered each answer in its slice as well. It passed the
same tests, but cost 34 flip-flops a port and two cycles, and was dropped
once the units were seen to hold their answers at zero already.

## After the capture readout

The unit gained the chunk request parse, the chunk frames in the transmitter,
the block 6 and 7 ports and the chunk port latch. It was placed and routed
again with the same script and clocks. The "before" row is the netlist of
run 17 placed again at commit 29832cf, which gave the run 17 figures exactly.

| Run | sys_clk, seed 1 / 2 | rgmii_rxc, seed 1 / 2 | Worst sys_clk path | Fix |
|---|---|---|---|---|
| before | 167.3 / 164.3 | 151.1 / 153.0 | receive fifo read side on seed 2 | |
| A | 149.7 | 154.3 | frame-end checks of a chunk request into `chunk_request_valid` | chunk type and fields checked at byte 54 |
| B | 156.0 | 160.8 | transmit descriptor load into the 12-byte bus header, cleared for results | the bus header left unloaded for results, which never send it |
| C, commit d896033 | 155.2 / 153.1 | 150.5 / 151.2 | receive fifo read side on both seeds | none in this unit |

```
Info:   clk-to-q  0.40  0.40 Source u_rx.u_rx_fifo.rd_seen_wr_ptr_TRELLIS_FF_Q_1.Q
Info:      logic  0.18  4.71 Source u_rx.u_rx_fifo.rd_accept_LUT4_Z.F
Info:      setup  0.00  6.44 Source u_rx.u_rx_fifo.rd_ptr_TRELLIS_FF_Q_10.CE
Info: 1.67 ns logic, 4.77 ns routing
```

| Resource | Before | After (C) |
|---|---|---|
| LUT4 (synthesis) | 2,864 | 3,167 |
| CCU2C | 357 | 368 |
| TRELLIS_COMB (nextpnr) | 3,908 | 4,241 |
| TRELLIS_FF | 3,975 | 4,092 |
| DP16KD | 4 | 4 |

The worst path after the change is the receive fifo read side that run 17
already named on seed 2, and it holds no logic of the change. The 333 added
cells move the placement, and both seeds now fail 167 MHz on that path by
11 to 14 MHz. sys_clk runs at 125 MHz in the device, so the margin there is
still 22 to 24%. The fix named above for the fifo (a registered empty flag)
was not made. Only seeds 1 and 2 were run, and cross-domain paths and hold
were not checked.

## Towards the LUT share

The unit table of the whole design at commit 5aeb204 counts the Ethernet
subsystem, the register bus and the result streamer at 3,846
LUT-equivalents against the requirement's 2,600. The aim of this work was 3,000. It was not reached: the
only change made is in the transmitter and saves flip-flops, not LUTs.

`tests/unit/eth/ooc.sh` had stopped elaborating once the transmit clock went
through a DELAYG, because slang found no parameters on the behavioural model
that `read_verilog` had read. The script now writes a pass-through DELAYG
beside its netlist and reads it with the RTL. The delay is a pad cell and
holds no fabric logic.

The ARP reply carried the requester's addresses twice, in the frame
destination registers and in `peer_mac` and `peer_ip`, both loaded from the
same reply slot in the same cycle. The reply now takes its target fields from
the destination registers. The eth bench passed (98 checks).

| Synthesis of the unit alone | LUT4 | CCU2C | DPR16X4 | LUT-equivalents | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|
| 96d1e81 | 3,172 | 367 | 18 | 3,978 | 4,230 | 4 |
| f00ec6b | 3,179 | 367 | 18 | 3,985 | 4,150 | 4 |

The unit table of the whole design counted the unit at 3,686
LUT-equivalents at 96d1e81, and at 3,743 and 4,016 at 73958fc and 29ce67f,
whose Ethernet RTL is that of f00ec6b in both. The spread comes from abc's
mapping and naming of the whole netlist, not from this unit.

| Clock | Target | f00ec6b seed 1 | seed 2 |
|---|---|---|---|
| sys_clk | 167 MHz | 164.02 MHz, fail | 167.22 MHz, pass |
| rgmii_rxc | 167 MHz | 145.14 MHz, fail | 156.42 MHz, fail |
| pix_clk | 133 MHz | 232.45 MHz | 229.41 MHz |
| obj_clk | 100 MHz | 159.69 MHz | 157.41 MHz |

nextpnr packed 4,255 TRELLIS_COMB, 4,150 TRELLIS_FF, 18 TRELLIS_RAMW and 4
DP16KD. The worst rgmii_rxc path starts at the write-side free count of the
receive fifo (`async_fifo`) on both seeds, as before. The worst sys_clk path
runs from the engine's bus address to the register store of `eth_regs` on
seed 1 and from the parser's byte position on seed 2.

### Where the LUTs go

Each LUT and carry cell of the synthesized netlist of 96d1e81 was assigned
to the flip-flops and RAM ports whose input cone it lies in, shared cells
split evenly. The largest parts, in LUT-equivalents:

| Part | LUT-equivalents |
|---|---|
| Transmitter header register, 432 bits with its load and shift | 473 |
| Register engine data word | 163 |
| Transmitter descriptor (destination MAC, IP and port, bus header, lengths) | about 350 |
| Loss resend down-counters of the result streamer, four of 16 bits | 143 |
| Transmitter IP checksum adders | about 140 |
| Parser field checks and IP header sum | about 180 |
| Result fifo, 32 x 35 bits in LUT RAM | 72 |
| Repeat length crossing of the result streamer | about 70 |

The following were considered and not made.

| Idea | Saving | Why not made |
|---|---|---|
| One down-counter for the four loss resend counts, taken in turn | about 70 | a resend of the second camera of a web would be set a cycle or more later, which changes when results leave |
| Result fifo in a block RAM | 72 | the drain indexes its per-camera write state with the camera number from the fifo output; after the EBR clock-to-output that does not meet 167 MHz, and a register stage delays every result by a cycle |
| Header loaded from the sources at the latch, without the descriptor registers | flip-flops only | each header bit then has a five-way multiplexer, as many LUTs as the descriptor's four-way one and the header's two-way one together |
| Bus header sent as the first three payload words | about 30 LUTs and 190 flip-flops | needs the register engine to write it to its response store and an offset on every payload word address |
| IP checksum summed with one adder over more cycles | about 100 | adds cycles before every frame, which moves the transmit schedule |

Not run: place and route of the unit before the change (the script did not
elaborate at 96d1e81), seeds other than 1 and 2, and the top-level cases on
this unit alone.

## High-fanout nets

In the packed netlist of the whole design the transmitter's state register,
a decode of the reset and the transmitter's frame kind drove 474, 441 and 272
sinks, and the router had to carry them through the crowded middle of the
device. All three came from the 432-bit header register. Its load multiplexer
took the load state and the ARP kind on every bit, and its enable combined
the load and shift states with the reset. The descriptor multiplexer in front
of it took the chunk bit of the kind on 187 sinks, and the unit's one copy of
`sys_rst` reached 421 sinks, about 310 of them in `eth_regs`.

The header register is now nine slices of six bytes. Each slice has its own
registered copies of the load state, the shift state and the ARP kind, taken
from the next-state conditions, so the slices load and shift in the same
cycles as the register did. A copy does not see a reset in its own cycle,
which only lets a slice load or shift while the transmitter is in reset, and
the header is always loaded again before it leaves. The descriptor takes the
destination fields and the lengths from two further registered copies of the
frame choice, loaded in the cycle that loads the kind. The unit's `sys_rst`
is four equal copies, made in `rmc_top` next to the unit's existing copy: the
register file's counters and access logic, the device address, the result
address and every other block. All copies are kept, because synthesis merges
equal flip-flops unless every one of them carries the attribute.

The bring-up bench with a monitor of the transmitter's outputs (`tx_en`,
`tx_byte`, the grants, the done strobes and the three word addresses) gave a
trace of 17,777 cycles that is identical, cycle for cycle, before (fb96d38)
and after the change, with ARP replies, responses, results, chunks and two
resets of `sys_clk` in it.

Largest fanouts in the packed netlist of the unit (`tests/unit/eth/ooc.sh`
synthesis, then `nextpnr-ecp5 --pack-only`), clocks left out:

| Net | Before, fb96d38 | After, 1f5c342 |
|---|---|---|
| transmitter load state | 480 | 9 copies, 42 to 54 each |
| reset and state decode into the header enable | 441 | 9 enables, 48 each |
| `sys_rst` | 423 | 129, 80, 100 and 110 |
| transmitter ARP kind | 278 | 7 copies, 18 to 48 each |
| transmitter chunk kind | 204 | 101 (descriptor copy) |
| largest net of the unit | 480 | 129 (`sys_rst[0]` and `u_regs.access_addr[0]`) |

Out of context, `tests/unit/eth/ooc.sh 1` and `tests/unit/eth/ooc.sh 2`:

| Clock | Target | Before, seed 1 / 2 | After, seed 1 / 2 |
|---|---|---|---|
| sys_clk | 167 MHz | 152.21 / 149.97 MHz | 162.34 / 161.26 MHz |
| rgmii_rxc | 167 MHz | 165.73 / 171.97 MHz | 165.26 / 171.23 MHz |
| pix_clk | 133 MHz | 241.55 / 201.17 MHz | 210.30 / 218.67 MHz |
| obj_clk | 100 MHz | 186.39 / 178.54 MHz | 170.10 / 189.68 MHz |

The unit's synthesis went from 3,136 to 3,139 LUT4 and from 4,150 to 4,180
flip-flops, and `rmc_top` holds three more reset copies for it. sys_clk still
misses 167 MHz on both seeds, and rgmii_rxc on seed 1, as before the change.

In the whole design (`make synth`, then `nextpnr-ecp5 --pack-only` with the
board constraints, fb96d38 against 1f5c342) the nets of the unit above 150
sinks were the load state (474), the header enable (441), the unit's reset
copy (421 of its 422 sinks in the unit), the ARP kind (272) and the chunk
kind (154 of 187). After the change the largest net in the unit has 128 sinks
(`sys_rst_unit[0]`, the register file's counters and access). The unit table
of `scripts/unit_table.py` counts the unit at 3,817 LUT-equivalents and 4,109
flip-flops against 3,877 and 4,076 before. The design as a whole packs into
62,191 TRELLIS_COMB and 55,512 TRELLIS_FF against 61,902 and 55,465, and the
LUT differences lie mostly in units that this change did not touch (shading
214 fewer, labeler 169 and register fanout 215 more), which points to abc's
mapping of the whole netlist rather than to the change.

Not run: the whole design was packed but not placed with the change. Seeds
other than 1 and 2, hold time and the cross-domain paths were not checked.

## Registered fifo flags

The figures of 1f5c342 above were placed again at 62b4139 with the same
netlist and came out the same (sys_clk 162.34 and 161.26 MHz, rgmii_rxc
165.26 and 171.23 MHz). The worst path of each clock lay inside a fifo on
both seeds. The sys_clk path ran through the result fifo's read side, from
the seen write pointer through the empty compare, which synthesis had merged
with the streamer's drain condition, into the read accept and the Gray
pointer's enable:

```
Info:   clk-to-q  0.40  0.40 Source u_results.u_fifo.rd_seen_wr_gray_TRELLIS_FF_Q.Q
Info:      logic  0.18  1.31 Source u_results.drain_blocked_LUT4_B_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
Info:      logic  0.18  3.84 Source u_results.u_fifo.rd_accept_LUT4_Z.F
Info:      logic  0.18  5.23 Source u_results.u_fifo.u_wr_flag_sync.q_LUT4_D.F
Info:      setup  0.29  6.16 Source u_results.u_fifo.rd_gray_TRELLIS_FF_Q.LSR
Info: 2.12 ns logic, 4.04 ns routing
```

The rgmii_rxc path ran through the receive fifo's write side, from the free
count through its zero test (shared with the writer's overflow check) into
the write accept, the pointer increment and the free count subtraction. In
the whole design (runs `t1` and `t2` of 5f0118e in `runs/pnr-r9-full.md`)
the worst rgmii_rxc path was the same on seed 1 and the Gray to binary
conversion of the read pointer on seed 2, which the mapper had built as a
chain of eleven two-input LUTs. Those runs name no Ethernet path among the
worst sys_clk paths, and their reports list only the worst path of each
clock, so nothing more about the unit can be read from them.

`async_fifo` has a parameter `REGISTERED_FLAGS`, set for the receive fifo and
the result fifo and left clear for the run fifos. With it the empty flag is a
register, formed a cycle ahead from the pointer that the next cycle will hold
and the synchronized write pointer that the plain version registers once
more, and the write accept takes a registered copy of the free count's zero
test, formed from the pointer and the pointer plus one against the seen read
pointer. The read pointer plus one is kept in Gray code beside the pointer.
The conversion of the seen read pointer takes each bit as the parity of the
bits above it. The outputs are the same in every cycle as those of the plain
version. `tests/unit/eth/tb_rx_fifo.sv` runs both versions side by side with
drifting clocks, random rates and 60 random resets of either side or both, at
16 and 2,048 places, and fails on any difference of `wr_free`, `rd_empty` or
read data. Two planted faults (a write let through a full fifo, a read let
through an empty one) must make it fail, and do.

| Clock | Target | 62b4139, seed 1 / 2 | 78f2314, seed 1 / 2 |
|---|---|---|---|
| sys_clk | 167 MHz | 162.34 / 161.26 MHz | 170.91 / 173.46 MHz |
| rgmii_rxc | 167 MHz | 165.26 / 171.23 MHz | 204.08 / 187.41 MHz |
| pix_clk | 133 MHz | 210.30 / 218.67 MHz | 192.12 / 204.16 MHz |
| obj_clk | 100 MHz | 170.10 / 189.68 MHz | 179.95 / 167.53 MHz |

| Synthesis of the unit alone | 62b4139 | 78f2314 |
|---|---|---|
| LUT4 | 3,139 | 3,189 |
| CCU2C | 367 | 385 |
| TRELLIS_FF | 4,180 | 4,222 |
| DP16KD | 4 | 4 |

The flags cost 50 LUT4, 18 carry cells and 42 flip-flops, mostly the
pointer-plus-one counters and compares of the two fifos. The worst sys_clk
paths are now outside the fifos, from the loss resend count of camera 3
through the resend condition into `pending` on seed 1 (5.85 ns, 4.38 ns of it
routing), and from the engine's bus address through the block 0 decode into
the register store on seed 2 (5.77 ns). The worst rgmii_rxc paths are the
free count subtraction after the write accept on seed 1 and the writer's
`wr_free > 2` compare into `wr_en` on seed 2. sys_clk passes with 2.3% and
3.9% to spare, so placement alone can still take it under 167 MHz.

Run: `tests/unit/eth/ooc.sh 1` and `tests/unit/eth/ooc.sh 2`, which now keep
each seed's netlist and logs in a folder of their own so that the two seeds
can run side by side. The eth bench (98 checks, after the fifo bench), the
three `tb_async_fifo` runs of the pixel bench (which instantiate the plain
version) and the lint runs passed, and so did `tb_async_fifo` with the
parameter set, at 512 and 2,048 places, in a copy that was not kept. The
top-level cases gave 38 passed, 4 long cases skipped and `r2_3_loss_flag` an
unexpected pass, as before the change. The rest of the pixel bench was not
run. Seeds other than 1 and 2, hold and the cross-domain paths were not
checked, and the change has not been placed in the whole design.

## Loss order

The first held datagram of a lost camera now waits 8,192 `sys_clk` cycles
after the loss is seen (Loss order in the specification). The wait takes four
13-bit counters in `result_stream`, and the held request replaced the
immediate one. Placed with the same script, the change moved the worst
`sys_clk` paths out of the new logic into two older ones, and both seeds
missed 167 MHz:

```
Info: Max frequency for clock   'sys_clk': 163.96 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock   'sys_clk': 165.84 MHz (FAIL at 167.00 MHz)
```

On seed 1 the path ran from the parser's byte position through the carry
chain of the runt test (`pos < 60`) into the reset of `arp_valid` (6.10 ns),
and on seed 2 from the result fifo's output register through the word index
of the drained camera and its `!= 31` test into the index enables (6.03 ns).
The parser now keeps the runt test and the ARP length test (`pos >= 42`) in
registers, loaded from the position that `pos` steps to, and the streamer
keeps a flag per camera that its word index is below 31, loaded with the
index. Both give the same values in every cycle as the tests they replace.
The eth bench passed (108 checks). Its new loss order sequence commits one
result of camera 2 while the held datagram waits and one after it. With the
streamer of 78f2314, which requests the held datagram at once, that sequence
fails two checks.

| Clock | Target | 78f2314, seed 1 / 2 | a37162f, hold wait | 6a97d43, with registered tests |
|---|---|---|---|---|
| sys_clk | 167 MHz | 170.91 / 173.46 MHz | 163.96 / 165.84 MHz | 177.53 / 169.98 MHz |
| rgmii_rxc | 167 MHz | 204.08 / 187.41 MHz | 180.57 / 205.25 MHz | 197.71 / 206.10 MHz |
| pix_clk | 133 MHz | 192.12 / 204.16 MHz | 236.35 / 234.08 MHz | 192.01 / 198.37 MHz |
| obj_clk | 100 MHz | 179.95 / 167.53 MHz | 194.21 / 167.79 MHz | 187.69 / 182.52 MHz |

The worst `sys_clk` path of the last column runs on both seeds from the
register file's access address to its read data (5.63 and 5.88 ns, about 75%
routing). Synthesis of the unit alone went from 3,189 to 3,288 LUT4 (78f2314
to 6a97d43), from
385 to 414 carry cells and from 4,222 to 4,284 flip-flops, most of it the
four hold counters. A shared prescaler would take fewer cells, at the
cost of a wait that varies by 128 cycles, and was not tried.

The top-level cases passed at 6a97d43 (41 passed and the 4 long cases
skipped), with `r2_3_loss_flag` and `r2_3_loss_before_close` as plain cases.
In both the held datagrams of camera 3 were those of the model: repeat 1 when
the camera was unplugged in line 120, two lines after the line that closed
repeat 1, and repeat 0 when it was unplugged in line 118.

`make synth` of the whole design at ea2edd0 went through the carry trim and
the LUT RAM address tie, and `scripts/unit_table.py` counts the unit at 3,039
LUT4, 459 CCU2C, 4,211 flip-flops and 18 LUT RAMs, 4,029 LUT-equivalents
against the requirement's 2,600. The whole design was not synthesized at
62b4139 for a count before the change.

Not run: seeds other than 1 and 2, hold, the cross-domain paths, and place
and route of the whole design.
