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
The compressed size changed neither with the block RAM contents, so the
records are not compressed, and it depends on the frames alone.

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

The recipe was run on scratch `BUILD` folders with `-o` on the placed
configuration, so that make does not try to rebuild it.

| Configuration | Result |
|---|---|
| 208 DP16KD design, `COMPRESS_CONFIG OFF` | passed, 2,409,869 bytes in both regions, 208 records |
