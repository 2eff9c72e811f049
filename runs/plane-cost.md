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
