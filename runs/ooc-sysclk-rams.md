# Out-of-context timing of the sys_clk block RAM reads

Seed 4 of the release run of 17cbaa0 had its worst sys_clk path from the
flash engine's page RAM into `page_data`, 4.44 ns of logic and 3.07 ns of
routing (`runs/release-1.0.md`). The register engine's response RAM and the
result streamer's payload RAM were read the same way. Each was an inferred
block RAM, which Yosys maps without the EBR output register, so the array's
4.26 ns clock to output started the path, and the fabric flop that took the
word was placed freely.

The three RAMs are now one module, `word_ram`, which instantiates the DP16KD
in its 36-bit mode with `REGMODE` `OUTREG` (bc34f69). The EBR's output
register takes the place of the fabric flop, so every read keeps its cycle
and nothing changes at the ports or on the wire. Writes reach the EBR a
cycle late with a bypass for a read of the same word in the next cycle, as
Yosys's own map built it, because Yosys takes a read that meets a write of
its address on the other port as undefined. The units keep their cell
counts within a few cells, for example the register engine with 291 LUT4 and
855 flip-flops against 288 and 854.

## Runs

Each unit was placed alone by `tests/unit/eth/ooc_rams.sh n` (Yosys
`synth_ecp5 -nowidelut`, nextpnr-ecp5 `--85k --package CABGA756 --speed 8
--out-of-context --placer static`, sys_clk at 167 MHz, the streamer's obj_clk
at 100 MHz) on seeds 1 to 3, before (5e61333, the script run on a copy of
that commit) and after (bc34f69). The register engine is placed with its
inputs registered (`engine_island`). The ports are not constrained, so the
engine's response word, which now leaves the EBR at a port, is timed only
inside the whole subsystem, which `tests/unit/eth/ooc.sh n` placed on the
same seeds.

| Unit, sys_clk at 167 MHz | Before, seeds 1 / 2 / 3 | After, seeds 1 / 2 / 3 |
|---|---|---|
| register engine | 185.43 / 184.23 / 185.80 MHz | 244.86 / 223.16 / 222.92 MHz |
| result streamer | 169.72 / 165.89 / 185.36 MHz | 170.27 / 158.30 / 183.08 MHz |
| flash engine | 180.70 / 180.02 / 181.72 MHz | 187.09 / 192.83 / 177.37 MHz |
| Ethernet subsystem | 166.83 / 174.03 / 175.69 MHz | 172.50 / 171.59 / 169.58 MHz |

Before the change the response RAM read was the engine's worst path on every
seed, and the payload RAM read the streamer's on seed 3:

```
Info:   clk-to-q  4.26  4.26 Source u_engine.response_ram.0.0.DOB6
Info:      setup  0.00  5.39 Source u_engine.response_word_TRELLIS_FF_Q_9.DI
Info: 4.44 ns logic, 0.95 ns routing
Info:   clk-to-q  4.26  4.26 Source payload_ram.0.0.DOB7
Info:      setup  0.00  5.39 Source ram_word_late_TRELLIS_FF_Q_18.DI
Info: 4.44 ns logic, 0.95 ns routing
```

After it no block RAM read is the worst path of any unit on any seed. The
engine's worst paths run from the operation count or the session checks
into `state` and `last_sequence` (4.08 to 4.49 ns), and the flash engine's
from the byte count or the poll count into the shifter's registers and `busy`
(5.19 to 5.64 ns), as its worst paths did before the change. The streamer's worst path on all three seeds is the loss resend
down-counter of camera 2, which also failed seed 2 before the change:

```
Info:   clk-to-q  0.40  0.40 Source lines_left[2]_TRELLIS_FF_Q_14.Q
Info:      setup  0.00  6.32 Source lines_left[2]_TRELLIS_FF_Q_6.DI
Info: 2.02 ns logic, 4.30 ns routing
```

In the subsystem the worst sys_clk paths are the MDIO frame enable, the
engine's session check into `next_sequence` and the parser's position into
its write data enable (5.80 to 5.90 ns, three quarters of it routing), none of
them through a RAM.

## Not run

The whole design was not placed with the change, so the routing from the
RAMs to their users across the device, which set the 3.07 ns of seed 4, is
not measured. nextpnr reports only the worst path of each clock, so the new
RAM paths' own delays are not known beyond being shorter than those figures.
The streamer's resend counter, which misses 167 MHz on seed 2 before and after
the change, was not changed. Hold was not checked out of context.
