import pathlib
import random
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import check_flash_image  # noqa: E402
import flash_image  # noqa: E402

# one worker places the two probe designs once
pytestmark = pytest.mark.xdist_group("flash_image")

FLASH = flash_image.FLASH_SIZE
GOLDEN = FLASH // 2
JUMP = FLASH - 256
USERCODE = 0x1234ABCD


def fake_bitstream(usercode=USERCODE, bootaddr=0, idcode=0x41113043, control=0x40100000,
                   frames=0x82, block_rams=194):
    """An uncompressed LFE5U-85 image as ecppack lays it out, with zero frames,
    zero block RAM contents and dummy CRCs, BOOTADDR bits where ecppack puts them."""
    head = (b"\xff\x00Part: LFE5U-85F-8CABGA756\x00\xff" + bytes.fromhex("ffffbdb3ffffffff")
            + bytes.fromhex("3b000000e2000000") + idcode.to_bytes(4, "big")
            + bytes.fromhex("22000000") + control.to_bytes(4, "big")
            + bytes.fromhex("46000000") + bytes([frames]) + bytes.fromhex("9133ee"))
    body = bytearray((bytes(142) + b"\x9c\x1b\xff") * 13_294 + b"\xff" * 12)
    for bit, offset in enumerate(check_flash_image.BOOTADDR_OFFSETS):
        if bootaddr >> (16 + bit) & 1:
            body[len(body) - offset] |= 0x80
    tail = bytearray(bytes.fromhex("c2800000") + usercode.to_bytes(4, "big") + b"\x1b\xba")
    for index in range(block_rams):
        tail += (bytes.fromhex("f6000000") + ((index + 3) << 11).to_bytes(4, "big")
                 + bytes.fromhex("b2d00100") + bytes(256 * 9) + b"\x5a\xa5")
    tail += bytes.fromhex("5e000000ffffffff")
    return head + bytes(body) + bytes(tail)


def failures(image, flash_size=FLASH, usercode=USERCODE):
    return check_flash_image.check_image(image, flash_size, usercode)


def by_hand(bitstream, flash_size=FLASH):
    """The layout without the packer's size checks: the bitstream at 0 and at
    half the flash, each cut at the end of its region, and the jump."""
    golden, jump = flash_size // 2, flash_size - 256
    image = bytearray(b"\xff" * flash_size)
    image[golden:jump] = (bitstream + b"\xff" * jump)[:jump - golden]
    image[0:golden] = (bitstream + b"\xff" * golden)[:golden]
    image[jump:] = flash_image.jump_block(golden)
    return bytes(image)


def test_largest_image_from_the_format():
    assert flash_image.LARGEST_IMAGE == check_flash_image.LARGEST_IMAGE == 2_409_869
    assert len(fake_bitstream(block_rams=0)) == check_flash_image.FIXED_IMAGE
    assert len(fake_bitstream(block_rams=208)) == flash_image.LARGEST_IMAGE


@pytest.mark.parametrize("block_rams", [0, 194, 208])
def test_layout_passes(block_rams):
    image = flash_image.assemble(fake_bitstream(block_rams=block_rams))
    assert failures(image) == []
    assert image[JUMP + 37:JUMP + 40] == GOLDEN.to_bytes(3, "big")


def corrupt(image, position, value=0x00):
    changed = bytearray(image)
    changed[position] = value
    return bytes(changed)


def oversize():
    """Enough block RAM records to run past the golden image region."""
    count = (JUMP - GOLDEN - check_flash_image.FIXED_IMAGE) // check_flash_image.BLOCK_RAM_RECORD
    return fake_bitstream(block_rams=count + 1)


WRONG_LAYOUTS = {
    "golden copy differs": lambda good: corrupt(good, GOLDEN + 5000, 0x55),
    "written byte after the image in the slot": lambda good: corrupt(good, GOLDEN - 4096),
    "written byte ahead of the jump": lambda good: corrupt(good, JUMP - 1),
    "jump to the upgrade slot": lambda good: corrupt(good, JUMP + 37),
    "jump missing": lambda good: good[:JUMP] + b"\xff" * 256,
    "jump without preamble": lambda good: corrupt(good, JUMP + 18),
    "short image": lambda good: good[:-1],
    "empty slot": lambda good: b"\xff" * GOLDEN + good[GOLDEN:],
    "next boot address 0x400000":
        lambda good: flash_image.assemble(fake_bitstream(bootaddr=0x400000)),
    "next boot address 0x010000":
        lambda good: flash_image.assemble(fake_bitstream(bootaddr=0x010000)),
    "other usercode": lambda good: flash_image.assemble(fake_bitstream(usercode=0x1234ABCE)),
    "compressed": lambda good: flash_image.assemble(fake_bitstream(frames=0xB8)),
    "other device": lambda good: flash_image.assemble(fake_bitstream(idcode=0x41112043)),
    "multi-boot not enabled":
        lambda good: flash_image.assemble(fake_bitstream(control=0x40000000)),
    "209 block RAM records": lambda good: by_hand(fake_bitstream(block_rams=209)),
    "block RAM record written twice": lambda good: by_hand(
        fake_bitstream(block_rams=2)[:-8] + fake_bitstream(block_rams=1)[-2326:]),
    "image larger than its slot": lambda good: by_hand(oversize()),
}


@pytest.fixture(scope="module")
def good_layout():
    return flash_image.assemble(fake_bitstream())


@pytest.mark.parametrize("case", sorted(WRONG_LAYOUTS))
def test_wrong_layout_fails(good_layout, case):
    assert failures(WRONG_LAYOUTS[case](good_layout)) != []


def test_image_larger_than_its_slot_is_named():
    found = failures(by_hand(oversize()))
    assert "upgrade slot: program done command after the block RAM records" in found
    assert "golden image: program done command after the block RAM records" in found


def test_old_layout_fails():
    """A 4 MiB flash has the 2 MiB slots that the image of 194 block RAMs outgrew."""
    size = 4 * 1024 * 1024
    found = failures(by_hand(fake_bitstream(), size), size)
    assert (f"golden image region of {size // 2 - 256} bytes holds the largest image of "
            f"{flash_image.LARGEST_IMAGE} bytes") in found
    assert any(line.startswith("upgrade slot: program done") for line in found)


def test_packer_refuses():
    with pytest.raises(ValueError):
        flash_image.assemble(oversize())
    with pytest.raises(ValueError):
        flash_image.assemble(fake_bitstream(block_rams=209))
    with pytest.raises(ValueError):
        flash_image.assemble(fake_bitstream(), 4 * 1024 * 1024)


def test_command_line(tmp_path):
    bitstream = tmp_path / "fake.bit"
    bitstream.write_bytes(fake_bitstream())
    image = tmp_path / "flash.bin"
    run = [sys.executable, str(ROOT / "scripts" / "flash_image.py"), str(bitstream), str(image)]
    assert subprocess.run(run).returncode == 0
    check = [sys.executable, str(ROOT / "scripts" / "check_flash_image.py"), str(image),
             "--usercode", hex(USERCODE)]
    assert subprocess.run(check).returncode == 0
    assert subprocess.run(check[:-1] + ["0x1"]).returncode == 1
    missing = check[:2] + [str(tmp_path / "absent.bin")] + check[3:]
    assert subprocess.run(missing).returncode == 1
    bitstream.write_bytes(oversize())
    assert subprocess.run(run).returncode == 1


def place(out, name, source):
    subprocess.run(["yosys", "-q", "-p", f"read_verilog {source}; synth_ecp5 -top {name} "
                    f"-json {out / (name + '.json')}"], check=True)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
                    "--json", str(out / (name + ".json")), "--textcfg",
                    str(out / (name + ".config")), "--lpf-allow-unconstrained", "-q"],
                   check=True)
    return out / (name + ".config")


@pytest.fixture(scope="module")
def probe_config(tmp_path_factory):
    """A real configuration of the device, placed from a one-flip-flop design."""
    out = tmp_path_factory.mktemp("probe")
    return place(out, "probe", ROOT / "tests" / "cases" / "flash" / "probe.v")


def every_block_ram(path, count=208):
    """A design that uses every block RAM of the device, each with its own
    random contents."""
    rng = random.Random(208)
    lines = ["module rams (input clk, output reg q);",
             "  reg [13:0] address = 0;",
             "  always @(posedge clk) address <= address + 1;",
             f"  wire [{count * 18 - 1}:0] data;"]
    for index in range(count):
        contents = ", ".join(f".INITVAL_{row:02X}(320'h{rng.getrandbits(320):080x})"
                             for row in range(64))
        ports = [".CLKA(clk)", ".CEA(1'b1)", ".OCEA(1'b1)", ".WEA(1'b0)", ".RSTA(1'b0)",
                 ".CSA0(1'b0)", ".CSA1(1'b0)", ".CSA2(1'b0)", ".CLKB(clk)", ".CEB(1'b0)",
                 ".OCEB(1'b0)", ".WEB(1'b0)", ".RSTB(1'b0)", ".CSB0(1'b0)", ".CSB1(1'b0)",
                 ".CSB2(1'b0)"]
        ports += [f".ADA{bit}(address[{bit}])" for bit in range(14)]
        ports += [f".DOA{bit}(data[{index * 18 + bit}])" for bit in range(18)]
        lines.append(f"  DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18), {contents}) "
                     f"ram{index} ({', '.join(ports)});")
    lines += ["  always @(posedge clk) q <= ^data;", "endmodule"]
    path.write_text("\n".join(lines) + "\n")
    return path


@pytest.fixture(scope="module")
def rams_config(tmp_path_factory):
    out = tmp_path_factory.mktemp("rams")
    return place(out, "rams", every_block_ram(out / "rams.v"))


def ecppack(config, *options):
    bit = config.with_name(config.stem + "_" + "_".join(o.strip("-") for o in options) + ".bit")
    subprocess.run(["ecppack", *options, "--usercode", str(USERCODE), "--input", str(config),
                    "--bit", str(bit)], check=True)
    return bit.read_bytes()


def test_ecppack_image_passes(probe_config):
    bitstream = ecppack(probe_config, "--bootaddr", "0")
    assert len(bitstream) == check_flash_image.FIXED_IMAGE
    assert failures(flash_image.assemble(bitstream)) == []


def test_ecppack_largest_image_passes(rams_config):
    bitstream = ecppack(rams_config, "--bootaddr", "0")
    assert len(bitstream) == flash_image.LARGEST_IMAGE
    assert failures(flash_image.assemble(bitstream)) == []


@pytest.mark.parametrize("bit", range(8))
def test_ecppack_boot_address_is_read(probe_config, bit):
    address = 0x10000 << bit
    image = flash_image.assemble(ecppack(probe_config, "--bootaddr", hex(address)))
    assert failures(image) == [f"upgrade slot: next boot address 0x{address:06x} is 0",
                               f"golden image: next boot address 0x{address:06x} is 0"]


def test_ecppack_boot_address_is_read_with_block_rams(rams_config):
    image = flash_image.assemble(ecppack(rams_config, "--bootaddr", "0x800000"))
    assert failures(image) == ["upgrade slot: next boot address 0x800000 is 0",
                               "golden image: next boot address 0x800000 is 0"]


def test_ecppack_without_bootaddr_fails(probe_config):
    image = flash_image.assemble(ecppack(probe_config))
    assert failures(image) != []


def test_ecppack_compressed_fails(probe_config):
    image = flash_image.assemble(ecppack(probe_config, "--bootaddr", "0", "--compress"))
    assert failures(image) != []
