import re
import shutil
import subprocess
from pathlib import Path

import pytest

# one worker builds the bench once and runs every scenario
pytestmark = pytest.mark.xdist_group("tbmodels")

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tests" / "tbmodels"
RUN = ROOT / "tests" / "unit" / "tbmodels" / "run.sh"

# every scenario and the errors it must give, each error line matching one of them
SCENARIOS = {
    "sdram_clean": [],
    "sdram_restart": [],
    "sdram_bursts": [],
    "sdram_early": ["PRECHARGE ALL 100.000 us after CKE went high, before the 200 us power-up wait"],
    "sdram_order_active": ["ACTIVE before LOAD MODE REGISTER, out of the initialization order"],
    "sdram_order_mode": ["LOAD MODE REGISTER after 2 of 8 AUTO REFRESH"],
    "sdram_mode": ["LOAD MODE REGISTER with CAS latency 2"],
    "sdram_trcd": ["READ to bank 0: tRCD 16.000 ns, below 18.000 ns"],
    "sdram_trp": ["ACTIVE to bank 0: tRP 16.000 ns, below 18.000 ns"],
    "sdram_tras": ["PRECHARGE of bank 0: tRAS 32.000 ns, below 42.000 ns"],
    "sdram_trc": ["ACTIVE to bank 0: tRC 56.000 ns, below 60.000 ns",
                  "ACTIVE to bank 0: tRP 8.000 ns"],
    "sdram_trfc": ["ACTIVE after AUTO REFRESH: tRFC 40.000 ns, below 60.000 ns"],
    "sdram_twr": ["PRECHARGE of bank 0 1 clocks after write data, tWR is 2"],
    "sdram_tmrd": ["ACTIVE 1 clocks after LOAD MODE REGISTER, tMRD is 2"],
    "sdram_no_row": ["READ to bank 2 with no open row"],
    "sdram_open_bank": ["ACTIVE to bank 0, which has row 1 open"],
    "sdram_refresh_open": ["AUTO REFRESH with bank 0 open"],
    "sdram_refresh_interval": ["AUTO REFRESH 16.080 us after the one before, above 15.625 us"],
    "sdram_refresh_end": ["no AUTO REFRESH in the last 16.120 us of the run"],
    "sdram_contention": ["WRITE data while unmasked read data are on DQ"],
    "sdram_cke": ["CKE low after initialization"],
    "sdram_setup": ["CKE or CS changed 1.000 ns before the clock edge, setup is 1.500 ns",
                    "command or address changed 1.000 ns before the clock edge"],
    "sdram_hold": ["CKE or CS changed 0.500 ns after the clock edge, hold is 0.800 ns",
                   "command or address changed 0.500 ns after the clock edge"],
    "sdram_data_setup": ["write data changed 1.000 ns before the clock edge, setup is 1.500 ns"],
    # with 3.2 ns of return delay the words are taken 3 ns after the edge
    "sdram_return": [],
    "sdram_return_early": ["bench: read word"],
    # read data in the window from tOH to tAC are the complement of the word
    "sdram_capture_early": ["bench: read word 0 at 20c808 got 1c58b428 want e3a74bd7"],
    "flash_clean": [],
    "flash_unknown": ["unknown command ab"],
    "flash_hold_pin": ["IO2 and IO3 are 10 while selected"],
    "flash_fast": ["clock period 20.000 ns, below 32.000 ns"],
    "flash_setup": ["IO0 changed 1.000 ns before the rising clock edge, setup is 2.000 ns"],
    "flash_hold": ["IO0 changed 1.000 ns after the rising clock edge, hold is 5.000 ns"],
    "flash_deselect": ["deselected for 20.000 ns, below 50.000 ns"],
    "mdio_clean": [],
    "mdio_preamble": ["frame start after a preamble of 31 ones"],
    "mdio_start": ["frame start 00, expected 01"],
    "mdio_fast": ["MDC high for 100.000 ns", "MDC low for 100.000 ns", "MDC period 200.000 ns"],
    "mdio_setup": ["MDIO changed 5.000 ns before the rising MDC edge, setup is 10.000 ns"],
    "mdio_hold": ["MDIO changed 5.000 ns after the rising MDC edge, hold is 10.000 ns"],
    "mdio_turnaround": ["station drives MDIO in the turnaround of a read"],
    "mdio_write_turnaround": ["write turnaround 11, expected 10"],
    "mdio_in_reset": ["MDIO frame while phy_reset_n is low"],
    "mdio_wait": ["MDIO frame 17.640 us after phy_reset_n went high, within the 20 us wait"],
    "mdio_reset_short": ["phy_reset_n low for 0.300 us, below 0.500 us"],
    "programn": [],
}

ERROR = re.compile(r"^tb: error: (.*) at [0-9.]+ us$", re.M)


@pytest.fixture(scope="module")
def bench():
    shutil.rmtree(BUILD, ignore_errors=True)
    BUILD.mkdir(parents=True)
    return BUILD


def run(bench, scenario):
    folder = bench / scenario
    folder.mkdir(parents=True, exist_ok=True)
    done = subprocess.run(["sh", str(RUN), str(bench), "tb_models", f"+scenario={scenario}",
                           f"+dir={folder}"], capture_output=True, text=True, timeout=1800)
    text = done.stdout + done.stderr
    (folder / "run.log").write_text(text)
    assert f"bench: {scenario} " in text, f"{scenario} did not finish:\n" + text[-3000:]
    return done.returncode, text, folder


def report(text, name):
    line = re.search(rf"^tb: report {name} (.*)$", text, re.M)
    assert line, f"no {name} report"
    return dict(field.split("=") for field in line.group(1).split())


@pytest.mark.parametrize("scenario", sorted(SCENARIOS))
def test_scenario(bench, scenario):
    code, text, folder = run(bench, scenario)
    errors = ERROR.findall(text)
    wanted = SCENARIOS[scenario]
    if not wanted:
        assert code == 0 and not errors, text[-3000:]
        return
    assert code != 0, f"{scenario} passed, but must fail:\n" + text[-3000:]
    for want in wanted:
        assert any(want in error for error in errors), f"missing '{want}' in {errors}"
    stray = [error for error in errors if not any(want in error for want in wanted)]
    assert not stray, f"other errors than those of {scenario}: {stray}"


def test_sdram_error_stops_the_run(bench):
    folder = bench / "sdram_stop"
    folder.mkdir(parents=True, exist_ok=True)
    done = subprocess.run(["sh", str(RUN), str(bench), "tb_models", "+scenario=sdram_stop",
                           f"+dir={folder}"], capture_output=True, text=True, timeout=1800)
    text = done.stdout + done.stderr
    assert done.returncode != 0, text[-3000:]
    assert "tb: error: sdram: PRECHARGE ALL 100.000 us after CKE went high" in text
    assert "tb: sdram error" in text
    assert "went on after" not in text and "bench: sdram_stop" not in text


def test_sdram_report(bench):
    code, text, _ = run(bench, "sdram_clean")
    fields = report(text, "sdram")
    assert code == 0
    assert fields["init"] == "1" and fields["restarts"] == "0"
    # 8 + 8 + 256 + 8 + 8 words read, 8 + 96 written, refresh every 7.8 us at the end
    assert int(fields["read_words"]) == 288 and int(fields["write_words"]) == 104
    assert 7.8 <= float(fields["longest_refresh_us"]) < 7.9
    assert int(fields["terminate"]) == 2 and int(fields["mode"]) == 3
    assert 0.0 < float(fields["utilisation"]) < float(fields["busiest_10us"]) <= 1.0

    code, text, _ = run(bench, "sdram_restart")
    fields = report(text, "sdram")
    assert code == 0 and fields["restarts"] == "1"


def test_flash_log_and_pages(bench):
    code, text, folder = run(bench, "flash_clean")
    assert code == 0
    rows = [row for row in (folder / "got_flash.txt").read_text().splitlines()
            if not row.startswith("05 ")]
    assert rows == [
        "9f - ef4017 done",
        "06 - - done",
        "d8 012345 - done",
        "03 010000 - busy",
        "06 - - done",
        "02 0100f0 " + "".join(f"{k:02x}" for k in range(1, 33)) + " done",
        "03 010000 11121314 done",
        "03 0100fe 0f10ffff done",
        "06 - - done",
        "02 010000 f0 done",
        "02 010001 00 nowel",
        "03 010000 1012 done",
        "06 - - done",
        "d8 020000 - done",
        "06 - - busy",
        "03 010000 0000 busy",
    ]
    page = bytearray(b"\xff" * 256)
    page[0xF0:0x100] = bytes(range(1, 17))
    page[0:16] = bytes(range(17, 33))
    page[0] = 0x10
    assert (folder / "got_flash_pages.txt").read_text() == "010000 " + page.hex() + "\n"
    fields = report(text, "flash")
    assert fields["unknown"] == "0" and fields["ignored"] == "4"


def test_mdio_log(bench):
    code, text, folder = run(bench, "mdio_clean")
    assert code == 0
    assert (folder / "got_mdio.txt").read_text().splitlines() == [
        "r 01 02 0022", "r 01 03 1622", "w 01 04 01e1", "r 01 04 01e1", "w 01 02 0000",
        "r 01 02 0022", "r 05 00 ffff"]
    assert "tb: report phy_reset_n low_at_us=1.000 low_for_us=10.000 held=0" in text
    assert re.search(r"tb: report phy_reset_n low_at_us=[0-9.]+ low_for_us=1\.100 held=1", text)
    assert report(text, "mdio") == {"frames": "7", "reads": "5", "writes": "2",
                                    "other_address": "1"}


def test_programn_report(bench):
    code, text, _ = run(bench, "programn")
    assert code == 0
    assert ("tb: report programn low_at_us=150.000 low_for_us=20.000 held=0 after_write_us=50.000"
            in text)
    assert ("tb: report programn low_at_us=200.000 low_for_us=5.100 held=1 after_write_us=100.000"
            in text)


# receive directives

def frame(ethertype, payload=b""):
    body = bytes.fromhex("020000000001") + bytes.fromhex("020000000002") + ethertype + payload
    return (body + bytes(max(0, 60 - len(body))) + bytes(4)).hex()


def register_write(address, data):
    payload = bytes.fromhex("524d0102" "0001" "00" "01" "00000005")
    payload += (0x80000000 | address).to_bytes(4, "big") + data.to_bytes(4, "big")
    udp = (0xC000).to_bytes(2, "big") + (0x5244).to_bytes(2, "big") + (8 + len(payload)).to_bytes(2, "big") + bytes(2)
    ip = bytes.fromhex("4500") + (28 + len(payload)).to_bytes(2, "big") + bytes.fromhex("00004000" "4011" "0000") + bytes(8)
    return frame(b"\x08\x00", ip + udp + payload)


def directives(bench, *options):
    folder = bench / ("directives" + "".join(o.strip("+") for o in options))
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "rx_frames.hex").write_text("\n".join([
        frame(b"\x88\xb5"),
        register_write(0x000010, 1 << 3),
        "sys_release 8 700",
        frame(b"\x88\xb5"),
        "replies 3",
        register_write(0x700003, 4),
        "replies 0",
        register_write(0x700003, 5),
        "sdram_ready",
        frame(b"\x88\xb5"),
        "chunks 2",
        frame(b"\x88\xb5"),
    ]) + "\n")
    done = subprocess.run(["sh", str(RUN), str(bench), "tb_rx_directives", f"+dir={folder}", *options],
                          capture_output=True, text=True, timeout=1800)
    text = done.stdout + done.stderr
    (folder / "run.log").write_text(text)
    return done.returncode, text


def test_receive_directives(bench):
    code, text = directives(bench)
    assert code == 0 and "bench: directives 0 errors" in text, text[-3000:]
    line = re.search(r"tb: report sys_release line=4 reset_us=([0-9.]+) release_us=([0-9.]+) "
                     r"last_byte_ns=(-?[0-9.]+)", text)
    assert line, text[-3000:]
    assert abs(float(line.group(2)) - float(line.group(1)) - 0.7) < 0.001
    assert abs(float(line.group(3)) - 8.0) <= 4.1


def test_sdram_ready_without_initialization_fails(bench):
    code, text = directives(bench, "+no_ready")
    assert code != 0 and "the SDRAM was not initialized within 1 ms" in text, text[-3000:]


def test_chunks_short_of_the_count_fail(bench):
    code, text = directives(bench, "+few_chunks")
    assert code != 0 and "1 of 2 chunks, none for 100 us" in text, text[-3000:]


def test_sys_release_without_reset_fails(bench):
    code, text = directives(bench, "+no_reset")
    assert code != 0 and "no sys_clk reset within 100 us" in text, text[-3000:]
