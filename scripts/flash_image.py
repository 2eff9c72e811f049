#!/usr/bin/env python3
"""Assemble the factory flash contents from one packed bitstream.

The bitstream goes to the upgrade slot at 0 and again to the golden image at
half the flash, and the jump to the golden image goes into the last 256
bytes. Everything else is left erased (0xFF). The layout scales with the
flash size, but every size must hold the largest LFE5U-85 image.
"""
import argparse
import sys
from pathlib import Path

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


def assemble(bitstream, flash_size=FLASH_SIZE):
    slot, golden, jump = layout(flash_size)
    if len(bitstream) > jump - golden:
        raise ValueError(f"bitstream of {len(bitstream)} bytes does not fit the "
                         f"{jump - golden}-byte golden image")
    if len(bitstream) > LARGEST_IMAGE:
        raise ValueError(f"bitstream of {len(bitstream)} bytes is larger than any uncompressed "
                         f"LFE5U-85 image ({LARGEST_IMAGE} bytes)")
    if PREAMBLE not in bitstream[:512]:
        raise ValueError("no preamble in the first 512 bytes of the bitstream")
    image = bytearray(b"\xff" * flash_size)
    image[0:len(bitstream)] = bitstream
    image[golden:golden + len(bitstream)] = bitstream
    image[jump:] = jump_block(golden)
    return bytes(image)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("bitstream", type=Path, help="bitstream packed by ecppack --bootaddr 0")
    parser.add_argument("output", type=Path)
    parser.add_argument("--flash-size", type=lambda text: int(text, 0), default=FLASH_SIZE)
    args = parser.parse_args()
    try:
        image = assemble(args.bitstream.read_bytes(), args.flash_size)
    except (OSError, ValueError) as error:
        print(f"flash_image: {error}", file=sys.stderr)
        return 1
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_bytes(image)
    print(f"flash_image: {args.output}, {len(image)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
