import hashlib
import pathlib
import random
import re
import subprocess
import sys
import tempfile
import zlib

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
                   frames=0x82, block_rams=194, fill=0):
    """An uncompressed LFE5U-85 image as ecppack lays it out, every frame and block RAM
    byte fill, BOOTADDR bits where ecppack puts them, and every CRC as ecppack computes it."""
    crc16 = check_flash_image.crc16
    commands = (bytes.fromhex("e2000000") + idcode.to_bytes(4, "big")
                + bytes.fromhex("22000000") + control.to_bytes(4, "big")
                + bytes.fromhex("46000000") + bytes([frames]) + bytes.fromhex("9133ee"))
    head = (b"\xff\x00Part: LFE5U-85F-8CABGA756\x00\xff" + bytes.fromhex("ffffbdb3ffffffff")
            + bytes.fromhex("3b000000") + commands)
    frame = bytes([fill]) * 142
    first = frame + crc16(commands + frame).to_bytes(2, "big") + b"\xff"
    other = frame + crc16(b"\xff" + frame).to_bytes(2, "big") + b"\xff"
    body = bytearray(first + other * 13_293 + b"\xff" * 12)
    for bit, offset in enumerate(check_flash_image.BOOTADDR_OFFSETS):
        if bootaddr >> (16 + bit) & 1:
            body[len(body) - offset] |= 0x80
    user = bytes.fromhex("c2800000") + usercode.to_bytes(4, "big")
    tail = bytearray(user + crc16(b"\xff" + user).to_bytes(2, "big"))
    for index in range(block_rams):
        record = (bytes.fromhex("f6000000") + ((index + 3) << 11).to_bytes(4, "big")
                  + bytes.fromhex("b2d00100") + bytes([fill]) * (256 * 9))
        tail += record + crc16(record).to_bytes(2, "big")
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


# the release 1.1 factory flash: this build in the slot, the 1.0 image in the golden region

GOLDEN_USERCODE = 0x17CBAA0F


def record_of(bitstream, path):
    path.write_text(f"commit 17cbaa0f2fccf08eca53a884ac9101553ff684ea\nbuild_id {GOLDEN_USERCODE:08x}\n"
                    f"seed 1\nbytes {len(bitstream)}\n"
                    f"sha256 {hashlib.sha256(bitstream).hexdigest()}\n"
                    "yosys 0.69+post\nnextpnr-ecp5 0.11.1\necppack 1.4-12-ge821bcb\n")
    return check_flash_image.read_record(path)


@pytest.fixture(scope="module")
def factory(tmp_path_factory):
    """Slot image of 194 block RAMs, golden image of 186 with other contents, and the record."""
    golden = fake_bitstream(usercode=GOLDEN_USERCODE, block_rams=186, fill=0x5A)
    record = record_of(golden, tmp_path_factory.mktemp("record") / "golden.txt")
    return flash_image.assemble(fake_bitstream(), golden_image=golden), golden, record


def factory_failures(image, record, **options):
    return check_flash_image.check_image(image, FLASH, USERCODE, record, fallback=True, **options)


def test_configure_reproduces_every_crc_of_the_synthetic_images():
    for block_rams in (0, 1, 208):
        assert check_flash_image.configure(fake_bitstream(block_rams=block_rams)) == USERCODE


def test_factory_flash_passes_with_every_fallback(factory, capsys):
    image, _, record = factory
    assert factory_failures(image, record) == []
    printed = capsys.readouterr().out
    assert f"boot: configures from the upgrade slot, USERCODE 0x{USERCODE:08x}" in printed
    for name in ("slot erased", "torn after the first sector erase", "torn in mid-image",
                 "torn before the last page", "bad CRC", "wrong device ID"):
        assert f"ok   {name}: configures from the golden image, USERCODE 0x17cbaa0f" in printed
        assert f"ok   {name}: golden image and jump are unchanged" in printed


def test_fallback_reasons(factory):
    image, _, _ = factory
    reasons = {}
    for name, operations in check_flash_image.upgrade_cases(image).items():
        address, usercode, reason = check_flash_image.boot(check_flash_image.apply(image, operations))
        assert (address, usercode) == (GOLDEN, GOLDEN_USERCODE), name
        reasons[name] = reason
    assert reasons["slot erased"] == "no preamble in the first 512 bytes"
    assert reasons["bad CRC"].startswith("CRC of frame 6647")
    assert reasons["wrong device ID"] == "device ID 0x41112043 is not 0x41113043"
    assert reasons["torn before the last page"].startswith("CRC of a block RAM record")


def test_upgrade_above_the_slot_fails(factory):
    image, golden, record = factory
    above = {"erase above the slot": [("erase", 0x400000)],
             "program the jump page": [("program", JUMP, bytes(256))]}
    found = factory_failures(image, record, cases=above)
    assert "erase above the slot: every erase and program is inside the slot, not operation 0 " \
           "(erase at 0x400000)" in found
    assert "erase above the slot: golden image and jump are unchanged" in found
    assert "program the jump page: golden image and jump are unchanged" in found


def test_upgrade_that_leaves_a_good_slot_fails_the_fallback(factory):
    image, _, record = factory
    complete = check_flash_image.upgrade_operations(fake_bitstream())
    found = factory_failures(image, record, cases={"complete upgrade": complete})
    assert found == ["complete upgrade: configures from the golden image, USERCODE 0x1234abcd "
                     "(None)"]


def test_golden_image_that_does_not_configure_fails(factory):
    image, golden, _ = factory
    broken = bytearray(golden)
    broken[100_000] ^= 0x10
    record = record_of(bytes(broken), pathlib.Path(tempfile.mkdtemp()) / "golden.txt")
    found = factory_failures(flash_image.assemble(fake_bitstream(), golden_image=bytes(broken)),
                             record)
    assert any(line.startswith("slot erased: configures from the golden image, USERCODE none "
                               "(slot: no preamble in the first 512 bytes; golden image: CRC of "
                               "frame 689 at") for line in found)


def test_jump_to_the_slot_fails_the_fallback(factory):
    image, _, record = factory
    found = factory_failures(corrupt(image, JUMP + 37), record)
    assert any(line.startswith("slot erased: configures from the golden image, USERCODE none")
               for line in found)


def test_golden_image_other_than_the_record_fails(factory, tmp_path):
    image, golden, _ = factory
    record = record_of(golden[:-1] + b"\x00", tmp_path / "other.txt")
    found = check_flash_image.check_image(image, FLASH, USERCODE, record)
    assert any(line.startswith("golden image: SHA-256 of its") for line in found)
    with pytest.raises(ValueError, match="SHA-256"):
        check_flash_image.check_golden(golden, record)
    with pytest.raises(ValueError, match="bytes"):
        check_flash_image.check_golden(golden + b"\xff", record)


def test_committed_record_names_release_1_0(tmp_path):
    path = ROOT / "flow" / "golden-1.0.txt"
    fields = dict(line.split(" ", 1) for line in path.read_text().splitlines())
    assert set(fields) == check_flash_image.RECORD_KEYS | check_flash_image.RECORD_EXTRA
    assert fields["commit"].startswith("17cbaa0") and fields["build_id"] == "17cbaa0f"
    assert re.fullmatch(r"[0-9a-f]{64}", fields["sha256"])
    assert check_flash_image.read_record(path)["bytes"] == int(fields["bytes"])

    # a record without the image's digest is refused
    unrecorded = tmp_path / "golden.txt"
    unrecorded.write_text(path.read_text().replace(fields["sha256"], "not-yet-recorded"))
    with pytest.raises(ValueError, match="SHA-256 is not recorded"):
        check_flash_image.read_record(unrecorded)


def test_factory_command_line(factory, tmp_path):
    _, golden, _ = factory
    (tmp_path / "slot.bit").write_bytes(fake_bitstream())
    (tmp_path / "golden.bit").write_bytes(golden)
    record_of(golden, tmp_path / "golden.txt")
    pack = [sys.executable, str(ROOT / "scripts" / "flash_image.py"), str(tmp_path / "slot.bit"),
            str(tmp_path / "flash.bin"), "--golden", str(tmp_path / "golden.bit"),
            "--golden-record", str(tmp_path / "golden.txt")]
    assert subprocess.run(pack).returncode == 0
    check = [sys.executable, str(ROOT / "scripts" / "check_flash_image.py"),
             str(tmp_path / "flash.bin"), "--usercode", hex(USERCODE),
             "--golden-record", str(tmp_path / "golden.txt"), "--fallback"]
    assert subprocess.run(check).returncode == 0
    committed = ROOT / "flow" / "golden-1.0.txt"
    assert subprocess.run(pack[:-1] + [str(committed)]).returncode == 1
    assert subprocess.run(check[:-2] + [str(committed), "--fallback"]).returncode == 1
    (tmp_path / "golden.bit").write_bytes(golden[:-1] + b"\x00")
    assert subprocess.run(pack).returncode == 1


def test_slot_image_check(tmp_path):
    path = tmp_path / "slot.bit"
    path.write_bytes(fake_bitstream())
    check = [sys.executable, str(ROOT / "scripts" / "check_flash_image.py"), "--slot-image",
             str(path), "--usercode", hex(USERCODE)]
    assert subprocess.run(check).returncode == 0
    bad = bytearray(fake_bitstream())
    bad[200_000] ^= 1
    path.write_bytes(bytes(bad))
    assert subprocess.run(check).returncode == 1
    path.write_bytes(fake_bitstream(block_rams=209))
    assert subprocess.run(check).returncode == 1


def test_ecppack_images_configure(probe_config, rams_config):
    assert check_flash_image.configure(ecppack(probe_config, "--bootaddr", "0")) == USERCODE
    assert check_flash_image.configure(ecppack(rams_config, "--bootaddr", "0")) == USERCODE
    with pytest.raises(check_flash_image.Refused, match="not one of an uncompressed image"):
        check_flash_image.configure(ecppack(probe_config, "--bootaddr", "0", "--compress"))


def test_ecppack_factory_flash_falls_back(probe_config, rams_config, tmp_path):
    golden = ecppack(probe_config, "--bootaddr", "0")
    record = record_of(golden, tmp_path / "golden.txt")
    record["build_id"] = USERCODE
    image = flash_image.assemble(ecppack(rams_config, "--bootaddr", "0"), golden_image=golden)
    assert factory_failures(image, record) == []

    other = flash_image.assemble(ecppack(rams_config, "--bootaddr", "0", "--idcode", "0x41112043"),
                                 golden_image=golden)
    address, usercode, reason = check_flash_image.boot(other)
    assert (address, reason) == (GOLDEN, "device ID 0x41112043 is not 0x41113043")


# a full-size upgrade through the flash engine at its register port

UPGRADE_USERCODE = 0x11AA11AA


@pytest.fixture(scope="module")
def upgrade_bench(tmp_path_factory):
    out = tmp_path_factory.mktemp("upgrade_bench")
    sources = [ROOT / "tests" / "unit" / "flash" / "tb_flash_upgrade.sv",
               ROOT / "tb" / "qspi_flash_model.sv", ROOT / "rtl" / "eth_crc.sv",
               ROOT / "rtl" / "word_ram.sv", ROOT / "rtl" / "flash_ctrl.sv"]
    build = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint",
                            "-Wno-style", "-j", "4", "--top-module", "tb_flash_upgrade",
                            "-Mdir", str(out), "-o", "tb_flash_upgrade", *map(str, sources)],
                           cwd=ROOT, capture_output=True, text=True)
    assert build.returncode == 0, build.stdout[-3000:] + build.stderr[-3000:]
    return out / "tb_flash_upgrade"


def page_lines(image):
    erased = b"\xff" * 256
    return "".join(f"{address:06x} {image[address:address + 256].hex()}\n"
                   for address in range(0, len(image), 256)
                   if image[address:address + 256] != erased)


def read_pages(path):
    flash = bytearray(b"\xff" * FLASH)
    for line in path.read_text().splitlines():
        address, data = line.split()
        flash[int(address, 16):int(address, 16) + 256] = bytes.fromhex(data)
    return bytes(flash)


def upgrade(bench, folder, factory_flash, bitstream, crc, limit_s):
    folder.mkdir(exist_ok=True)
    (folder / "image.hex").write_text("".join(f"{byte:02x}\n" for byte in bitstream))
    (folder / "init.txt").write_text(page_lines(factory_flash))
    run = subprocess.run([str(bench), f"+image={folder / 'image.hex'}", f"+length={len(bitstream)}",
                          f"+crc={crc:08x}", f"+init={folder / 'init.txt'}",
                          f"+dump={folder / 'dump.txt'}"],
                         capture_output=True, text=True, timeout=limit_s)
    print(run.stdout[-3000:])
    return run.stdout


def test_short_upgrade_with_a_wrong_crc_fails(upgrade_bench, tmp_path):
    factory_flash = flash_image.assemble(fake_bitstream(block_rams=0))
    part = fake_bitstream()[:1024]
    output = upgrade(upgrade_bench, tmp_path, factory_flash, part, zlib.crc32(part) ^ 1, 600)
    assert "FAIL crc-32" in output and "tb: done errors=1 " in output


def test_full_size_upgrade(upgrade_bench, probe_config, rams_config, tmp_path):
    """A 1.0 unit (an old build in the slot, the golden image and the jump) is written with the
    largest image that ecppack packs, read back by CRC-32 and page reads, refused an erase and a
    program above the slot, and reconfigured; the flash then configures the new image by the boot
    rule, with the golden image and the jump as they were."""
    old = ecppack(probe_config, "--bootaddr", "0")
    golden = fake_bitstream(usercode=GOLDEN_USERCODE, block_rams=0)
    factory_flash = flash_image.assemble(old, golden_image=golden)
    subprocess.run(["ecppack", "--bootaddr", "0", "--usercode", str(UPGRADE_USERCODE),
                    "--input", str(rams_config), "--bit", str(tmp_path / "new.bit")], check=True)
    new = (tmp_path / "new.bit").read_bytes()
    assert len(new) == flash_image.LARGEST_IMAGE

    output = upgrade(upgrade_bench, tmp_path / "run", factory_flash, new, zlib.crc32(new), 7200)
    assert "tb: done errors=0 " in output and "FAIL" not in output
    after = read_pages(tmp_path / "run" / "dump.txt")
    assert after[:len(new)] == new
    assert after[len(new):GOLDEN] == b"\xff" * (GOLDEN - len(new))
    assert after[GOLDEN:] == factory_flash[GOLDEN:]
    assert check_flash_image.boot(after) == (0, UPGRADE_USERCODE, None)
