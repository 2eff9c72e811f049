# Flash image of the whole design

`make flash-image` of run `t1` (seed 1 of 5f0118e, `runs/pnr-r9-full.md`)
failed its check for two reasons. The LPF set `SYSCONFIG
COMPRESS_CONFIG=ON`, which nextpnr-ecp5 writes into the configuration as
`.sysconfig COMPRESS_CONFIG ON`, and ecppack then compresses the image
although the target packs without `--compress`. Packed uncompressed, the
image was 2,377,417 bytes, over the 2 MiB upgrade slot. The layout had been
sized on a design without block RAM, whose image is 1,927,725 bytes, and the
whole design adds a record for each of its 194 block RAMs.

## Image size

The size was taken from ecppack's output on three placed designs, packed with
ecppack 1.4-12-ge821bcb (`--bootaddr 0`) and walked command by command.

| Design | DP16KD | Uncompressed | Compressed |
|---|---|---|---|
| one flip-flop (`tests/cases/flash/probe.v`) | 0 | 1,927,725 | 279,961 |
| one DP16KD without initial values | 1 | 1,930,043 | not packed |
| 208 DP16KD, random initial values | 208 | 2,409,869 | 818,106 |
| the same 208 DP16KD, every value zero | 208 | 2,409,869 | 818,106 |

An uncompressed image is 1,927,725 bytes and 2,318 for each DP16KD, which
fits the 194 block RAMs of `t1` exactly (1,927,725 + 194 x 2,318 =
2,377,417). The record of a block RAM is written for every placed DP16KD,
also without initial values, and its size does not depend on the contents.
The compressed size did not change with the block RAM contents either. The
compressed image of the random contents ends with the same 208 records, byte
for byte, as the uncompressed one, so only the frames are compressed.

The largest image of the device, 2,409,869 bytes, is the bound of both flash
regions. The upgrade slot is now the lower half of the 8 MiB flash and the
golden image region the upper half less the jump, 4,194,048 bytes, which
leaves 1,784,179 bytes above the bound. `flash_ctrl` refuses erase and
program commands at 0x400000 and above (`address[23:22]`), and the unit bench
erases the last sector of the slot (0x3F0000). That bench case failed on the
old RTL (`FAIL erase of the last sector accepted`). The top-level case
`flash_upgrade` programs the jump page instead of 0x200000 to keep a refused
program in it.

## Runs of the target

The recipe was run at commit 220fa08 on scratch `BUILD` folders holding a
copy of a routed configuration and the build identifier, with `make -o` on the
configuration so that make does not try to rebuild it. The configurations of
`t1` and of a later seed-1 run of the whole design at 62b4139 were routed with
the old LPF, so `t1` was run once as it is, and both were run with their
`.sysconfig COMPRESS_CONFIG` line set to `OFF`, which is what nextpnr-ecp5
writes from the new LPF. The build identifier of `t1` is that of its commit,
0x5f0118e2.

| Configuration | Bitstream | Result |
|---|---|---|
| `t1`, `COMPRESS_CONFIG ON` | 1,819,189 bytes, compressed | failed, 4 checks |
| `t1`, `COMPRESS_CONFIG OFF` | 2,377,417 bytes | passed, 194 records, 1,816,631 bytes spare in the golden image region |
| seed 1 of 62b4139, `COMPRESS_CONFIG OFF` | 2,377,417 bytes (1,821,113 compressed) | passed, 194 records, USERCODE 0x62b41399 |
| 208 DP16KD design, `COMPRESS_CONFIG OFF` | 2,409,869 bytes | passed, 208 records |

```
FAIL upgrade slot: uncompressed frame data follows the header
FAIL golden image: uncompressed frame data follows the header
FAIL upgrade slot: USERCODE none is 0x5f0118e2
FAIL golden image: USERCODE none is 0x5f0118e2
4 failed
```

```
ok   upgrade slot: 194 block RAM records, each to its own block RAM, of 208
ok   upgrade slot: 2377417 bytes, 1927725 and 2318 for each block RAM
ok   upgrade slot: image of 2377417 bytes ends within the 4194304-byte region, which is erased after it
ok   golden image: image of 2377417 bytes ends within the 4194048-byte region, which is erased after it
ok   upgrade slot: USERCODE 0x5f0118e2 is 0x5f0118e2
flash image matches the layout
```

Compressed, the whole design is 1,819,189 bytes, 23% less than uncompressed,
against 85% less for the one-flip-flop design, which shows how far the
compressed size depends on the design.

| Item | Before | After |
|---|---|---|
| upgrade slot | 0x000000 to 0x1FFFFF, 2 MiB | 0x000000 to 0x3FFFFF, 4 MiB |
| golden image | 0x400000 to 0x5FFFFF, 2 MiB | 0x400000 to 0x7FFEFF, 4 MiB less 256 bytes |
| image the regions were sized for | 1,927,725 bytes, no block RAM | 2,409,869 bytes, all 208 block RAMs |
| image of `t1` | compressed by the LPF, rejected | 2,377,417 bytes, passed |
| erase and program refused from | 0x200000 | 0x400000 |

Not run: `make flash-image` on a configuration routed with the new LPF, and
anything on a board.
