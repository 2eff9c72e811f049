import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import check_flash_image  # noqa: E402
import flash_image  # noqa: E402

SMALL = 512 * 1024
USERCODE = 0x1234ABCD


def fake_bitstream(usercode=USERCODE, bootaddr=0, idcode=0x41113043, control=0x40100000,
                   frames=0x82, length=90_000):
    """A short bitstream with the header and trailer of an uncompressed
    LFE5U-85 image and zero frame data, BOOTADDR bits where ecppack puts them."""
    head = (b"\xff\x00Part: LFE5U-85F-8CABGA756\x00\xff" + bytes.fromhex("ffffbdb3ffffffff")
            + bytes.fromhex("3b000000e2000000") + idcode.to_bytes(4, "big")
            + bytes.fromhex("22000000") + control.to_bytes(4, "big")
            + bytes.fromhex("46000000") + bytes([frames]) + bytes.fromhex("9133ee"))
    body = bytearray(length)
    usercode_at = len(head) + length
    for bit, offset in enumerate(check_flash_image.BOOTADDR_OFFSETS):
        if bootaddr >> (16 + bit) & 1:
            body[usercode_at - offset - len(head)] |= 0x80
    tail = (bytes.fromhex("c2800000") + usercode.to_bytes(4, "big") + bytes.fromhex("1bba")
            + bytes.fromhex("5e000000ffffffff"))
    return head + bytes(body) + tail


def failures(image, flash_size=SMALL, usercode=USERCODE):
    return check_flash_image.check_image(image, flash_size, usercode)


def test_small_layout_passes():
    image = flash_image.assemble(fake_bitstream(), SMALL)
    assert failures(image) == []
    assert image[SMALL - 256 + 37:SMALL - 256 + 40] == (SMALL // 2).to_bytes(3, "big")


def corrupt(image, position, value=0x00):
    changed = bytearray(image)
    changed[position] = value
    return bytes(changed)


def wrong_layouts():
    good = flash_image.assemble(fake_bitstream(), SMALL)
    jump = SMALL - 256
    return {
        "golden copy differs": corrupt(good, SMALL // 2 + 5000, 0x55),
        "written byte in the erased quarter": corrupt(good, SMALL // 4 + 17),
        "written byte ahead of the jump": corrupt(good, jump - 1),
        "jump to the upgrade slot": corrupt(good, jump + 37),
        "jump missing": good[:jump] + b"\xff" * 256,
        "jump without preamble": corrupt(good, jump + 18),
        "short image": good[:-1],
        "empty slot": b"\xff" * (SMALL // 4) + good[SMALL // 4:],
        "next boot address 0x400000": flash_image.assemble(fake_bitstream(bootaddr=0x400000),
                                                           SMALL),
        "next boot address 0x010000": flash_image.assemble(fake_bitstream(bootaddr=0x010000),
                                                           SMALL),
        "other usercode": flash_image.assemble(fake_bitstream(usercode=0x1234ABCE), SMALL),
        "compressed": flash_image.assemble(fake_bitstream(frames=0xB8), SMALL),
        "other device": flash_image.assemble(fake_bitstream(idcode=0x41112043), SMALL),
        "multi-boot not enabled": flash_image.assemble(fake_bitstream(control=0x40000000),
                                                       SMALL),
    }


@pytest.mark.parametrize("case", sorted(wrong_layouts()))
def test_wrong_layout_fails(case):
    assert failures(wrong_layouts()[case]) != []


def test_packer_refuses_oversize_bitstream():
    with pytest.raises(ValueError):
        flash_image.assemble(fake_bitstream(length=SMALL // 4), SMALL)


def test_command_line(tmp_path):
    bitstream = tmp_path / "fake.bit"
    bitstream.write_bytes(fake_bitstream())
    image = tmp_path / "flash.bin"
    run = [sys.executable, str(ROOT / "scripts" / "flash_image.py"), str(bitstream), str(image),
           "--flash-size", str(SMALL)]
    assert subprocess.run(run).returncode == 0
    check = [sys.executable, str(ROOT / "scripts" / "check_flash_image.py"), str(image),
             "--flash-size", str(SMALL), "--usercode", hex(USERCODE)]
    assert subprocess.run(check).returncode == 0
    assert subprocess.run(check[:-1] + ["0x1"]).returncode == 1
    missing = check[:2] + [str(tmp_path / "absent.bin")] + check[3:]
    assert subprocess.run(missing).returncode == 1


@pytest.fixture(scope="module")
def probe_config(tmp_path_factory):
    """A real configuration of the device, placed from a one-flip-flop design."""
    out = tmp_path_factory.mktemp("probe")
    source = ROOT / "tests" / "cases" / "flash" / "probe.v"
    subprocess.run(["yosys", "-q", "-p", f"read_verilog {source}; synth_ecp5 -top probe "
                    f"-json {out / 'probe.json'}"], check=True)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8",
                    "--json", str(out / "probe.json"), "--textcfg", str(out / "probe.config"),
                    "--lpf-allow-unconstrained", "-q"], check=True)
    return out / "probe.config"


def ecppack(config, *options):
    bit = config.with_name("probe_" + "_".join(o.strip("-") for o in options) + ".bit")
    subprocess.run(["ecppack", *options, "--usercode", str(USERCODE), "--input", str(config),
                    "--bit", str(bit)], check=True)
    return bit.read_bytes()


def test_ecppack_image_passes(probe_config):
    image = flash_image.assemble(ecppack(probe_config, "--bootaddr", "0"))
    assert failures(image, flash_image.FLASH_SIZE) == []


@pytest.mark.parametrize("bit", range(8))
def test_ecppack_boot_address_is_read(probe_config, bit):
    address = 0x10000 << bit
    image = flash_image.assemble(ecppack(probe_config, "--bootaddr", hex(address)))
    found = failures(image, flash_image.FLASH_SIZE)
    assert found == [f"upgrade slot: next boot address 0x{address:06x} is 0",
                     f"golden image: next boot address 0x{address:06x} is 0"]


def test_ecppack_without_bootaddr_fails(probe_config):
    image = flash_image.assemble(ecppack(probe_config))
    assert failures(image, flash_image.FLASH_SIZE) != []


def test_ecppack_compressed_fails(probe_config):
    image = flash_image.assemble(ecppack(probe_config, "--bootaddr", "0", "--compress"))
    assert failures(image, flash_image.FLASH_SIZE) != []
