#!/usr/bin/env python3
"""Check a flash image against the layout of the flash document.

The flash of S bytes holds the upgrade slot in its lower half, the golden
image from S/2, and the jump to the golden image in the last 256 bytes. Both
images must be the same uncompressed LFE5U-85 bitstream with its next boot
address at 0, and each region must be able to hold the largest such image.
Every failed check is printed, and the exit status is 1 if any failed.
"""
import argparse
import sys
from pathlib import Path

FLASH_SIZE = 8 * 1024 * 1024
PREAMBLE = bytes.fromhex("ffffbdb3")
IDCODE_LFE5U_85 = 0x41113043
MULTIBOOT = 0x0010_0000

# frame and block RAM records of an uncompressed LFE5U-85 image
FRAMES = 13_294
FRAME_DATA = 142
FIXED_IMAGE = 1_927_725
BLOCK_RAMS = 208
BLOCK_RAM_RECORD = 8 + 4 + 256 * 9 + 2
LARGEST_IMAGE = FIXED_IMAGE + BLOCK_RAMS * BLOCK_RAM_RECORD

# The eight BOOTADDR bits (address bits 16 to 23) are single frame bits, each
# in the most significant bit of the byte this many bytes before the USERCODE
# command. Found by packing one configuration with ecppack --bootaddr
# 0x10000 << k for k = 0 to 7 and comparing the outputs.
BOOTADDR_OFFSETS = (74687, 74977, 75267, 75847, 76137, 76427, 76717, 77007)


class Checker:
    def __init__(self):
        self.failures = []

    def expect(self, ok, what):
        print(f"{'ok  ' if ok else 'FAIL'} {what}")
        if not ok:
            self.failures.append(what)
        return ok


def erased(data):
    return data.count(0xFF) == len(data)


def parse_bitstream(check, name, data):
    """Walk one copy of the bitstream, which sits at the start of data and
    must end within it. Returns the USERCODE, or None when it cannot be read."""
    if not check.expect(data[:2] == b"\xff\x00", f"{name}: starts with the comment header"):
        return None
    start = data.find(PREAMBLE, 0, 512)
    if not check.expect(start >= 0, f"{name}: preamble in the first 512 bytes"):
        return None
    check.expect(b"LFE5U-85F" in data[:start], f"{name}: packed for the LFE5U-85F")

    # commands ahead of the frame data
    position = start + 4
    while position < len(data) and data[position] == 0xFF:
        position += 1
    idcode = control = None
    while position + 8 <= len(data):
        command = data[position]
        if command == 0x3B or command == 0x46:
            position += 4
        elif command == 0xE2:
            idcode = int.from_bytes(data[position + 4:position + 8], "big")
            position += 8
        elif command == 0x22:
            control = int.from_bytes(data[position + 4:position + 8], "big")
            position += 8
        else:
            break
    shown = "none" if idcode is None else f"0x{idcode:08x}"
    check.expect(idcode == IDCODE_LFE5U_85, f"{name}: IDCODE {shown} is the LFE5U-85")
    check.expect(control is not None and control & MULTIBOOT != 0,
                 f"{name}: control register 0 enables the next boot address")
    if not check.expect(position < len(data) and data[position] == 0x82,
                        f"{name}: uncompressed frame data follows the header"):
        return None

    # frames, each with its CRC and dummy bytes, then 12 bytes for security and SED
    frames = int.from_bytes(data[position + 2:position + 4], "big")
    if not check.expect(frames == FRAMES, f"{name}: {frames} frames, the LFE5U-85 has {FRAMES}"):
        return None
    position += 4 + frames * (FRAME_DATA + 2 + (data[position + 1] & 0x0F))
    if not check.expect(erased(data[position:position + 12]) and position + 12 <= len(data),
                        f"{name}: frame data ends within the region"):
        return None
    position += 12

    # usercode, with its CRC
    usercode_at = position
    if not check.expect(data[position:position + 4] == bytes.fromhex("c2800000"),
                        f"{name}: USERCODE command after the frames"):
        return None
    usercode = int.from_bytes(data[position + 4:position + 8], "big")
    position += 10

    # next boot address
    bootaddr = 0
    for bit, offset in enumerate(BOOTADDR_OFFSETS):
        if data[usercode_at - offset] & 0x80:
            bootaddr |= 1 << (16 + bit)
    check.expect(bootaddr == 0, f"{name}: next boot address 0x{bootaddr:06x} is 0")

    # block RAM contents, one record of 256 rows of 72 bits each
    addresses = []
    while position + BLOCK_RAM_RECORD <= len(data) and data[position] == 0xF6:
        record = data[position:position + BLOCK_RAM_RECORD]
        if record[8:12] != bytes.fromhex("b2d00100"):
            check.expect(False, f"{name}: block RAM record at +{position} writes 256 rows")
            return None
        addresses.append(int.from_bytes(record[4:8], "big"))
        position += BLOCK_RAM_RECORD
    check.expect(len(set(addresses)) == len(addresses) <= BLOCK_RAMS,
                 f"{name}: {len(addresses)} block RAM records, each to its own block RAM, "
                 f"of {BLOCK_RAMS}")

    # done, and nothing after it
    if not check.expect(data[position:position + 4] == bytes.fromhex("5e000000"),
                        f"{name}: program done command after the block RAM records"):
        return None
    position += 4
    check.expect(position == FIXED_IMAGE - 4 + len(addresses) * BLOCK_RAM_RECORD,
                 f"{name}: {position + 4} bytes, {FIXED_IMAGE} and {BLOCK_RAM_RECORD} for each "
                 f"block RAM")
    check.expect(position + 4 <= len(data) and erased(data[position:]),
                 f"{name}: image of {position + 4} bytes ends within the {len(data)}-byte "
                 f"region, which is erased after it")
    return usercode


def check_image(image, flash_size=FLASH_SIZE, usercode=None):
    check = Checker()
    if not check.expect(len(image) == flash_size,
                        f"image is {len(image)} bytes, flash is {flash_size}"):
        return check.failures
    golden, jump = flash_size // 2, flash_size - 256
    capacity = jump - golden
    check.expect(capacity >= LARGEST_IMAGE,
                 f"golden image region of {capacity} bytes holds the largest image of "
                 f"{LARGEST_IMAGE} bytes")

    upgrade = image[0:golden]
    copy = image[golden:jump]
    check.expect(not erased(upgrade[:4096]), "upgrade slot at 0x000000 is written")
    check.expect(upgrade[:capacity] == copy,
                 f"golden image at 0x{golden:06x} equals the upgrade slot")

    found = {}
    for name, data in (("upgrade slot", upgrade), ("golden image", copy)):
        found[name] = parse_bitstream(check, name, data)
    if usercode is not None:
        for name, value in found.items():
            shown = "none" if value is None else f"0x{value:08x}"
            check.expect(value == usercode, f"{name}: USERCODE {shown} is 0x{usercode:08x}")

    # jump to the golden image
    block = image[jump:]
    check.expect(erased(block[:16]), "jump: 16 erased bytes ahead of the preamble")
    check.expect(block[16:20] == PREAMBLE and erased(block[20:24]), "jump: preamble")
    check.expect(block[24:32] == bytes.fromhex("2200000000000000"),
                 "jump: control register 0 cleared")
    target = int.from_bytes(block[36:40], "big") & 0xFFFFFF
    check.expect(block[32:37] == bytes.fromhex("7e00000003") and target == golden,
                 f"jump: read from 0x{target:06x}, the golden image at 0x{golden:06x}")
    check.expect(erased(block[40:]), "jump: erased after the command")
    return check.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("image", type=Path)
    parser.add_argument("--flash-size", type=lambda text: int(text, 0), default=FLASH_SIZE)
    parser.add_argument("--usercode", type=lambda text: int(text, 0))
    args = parser.parse_args()
    try:
        image = args.image.read_bytes()
    except OSError as error:
        print(f"FAIL cannot read {args.image}: {error}")
        return 1
    failures = check_image(image, args.flash_size, args.usercode)
    print(f"{len(failures)} failed" if failures else "flash image matches the layout")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
