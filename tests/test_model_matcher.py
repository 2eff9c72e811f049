import struct

from model import matcher
from conftest import pack_object, tick

LINE, WEDGE = 0, 1


def entry(plane, kind, dy, dx, gy=8, gx=16, e=2):
    return {"plane": plane, "type": kind, "dy": dy, "dx": dx, "gy": gy, "gx": gx, "e": e}


JOB = [
    entry(3, LINE, 0, 0),
    entry(0, LINE, 20, 0),
    entry(1, LINE, 40, 5),
    entry(2, WEDGE, 60, -5, e=6),
]

LEAD_CY = 256 * 1000 + 64
LEAD_CX = 256 * 300 + 32


def obj(plane, cy, cx, height=2, flags=0):
    """object record and the line that completes it"""
    first = (cy >> 8) - height // 2
    record = pack_object(plane=plane, cy=cy & 0xFFFFFF, cx=cx, W=5000, N=60,
                         xmin=(cx >> 8) - 3, xmax=(cx >> 8) + 3, first=first & 0xFFFF,
                         height=height, flags=flags)
    return first + height, record


def run(m, objects, first, last, rate=150000.0):
    """objects before the tick of the line that completes them, payloads by tick"""
    out = {}
    for y in range(first, last + 1):
        time = y / rate
        got = []
        for done, record in objects:
            if done == y:
                got += m.feed(record, time)
        got += m.feed(tick(y), time)
        if got:
            out[y] = got
    return out


def payload(status, lead_cy, lead_cx, slots, camera=0):
    head = struct.pack(">HBBBBH", 0x524D, 1, 0x10, camera, status, 0)
    head += struct.pack(">III", lead_cy, lead_cx, 0)
    body = b"".join(struct.pack(">iiBBBB", ey, ex, matched, expected, flags, 0)
                    for ey, ex, matched, expected, flags in slots)
    assert len(head + body) == 80
    return head + body


def same_but_repeat(got, want):
    assert len(got) == 80
    assert got[:6] + got[8:] == want[:6] + want[8:], describe(got, want)


def describe(got, want):
    return f"\ngot  {got.hex()}\nwant {want.hex()}"


def repeat_number(data):
    return struct.unpack(">H", data[6:8])[0]


def first_repeat():
    return [
        obj(3, LEAD_CY, LEAD_CX),
        obj(0, LEAD_CY + 256 * 20 + 100, LEAD_CX - 40),
        obj(1, LEAD_CY + 256 * 40 - 300, LEAD_CX + 256 * 5 + 7),
        obj(2, LEAD_CY + 256 * 60 + 20, LEAD_CX - 256 * 5, height=10),
    ]


EMPTY = (0, 0, 0, 0, 1)


def test_result_arithmetic_and_layout():
    m = matcher.Matcher(JOB, 200)
    out = run(m, first_repeat(), 990, 1100)
    # last mark predicted at line 1060, resolved once y - 1060 > 8 + 6 + 2
    assert list(out) == [1077] and len(out[1077]) == 1
    want = payload(0x03, LEAD_CY, LEAD_CX, [
        (100, -40, 1, 1, 0), (-300, 7, 1, 1, 0), (20, 0, 1, 1, 0), (0, 0, 1, 1, 0), EMPTY])
    same_but_repeat(out[1077][0], want)


def test_tracking_repeat():
    m = matcher.Matcher(JOB, 200, camera=2)
    out = run(m, first_repeat(), 990, 1100)
    lead = LEAD_CY + 256 * 200 + 30
    second = [
        obj(3, lead, LEAD_CX + 256),
        obj(0, lead + 256 * 20 - 512, LEAD_CX + 256 + 60),
        obj(1, lead + 256 * 40 + 1, LEAD_CX + 256 * 6 - 3),
        obj(2, lead + 256 * 60 - 700, LEAD_CX - 256 * 4, height=12),
    ]
    out2 = run(m, second, 1101, 1300)
    assert len(out2) == 1
    (got,), = out2.values()
    want = payload(0x01, lead, LEAD_CX + 256, [
        (-512, 60, 1, 1, 0), (1, -3, 1, 1, 0), (-700, 0, 1, 1, 0), (0, 0, 1, 1, 0), EMPTY],
        camera=2)
    same_but_repeat(got, want)
    assert repeat_number(got) == (repeat_number(out[1077][0]) + 1) & 0xFFFF


def test_tracking_ignores_objects_outside_gates():
    m = matcher.Matcher(JOB, 200)
    run(m, first_repeat(), 990, 1100)
    lead = LEAD_CY + 256 * 200
    second = [
        obj(3, lead, LEAD_CX),
        obj(3, lead - 256 * 30, LEAD_CX),
        obj(0, lead + 256 * 20 + 100, LEAD_CX - 40 + 256 * 40),
        obj(0, lead + 256 * 20 + 100, LEAD_CX - 40),
        obj(1, lead + 256 * 40 - 300, LEAD_CX + 256 * 5 + 7),
        obj(2, lead + 256 * 60 + 20, LEAD_CX - 256 * 5, height=10),
    ]
    out = run(m, second, 1101, 1300)
    (got,), = out.values()
    want = payload(0x01, lead, LEAD_CX, [
        (100, -40, 1, 1, 0), (-300, 7, 1, 1, 0), (20, 0, 1, 1, 0), (0, 0, 1, 1, 0), EMPTY])
    same_but_repeat(got, want)


def test_gate_and_type_limits_are_inclusive():
    job = [entry(3, LINE, 0, 0), entry(0, LINE, 20, 0, gy=8, gx=16), entry(1, WEDGE, 20, 40, gy=8)]
    objects = [
        obj(3, LEAD_CY, LEAD_CX),
        # exactly on the gate corner, and exactly the line-type height
        obj(0, 256 * (1020 + 8), 256 * (300 + 16), height=6),
        # just outside the gate in y
        obj(1, 256 * (1020 - 8) - 1, 256 * 340, height=7),
    ]
    out = run(matcher.Matcher(job, 500, acq_min=2), objects, 990, 1100)
    (got,), = out.values()
    want = payload(0x03, LEAD_CY, LEAD_CX, [
        (256 * 1028 - LEAD_CY - 256 * 20, 256 * 316 - LEAD_CX, 1, 1, 0), (0, 0, 0, 1, 1), EMPTY,
        (0, 0, 1, 1, 0), EMPTY])
    same_but_repeat(got, want)


def test_tracking_gate_is_centred_on_rounded_position():
    m = matcher.Matcher(JOB, 200)
    run(m, first_repeat(), 990, 1100)
    # cyan measured at 1020.64 is predicted at line 1221, so 1229 is the gate's far edge
    lead = LEAD_CY + 256 * 200
    second = first_repeat()
    second = [(done + 200, record + ((256 * 200) << 133) + (200 << 27))
              for done, record in second]
    second[1] = obj(0, 256 * 1229, LEAD_CX - 40)
    out = run(m, second, 1101, 1300)
    (got,), = out.values()
    want = payload(0x01, lead, LEAD_CX, [
        (256 * 1229 - lead - 256 * 20, -40, 1, 1, 0), (-300, 7, 1, 1, 0), (20, 0, 1, 1, 0),
        (0, 0, 1, 1, 0), EMPTY])
    same_but_repeat(got, want)


def test_plane_means_round_half_up():
    job = [entry(3, LINE, 0, 0), entry(0, LINE, 20, 0), entry(0, LINE, 30, 0),
           entry(0, LINE, 40, 0), entry(1, LINE, 50, 0), entry(1, LINE, 60, 0),
           entry(3, LINE, 70, 0)]
    objects = [
        obj(3, LEAD_CY, LEAD_CX),
        obj(0, LEAD_CY + 256 * 20 - 1, LEAD_CX + 1),
        obj(0, LEAD_CY + 256 * 30 - 1, LEAD_CX),
        obj(0, LEAD_CY + 256 * 40 - 2, LEAD_CX),
        obj(1, LEAD_CY + 256 * 50 + 1, LEAD_CX - 1),
        obj(1, LEAD_CY + 256 * 60 + 2, LEAD_CX - 2),
        obj(3, LEAD_CY + 256 * 70 + 5, LEAD_CX),
    ]
    out = run(matcher.Matcher(job, 500), objects, 990, 1100)
    (got,), = out.values()
    # black mean: (0 + 5) / 2 rounds to 3 in y, 0 in x
    # cyan: -4/3 gives -1, 1/3 gives 0; magenta: 3/2 gives 2, -3/2 gives -1
    want = payload(0x03, LEAD_CY, LEAD_CX, [
        (-1 - 3, 0, 3, 3, 0), (2 - 3, -1, 2, 2, 0), EMPTY, (0, 0, 2, 2, 0), EMPTY])
    same_but_repeat(got, want)


def test_nearest_candidate_wins_and_is_flagged():
    job = [entry(3, LINE, 0, 0), entry(0, LINE, 30, 0, gy=20, e=2)]
    real = LEAD_CY + 256 * 31
    objects = [
        obj(3, LEAD_CY, LEAD_CX),
        obj(0, real - 256 * 12, LEAD_CX),
        obj(0, real, LEAD_CX + 256 * 2),
        # nearer but of wedge type, so no candidate
        obj(0, real - 100, LEAD_CX, height=7),
    ]
    out = run(matcher.Matcher(job, 500), objects, 990, 1100)
    assert list(out) == [1030 + 20 + 2 + 3]
    want = payload(0x03, LEAD_CY, LEAD_CX, [
        (256, 512, 1, 1, 2), EMPTY, EMPTY, (0, 0, 1, 1, 0), EMPTY])
    same_but_repeat(out[1055][0], want)


def test_equal_distance_takes_the_earlier():
    job = [entry(3, LINE, 0, 0), entry(0, LINE, 30, 0, gy=20)]
    objects = [
        obj(3, LEAD_CY, LEAD_CX),
        obj(0, 256 * 1028, LEAD_CX),
        obj(0, 256 * 1032, LEAD_CX),
    ]
    out = run(matcher.Matcher(job, 500), objects, 990, 1100)
    (got,), = out.values()
    want = payload(0x03, LEAD_CY, LEAD_CX, [
        (256 * 1028 - LEAD_CY - 256 * 30, 0, 1, 1, 2), EMPTY, EMPTY, (0, 0, 1, 1, 0), EMPTY])
    same_but_repeat(got, want)


def test_missing_middle_mark_delays_nothing():
    objects = [o for k, o in enumerate(first_repeat()) if k != 2]
    out = run(matcher.Matcher(JOB, 200, acq_min=3), objects, 990, 1100)
    assert list(out) == [1077]
    want = payload(0x03, LEAD_CY, LEAD_CX, [
        (100, -40, 1, 1, 0), (0, 0, 0, 1, 1), (20, 0, 1, 1, 0), (0, 0, 1, 1, 0), EMPTY])
    same_but_repeat(out[1077][0], want)


def test_missing_last_mark_resolves_at_its_gate():
    objects = first_repeat()[:3]
    out = run(matcher.Matcher(JOB, 200, acq_min=3), objects, 990, 1100)
    assert list(out) == [1060 + 8 + 6 + 3]
    want = payload(0x03, LEAD_CY, LEAD_CX, [
        (100, -40, 1, 1, 0), (-300, 7, 1, 1, 0), (0, 0, 0, 1, 1), (0, 0, 1, 1, 0), EMPTY])
    same_but_repeat(out[1077][0], want)


def shifted(objects, lines):
    return [(done + lines, record + ((256 * lines) << 133) + (lines << 27))
            for done, record in objects]


def test_missing_marks_fail_acquisition():
    m = matcher.Matcher(JOB, 200)
    out = run(m, first_repeat()[:3], 990, 1100)
    (got,), = out.values()
    assert got[5] == 0x00

    # searching again, a complete repeat 500 lines later acquires
    out = run(m, shifted(first_repeat(), 500), 1101, 1600)
    (got,), = out.values()
    want = payload(0x03, LEAD_CY + 256 * 500, LEAD_CX, [
        (100, -40, 1, 1, 0), (-300, 7, 1, 1, 0), (20, 0, 1, 1, 0), (0, 0, 1, 1, 0), EMPTY])
    same_but_repeat(got, want)


def test_tall_last_mark_is_matched():
    # a 60-line wedge with its centroid 20 lines above its bottom
    tall = LEAD_CY + 256 * 60
    wedge = pack_object(plane=2, cy=tall, cx=LEAD_CX - 256 * 5, W=90000, N=900,
                        xmin=290, xmax=305, first=1060 - 39, height=60)
    objects = first_repeat()[:3] + [(1060 + 21, wedge)]
    for extent, matched in ((22, True), (0, False)):
        job = JOB[:3] + [entry(2, WEDGE, 60, -5, gy=8, e=extent)]
        out = run(matcher.Matcher(job, 200, acq_min=3), objects, 990, 1200)
        assert list(out) == [1060 + 8 + extent + 3]
        slot = struct.unpack(">iiBBBB", out[1060 + 8 + extent + 3][0][20 + 24:32 + 24])
        assert slot == ((0, 0, 1, 1, 0, 0) if matched else (0, 0, 0, 1, 1, 0))


def test_flagged_object_is_reported():
    objects = first_repeat()
    objects[1] = obj(0, LEAD_CY + 256 * 20 + 100, LEAD_CX - 40, flags=2)
    out = run(matcher.Matcher(JOB, 200), objects, 990, 1100)
    want = payload(0x03 | 0x08, LEAD_CY, LEAD_CX, [
        (100, -40, 1, 1, 4), (-300, 7, 1, 1, 0), (20, 0, 1, 1, 0), (0, 0, 1, 1, 0), EMPTY])
    same_but_repeat(out[1077][0], want)


def test_missing_reference_plane_is_reported():
    objects = [o for k, o in enumerate(first_repeat()) if k != 2]
    out = run(matcher.Matcher(JOB, 200, reference_plane=1, acq_min=3), objects, 990, 1100)
    got = out[1077][0]
    assert got[5] == 0x03 | 0x10
    assert got[20 + 12:32 + 12] == struct.pack(">iiBBBB", 0, 0, 0, 1, 1, 0)


def test_pending_mark_times_out_at_slow_lines():
    # at 35,000 lines/s a 50-line gate would hold the repeat for 63 lines
    job = [entry(3, LINE, 0, 0), entry(0, LINE, 100, 0, gy=50, e=10)]
    objects = [obj(3, LEAD_CY, LEAD_CX), obj(0, LEAD_CY + 256 * 100, LEAD_CX)]
    out = run(matcher.Matcher(job, 500), objects, 990, 1200, rate=35000.0)
    (line,) = out
    # candidate seen at line 1101, 0.9 ms is 31.5 lines later
    assert 1101 + 31 <= line <= 1101 + 33
    want = payload(0x03, LEAD_CY, LEAD_CX, [
        (0, 0, 1, 1, 0), EMPTY, EMPTY, (0, 0, 1, 1, 0), EMPTY])
    same_but_repeat(out[line][0], want)


def test_register_written_in_a_repeat_waits_for_the_next():
    m = matcher.Matcher(JOB, 200)
    objects = first_repeat()
    early, late = objects[:2], objects[2:]
    run(m, early, 990, 1025)
    m.write(0x003, 0)
    m.write(0x004, 12)
    out = run(m, late, 1026, 1100)
    (got,), = out.values()
    want = payload(0x03, LEAD_CY, LEAD_CX, [
        (100, -40, 1, 1, 0), (-300, 7, 1, 1, 0), (20, 0, 1, 1, 0), (0, 0, 1, 1, 0), EMPTY])
    same_but_repeat(got, want)

    # the next repeat has black as reference and takes the wedge as a line
    second = [(done + 200, record + ((256 * 200) << 133) + (200 << 27))
              for done, record in first_repeat()]
    out = run(m, second, 1101, 1300)
    (got,), = out.values()
    want = payload(0x01, LEAD_CY + 256 * 200, LEAD_CX, [
        (0, 0, 1, 1, 0), (-400, 47, 1, 1, 0), (0, 0, 0, 1, 1), (-100, 40, 1, 1, 0), EMPTY])
    same_but_repeat(got, want)
