# Cost of the spot-colour plane in the design as built

`sh tests/unit/pixel/plane_cost.sh` at commit 6f96db8 (the RTL of 62b4139)
synthesizes segmentation and the labeler with `synth_ecp5 -nowidelut` once for
four planes and once for three, from a copy of `rmc_pkg` with `PLANES`
changed, and the matcher once with five result slots (as built) and once with
four. It took 54 s. The difference is the cost of one plane. The RTL was not
changed.

The first three-plane synthesis of segmentation gave 0 EBR and 327 LUT4, because
`segment` merges its skid buffer outputs with a four-term OR, and with three
planes slang reported the fourth term as an out-of-range index (an error, which
`-Wno-error=index-oob` lowered to a warning). The term read as undefined and
synthesis removed the whole run path. The script now drops that term in its
copy of `segment.sv` for the three-plane build, checks that the edit took, and
no longer lowers the error.

| Unit | Build | LUT4 | CCU2C | FF | LUT RAM | EBR | MULT | LUT-equivalent |
|---|---|---|---|---|---|---|---|---|
| segment | four planes | 713 | 247 | 1260 | 12 | 8 | 0 | 1255 |
| segment | three planes | 579 | 198 | 1026 | 10 | 6 | 0 | 1015 |
| segment | difference | 134 | 49 | 234 | 2 | 2 | 0 | 240 |
| labeler | four planes | 3655 | 539 | 3537 | 145 | 20 | 2 | 5313 |
| labeler | three planes | 3646 | 531 | 3503 | 145 | 19 | 2 | 5288 |
| labeler | difference | 9 | 8 | 34 | 0 | 1 | 0 | 25 |
| matcher | five slots | 1322 | 368 | 1684 | 2 | 5 | 0 | 2066 |
| matcher | four slots | 1315 | 369 | 1684 | 2 | 5 | 0 | 2061 |
| matcher | difference | 7 | -1 | 0 | 0 | 0 | 0 | 5 |

A 30-bit store like the labeler's line store, synthesized alone by the same
script:

| Line store words | EBR |
|---|---|
| 2048 (four planes) | 4 |
| 2560 (five planes, plane in the top address bits) | 5 |
| 4096 (five planes, three-bit plane field below the parity bit) | 8 |

With the line store dense, the plane adds 3 EBR a camera, 12 in all, and the
device goes from 194 to 206 of 208 EBR. Without it the plane needs 24 and does
not fit. The memory plan that follows, and the sum to the device, are in
`doc/budgets.rst`, Field upgrade.

Not measured: the wider plane index and five-way plane choices of a real
five-plane build, the 80-bit ink bus, the hue window (estimated, not designed),
placement and timing of any of it. The hue window and the matcher's and labeler's
costs of moving tables back to LUT RAM are taken from earlier run records, not
from new syntheses.

## Whole design, release 1.0 against the 1.1 candidate, same flow

The RTL of release 1.0 (17cbaa0) was synthesized again with the flow of
8da5bee (`make synth`, whose `flow/synth.ys` now maps compares with a constant
to LUTs), so that the two netlists differ only in their RTL. The 1.1 netlist
is the one of the release run of 8da5bee. Cells by unit from
`scripts/unit_table.py`, and packed logic cells from `nextpnr-ecp5
--pack-only`:

| Unit | LUT4 | CCU2C | FF | LUT RAM | EBR | LUT-equivalent 1.0 | LUT-equivalent 1.1 | Difference |
|---|---|---|---|---|---|---|---|---|
| camera link | +34 | +0 | +0 | +0 | +0 | 6,449 | 6,483 | +34 |
| shading and separation | +1,018 | +394 | +1,297 | +0 | +4 | 6,519 | 8,325 | +1,806 |
| segmentation and run FIFO | -303 | +408 | +1,100 | +140 | +0 | 5,265 | 6,338 | +1,073 |
| labeler and divider | +1,620 | +48 | +1,080 | +136 | +4 | 21,263 | 23,523 | +2,260 |
| matcher | -435 | -1 | -576 | -248 | +8 | 9,780 | 8,351 | -1,429 |
| SDRAM and capture | +11 | -4 | +53 | +0 | +0 | 6,133 | 6,136 | +3 |
| Ethernet, register bus, results | -289 | +9 | +141 | +0 | +0 | 4,024 | 3,753 | -271 |
| encoder, triggers, supervision | -1 | +0 | +0 | +0 | +0 | 783 | 782 | -1 |
| configuration flash access | +366 | +0 | +1 | +0 | +0 | 836 | 1,202 | +366 |
| register fanout and other | +7 | +4 | +0 | +0 | +0 | 772 | 787 | +15 |
| total | +2,028 | +858 | +3,096 | +28 | +16 | 61,824 | 65,680 | +3,856 |

The two netlists pack into 64,145 (76.7%) and 68,054 (81.4%) TRELLIS_COMB of
83,640, with 1,014 and 1,042 LUT RAM write slices beside them, and use 186
and 202 of 208 block RAMs.

The plane itself is the growth of shading (the classifier of each camera
and the one fill engine of the device), segmentation and the labeler: 5,139
LUT-equivalents and 8 block RAMs (the hue tables and the fifth part of the
labeler line stores), against the requirements' estimate of about 3,000 LUTs
and a few block RAMs. It adds no multiplier. The matcher figure is not the
plane's: its job table and result buffer went back from LUT RAM to block RAM
(8 EBR), which is the rest of the block RAM growth. The Ethernet and flash
rows changed with the registered block RAM reads of the release 1.1 work;
the flash engine's 366 LUT4 more were not looked into.

Before this, the plane cost 7,031 LUT-equivalents (runs/pnr-spot-first.md,
ed2a6ce). It came down by one fill engine for the four cameras
(`runs/ooc-spot-fill.md`), a smaller segmentation
(`runs/ooc-segment-reduction.md`) and labeler
(`runs/ooc-labeler-reduction.md`), all with the same outputs on the same
cycles in their benches, and by the flow option, which is not the plane's.
