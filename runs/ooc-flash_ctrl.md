# Out-of-context timing of flash_ctrl and eth_mdio

Both units were built alone with `tests/unit/flash/ooc.sh` (Yosys
`synth_ecp5`, nextpnr-ecp5 `--85k --package CABGA756 --speed 8
--out-of-context --placer static`, one clock `clk` at 167 MHz, sys_clk plus a
third). The ports are unconstrained, so paths are timed only between
registers and block RAM. The final runs are at commit 1245244, on seeds 1 and
2 of the same netlist.

Both units meet 167 MHz on both seeds.

| Unit | Seed 1 | Seed 2 | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|
| flash_ctrl | 180.86 MHz | 187.23 MHz | 771 (701 LUT4, 28 CCU2C) | 612 | 1 |
| eth_mdio | 277.16 MHz | 266.45 MHz | 161 | 144 | 0 |

## flash_ctrl

The first version missed 167 MHz, and two changes brought it in. Only the
last netlist was committed, and the resource figures of the first three runs
were not kept.

| Run | Fmax, seed 1 | Worst path |
|---|---|---|
| Page buffer output used directly by the byte shifter | 158.33 MHz | EBR `DOB` (4.26 ns clock to output) through two LUTs to `shift_out` |
| Buffer word registered ahead of the shifter | 144.51 MHz | 32-bit key compare through the command refusal to the engine's clock enables |
| Key and slot checks registered, command start one cycle after the write | 163.80 MHz | EBR `DOB` through the answer multiplexer to `reg_rdata` |
| Buffer output registered once more, a buffer read answered a cycle later (c65b956), 887 COMB, 657 FF | 183.42 MHz, 185.91 MHz on seed 2 | EBR `DOB` to `page_data` |
| One counter for the status polls and the reconfigure delay, CRC length taken from its register (1245244), 771 COMB, 612 FF | 180.86 MHz, 187.23 MHz on seed 2 | `access_addr` decode to the clock enable of `key`, 1.31 ns logic and 4.22 ns routing |

The EBR is used without its output register, so its 4.26 ns clock to output
was the largest part of the worst path until the last change, which moved
the worst path to the register decode (seed 1). The EBR path of c65b956 was:

```
Info:   clk-to-q  4.26  4.26 Source page.0.0.DOB7
Info:      setup  0.00  5.38 Source page_data_TRELLIS_FF_Q_25.DI
Info: 4.44 ns logic, 0.94 ns routing
```

The key compare is safe to register because a command write reaches the unit
at least three cycles after the key write that it depends on (each register
bus access waits for the answer of the one before). The unit bench writes the
key and then a command in the next access, which is the closest they can come.

## eth_mdio

The worst path runs from the reset pulse flag to the clock enable of the frame
shift register, 0.94 ns of logic and 2.82 ns of routing.

## Ethernet subsystem with the new block 0 registers

`tests/unit/eth/ooc.sh` was run on seeds 1 and 2 on the subsystem with the
MDIO master and the new block 0 registers, at commit 9595d22 (seed 1) and
729e1f1 (seed 2, no change to the Ethernet RTL in between).

| Clock | Target | Earlier run, seeds 1 and 2 | This run, seed 1 | This run, seed 2 |
|---|---|---|---|---|
| sys_clk | 167 MHz | 167.3, 164.3 MHz | 154.68 MHz | 156.30 MHz |
| rgmii_rxc | 167 MHz | 151.1, 153.0 MHz | 150.76 MHz | 154.37 MHz |

The worst sys_clk path of seed 1 is in the result streamer's FIFO read side
(`u_results.u_fifo.rd_ptr` through `drain_blocked` to the read pointer reset)
and that of seed 2 in the receive FIFO's read side (`u_rx.u_rx_fifo.rd_ptr`
through `rd_hold` and `rd_accept` to the pointer enable, 1.78 ns logic and
4.62 ns routing), both of which this change did not touch. nextpnr reports one
path per clock, so it is not known how close the paths through `eth_regs` and
`eth_mdio` came. The subsystem was already short of 167 MHz, and it lost a
further 8 to 13 MHz on sys_clk. It now takes 4,139 TRELLIS_COMB and 4,125
TRELLIS_FF, against 3,686 and 3,975 in the earlier run; the MDIO master alone
is 161 and 144 of them. The rest, from the wider block 0 decode, the block 7
answer path and the sys_clk reset request, was not broken down.

## Not checked

The `USRMCLK` path to the flash clock pin and the flash pins themselves are
not in these runs, and nextpnr does not report the `USRMCLK` delay in the
whole design either. The SPI budget in `doc/flash.rst` assumes 6 ns for it.
