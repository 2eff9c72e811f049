#!/usr/bin/env python3
"""Check a flash image against the layout of the flash document.

The flash of S bytes holds the upgrade slot at 0 (S/4 bytes), an erased
quarter, the golden image at S/2, an erased quarter less 256 bytes, and the
jump to the golden image in the last 256 bytes. Both images must be the same
uncompressed LFE5U-85 bitstream with its next boot address at 0. Every failed
check is printed, and the exit status is 1 if any failed.
"""
import argparse
import sys
from pathlib import Path

FLASH_SIZE = 8 * 1024 * 1024
PREAMBLE = bytes.fromhex("ffffbdb3")
IDCODE_LFE5U_85 = 0x41113043
MULTIBOOT = 0x0010_0000

# The eight BOOTADDR bits (address bits 16 to 23) are single frame bits of an
# uncompressed image, each in the most significant bit of the byte this many
# bytes before the USERCODE command. Found by packing one configuration with
# ecppack --bootaddr 0x10000 << k for k = 0 to 7 and comparing the outputs.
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
    """USERCODE of one bitstream copy, or None when it cannot be read."""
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

    # usercode and done at the end of the bitstream
    content = len(data.rstrip(b"\xff"))
    done = data.rfind(b"\x5e\x00\x00\x00", max(0, content - 32), content)
    if not check.expect(done > 0, f"{name}: program done command at the end"):
        return None
    usercode_at = done - 10 if data[done - 10] == 0xC2 and data[done - 9] & 0x80 else done - 8
    if not check.expect(data[usercode_at] == 0xC2, f"{name}: USERCODE command before done"):
        return None
    usercode = int.from_bytes(data[usercode_at + 4:usercode_at + 8], "big")

    # next boot address
    if not check.expect(usercode_at > BOOTADDR_OFFSETS[-1],
                        f"{name}: long enough to hold the BOOTADDR bits"):
        return usercode
    bootaddr = 0
    for bit, offset in enumerate(BOOTADDR_OFFSETS):
        if data[usercode_at - offset] & 0x80:
            bootaddr |= 1 << (16 + bit)
    check.expect(bootaddr == 0, f"{name}: next boot address 0x{bootaddr:06x} is 0")
    return usercode


def check_image(image, flash_size=FLASH_SIZE, usercode=None):
    check = Checker()
    if not check.expect(len(image) == flash_size,
                        f"image is {len(image)} bytes, flash is {flash_size}"):
        return check.failures
    slot, golden, jump = flash_size // 4, flash_size // 2, flash_size - 256

    upgrade = image[0:slot]
    copy = image[golden:golden + slot]
    check.expect(not erased(upgrade[:4096]), "upgrade slot at 0x000000 is written")
    check.expect(upgrade == copy, f"golden image at 0x{golden:06x} equals the upgrade slot")
    check.expect(erased(image[slot:golden]), f"0x{slot:06x} to 0x{golden - 1:06x} erased")
    check.expect(erased(image[golden + slot:jump]),
                 f"0x{golden + slot:06x} to 0x{jump - 1:06x} erased")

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
