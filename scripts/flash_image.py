#!/usr/bin/env python3
"""Assemble the factory flash contents from packed bitstreams.

The bitstream goes to the upgrade slot at 0, and the golden image (--golden,
the same bitstream without it) to half the flash, and the jump to the golden
image goes into the last 256 bytes. Everything else is left erased (0xFF).
The layout scales with the flash size, but every size must hold the largest
LFE5U-85 image. With --golden-record the golden image must have the length
and SHA-256 of that record.
"""
import argparse
import sys
from pathlib import Path

import check_flash_image

FLASH_SIZE = 8 * 1024 * 1024
PREAMBLE = bytes.fromhex("ffffbdb3")

# uncompressed LFE5U-85 image with all 208 block RAMs initialised
LARGEST_IMAGE = 1_927_725 + 208 * 2_318


def layout(flash_size):
    """(upgrade slot size, golden address, jump address) for a flash of flash_size bytes."""
    if flash_size & (flash_size - 1):
        raise ValueError(f"flash size {flash_size} is not a power of two")
    if flash_size // 2 - 256 < LARGEST_IMAGE:
        raise ValueError(f"a {flash_size}-byte flash cannot hold two images of "
                         f"{LARGEST_IMAGE} bytes and the jump")
    return flash_size // 2, flash_size // 2, flash_size - 256


def jump_block(target):
    """The 256 bytes at the end of the flash: preamble, control register 0
    cleared, and a jump that reads on from target with SPI command 0x03."""
    commands = (b"\xff" * 16 + PREAMBLE + b"\xff" * 4
                + bytes.fromhex("2200000000000000")
                + bytes.fromhex("7e00000003") + target.to_bytes(3, "big"))
    return commands + b"\xff" * (256 - len(commands))


def assemble(bitstream, flash_size=FLASH_SIZE, golden_image=None):
    slot, golden, jump = layout(flash_size)
    golden_image = bitstream if golden_image is None else golden_image
    for name, data in (("bitstream", bitstream), ("golden image", golden_image)):
        if len(data) > jump - golden:
            raise ValueError(f"{name} of {len(data)} bytes does not fit the "
                             f"{jump - golden}-byte golden image region")
        if len(data) > LARGEST_IMAGE:
            raise ValueError(f"{name} of {len(data)} bytes is larger than any uncompressed "
                             f"LFE5U-85 image ({LARGEST_IMAGE} bytes)")
        if PREAMBLE not in data[:512]:
            raise ValueError(f"no preamble in the first 512 bytes of the {name}")
    image = bytearray(b"\xff" * flash_size)
    image[0:len(bitstream)] = bitstream
    image[golden:golden + len(golden_image)] = golden_image
    image[jump:] = jump_block(golden)
    return bytes(image)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("bitstream", type=Path, help="bitstream packed by ecppack --bootaddr 0")
    parser.add_argument("output", type=Path)
    parser.add_argument("--flash-size", type=lambda text: int(text, 0), default=FLASH_SIZE)
    parser.add_argument("--golden", type=Path, help="bitstream for the golden image region")
    parser.add_argument("--golden-record", type=Path,
                        help="record whose length and SHA-256 the golden image must have")
    args = parser.parse_args()
    try:
        golden = None if args.golden is None else args.golden.read_bytes()
        if args.golden_record is not None:
            if golden is None:
                raise ValueError("--golden-record needs --golden")
            check_flash_image.check_golden(golden, check_flash_image.read_record(args.golden_record))
        image = assemble(args.bitstream.read_bytes(), args.flash_size, golden)
    except (OSError, ValueError) as error:
        print(f"flash_image: {error}", file=sys.stderr)
        return 1
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_bytes(image)
    print(f"flash_image: {args.output}, {len(image)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
