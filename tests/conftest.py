import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))


# object record fields, written from the record table and not from the model
OBJECT_FIELDS = [
    ("plane", 157, 3),
    ("cy", 133, 24),
    ("cx", 115, 18),
    ("W", 85, 30),
    ("N", 63, 22),
    ("xmin", 53, 10),
    ("xmax", 43, 10),
    ("first", 27, 16),
    ("height", 15, 12),
    ("flags", 11, 4),
]


def pack_object(**fields):
    value = 0
    for name, low, width in OBJECT_FIELDS:
        field = fields.get(name, 0)
        assert 0 <= field < (1 << width), f"{name}={field} does not fit {width} bits"
        value |= field << low
    return value


def split_object(record):
    assert 0 <= record < (1 << 160)
    assert record & 0x3FF == 0, f"low bits not zero in {record:040x}"
    fields = {name: (record >> low) & ((1 << width) - 1) for name, low, width in OBJECT_FIELDS}

    # the plane change flag shows only where it is set, as only plane 4 can carry it
    if record >> 10 & 1:
        fields["change"] = 1
    return fields


def tick(y):
    return pack_object(plane=7, cy=(y & 0xFFFF) << 8)


def centroid(pixels):
    """cx, cy in Q8 from (x, y, w) pixels by the divider formulas, no wrap of y."""
    weight = sum(w for _, _, w in pixels)
    first = min(y for _, y, _ in pixels)
    origin = first & ~0xFFF
    mx = sum(x * w for x, _, w in pixels)
    my = sum((y - origin) * w for _, y, w in pixels)
    cx = (mx * 256 + weight // 2) // weight
    cy = (origin * 256 + (my * 256 + weight // 2) // weight) % (1 << 24)
    return cx, cy


def pytest_terminal_summary(terminalreporter):
    # expected failures and skips are listed in the README; CI closes on this line
    stats = terminalreporter.stats
    passed = len(stats.get("passed", [])) + len(stats.get("xpassed", []))
    failed = len(stats.get("failed", [])) + len(stats.get("error", []))
    other = ", ".join(f"{len(stats.get(kind, []))} {kind}" for kind in ("xfailed", "skipped"))
    counts = ROOT / "build" / "test_counts.txt"
    counts.parent.mkdir(exist_ok=True)
    counts.write_text(f"{other}\n{passed} passed, {failed} failed\n")
