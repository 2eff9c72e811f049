from conftest import pack_object, tick
from loss_checks import pix_reset_loss_problems
from model.matcher import STATUS_LOST, empty_result
from test_top import frame

STATUS_READS = [[0, 0, "0x002", None]] + [[1, camera, "0x001", None] for camera in range(4)]
CASE = {
    "line_rate": 151515,
    "bus_during": [
        {"trigger": 110, "check": "domain_reset", "domain": "pix"},
        {"trigger": 116, "check": "registers", "operations": STATUS_READS},
        {"trigger": 122, "check": "registers", "operations": [[0, 0, "0x000", None]]},
        {"trigger": 270, "check": "registers", "operations": STATUS_READS},
    ],
    "strip": {"layout": [
        {"ink": "black", "type": "wedge", "y": 0, "x": 400, "width": 8, "height": 10},
        {"ink": "black", "type": "line", "y": 159, "x": 604, "width": 9, "height": 143},
    ]},
}
BAR = (600, 608)


def response(sequence, operations):
    """register response with (address, data) pairs"""
    payload = b"\x52\x4d\x01\x82\x00\x01\x00" + bytes([len(operations)]) \
        + sequence.to_bytes(4, "big")
    for address, data in operations:
        payload += address.to_bytes(4, "big") + data.to_bytes(4, "big")
    return frame(0x5244, payload)


def held(camera, status=STATUS_LOST):
    payload = bytearray(empty_result(camera))
    payload[5] |= status
    return frame(0x5245, bytes(payload))


def bar_records(first, last):
    rows = []
    for y in range(first, last + 1):
        rows.append((1 << 70) | y)
        rows.append((3 << 65) | (BAR[0] << 55) | (BAR[1] << 45))
        rows.append((2 << 70) | y)
    return rows


def bar_object(first, height):
    return pack_object(plane=3, cy=(first + height // 2) << 8, cx=604 << 8, W=height * 9,
                       N=height * (BAR[1] - BAR[0] + 1), xmin=BAR[0], xmax=BAR[1],
                       first=first, height=height)


def write_run(folder, status=(0x1F0, 0x8), late_status=(0x10F, 0x7), results="after",
              joined=False, result_status=None, relocked=True):
    """Output folder of a good run: every camera lost during the training, its held result
    between the two requests after the reset, and the bar of the lines after the relock
    alone. The arguments doctor it."""
    folder.mkdir(parents=True, exist_ok=True)
    powered = [held(camera) for camera in range(4)]
    (folder / "expect_tx.txt").write_text("".join(row + "\n" for row in powered))
    (folder / "expect_cut.txt").write_text(
        "line 109\n" + "".join(f"results {camera} 1\n" for camera in range(4))
        + "".join(f"matcher {camera} 0\n" for camera in range(4)))

    lost = [held(camera, STATUS_LOST if result_status is None else result_status)
            for camera in range(4)]
    tx = powered + [response(9, [(0x80000010, 1)])]
    if results == "before":
        tx += lost
    tx.append(response(10, [(0x000002, status[0])]
                       + [(0x100001 | camera << 16, status[1]) for camera in range(4)]))
    if results == "after":
        tx += lost
    tx.append(response(11, [(0x000000, 0)]))
    tx.append(response(12, [(0x000002, late_status[0])]
                       + [(0x100001 | camera << 16, late_status[1]) for camera in range(4)]))
    (folder / "got_tx.txt").write_text("".join(row + "\n" for row in tx))

    for camera in range(4):
        records = bar_records(98, 108) + bar_records(4, 20)
        (folder / f"got_rec_cam{camera}.txt").write_text(
            "".join(f"{value:018x}\n" for value in records))
        objects = [bar_object(98, 11 + 17) if joined else bar_object(4, 17)] if relocked else []
        objects.append(tick(21))
        (folder / f"got_obj_cam{camera}.txt").write_text(
            "".join(f"{value:040x}\n" for value in objects))
    return folder


def test_loss_checks_pass_a_good_run(tmp_path):
    assert pix_reset_loss_problems(CASE, write_run(tmp_path)) == []


def test_loss_checks_find_no_loss_during_training(tmp_path):
    problems = pix_reset_loss_problems(CASE, write_run(tmp_path, status=(0x100, 0)))
    assert any("expected every camera lost and none locked" in p for p in problems), problems
    assert sum("expected lost and not locked" in p for p in problems) == 4, problems


def test_loss_checks_find_a_missing_held_result(tmp_path):
    problems = pix_reset_loss_problems(CASE, write_run(tmp_path, results=None))
    assert sum("no held result after the reset" in p for p in problems) == 4, problems


def test_loss_checks_find_an_early_held_result(tmp_path):
    problems = pix_reset_loss_problems(CASE, write_run(tmp_path, results="before"))
    assert sum("held result before the response" in p for p in problems) == 4, problems


def test_loss_checks_find_a_held_result_without_the_lost_bit(tmp_path):
    problems = pix_reset_loss_problems(CASE, write_run(tmp_path, result_status=0))
    assert sum("first result after the reset is" in p for p in problems) == 4, problems


def test_loss_checks_find_an_object_across_the_reset(tmp_path):
    problems = pix_reset_loss_problems(CASE, write_run(tmp_path, joined=True))
    assert sum("is not made of the runs of one run of line numbers" in p
               for p in problems) == 4, problems


def test_loss_checks_find_a_camera_lost_and_locked(tmp_path):
    problems = pix_reset_loss_problems(CASE, write_run(tmp_path, late_status=(0x1FF, 0xF)))
    assert sum("not lost exactly while" in p for p in problems) == 8, problems


def test_loss_checks_find_no_object_after_the_relock(tmp_path):
    problems = pix_reset_loss_problems(CASE, write_run(tmp_path, relocked=False))
    assert sum("no object of the bar at x 600 to 608 after the relock" in p
               for p in problems) == 4, problems
