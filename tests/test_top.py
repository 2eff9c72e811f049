import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

from conftest import pack_object, tick
from loss_checks import pix_reset_loss_problems
from test_spot import SPOT_GLOBS, pix_reset_problems, spot_problems

# one worker runs every case, because the testbench is built once per session
pytestmark = pytest.mark.xdist_group("top")

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
BUILD = ROOT / "build" / "tests"
COMPARE = ROOT / "tests" / "compare.py"

# cases for the whole chain, the accuracy cases being for the model alone
TOP_CASES = sorted(p.stem for pattern in ("smoke_*.json", "dr*.json", "r2_*.json", "cap_*.json",
                                            "flash_*.json", "mdio_*.json", "cov_*.json",
                                            "link_*.json")
                   + SPOT_GLOBS for p in CASES.glob(pattern))
SPOT_CASES = {p.stem for pattern in SPOT_GLOBS for p in CASES.glob(pattern)}

# cases whose cameras are checked for loss after their pix_clk reset
LOSS_CASES = {"dr1_pix_reset_loss"}

# cases known to fail, with the reason, still run and are reported
EXPECTED_FAIL = {}

# cases too long for every run, run with RMC_LONG=1
LONG_CASES = {
    "dr8_origin_step": "4,300 lines (29 ms) to cross a 4,096-line origin",
    "r2_1_stripe_truncation": "4,400 lines to reach the 4,095-line height limit",
    "cap_read_timeout": "140 ms to let a slot being read time out after 100 ms",
    "mdio_phy": "35 ms for the 15 ms power-up PHY reset and wait and a second pulse",
}

MODEL_REPORTS = ("sdram", "flash", "mdio")

# wall time of one case's simulation; cap_read_timeout needs about 80 minutes
SIMULATION_LIMIT_S = int(os.environ.get("RMC_CASE_LIMIT_S", "1800"))

LATENCY_LIMIT_US = 1000.0
LATENCY = re.compile(r"tb: latency camera (\d) line ([0-9a-f]{4}) to result frame end ([0-9.]+) us")
RELOCK_LIMIT_US = 20000.0
RELOCK = re.compile(r"tb: relock camera (\d) passes line [0-9a-f]{4} ([0-9.]+) us after it was plugged in")
LINE_START = re.compile(r"tb: camera (\d) starts line (\d+) (\d+) words after its trigger, "
                        r"(\d+) words after the line before")


# comparison tool

def write_folder(folder, rec=None, obj=None, res=None, tx=None, pix=None, ink=None):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "setup.txt").write_text("cameras 1\nlines 2\n")
    pix = pix or ["000a 0 0 " + "01" * 3072, "000b 1 0 " + "02" * 3072]
    ink = ink or ["000a " + "10" * 5120, "000b " + "20" * 5120]
    rec = rec or [f"{v:018x}" for v in (
        (1 << 70) | 10, run(0, 100, 103, 20, 30), run(2, 5, 5, 7, 7), (2 << 70) | 10,
        (1 << 70) | (1 << 16) | 11, (2 << 70) | (1 << 16) | 11)]
    obj = obj or [f"{v:040x}" for v in (
        pack_object(plane=1, cy=2700, cx=25700, W=20, N=4, xmin=100, xmax=103, first=10,
                    height=1),
        pack_object(plane=2, cy=2688, cx=1408, W=7, N=1, xmin=5, xmax=5, first=10, height=1),
        tick(11), tick(12))]
    res = res or ["524d01100003" + "0" * 148]
    tx = tx or [frame(0x5244, b"\x52\x4d\x01\x82" + bytes(40)), frame(0x5245, result_payload(0)),
                frame(0x5245, result_payload(1)), frame(0x5244, b"\x52\x4d\x01\x82" + bytes(41))]
    for name, rows in (("pix_cam0", pix), ("ink_cam0", ink), ("rec_cam0", rec),
                       ("obj_cam0", obj), ("res_cam0", res)):
        (folder / f"expect_{name}.txt").write_text("".join(r + "\n" for r in rows))
        (folder / f"got_{name}.txt").write_text("".join(r + "\n" for r in rows))
    (folder / "expect_tx.txt").write_text("".join(t + "\n" for t in tx))
    (folder / "got_tx.txt").write_text("".join(t + "\n" for t in tx))
    return folder


def run(plane, start, end, weight, moment):
    return (plane << 65) | (start << 55) | (end << 45) | (weight << 27) | moment


def result_payload(camera):
    return bytes([0x52, 0x4D, 1, 0x10, camera, 3]) + bytes(74)


def frame(source_port, payload):
    udp = source_port.to_bytes(2, "big") + b"\xc0\x00" + (8 + len(payload)).to_bytes(2, "big") + b"\0\0"
    ip = b"\x45\0" + (28 + len(payload)).to_bytes(2, "big") + b"\0\0\x40\0\x40\x11\0\0" + bytes(8)
    return (bytes(6) + bytes(6) + b"\x08\x00" + ip + udp + payload + bytes(4)).hex()


def compare(folder, *options):
    run = subprocess.run([sys.executable, str(COMPARE), str(folder), *options],
                         capture_output=True, text=True, timeout=120)
    return run.returncode, run.stdout + run.stderr


def edit(path, index, text):
    rows = path.read_text().splitlines()
    rows[index] = text(rows[index]) if callable(text) else text
    path.write_text("".join(r + "\n" for r in rows))


def test_compare_equal_and_order_free(tmp_path):
    folder = write_folder(tmp_path)
    assert compare(folder)[0] == 0

    for name, first in (("got_rec_cam0.txt", 1), ("got_obj_cam0.txt", 0)):
        rows = (folder / name).read_text().splitlines()
        rows[first], rows[first + 1] = rows[first + 1], rows[first]
        (folder / name).write_text("".join(r + "\n" for r in rows))
    tx = (folder / "got_tx.txt").read_text().splitlines()
    (folder / "got_tx.txt").write_text("".join(r + "\n" for r in [tx[1], tx[0], tx[2], tx[3]]))
    code, text = compare(folder)
    assert code == 0, text


def test_compare_finds_a_changed_run(tmp_path):
    folder = write_folder(tmp_path)
    edit(folder / "got_rec_cam0.txt", 2, f"{run(2, 5, 5, 7, 6):018x}")
    code, text = compare(folder)
    assert code == 1
    assert "line 000a runs differ" in text and "'S': 6" in text and "'S': 7" in text


def test_compare_finds_a_changed_pixel_and_result(tmp_path):
    folder = write_folder(tmp_path)
    edit(folder / "got_pix_cam0.txt", 1, lambda r: r[:9 + 2 * 16] + "03" + r[9 + 2 * 17:])
    edit(folder / "got_res_cam0.txt", 0, "524d01100007" + "0" * 148)
    code, text = compare(folder)
    assert code == 1
    assert "line 000b pixel 5 G got 03 want 02" in text
    assert "status got 07 want 03" in text


def test_compare_finds_a_changed_result_frame(tmp_path):
    folder = write_folder(tmp_path)
    payload = bytearray(result_payload(1))
    payload[8] = 1
    edit(folder / "got_tx.txt", 2, frame(0x5245, bytes(payload)))
    code, text = compare(folder)
    assert code == 1
    assert "tx result camera 1" in text and "lead_cy got 16777216 want 0" in text


def chunk_payload(number, data):
    return b"\x52\x4d\x01\x83\x00\x01\x00\x05" + number.to_bytes(2, "big") + b"\x00\x00" + data


def test_compare_finds_a_changed_chunk(tmp_path):
    chunks = [frame(0x5244, chunk_payload(k, bytes(range(k, k + 100)))) for k in range(3)]
    folder = write_folder(tmp_path, tx=[frame(0x5245, result_payload(0))] + chunks)
    code, text = compare(folder)
    assert code == 0 and "tx capture chunk: 3 frames equal" in text, text

    edit(folder / "got_tx.txt", 2, frame(0x5244, chunk_payload(1, bytes(range(1, 50)) + b"\xee"
                                                              + bytes(range(51, 101)))))
    code, text = compare(folder)
    assert code == 1 and "chunk 1 data byte 49 got ee want 32" in text, text


def test_compare_checks_mdio_frames_flash_pages_and_reports(tmp_path):
    folder = write_folder(tmp_path)
    (folder / "expect_mdio.txt").write_text("w 01 04 01e1\nr 01 04 01e1\n")
    (folder / "got_mdio.txt").write_text("w 01 04 01e1\nr 01 04 01e1\n")
    pages = ["010100 " + "ab" * 256, "010000 " + "cd" * 256]
    (folder / "expect_flash_pages.txt").write_text("".join(p + "\n" for p in pages))
    (folder / "got_flash_pages.txt").write_text("".join(p + "\n" for p in reversed(pages)))
    (folder / "expect_reports.txt").write_text("programn 0 after_write_us 10000 10010\n"
                                               "phy_reset_n 1 low_for_us 10000 10001\n")
    log = ["tb: report programn low_at_us=10890.120 low_for_us=1100.000 held=1 "
           "after_write_us=10001.384",
           "tb: report phy_reset_n low_at_us=0.000 low_for_us=10020.300 held=0",
           "tb: report phy_reset_n low_at_us=20000.000 low_for_us=10000.008 held=0"]
    (folder / "run.log").write_text("".join(line + "\n" for line in log))
    code, text = compare(folder)
    assert code == 0, text
    assert "mdio: 2 lines equal" in text and "flash_pages: 2 lines equal" in text
    assert "reports: programn after_write_us 10001.4" in text

    (folder / "got_mdio.txt").write_text("w 01 04 01e1\nr 01 04 01e0\n")
    code, text = compare(folder)
    assert code == 1 and "mdio: line 2 got 'r 01 04 01e0' want 'r 01 04 01e1'" in text
    (folder / "got_mdio.txt").write_text("w 01 04 01e1\nr 01 04 01e1\n")

    (folder / "got_flash_pages.txt").write_text(pages[0] + "\n")
    code, text = compare(folder)
    assert code == 1 and "flash_pages: line 1 got '010100" in text
    (folder / "got_flash_pages.txt").write_text("".join(p + "\n" for p in pages))

    (folder / "run.log").write_text(log[0].replace("10001.384", "10012.000") + "\n" + log[1])
    code, text = compare(folder)
    assert code == 1 and "after_write_us 10012, expected 10000 to 10010" in text
    assert "phy_reset_n line 1 missing" in text
    (folder / "run.log").unlink()
    code, text = compare(folder)
    assert code == 1 and "reports: run.log missing" in text


def test_compare_leaves_out_the_data_of_unchecked_reads(tmp_path):
    def response(level, identity=0x524D4301):
        body = (b"\x52\x4d\x01\x82\x00\x01\x00\x02\x00\x00\x00\x06"
                + (0x600007).to_bytes(4, "big") + level.to_bytes(4, "big")
                + (0).to_bytes(4, "big") + identity.to_bytes(4, "big"))
        return frame(0x5244, body)

    folder = write_folder(tmp_path, tx=[response(0)])
    edit(folder / "got_tx.txt", 0, response(1234))
    assert compare(folder)[0] == 1
    (folder / "expect_skip.txt").write_text("unchecked 1 6 0\n")
    code, text = compare(folder)
    assert code == 0, text
    edit(folder / "got_tx.txt", 0, response(1234, identity=0x524D4302))
    assert compare(folder)[0] == 1


def test_compare_leaves_out_lines_with_dropped_runs(tmp_path):
    folder = write_folder(tmp_path)
    (folder / "setup.txt").write_text("cameras 1\nlines 2\nruns_may_drop 1\n")
    # line 11 lost a run and says so, line 10 must still match
    rows = (folder / "got_rec_cam0.txt").read_text().splitlines()
    rows.insert(5, f"{run(1, 9, 9, 1, 1):018x}")
    (folder / "got_rec_cam0.txt").write_text("".join(r + "\n" for r in rows))
    edit(folder / "got_obj_cam0.txt", 0, f"{tick(3):040x}")
    code, text = compare(folder)
    assert code == 0, text
    assert "1 lines with dropped runs left out" in text

    edit(folder / "got_rec_cam0.txt", 2, f"{run(2, 5, 5, 7, 6):018x}")
    assert compare(folder)[0] == 1


def test_compare_lets_a_lost_camera_miss_its_last_tick(tmp_path):
    folder = write_folder(tmp_path)
    rows = (folder / "got_obj_cam0.txt").read_text().splitlines()
    (folder / "got_obj_cam0.txt").write_text("".join(r + "\n" for r in rows[:-1]))
    assert compare(folder)[0] == 1

    (folder / "setup.txt").write_text("cameras 1\nlines 2\nfault unplug 0 1 500\n")
    code, text = compare(folder)
    assert code == 0, text
    assert "the last tick before the loss left out" in text

    (folder / "got_obj_cam0.txt").write_text("".join(r + "\n" for r in rows[:-2]))
    assert compare(folder)[0] == 1


def test_compare_fails_on_missing_empty_and_unparsable(tmp_path):
    folder = write_folder(tmp_path / "missing")
    (folder / "got_obj_cam0.txt").unlink()
    code, text = compare(folder)
    assert code == 1 and "got_obj_cam0.txt: missing" in text

    folder = write_folder(tmp_path / "empty")
    (folder / "got_res_cam0.txt").write_text("")
    code, text = compare(folder)
    assert code == 1 and "got_res_cam0.txt: empty" in text

    folder = write_folder(tmp_path / "unparsable")
    edit(folder / "got_obj_cam0.txt", 1, "E" + "0" * 37 + "zz")
    code, text = compare(folder)
    assert code == 1 and "unparsable" in text

    folder = write_folder(tmp_path / "short")
    edit(folder / "got_ink_cam0.txt", 0, "000a " + "10" * 5119)
    code, text = compare(folder)
    assert code == 1 and "unparsable" in text

    folder = write_folder(tmp_path / "extra")
    rows = (folder / "got_obj_cam0.txt").read_text()
    (folder / "got_obj_cam0.txt").write_text(rows + f"{tick(13):040x}\n")
    code, text = compare(folder)
    assert code == 1 and "got 3 units, expected 2" in text

    folder = write_folder(tmp_path / "nosetup")
    (folder / "setup.txt").unlink()
    assert compare(folder)[0] == 1


def test_comparison_up_to_a_pix_clk_reset(tmp_path):
    reset = b"\x52\x4d\x01\x82\x00\x01\x00\x01\x00\x00\x00\x09" \
        + (0x80000010).to_bytes(4, "big") + (1).to_bytes(4, "big")
    later = b"\x52\x4d\x01\x82\x00\x01\x00\x01\x00\x00\x00\x0a" + bytes(8)
    folder = write_folder(tmp_path / "run")
    for side, value in (("expect", 0x11), ("got", 0x22)):
        for name in ("pix_cam0", "ink_cam0"):
            path = folder / f"{side}_{name}.txt"
            rows = path.read_text().splitlines()
            path.write_text("".join(r + "\n" for r in rows + [rows[0][:5] + f"{value:02x}"
                                                              * (len(rows[0]) // 2 - 2)]))
        path = folder / f"{side}_tx.txt"
        path.write_text(path.read_text() + frame(0x5244, reset) + "\n"
                        + frame(0x5244, later[:-1] + bytes([value])) + "\n")
    (folder / "expect_cut.txt").write_text("line 11\nresults 0 1\nresults 1 0\nresults 2 0\n"
                                           "results 3 0\nmatcher 0 1\nmatcher 1 0\n"
                                           "matcher 2 0\nmatcher 3 0\n")
    code, text = compare(folder)
    assert code == 1
    code, text = compare(before_reset(folder))
    assert code == 0 and "pix_cam0.txt: 1 units equal" in text, text
    assert "tx register response: 2 frames equal" in text and "result camera 0: 1" in text

    edit(folder / "got_rec_cam0.txt", 2, f"{run(2, 5, 5, 7, 6):018x}")
    code, text = compare(before_reset(folder))
    assert code == 1 and "line 000a runs differ" in text, text

    (folder / "expect_cut.txt").write_text("line 11\n")
    with pytest.raises(ValueError):
        before_reset(folder)


# top-level cases

def case_settings(name):
    return json.loads((CASES / f"{name}.json").read_text())


def run_logged(command, log, timeout, cwd=ROOT):
    with open(log, "a") as out:
        out.write("$ " + " ".join(str(c) for c in command) + "\n")
        out.flush()
        try:
            done = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout)
        except subprocess.TimeoutExpired:
            out.write(f"time-out after {timeout} s\n")
            return -1
    return done.returncode


def object_records(folder):
    for path in sorted(folder.glob("expect_obj_cam*.txt")):
        for row in path.read_text().split():
            value = int(row, 16)
            if value >> 157 != 7:
                yield {"W": (value >> 85) & 0x3FFFFFFF, "first": (value >> 27) & 0xFFFF,
                       "height": (value >> 15) & 0xFFF, "flags": (value >> 11) & 0xF}


def result_slots(folder):
    for path in sorted(folder.glob("expect_res_cam*.txt")):
        for row in path.read_text().split():
            data = bytes.fromhex(row)
            for plane in range(5):
                base = 20 + 12 * plane
                yield data[5], data[base + 8], data[base + 9], data[base + 10]


def pixel_flags(folder):
    flags = set()
    for path in folder.glob("expect_pix_cam*.txt"):
        for row in path.read_text().splitlines():
            flags.add(tuple(row.split()[1:3]))
    return flags


def setup_text(folder):
    return (folder / "setup.txt").read_text()


# what the model output must show for a case to test what its name says
EVIDENCE = {
    "dr1_line_numbers": lambda f: {("1", "0"), ("0", "1")} <= pixel_flags(f),
    "dr1_replug": lambda f: "fault unplug" in setup_text(f),
    "dr1_replug_slow": lambda f: "fault unplug" in setup_text(f),
    "dr2_drifting_clocks": lambda f: re.search(r"^ppm \d -\d", setup_text(f), re.M)
    and re.search(r"^skew_ps \d \d [1-9]", setup_text(f), re.M),
    "dr3_reset_access": lambda f: "fault reset" in setup_text(f)
    and "wait" in (f / "rx_frames.hex").read_text(),
    "dr4_delayed_duplicate": lambda f: any(
        bytes.fromhex(row)[42:46] == b"\x52\x4d\x01\x82" and bytes.fromhex(row)[48] == 1
        for row in (f / "expect_tx.txt").read_text().split()),
    "dr5_crc_in_mark": lambda f: ("1", "0") in pixel_flags(f)
    and any(slot[3] & 4 for slot in result_slots(f)),
    "dr5_run_overflow": lambda f: "runs_may_drop 1" in setup_text(f),
    "dr6_merging_marks": lambda f: sum(1 for _ in object_records(f)) > 4 * 512,
    "dr7_latency_fast": lambda f: any(slot[1] < slot[2] for slot in result_slots(f)),
    "dr7_latency_slow": lambda f: any(slot[1] < slot[2] for slot in result_slots(f)),
    "dr8_large_merge": lambda f: any(o["W"] >= 1 << 18 for o in object_records(f)),
    "dr8_origin_step": lambda f: any(o["first"] < 4096 < o["first"] + o["height"]
                                     for o in object_records(f)),
    "dr9_overspeed": lambda f: "encoder_hz 0 640000" in setup_text(f),
    "r2_1_stripe_truncation": lambda f: any(o["flags"] & 4 for o in object_records(f))
    and any(o["flags"] & 8 for o in object_records(f)),
    "r2_2_word_slip": lambda f: "fault slip" in setup_text(f),
    "r2_3_loss_flag": lambda f: "fault unplug" in setup_text(f)
    and result_repeats(f, 3, held=True) == {1} and 1 in result_repeats(f, 3, held=False),
    "r2_3_loss_before_close": lambda f: "fault unplug" in setup_text(f)
    and result_repeats(f, 3, held=True) == {0} and 1 in result_repeats(f, 3, held=False),
    "r2_4_spurious_in_gate": lambda f: any(slot[3] & 2 for slot in result_slots(f)),
    "cap_readback": lambda f: chunk_count(f, status=0) >= 12,
    "cap_lost_chunk_and_skip": lambda f: chunk_count(f, status=1) >= 2
    and len(set(chunk_frames(f))) < len(chunk_frames(f)),
    "cap_slot_reused": lambda f: chunk_count(f, status=1) >= 2,
    "cap_read_timeout": lambda f: chunk_count(f, status=1) >= 1,
    "cap_sys_reset": lambda f: "524d01810002" in (f / "expect_tx.txt").read_text(),
    "cap_init_hold": lambda f: "sys_release" in (f / "rx_frames.hex").read_text()
    and chunk_count(f, status=0) >= 6,
    "cap_request_queue": lambda f: (f / "rx_frames.hex").read_text().count("replies 0") >= 3
    and len(chunk_frames(f)) == 6,
    "flash_upgrade": lambda f: "programn 0 after_write_us" in (f / "expect_reports.txt").read_text()
    and len((f / "expect_flash_pages.txt").read_text().split()) == 4,
    "spot_pix_reset": lambda f: "fault reset pix" in setup_text(f)
    and (f / "expect_cut.txt").exists(),
    "mdio_refused": lambda f: "c0000020" in (f / "expect_tx.txt").read_text(),
    "link_short_idle": lambda f: setup_text(f).count("start_delay 0 ") >= 10
    and not {flags for flags in pixel_flags(f)} - {("0", "0")},
    "dr1_pix_reset_loss": lambda f: "fault reset pix" in setup_text(f)
    and any(o["first"] < 109 < o["first"] + o["height"] for o in object_records(f)),
    "dr1_power_up_loss": lambda f: re.search(r"^unconnected \d", setup_text(f), re.M)
    and "524d01100104" in (f / "expect_tx.txt").read_text(),
    "mdio_phy": (lambda f: (f / "expect_mdio.txt").read_text().startswith("w 01 04")
                 and "phy_reset_n 1" in (f / "expect_reports.txt").read_text()),
}


def result_repeats(folder, camera, held):
    """repeat numbers of a camera's expected result frames, held ones or the others, less
    the held result of the power-up loss"""
    repeats = set()
    power_up = True
    for row in (folder / "expect_tx.txt").read_text().split():
        payload = bytes.fromhex(row)[42:]
        if payload[:4] == b"\x52\x4d\x01\x10" and payload[4] == camera:
            if power_up and payload[5] & 0x04:
                power_up = False
                continue
            if bool(payload[5] & 0x04) == held:
                repeats.add(int.from_bytes(payload[6:8], "big"))
    return repeats


def chunk_frames(folder):
    return [row for row in (folder / "expect_tx.txt").read_text().split()
            if row[84:92] == "524d0183"]


def chunk_count(folder, status):
    return sum(1 for row in chunk_frames(folder) if int(row[104:106], 16) == status)


# comparison up to a pix_clk reset

def line_of(kind, row):
    """line number of a row, None for a run or an object, which belong to the line around them"""
    value = int(row.split()[0], 16)
    if kind in ("pix", "ink"):
        return value
    if kind == "rec":
        return value & 0xFFFF if value >> 70 == 1 else None
    return (value >> 141) & 0xFFFF if value >> 157 == 7 else None


def rows_before(kind, rows, cut):
    """rows of the lines ahead of the cut line and ahead of any step back in line number;
    objects belong to the tick after them, runs to the start of line before them"""
    kept, last, pending = [], None, []
    for row in rows:
        y = line_of(kind, row)
        if y is None and kind == "rec":
            if last is not None:
                kept.append(row)
            continue
        if y is None:
            pending.append(row)
            continue
        if y >= cut or (last is not None and y <= last):
            break
        last = y
        kept += pending + [row]
        pending = []
    return kept


def tx_before(rows, results):
    """frames up to the response of the request with the pix_clk reset, results by count"""
    kept, seen, stopped = [], [0] * 4, False
    for row in rows:
        payload = bytes.fromhex(row)[42:]
        if payload[:4] == b"\x52\x4d\x01\x10":
            camera = payload[4]
            seen[camera] += 1
            if seen[camera] <= results[camera]:
                kept.append(row)
            continue
        if payload[:4] == b"\x52\x4d\x01\x82" and any(
                int.from_bytes(payload[12 + 8 * k:16 + 8 * k], "big") & 0xFFFFFF == 0x000010
                and int.from_bytes(payload[16 + 8 * k:20 + 8 * k], "big") & 1
                for k in range(payload[7])):
            stopped = True
        if not stopped:
            kept.append(row)
    return kept


def read_cut(folder):
    """cut line, result frames and matcher results of each camera ahead of the reset"""
    cut, counts = None, {"results": {}, "matcher": {}}
    for line in (folder / "expect_cut.txt").read_text().splitlines():
        parts = line.split()
        if parts[:1] == ["line"] and len(parts) == 2:
            cut = int(parts[1])
        elif parts[:1] in (["results"], ["matcher"]) and len(parts) == 3:
            counts[parts[0]][int(parts[1])] = int(parts[2])
        elif parts:
            raise ValueError(f"expect_cut.txt: unparsable line {line!r}")
    if cut is None or any(sorted(found) != [0, 1, 2, 3] for found in counts.values()):
        raise ValueError("expect_cut.txt: needs a line, and the results and matcher results "
                         "of cameras 0 to 3")
    return cut, counts["results"], counts["matcher"]


def before_reset(folder):
    """a folder with the expected and received files up to the pix_clk reset"""
    cut, results, matched = read_cut(folder)
    target = folder / "before_reset"
    shutil.rmtree(target, ignore_errors=True)
    target.mkdir()
    for name in ("setup.txt", "run.log", "expect_mdio.txt", "expect_flash_pages.txt",
                 "expect_reports.txt", "got_mdio.txt", "got_flash_pages.txt"):
        if (folder / name).exists():
            shutil.copy(folder / name, target / name)
    for side in ("expect", "got"):
        for camera in range(4):
            for kind in ("pix", "ink", "rec", "obj"):
                path = folder / f"{side}_{kind}_cam{camera}.txt"
                if path.exists():
                    kept = rows_before(kind, path.read_text().split("\n")[:-1], cut)
                    (target / path.name).write_text("".join(r + "\n" for r in kept))
            path = folder / f"{side}_res_cam{camera}.txt"
            if path.exists():
                kept = path.read_text().splitlines()[:matched[camera]]
                (target / path.name).write_text("".join(r + "\n" for r in kept))
        path = folder / f"{side}_tx.txt"
        if path.exists():
            kept = tx_before(path.read_text().split(), [results[c] for c in range(4)])
            (target / path.name).write_text("".join(r + "\n" for r in kept))
    return target


def run_case(name, simulator):
    folder = BUILD / "cases" / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    log = folder / "run.log"
    settings = case_settings(name)

    code = run_logged([sys.executable, "-m", "model.run", str(CASES / f"{name}.json"), str(folder)],
                      log, 900)
    if code != 0:
        return "model", log
    check = EVIDENCE.get(name)
    if check is not None and not check(folder):
        with open(log, "a") as out:
            out.write(f"the model output does not show what {name} is meant to test\n")
        return "case evidence", log
    pix_reset = (folder / "expect_cut.txt").exists()
    if name in SPOT_CASES and not pix_reset:
        problems = spot_problems(name, folder, "expect")
        if problems:
            with open(log, "a") as out:
                out.write(f"the model output does not show what {name} is meant to test:\n")
                out.writelines(f"  {problem}\n" for problem in problems)
            return "case evidence", log
    frames = len((folder / "rx_frames.hex").read_text().splitlines())
    limit_us = 3000 + 200 * frames + 2.0e6 * int(settings["lines"]) / float(settings["line_rate"]) \
        + float(settings.get("drain_us", 200))
    code = run_logged([str(simulator), f"+case={folder}", f"+limit_us={limit_us:.0f}"], log,
                      SIMULATION_LIMIT_S)
    if code != 0:
        return "simulation", log
    # after a pix_clk reset the model predicts nothing, so only what precedes it is compared
    compared = folder
    if pix_reset:
        try:
            compared = before_reset(folder)
        except (ValueError, OSError) as error:
            with open(log, "a") as out:
                out.write(f"{error}\n")
            return "comparison", log
    code = run_logged([sys.executable, str(COMPARE), str(compared)], log, 600)

    # the checks of the got files read the testbench's files alone, so they run whatever the
    # comparison says
    problems = got_problems(name, settings, folder)
    if problems:
        with open(log, "a") as out:
            out.write("checks of the got files:\n")
            out.writelines(f"  {problem}\n" for problem in problems)
    if code != 0:
        return "comparison", log
    if problems:
        return "got-file checks", log
    return None, log


def got_problems(name, settings, folder):
    """The checks of a case that read the testbench's got files: the spot checks,
    with those of a pix_clk reset, and the loss checks. scripts/coverage.py uses
    them too."""
    pix_reset = (folder / "expect_cut.txt").exists()
    problems = spot_problems(name, folder, "got") if name in SPOT_CASES else []
    if pix_reset and name in SPOT_CASES:
        problems += pix_reset_problems(settings, folder)
    if name in LOSS_CASES:
        try:
            problems += pix_reset_loss_problems(settings, folder)
        except (ValueError, OSError, IndexError) as error:
            problems.append(f"loss checks: {error}")
    return problems


@pytest.fixture(scope="session")
def simulator():
    log = BUILD / "tb_build.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    log.write_text("")
    command = ["make", "-C", str(ROOT / "tb"), f"BUILD={BUILD / 'tb'}",
               f"JOBS={os.environ.get('RMC_BUILD_JOBS', '4')}"]
    if os.environ.get("RMC_FILES"):
        command.append(f"FILES={os.environ['RMC_FILES']}")
    code = run_logged(command, log, 3600)
    assert code == 0, f"testbench build failed, see {log}:\n" + log.read_text()[-3000:]
    return BUILD / "tb" / "tb_top"


@pytest.fixture(scope="session")
def case_runs(request, simulator):
    """every selected case, run in parallel once per session"""
    selected = {item.callspec.params["name"] for item in request.session.items
                if item.originalname == "test_case"}
    if any(item.originalname == "test_replugged_camera_relocks_in_time"
           for item in request.session.items):
        selected.add("dr1_replug")
    selected = sorted(selected)
    if os.environ.get("RMC_LONG") != "1":
        selected = [name for name in selected if name not in LONG_CASES]
    workers = int(os.environ.get("RMC_JOBS", "2"))
    pool = ThreadPoolExecutor(max_workers=workers)
    runs = {name: pool.submit(run_case, name, simulator) for name in selected}
    yield runs
    pool.shutdown(wait=True)


def latencies(log):
    return [(int(c), int(y, 16), float(us)) for c, y, us in LATENCY.findall(log.read_text())]


@pytest.mark.parametrize("name", [
    pytest.param(name, marks=pytest.mark.xfail(strict=True, reason=EXPECTED_FAIL[name]))
    if name in EXPECTED_FAIL else name for name in TOP_CASES])
def test_case(name, case_runs):
    if name in LONG_CASES and os.environ.get("RMC_LONG") != "1":
        pytest.skip(f"long case, {LONG_CASES[name]}; run with RMC_LONG=1")
    stage, log = case_runs[name].result()
    text = log.read_text()
    assert stage is None, f"{name} failed in {stage}, see {log}:\n" + text[-4000:]
    missing = [model for model in MODEL_REPORTS if f"tb: report {model} " not in text]
    assert not missing, f"{name} has no report of the {missing} models, see {log}"

    found = latencies(log)
    for camera, line, us in found:
        print(f"{name}: camera {camera} line {line:04x} latency {us:.3f} us")
    late = [entry for entry in found if entry[2] > LATENCY_LIMIT_US]
    assert not late, f"results later than {LATENCY_LIMIT_US} us: {late}"
    if name.startswith("dr7"):
        assert found, "no result latency was measured"

    # the driver, not the model, times the lines, so the short idle gaps are checked here
    if name == "link_short_idle":
        starts = [(int(line), int(after), int(idle)) for camera, line, after, idle
                  in LINE_START.findall(text) if camera == "0"]
        close = [start for start in starts if start[0] % 2 == 0 and 6 <= start[2] <= 10]
        print(f"{name}: lines started 6 to 10 words after the line before: {close}")
        assert len(close) >= 10, f"too few lines 6 to 10 words after the line before: {starts}"


def test_replugged_camera_relocks_in_time(case_runs):
    stage, log = case_runs["dr1_replug"].result()
    assert stage in (None, "comparison"), f"dr1_replug did not simulate, see {log}"
    found = [(int(camera), float(us)) for camera, us in RELOCK.findall(log.read_text())]
    print(f"dr1_replug relock: {found}")
    assert found, "the replugged camera passed no line before the end of the case"
    assert all(us < RELOCK_LIMIT_US for _, us in found), found


def test_loss_on_the_line_in_flight_is_refused(tmp_path):
    """camera 3 of r2_3_loss_flag unplugged one line earlier, so that the repeat closes
    on the line that the camera may or may not pass before the loss"""
    settings = case_settings("r2_3_loss_flag")
    settings["faults"][0]["trigger"] -= 1
    case = tmp_path / "r2_3_line_in_flight.json"
    case.write_text(json.dumps(settings))
    done = subprocess.run([sys.executable, "-m", "model.run", str(case), str(tmp_path / "out")],
                          cwd=ROOT, capture_output=True, text=True, timeout=900)
    assert done.returncode != 0, done.stdout[-2000:]
    assert "may or may not pass before its loss" in done.stdout + done.stderr


def test_case_list_is_complete():
    required = {"dr1", "dr2", "dr3", "dr4", "dr5", "dr6", "dr7", "dr8", "dr9",
                "r2_1", "r2_2", "r2_3", "r2_4"}
    present = {name.split("_")[0] if name.startswith("dr") else name[:4] for name in TOP_CASES}
    assert required <= present, f"missing cases: {sorted(required - present)}"
    spot = {"spot_tracked", "spot_reference", "up2_switch_in_mark", "up4_red_overprint",
            "spot_window_rewrite", "spot_pix_reset", "spot_replug"}
    assert spot <= set(TOP_CASES), f"missing cases: {sorted(spot - set(TOP_CASES))}"
    assert set(EXPECTED_FAIL) <= set(TOP_CASES)


# random start state of every flip-flop without reset

START_STATE_CASE = "start_state"
# each of these start states fired result_stream's flag checks on the RTL of release 1.1
START_STATE_SEEDS = (1, 2, 3)
RTL_ASSERTION = re.compile(r"^\[\d+\] %(?:Error|Fatal): (\S+\.sv:\d+): Assertion failed in tb_top\.dut\b.*$",
                           re.M)


def assertion_summary(text):
    fired = {}
    for match in RTL_ASSERTION.finditer(text):
        fired.setdefault(match.group(1), match.group(0))
    return [f"{place}: {first}" for place, first in sorted(fired.items())]


def test_assertion_summary_finds_an_rtl_assertion():
    log = ("[5000] %Error: async_fifo.sv:213: Assertion failed in tb_top.dut.u_eth.u_rx.u_rx_fifo: "
           "async_fifo: write Gray pointer stepped from 3c9 to ecc\n"
           "[6000] %Error: sdram_model.sv:54: Assertion failed in tb_top.u_sdram.error: tb: sdram error\n")
    found = assertion_summary(log)
    assert len(found) == 1 and found[0].startswith("async_fifo.sv:213")


START_STATE_RUNS = {}


def start_state_run(seed, simulator):
    """model, simulation and comparison of one start state, run once for both tests below"""
    if seed in START_STATE_RUNS:
        return START_STATE_RUNS[seed]
    folder = BUILD / "start_state" / f"seed{seed}"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    log = folder / "run.log"
    run = {"log": log, "model": None, "simulation": None, "comparison": None}
    START_STATE_RUNS[seed] = run
    run["model"] = run_logged([sys.executable, "-m", "model.run",
                               str(CASES / f"{START_STATE_CASE}.json"), str(folder)], log, 900)
    if run["model"] != 0:
        return run
    run["simulation"] = run_logged([str(simulator), f"+case={folder}", "+limit_us=3000",
                                    "+verilator+rand+reset+2", f"+verilator+seed+{seed}",
                                    "+verilator+error+limit+100000"], log, 900)
    run["comparison"] = run_logged([sys.executable, str(COMPARE), str(folder)], log, 600)
    return run


@pytest.mark.parametrize("seed", START_STATE_SEEDS)
def test_random_start_state(seed, simulator):
    """The simulator starts every flip-flop without reset at a random value, and no
    assertion of the design may fire; the run goes on past one so that all are listed."""
    run = start_state_run(seed, simulator)
    log = run["log"]
    assert run["model"] == 0, f"model failed, see {log}"
    text = log.read_text()
    fired = assertion_summary(text)
    print(f"seed {seed}: {len(fired)} assertions of the design fired")
    assert not fired, f"seed {seed}, see {log}:\n" + "\n".join(fired)
    assert run["simulation"] == 0 and "tb: done" in text, \
        f"seed {seed} did not run to its end, see {log}"


@pytest.mark.parametrize("seed", START_STATE_SEEDS)
def test_random_start_state_output(seed, simulator):
    """after the reset the design gives the files of a run from zero"""
    run = start_state_run(seed, simulator)
    assert run["simulation"] == 0, f"seed {seed} did not run to its end, see {run['log']}"
    assert run["comparison"] == 0, f"seed {seed} differs from the model, see {run['log']}"
