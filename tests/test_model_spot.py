import math

import numpy as np
import pytest

from model import chain, labeler, pixel, run, segment, spot, strip, switching


# hue table entries, worked from the cell centres of the specification

# (window, index, entry)
ENTRIES = [
    # u 10, v 5: R 83, G 0, B -43, sector 0, t 43, C 126, h floor(11008 / 126) = 87
    ((40, 180, 40), 128 * 10 + 5, 1),
    ((40, 180, 64), 128 * 10 + 5, 0),       # C 126 < 128
    ((88, 180, 0), 128 * 10 + 5, 0),        # h 87 below the start
    ((87, 87, 63), 128 * 10 + 5, 1),        # both ends inclusive, C 126 >= 126
    # u -3, v 10: R -21, G 0, B -83, sector 1, t 21, C 83, h 256 + floor(5376 / 83) = 320
    ((300, 330, 41), 128 * 125 + 10, 1),
    ((300, 330, 42), 128 * 125 + 10, 0),    # C 83 < 84
    # u 12, v -6: R 99, G 0, B 45, sector 5, t 54, C 99, h 1280 + floor(13824 / 99) = 1419
    ((1400, 100, 0), 128 * 12 + 122, 1),    # wraps through red
    ((1420, 100, 0), 128 * 12 + 122, 0),
    ((100, 1400, 0), 128 * 12 + 122, 0),
    # u -22, v -30: R -173, G 0, B 237, sector 3, t 237, C 410, h 768 + 147 = 915
    ((900, 930, 40), 128 * 106 + 98, 1),
    # u 0, v 0: R 3, G 0, B -3, sector 0, t 3, C 6, h 128
    ((128, 128, 3), 0, 1),
    ((128, 128, 4), 0, 0),
]


def check_entries(fill):
    for window, index, entry in ENTRIES:
        assert int(fill(*window)[index]) == entry, (window, index)


def test_table_entries_by_hand():
    check_entries(spot.fill)


def test_table_check_fails_with_u_and_v_swapped():
    def swapped(*window):
        return spot.fill(*window).reshape(128, 128).T.reshape(-1)

    with pytest.raises(AssertionError):
        check_entries(swapped)


def test_table_fill_refuses_a_hue_above_the_turn():
    with pytest.raises(ValueError):
        spot.fill(0, 1536, 0)


# spot value

ORANGE = (40, 180, 40)

# (shaded R, G, B, window, P_4)
VALUES = [
    # u (117 >> 2) 29, v (87 >> 2) 21: R 235, B -171, t 171, C 406, h 107, chroma 204
    ((223, 106, 19), ORANGE, 204),
    # u (-87 >> 2) -22, v (-117 >> 2) -30 is cell 128 * 106 + 98 at h 915, not orange
    ((19, 106, 223), ORANGE, 0),
    ((19, 106, 223), (900, 930, 40), 204),
    # u (-1 >> 2) -1, v (-1 >> 2) -1: cell 128 * 127 + 127, R -5, B 5, sector 3, t 5,
    # C 10, h 768 + 128 = 896
    ((233, 234, 235), (890, 900, 5), 2),
    ((233, 234, 235), (890, 900, 6), 0),
    # truncation toward zero would give u 0, v 0, that is h 128
    ((233, 234, 235), (120, 136, 0), 0),
    # grey paper lies in cell 0 (h 128) but has no chroma to give
    ((235, 235, 235), (120, 136, 0), 0),
]


def check_values(value):
    for rgb, window, expected in VALUES:
        shaded = np.zeros((1024, 3), dtype=np.uint8)
        shaded[:] = rgb
        out = value(shaded, spot.fill(*window))
        assert out.shape == (1024,) and int(out[7]) == expected, (rgb, window)


def test_spot_value_by_hand():
    check_values(spot.spot_value)


def test_spot_value_check_fails_with_truncated_differences():
    def truncated(shaded, table):
        shaded = np.asarray(shaded, dtype=np.int64)
        u = np.trunc((shaded[..., 0] - shaded[..., 1]) / 4).astype(np.int64)
        v = np.trunc((shaded[..., 1] - shaded[..., 2]) / 4).astype(np.int64)
        inside = np.asarray(table)[128 * (u & 127) + (v & 127)]
        chroma = shaded.max(axis=-1) - shaded.min(axis=-1)
        return np.where(inside, chroma, 0)

    with pytest.raises(AssertionError):
        check_values(truncated)


def test_plane_four_is_zero_without_the_table():
    shaded = np.full((1024, 3), (223, 106, 19), dtype=np.uint8)
    planes = pixel.ink_planes(shaded, pixel.IDENTITY)
    assert planes.shape == (1024, 5) and not planes[:, 4].any()
    planes = pixel.ink_planes(shaded, pixel.IDENTITY, spot.fill(*ORANGE))
    # complements 32, 149, 236, black 32 removed from each
    assert tuple(int(v) for v in planes[0]) == (0, 117, 204, 32, 204)


def test_ink_line_is_pixel_major_with_five_planes():
    rgb = np.full((1024, 3), 235, dtype=np.uint8)
    rgb[3] = (223, 106, 19)
    camera = chain.CameraChain()
    camera.labeler = RecordingLabeler()
    planes, _, _ = camera.line(0, rgb, window=ORANGE)
    text = planes.tobytes().hex()
    assert len(text) == 10240

    # paper is black 20 without chroma, and pixel 3 is 2m + 1 of pair m = 1, so its planes
    # are bytes 10 + 5 to 10 + 9
    assert text[0:30] == "0000001400" * 3
    assert text[30:40] == "0075cc20cc"
    assert text[40:] == "0000001400" * 1020


# segmentation of five planes and the end-of-line record

def test_five_plane_runs_and_records():
    planes = np.zeros((1024, 5), dtype=np.uint8)
    planes[10:13, 4] = (51, 52, 53)
    planes[12, 0] = 70
    runs = segment.find_runs(planes, [50, 50, 50, 50, 50])

    # W = 1 + 2 + 3, S about x = 13 is 3 + 4 + 3; same end, so plane order
    assert runs == [(0, 12, 12, 20, 20), (4, 10, 12, 6, 10)]
    records = segment.line_records(0x1234, runs, change=True)
    assert records[2] == (4 << 65) | (10 << 55) | (12 << 45) | (6 << 27) | 10
    assert records[-1] == (2 << 70) | (1 << 17) | 0x1234
    assert segment.unpack_record(records[-1]) == {"kind": "eol", "y": 0x1234, "dropped": 0,
                                                  "change": 1}
    assert segment.line_records(0x1234, [], dropped=True)[-1] == (2 << 70) | (1 << 16) | 0x1234


def test_plane_four_threshold_is_its_own():
    planes = np.zeros((1024, 5), dtype=np.uint8)
    planes[100, 4] = 90
    assert segment.find_runs(planes, [50, 50, 50, 50, 90]) == []
    assert segment.find_runs(planes, [90, 90, 90, 90, 89]) == [(4, 100, 100, 1, 1)]


# switching and the plane change flag

class RecordingLabeler:
    def __init__(self):
        self.changes = []

    def line(self, y, runs, gap=False, long_gap=False, dropped=False, change=False):
        self.changes.append(change)
        return [labeler.pack_tick(y)]


# in effect per line from a pixel path reset, and the plane change lines by hand
IN_EFFECT = [False, False, True, True, True, False, False, True, False]
CHANGES = [0, 0, 1, 0, 0, 1, 0, 1, 1]
STARTS_IN_EFFECT = [True, True, False]


def chain_flags(in_effect):
    camera = chain.CameraChain()
    camera.labeler = RecordingLabeler()
    rgb = np.full((1024, 3), (223, 106, 19), dtype=np.uint8)
    flags = []
    for y, effect in enumerate(in_effect):
        _, records, _ = camera.line(y, rgb, window=ORANGE if effect else None)
        eol = segment.unpack_record(records[-1])
        assert eol["kind"] == "eol"
        assert camera.labeler.changes[-1] == bool(eol["change"])
        flags.append(eol["change"])
    return flags


def check_changes(flags, expected):
    assert flags == expected


def test_plane_change_lines_by_hand():
    check_changes(chain_flags(IN_EFFECT), CHANGES)

    # a reset counts as a line without the plane, so a first line with it is a change
    check_changes(chain_flags(STARTS_IN_EFFECT), [1, 0, 1])


def test_plane_change_check_fails_on_a_wrong_flag():
    flags = chain_flags(IN_EFFECT)
    flags[3] ^= 1
    with pytest.raises(AssertionError):
        check_changes(flags, CHANGES)


PERIOD = 100e-6
DELAY = switching.CLASSIFY_DELAY
US = 1e-6


def spot_plane(triggers=10):
    """A camera whose every line is passed, set up with a window before lines flow."""
    plane = switching.SpotPlane()
    plane.setup_end = -(50 + 100) * US
    assert plane.access(switching.HUE_START, True, 40) == (True, 40)
    assert plane.access(switching.HUE_END, True, 180) == (True, 180)
    assert plane.access(switching.FLOOR, True, 40) == (True, 40)
    plane.set_lines(PERIOD, triggers, range(triggers))
    return plane


def window_at(time):
    return time * US, time * US + 0.5 * US


def check_switching(plane):
    # the setup fill ends by -150 + 164.48 us, so an enable at 20 us is taken by line 1
    assert plane.access(switching.ENABLE, True, 1, window_at(20)) == (True, 1)
    assert plane.line_window(0) is None and plane.line_window(1) == (40, 180, 40)

    # a disable inside line 1 (105.67 to 110.79 us) takes effect on line 2, and the fill
    # of a window written then waits for the end of line 1
    assert plane.access(switching.ENABLE, True, 0, window_at(107)) == (True, 0)
    assert plane.access(switching.HUE_END, True, 200, window_at(108)) == (True, 200)
    assert plane.line_window(1) == (40, 180, 40) and plane.line_window(2) is None

    # busy until 110.79 + 163.84 = 274.63 us at the earliest
    assert plane.access(switching.STATUS, False, 0, window_at(273)) == (True, 0b01)
    assert plane.access(switching.ENABLE, True, 1, window_at(273)) == (False, 1)
    with pytest.raises(switching.SwitchError):
        plane.access(switching.STATUS, False, 0, window_at(274))

    # ends by 108.5 + 110.79 - 108 + 164.48 = 275.77 us at the latest
    assert plane.access(switching.STATUS, False, 0, window_at(277)) == (True, 0b00)
    assert plane.access(switching.ENABLE, True, 1, window_at(280)) == (True, 1)
    assert plane.line_window(2) is None and plane.line_window(3) == (40, 200, 40)
    assert plane.access(switching.STATUS, False, 0, window_at(320)) == (True, 0b10)

    # a window write while the enable holds 1 changes nothing
    assert plane.access(switching.HUE_START, True, 0, window_at(330)) == (False, 0)
    assert plane.access(switching.HUE_START, False, 0, window_at(331)) == (True, 40)


def test_switching_and_fill_by_hand():
    check_switching(spot_plane())


def test_switching_check_fails_when_the_fill_does_not_wait():
    plane = spot_plane()
    plane._fill_start = lambda time: time
    with pytest.raises((AssertionError, switching.SwitchError)):
        check_switching(plane)


def test_switch_near_a_line_start_is_refused():
    plane = spot_plane()
    with pytest.raises(switching.SwitchError, match="too close to the line of trigger 1"):
        plane.access(switching.ENABLE, True, 1, window_at(105.3))
    with pytest.raises(switching.SwitchError, match="fill ends"):
        plane.access(switching.ENABLE, True, 1, window_at(14))

    # the same interval is no switch when the value does not change
    assert plane.access(switching.ENABLE, True, 0, window_at(105.3)) == (True, 0)


def test_operation_window_carries_the_error():
    early, late = switching.operation_window(100 * US, (-2 * US, 1.5 * US), 3)
    assert math.isclose(early, 97 * US) and math.isclose(late, 102.5 * US)


# case keys

def small_case(**changes):
    case = {
        "lines": 40, "line_rate": 30000,
        "spot": {"hue_start": 40, "hue_end": 180, "chroma_floor": 40, "threshold": 64},
        "strip": {"repeat_length": 64, "first_line": 10, "spot_ink": "orange",
                  "layout": [{"ink": "black", "type": "wedge", "y": 0, "x": 100,
                              "width": 8, "height": 10},
                             {"ink": "spot", "type": "wedge", "y": 20, "x": 250,
                              "width": 8, "height": 10}]},
    }
    case.update(changes)
    return case


@pytest.mark.parametrize("changes,message", [
    ({"thresholds": [1, 2, 3, 4, 5]}, "given twice"),
    ({"thresholds": [1, 2, 3]}, "four or five"),
    ({"spot": {"hue_start": 40, "hue_end": 1536, "chroma_floor": 0, "threshold": 0}},
     "hue_end is 0 to 1535"),
    ({"spot": {"hue_start": 40, "hue_end": 100, "chroma_floor": 0}}, "threshold required"),
    ({"spot": {"hue_start": 40, "hue_end": 100, "chroma_floor": 0, "threshold": 0,
               "enable": 1}}, "unknown enable"),
    ({"spot": {"1": {"hue_start": 40, "hue_end": 100, "chroma_floor": 0, "threshold": 0,
                     "enable_trigger": 40}}}, "enable_trigger outside"),
    ({"matcher": {"reference_plane": 5}}, "reference plane"),
])
def test_spot_case_keys_refused(changes, message):
    with pytest.raises(run.CaseError, match=message):
        run.check_case(small_case(**changes))


def test_spot_mark_needs_a_spot_ink():
    case = small_case()
    del case["strip"]["spot_ink"]
    with pytest.raises(run.CaseError, match="needs the strip's spot_ink"):
        run.check_case(case)
    case["strip"]["spot_ink"] = "teal"
    with pytest.raises(run.CaseError, match="unknown spot ink teal"):
        run.check_case(case)


def test_spot_settings_once_or_per_camera():
    settings = {"hue_start": 1, "hue_end": 2, "chroma_floor": 3, "threshold": 4}
    assert run.spot_settings({"spot": settings}) == [settings] * 4
    assert run.spot_settings({"spot": {"2": settings}}) == [None, None, settings, None]
    assert run.spot_settings({}) == [None] * 4


def test_setup_writes_threshold_then_window():
    case = small_case(spot={"all": {"hue_start": 40, "hue_end": 180, "chroma_floor": 50,
                                    "threshold": 64},
                            "3": {"hue_start": 1500, "hue_end": 20, "chroma_floor": 30,
                                  "threshold": 70}})
    job = strip.job_table(case["strip"]["layout"])
    operations = run.setup_operations(case, job)
    spot_writes = [(address >> 16 & 0xF, address & 0xFFF, value)
                   for address, _, value in operations
                   if address >> 20 == 2 and (address & 0xFFF) in (0x804, 0x021, 0x022, 0x023)]
    assert spot_writes[:4] == [(0, 0x804, 64), (0, 0x021, 40), (0, 0x022, 180), (0, 0x023, 50)]
    assert spot_writes[12:] == [(3, 0x804, 70), (3, 0x021, 1500), (3, 0x022, 20),
                                (3, 0x023, 30)]
    assert job[1]["plane"] == 4
    assert not any(address & 0xFFF == 0x020 and address >> 20 == 2
                   for address, _, _ in operations)


def test_case_without_spot_writes_no_spot_register():
    case = small_case()
    del case["spot"]
    case["strip"]["layout"] = case["strip"]["layout"][:1]
    for address, _, _ in run.setup_operations(case, strip.job_table(case["strip"]["layout"])):
        assert not (address >> 20 == 2 and (address & 0xFFF) in (0x804, 0x020, 0x021, 0x022,
                                                                  0x023))


def test_enable_trigger_becomes_a_write_while_lines_flow():
    case = small_case(spot={"0": {"hue_start": 40, "hue_end": 180, "chroma_floor": 40,
                                  "threshold": 64, "enable_trigger": 9},
                            "2": {"hue_start": 40, "hue_end": 180, "chroma_floor": 40,
                                  "threshold": 64, "enable_trigger": 9}},
                      bus_during=[{"trigger": 9, "check": "registers",
                                   "operations": [[2, 1, "0x800", None]]}])
    changed = run.with_enables(case)
    assert changed["bus_during"][0] == {"trigger": 9, "check": "registers",
                                        "operations": [[2, 0, 0x020, 1], [2, 2, 0x020, 1]]}
    assert run.spot_during(changed) and not run.spot_during(case)


def test_case_enables_the_plane_on_a_later_line(tmp_path):
    case = small_case(spot={"hue_start": 40, "hue_end": 180, "chroma_floor": 40,
                            "threshold": 64, "enable_trigger": 8})
    run.run_case(case, tmp_path)

    # 0.45 of a 33.3 us period after trigger 8 is past line 8 at 272.3 us
    for camera in range(4):
        records = [int(row, 16) for row in (tmp_path / f"expect_rec_cam{camera}.txt")
                   .read_text().split()]
        ends = [segment.unpack_record(r) for r in records if r >> 70 == 2]
        assert [end["y"] for end in ends if end["change"]] == [9]
        plane_runs = [segment.unpack_record(r) for r in records if r >> 70 == 0
                      and (r >> 65) & 7 == 4]
        assert plane_runs

        rows = (tmp_path / f"expect_ink_cam{camera}.txt").read_text().split("\n")[:-1]
        assert all(len(row) == 5 + 10240 for row in rows)
        for row in rows:
            y = int(row[:4], 16)
            plane4 = bytes.fromhex(row[5:])[4::5]
            if y <= 8:
                assert not any(plane4)


def test_enable_during_the_setup_fill_is_refused(tmp_path):
    # the setup fill may end 164.48 - 50 - 6.67 us after trigger 0, that is line 16.2
    case = small_case(line_rate=150000,
                      spot={"hue_start": 40, "hue_end": 180, "chroma_floor": 40,
                            "threshold": 64, "enable_trigger": 15})
    with pytest.raises(run.CaseError, match="fill ends"):
        run.run_case(case, tmp_path)


# strip

def test_spot_ink_hues_by_hand():
    # orange 0.95, 0.45, 0.08 of paper 235 shades to 223, 106, 19: sector 0,
    # floor(256 * 87 / 204) = 109
    assert strip.solid_hue(strip.SPOT_INKS["orange"][0]) == (109, 204)
    for name, (transmission, hue) in strip.SPOT_INKS.items():
        assert strip.solid_hue(transmission)[0] == hue, name

    # red: 216, 28, 35 is sector 5, 1280 + floor(256 * 181 / 188) = 1526
    assert strip.solid_hue(strip.SPOT_INKS["red"][0]) == (1526, 188)


def test_spot_marks_draw_in_their_own_plane():
    config = {"lines": 40, "repeat_length": 64, "first_line": 10, "spot_ink": "orange",
              "layout": [{"ink": "black", "type": "wedge", "y": 0, "x": 100, "width": 8,
                          "height": 10},
                         {"ink": "spot", "type": "wedge", "y": 14, "x": 300, "width": 12,
                          "height": 10}]}
    strips, truth = strip.generate(config)
    assert [mark["plane"] for mark in truth if mark["camera"] == 0] == [3, 4]
    rgb = strips[0][24]
    assert tuple(int(v) for v in rgb[300]) == (223, 106, 19)
    assert tuple(int(v) for v in rgb[200]) == (235, 235, 235)


def test_spot_ink_transmission():
    assert strip.ink_transmission({}) is strip.INK_TRANSMISSION
    assert strip.ink_transmission({"spot_ink": [0.5, 0.25, 1.0]})[4].tolist() == [0.5, 0.25, 1.0]
    with pytest.raises(ValueError):
        strip.ink_transmission({"spot_ink": [0.5, 0.0, 1.0]})


# accuracy run

def test_spot_window_wraps_through_red():
    from model import accuracy

    assert accuracy.spot_window("orange") == (45, 173, 40)
    assert accuracy.spot_window("red") == (1462, 54, 40)


def test_first_spot_line_of_a_case():
    from model import accuracy

    case = small_case(spot={"hue_start": 40, "hue_end": 180, "chroma_floor": 40,
                            "threshold": 64, "enable_trigger": 8})
    assert accuracy.first_spot_line(case, 0) == 9

    # at 150,000 lines/s the write at 0.45 of the period comes before its own line
    assert accuracy.first_spot_line(dict(case, line_rate=150000), 0) == 8
    del case["spot"]["enable_trigger"]
    assert accuracy.first_spot_line(case, 0) is None


# comparison of the spot fields

def load_compare():
    import importlib.util
    from pathlib import Path

    path = Path(__file__).resolve().parent / "compare.py"
    spec = importlib.util.spec_from_file_location("compare", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_compare_reads_the_spot_fields(tmp_path):
    compare = load_compare()
    flagged = labeler.pack_object(4, 0x1234, 0x5678, 9, 3, 1, 2, 3, 1, 0) | 1 << 10
    assert compare.object_fields(flagged)["change"] == 1
    assert compare.object_fields(flagged)["zero"] == 0
    assert compare.run_fields(segment.pack_eol(7, False, True))["change"] == 1

    # a difference in plane 4 of pixel 1023 is found and named
    row = "0000 " + "00" * 5120
    path = tmp_path / "ink.txt"
    path.write_text(row + "\n")
    want = compare.parse_ink(path)
    path.write_text(row[:-2] + "01\n")
    got = compare.parse_ink(path)
    assert compare.ink_difference(got[0], want[0]) == "line 0000 pixel 1023 plane 4 got 01 want 00"

    # a line of the four-plane format is unparsable
    path.write_text("0000 " + "00" * 4096 + "\n")
    with pytest.raises(compare.Unparsable):
        compare.parse_ink(path)
