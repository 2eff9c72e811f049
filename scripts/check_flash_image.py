#!/usr/bin/env python3
"""Check a flash image against the layout of the flash document.

The flash of S bytes holds the upgrade slot in its lower half, the golden
image from S/2, and the jump to the golden image in the last 256 bytes. Both
images must be uncompressed LFE5U-85 bitstreams with their next boot address
at 0, and each region must be able to hold the largest such image. Without
--golden-record both are the same bitstream; with it the golden image is the
one the record names by length, SHA-256 and build identifier. --fallback runs
the boot rule on the flash as it is and after the upgrade cases of the flash
document. Every failed check is printed, and the exit status is 1 if any
failed.
"""
import argparse
import hashlib
import re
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


IDCODE_LFE5U_45 = 0x41112043
SECTOR = 0x10000
PAGE = 0x100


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


def check_image(image, flash_size=FLASH_SIZE, usercode=None, record=None, fallback=False,
                cases=None):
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
    if record is None:
        check.expect(upgrade[:capacity] == copy,
                     f"golden image at 0x{golden:06x} equals the upgrade slot")
    else:
        length = record["bytes"]
        digest = hashlib.sha256(copy[:length]).hexdigest()
        check.expect(digest == record["sha256"],
                     f"golden image: SHA-256 of its {length} bytes is {digest}, the record "
                     f"gives {record['sha256']}")

    expected = {"upgrade slot": usercode,
                "golden image": usercode if record is None else record["build_id"]}
    found = {}
    for name, data in (("upgrade slot", upgrade), ("golden image", copy)):
        found[name] = parse_bitstream(check, name, data)
    for name, value in found.items():
        if expected[name] is not None:
            shown = "none" if value is None else f"0x{value:08x}"
            check.expect(value == expected[name],
                         f"{name}: USERCODE {shown} is 0x{expected[name]:08x}")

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

    if fallback:
        check_fallback(check, image, flash_size, expected["upgrade slot"],
                       expected["golden image"], cases)
    return check.failures


# the configuration engine, as far as the boot rule needs it

def crc_table():
    table = []
    for byte in range(256):
        value = byte << 8
        for _ in range(8):
            value = (value << 1) ^ 0x8005 if value & 0x8000 else value << 1
        table.append(value & 0xFFFF)
    return table


CRC_TABLE = crc_table()


def crc16(data, value=0):
    """CRC-16 of the bitstream, polynomial 0x8005, not reflected."""
    for byte in data:
        value = ((value << 8) & 0xFFFF) ^ CRC_TABLE[(value >> 8) ^ byte]
    return value


class Refused(Exception):
    pass


def configure(data, idcode=IDCODE_LFE5U_85):
    """Read an image from the start of data as the device does at configuration, and return
    its USERCODE. Raises Refused with the reason when the device would not configure from it.

    The CRC starts again after every CRC that is checked and after the frames, and a dummy
    byte (0xFF) where a command is due starts it again and is counted in it. These rules
    were taken from the images that ecppack writes, whose every CRC they reproduce."""
    start = data.find(PREAMBLE, 0, 512)
    if start < 0:
        raise Refused("no preamble in the first 512 bytes")
    position = start + len(PREAMBLE)
    crc = 0
    usercode = None

    def take(count):
        nonlocal position, crc
        if position + count > len(data):
            raise Refused(f"image runs past its {len(data)}-byte region")
        chunk = data[position:position + count]
        crc = crc16(chunk, crc)
        position += count
        return chunk

    def compare(what):
        nonlocal position, crc
        if position + 2 > len(data):
            raise Refused(f"image runs past its {len(data)}-byte region")
        stored = int.from_bytes(data[position:position + 2], "big")
        if stored != crc:
            raise Refused(f"CRC of {what} at +{position} is 0x{stored:04x}, computed 0x{crc:04x}")
        position += 2
        crc = 0

    while True:
        if position >= len(data):
            raise Refused("no program done command in the region")
        command = data[position]
        if command == 0xFF:
            crc = 0
            take(1)
        elif command == 0x3B:
            position += 4
            crc = 0
        elif command == 0xE2:
            found = int.from_bytes(take(8)[4:8], "big")
            if found != idcode:
                raise Refused(f"device ID 0x{found:08x} is not 0x{idcode:08x}")
        elif command in (0x22, 0xF6):
            take(8)
        elif command == 0x46:
            take(4)
        elif command == 0x82:
            head = take(4)
            each, dummies, frames = head[1] & 0xC0 == 0x80, head[1] & 0x0F, int.from_bytes(head[2:4], "big")
            if frames != FRAMES:
                raise Refused(f"{frames} frames, the device has {FRAMES}")
            for frame in range(frames):
                take(FRAME_DATA)
                if each or frame == frames - 1:
                    compare(f"frame {frame}")
                for _ in range(dummies):
                    crc = 0
                    take(1)
            crc = 0
        elif command == 0xC2:
            head = take(8)
            usercode = int.from_bytes(head[4:8], "big")
            if head[1] & 0x80:
                compare("the USERCODE command")
        elif command == 0xB2:
            head = take(4)
            take(int.from_bytes(head[2:4], "big") * 9)
            if head[1] & 0x80:
                compare("a block RAM record")
        elif command == 0x5E:
            return usercode
        else:
            raise Refused(f"command 0x{command:02x} at +{position} is not one of an "
                          f"uncompressed image")


def follow_jump(block):
    """Address that the jump in the last 256 bytes reads on from."""
    start = block.find(PREAMBLE)
    if start < 0:
        raise Refused("no preamble in the jump")
    position = start + len(PREAMBLE)
    while position < len(block) and block[position] == 0xFF:
        position += 1
    if block[position:position + 8] == bytes.fromhex("2200000000000000"):
        position += 8
    if block[position:position + 5] != bytes.fromhex("7e00000003"):
        raise Refused("no jump command with SPI read 0x03 after the preamble")
    return int.from_bytes(block[position + 5:position + 8], "big")


def boot(image, flash_size=FLASH_SIZE, idcode=IDCODE_LFE5U_85, cache=None):
    """(address, USERCODE, reason the slot was passed over) of the image the device
    configures from at power-up, or (None, None, reason) when it configures from none."""
    golden, jump = flash_size // 2, flash_size - 256
    cache = {} if cache is None else cache

    def attempt(low, high):
        key = hashlib.sha256(image[low:high]).digest(), idcode
        if key not in cache:
            try:
                cache[key] = (configure(image[low:high], idcode), None)
            except Refused as refusal:
                cache[key] = (None, str(refusal))
        return cache[key]

    usercode, slot_reason = attempt(0, golden)
    if slot_reason is None:
        return 0, usercode, None
    try:
        target = follow_jump(image[jump:])
    except Refused as refusal:
        return None, None, f"slot: {slot_reason}; {refusal}"
    if not golden <= target < jump:
        return None, None, f"slot: {slot_reason}; jump to 0x{target:06x}, outside the golden region"
    usercode, golden_reason = attempt(target, jump)
    if golden_reason is None:
        return target, usercode, slot_reason
    return None, None, f"slot: {slot_reason}; golden image: {golden_reason}"


# the field upgrade, as the flash engine carries it out

def image_length(region):
    """Bytes up to the end of the program done command and its four dummy bytes."""
    end = region.rfind(bytes.fromhex("5e000000"))
    return len(region) if end < 0 else min(len(region), end + 8)


def upgrade_operations(bitstream):
    """The erases and page programs that write bitstream into the slot, in the order of the
    flash document's field upgrade: every sector first, then every page."""
    sectors = [("erase", address) for address in range(0, len(bitstream), SECTOR)]
    pages = [("program", address, bitstream[address:address + PAGE])
             for address in range(0, len(bitstream), PAGE)]
    return sectors + pages


def apply(image, operations):
    """The flash after the operations: an erase sets its sector to 0xFF, a program clears
    the bits that are 0 in its page."""
    flash = bytearray(image)
    for operation in operations:
        if operation[0] == "erase":
            base = operation[1] & ~(SECTOR - 1)
            flash[base:base + SECTOR] = b"\xff" * SECTOR
        else:
            base = operation[1] & ~(PAGE - 1)
            for offset, value in enumerate(operation[2]):
                flash[base + offset] &= value
    return bytes(flash)


def outside_slot(operations, flash_size):
    slot = flash_size // 2
    found = []
    for number, operation in enumerate(operations):
        size = SECTOR if operation[0] == "erase" else PAGE
        base = operation[1] & ~(size - 1)
        if base + size > slot:
            found.append(f"operation {number} ({operation[0]} at 0x{operation[1]:06x})")
    return found


def upgrade_cases(image, flash_size=FLASH_SIZE):
    """{name: operations} of upgrades that write the slot's own image again, cut short or
    with a bad image, each of which must leave the golden image in control."""
    golden = flash_size // 2
    bitstream = image[:image_length(image[:golden])]
    operations = upgrade_operations(bitstream)
    sectors = sum(1 for operation in operations if operation[0] == "erase")

    bad_crc = bytearray(bitstream)
    frames = bitstream.find(bytes([0x82]), bitstream.find(PREAMBLE))
    middle = frames + 4 + (FRAMES // 2) * (FRAME_DATA + 3) + FRAME_DATA
    bad_crc[middle] ^= 0x01

    other_device = bytearray(bitstream)
    verify = bitstream.find(bytes.fromhex("e2000000"), bitstream.find(PREAMBLE))
    other_device[verify + 4:verify + 8] = IDCODE_LFE5U_45.to_bytes(4, "big")

    return {
        "slot erased": [("erase", address) for address in range(0, golden, SECTOR)],
        "torn after the first sector erase": operations[:1],
        "torn after every sector erase": operations[:sectors],
        "torn in mid-image": operations[:sectors + (len(operations) - sectors) // 2],
        "torn before the last page": operations[:-1],
        "bad CRC": upgrade_operations(bytes(bad_crc)),
        "wrong device ID": upgrade_operations(bytes(other_device)),
    }


def check_fallback(check, image, flash_size, slot_usercode, golden_usercode, cases=None):
    """Boot rule on the flash as it is, which must configure the slot, and after every upgrade
    case, each of which must configure the golden image and leave it and the jump as they were."""
    golden = flash_size // 2
    cache = {}
    address, usercode, reason = boot(image, flash_size, cache=cache)
    shown = "none" if usercode is None else f"0x{usercode:08x}"
    check.expect(address == 0 and (slot_usercode is None or usercode == slot_usercode),
                 f"boot: configures from the upgrade slot, USERCODE {shown}"
                 + (f" ({reason})" if reason else ""))

    for name, operations in (upgrade_cases(image, flash_size) if cases is None else cases).items():
        outside = outside_slot(operations, flash_size)
        check.expect(not outside, f"{name}: every erase and program is inside the slot"
                     + (f", not {', '.join(outside[:3])}" if outside else ""))
        after = apply(image, operations)
        check.expect(after[golden:] == image[golden:],
                     f"{name}: golden image and jump are unchanged")
        address, usercode, reason = boot(after, flash_size, cache=cache)
        shown = "none" if usercode is None else f"0x{usercode:08x}"
        check.expect(address == golden and (golden_usercode is None
                                            or usercode == golden_usercode),
                     f"{name}: configures from the golden image, USERCODE {shown} ({reason})")


def check_slot_image(bitstream, usercode=None, flash_size=FLASH_SIZE):
    """An image for the upgrade slot on its own: the checks of a flash copy, and it must
    configure by the boot rule."""
    check = Checker()
    region = bytes(bitstream) + b"\xff" * max(0, flash_size // 2 - len(bitstream))
    check.expect(len(bitstream) <= LARGEST_IMAGE,
                 f"{len(bitstream)} bytes, at most the largest image of {LARGEST_IMAGE}")
    found = parse_bitstream(check, "upgrade image", region)
    if usercode is not None:
        shown = "none" if found is None else f"0x{found:08x}"
        check.expect(found == usercode, f"upgrade image: USERCODE {shown} is 0x{usercode:08x}")
    try:
        configure(region)
        check.expect(True, "upgrade image: configures by the boot rule")
    except Refused as refusal:
        check.expect(False, f"upgrade image: configures by the boot rule ({refusal})")
    return check.failures


RECORD_KEYS = {"commit", "build_id", "seed", "bytes", "sha256", "yosys", "nextpnr-ecp5",
               "ecppack"}
# the routed configuration's digest goes with the record, the image's is what is checked
RECORD_EXTRA = {"config_sha256"}


def read_record(path):
    """The record of the golden image: one key and value a line."""
    record = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip():
            continue
        key, _, value = line.partition(" ")
        if key not in RECORD_KEYS | RECORD_EXTRA or not value.strip():
            raise ValueError(f"{path}:{number}: not a record line")
        record[key] = value.strip()
    missing = RECORD_KEYS - set(record)
    if missing:
        raise ValueError(f"{path}: no {', '.join(sorted(missing))}")
    if not re.fullmatch(r"[0-9a-f]{64}", record["sha256"]):
        raise ValueError(f"{path}: the golden image's SHA-256 is not recorded "
                         f"(sha256 {record['sha256']})")
    record["bytes"] = int(record["bytes"].replace(",", ""))
    record["build_id"] = int(record["build_id"], 16)
    return record


def check_golden(bitstream, record):
    """Refuse a golden image whose length or SHA-256 is not that of the record."""
    if len(bitstream) != record["bytes"]:
        raise ValueError(f"golden image of {len(bitstream)} bytes, the record gives "
                         f"{record['bytes']}")
    digest = hashlib.sha256(bitstream).hexdigest()
    if digest != record["sha256"]:
        raise ValueError(f"golden image SHA-256 {digest}, the record gives {record['sha256']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("image", type=Path, help="flash contents, or with --slot-image a bitstream")
    parser.add_argument("--flash-size", type=lambda text: int(text, 0), default=FLASH_SIZE)
    parser.add_argument("--usercode", type=lambda text: int(text, 0),
                        help="USERCODE of the slot, and of the golden image without a record")
    parser.add_argument("--golden-record", type=Path,
                        help="record of the golden image: its length, SHA-256 and build identifier")
    parser.add_argument("--fallback", action="store_true",
                        help="run the boot rule on the flash and on the upgrade cases")
    parser.add_argument("--slot-image", action="store_true",
                        help="IMAGE is a bitstream for the upgrade slot on its own")
    args = parser.parse_args()
    try:
        image = args.image.read_bytes()
        record = None if args.golden_record is None else read_record(args.golden_record)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if args.slot_image:
        failures = check_slot_image(image, args.usercode, args.flash_size)
    else:
        failures = check_image(image, args.flash_size, args.usercode, record, args.fallback)
    print(f"{len(failures)} failed" if failures else "flash image matches the layout")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
