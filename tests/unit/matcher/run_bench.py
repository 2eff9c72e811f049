#!/usr/bin/env python3

import argparse
import pathlib
import random
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT))

from model.matcher import Matcher, unpack_result  # noqa: E402

RTL = ["rtl/rmc_pkg.sv", "rtl/matcher.sv"]
OBJ_CLK_HZ = 75_000_000

TRACKING, ACQUIRED, FLAGGED, REFERENCE_MISSING = 0x01, 0x02, 0x08, 0x10
MISSING, SEVERAL, FLAGGED_OBJECT = 0x01, 0x02, 0x04


def object_record(plane, cy, cx, height, flags=0, change=0):
    return ((plane & 7) << 157) | ((cy & 0xFFFFFF) << 133) | ((cx & 0x3FFFF) << 115) \
        | ((height & 0xFFF) << 15) | ((flags & 0xF) << 11) | ((change & 1) << 10)


def tick_record(y):
    return (7 << 157) | ((y & 0xFFFF) << 141)


class Case:
    def __init__(self, name, job, repeat_length, reference_plane=3, line_height=6, stall=0):
        self.name = name
        self.job = job
        self.repeat_length = repeat_length
        self.reference_plane = reference_plane
        self.line_height = line_height
        self.stall = stall
        self.stim = []
        self.records = []
        self.checks = []
        self.placed = {}
        self.changes = []
        self.register_changes = []
        self.setup = []
        self.configure()

    # stimulus
    def write(self, address, data):
        self.stim.append(f"W {address:x} {data & 0xFFFFFFFF:x}")

    def read(self, address):
        self.stim.append(f"R {address:x}")

    def idle(self, cycles):
        self.stim.append(f"I {cycles}")

    def job_change(self, mark, entry):
        # the model takes a job change at its next prediction, like the shadow copy
        self.stim.append(f"J {len(self.records)}")
        base = 0x100 + 4 * mark
        self.write(base, entry["plane"] | entry["type"] << 8)
        self.write(base + 1, (entry["dy"] & 0xFFFF) | (entry["dx"] & 0xFFFF) << 16)
        self.write(base + 2, entry["gy"] | entry["gx"] << 16)
        self.write(base + 3, entry["e"])
        self.changes.append((len(self.records), mark, entry))

    def register_change(self, address, data):
        self.write(address, data)
        self.register_changes.append((len(self.records), address, data))

    def reset(self, cycles):
        self.stim.append(f"T {cycles}")
        self.records.append(None)

    def record(self, value):
        self.stim.append(f"O {value:040x}")
        self.records.append(value)

    def configure(self):
        for k, entry in enumerate(self.job):
            base = 0x100 + 4 * k
            self.write(base, entry["plane"] | entry["type"] << 8)
            self.write(base + 1, (entry["dy"] & 0xFFFF) | (entry["dx"] & 0xFFFF) << 16)
            self.write(base + 2, entry["gy"] | entry["gx"] << 16)
            self.write(base + 3, entry["e"])
        self.write(0x001, len(self.job))
        self.write(0x002, self.repeat_length)
        self.write(0x003, self.reference_plane)
        self.write(0x004, self.line_height)
        self.write(0x000, 1)

    # objects of one repeat, each placed at its mark position plus an error
    def repeat_objects(self, lead_y, lead_x, errors, skip=(), extra=(), heights=None):
        objects = []
        for k, entry in enumerate(self.job):
            if k in skip:
                continue
            error_y, error_x = errors[k]
            cy = ((lead_y + entry["dy"]) * 256 + error_y) & 0xFFFFFF
            cx = (lead_x + entry["dx"]) * 256 + error_x
            self.placed[(lead_y, k)] = cy
            height = heights[k] if heights and k in heights else (4 if entry["type"] == 0 else 24)
            objects.append(dict(plane=entry["plane"], cy=cy, cx=cx, height=height, flags=0,
                                below=entry["e"], mark=k))
        objects.extend(extra)
        return objects

    def strip(self, objects, first, last, gap=0, slow_after=None, slow_gap=0, slow_until=None,
              writes=None):
        by_line = {}
        for obj in objects:
            done = ((obj["cy"] + 128) >> 8) + obj["below"] + 1
            by_line.setdefault(done & 0xFFFF, []).append(obj)
        for y in range(first, last + 1):
            for obj in by_line.get(y & 0xFFFF, []):
                if obj.get("idle_before"):
                    self.idle(obj["idle_before"])
                self.record(object_record(obj["plane"], obj["cy"], obj["cx"], obj["height"],
                                          obj["flags"], obj.get("change", 0)))
            self.record(tick_record(y))
            for address, data in (writes or {}).get(y, []):
                self.register_change(address, data)
            if slow_after is not None and y >= slow_after and \
                    (slow_until is None or y < slow_until):
                self.idle(slow_gap)
            elif gap:
                self.idle(gap)


def base_job():
    job = [dict(plane=3, type=0, dy=0, dx=0, gy=12, gx=40, e=3)]
    for k in range(1, 8):
        job.append(dict(plane=[0, 1, 2, 3, 0, 1, 2][k - 1], type=0 if k < 4 else 1,
                        dy=30 * k, dx=0 if k < 4 else 100, gy=12 if k < 4 else 15, gx=40,
                        e=3 if k < 4 else 13))
    return job


def random_errors(rng, count, spread_y=400, spread_x=600):
    return [(rng.randint(-spread_y, spread_y), rng.randint(-spread_x, spread_x))
            for _ in range(count)]


# simulation and model replay

def build(workdir, sources):
    workdir.mkdir(parents=True, exist_ok=True)
    image = workdir / "tb_matcher.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "tb_matcher", *sources,
               str(HERE / "tb_matcher.sv")]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("iverilog failed\n" + result.stdout + result.stderr)
    return image


def simulate(image, case, workdir):
    folder = workdir / case.name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    stim = [line for line in case.stim if not line.startswith("J ")]
    (folder / "stim.txt").write_text("\n".join(stim) + "\n")
    result = subprocess.run(["vvp", "-n", str(image), f"+stall={case.stall}"], cwd=folder,
                            capture_output=True, text=True, timeout=300)
    if result.returncode != 0:
        raise RuntimeError("vvp failed\n" + result.stdout[-2000:] + result.stderr[-2000:])
    got = (folder / "got.txt").read_text().splitlines()
    run = dict(events=[], payloads=[], reads={}, busy=[], errors=[], end=None, waits=[])
    for line in got:
        field = line.split()
        if field[0] == "A":
            run["events"].append(("A", int(field[1])))
        elif field[0] == "T":
            run["events"].append(("T", int(field[1])))
        elif field[0] == "P":
            run["payloads"].append((int(field[1]), int(field[2]),
                                    bytes.fromhex(field[3].rjust(160, "0"))))
        elif field[0] == "R":
            run["reads"].setdefault(int(field[1], 16), []).append(field[2:4])
        elif field[0] == "K":
            run["waits"].append(int(field[1]) - 1)
        elif field[0] == "B":
            run["busy"].append(int(field[1]))
        elif field[0] == "X":
            run["errors"].append(line)
        elif field[0] == "E":
            run["end"] = int(field[1])
        else:
            run["errors"].append("unparsed line: " + line)
    return run


def new_model(case):
    model = Matcher(case.job, case.repeat_length, reference_plane=case.reference_plane,
                    line_height=case.line_height, camera=2)
    for address, data in case.setup:
        model.write(address, data)
    return model


def replay(case, run):
    """Feed the model with every record at the cycle that the RTL accepted it."""
    model = new_model(case)
    expected = []
    closing = []
    records = iter(case.records)
    accepts = []
    changes = list(case.changes)
    register_changes = list(case.register_changes)
    for kind, cycle in run["events"]:
        while changes and changes[0][0] == len(accepts):
            _, mark, entry = changes.pop(0)
            model.job[mark] = dict(entry)
        while register_changes and register_changes[0][0] == len(accepts):
            _, address, data = register_changes.pop(0)
            model.write(address, data)
        record = next(records)
        if kind == "T":
            assert record is None, "reset marker out of step"
            model = new_model(case)
            continue
        for payload in model.feed(record, cycle / OBJ_CLK_HZ):
            expected.append(payload)
            closing.append(len(accepts))
        accepts.append((record, cycle))
    leftover = [r for r in records]
    return expected, closing, accepts, leftover, model


def compare(got, expected):
    if len(got) != len(expected):
        return f"{len(got)} payloads, model has {len(expected)}"
    for index, (mine, theirs) in enumerate(zip(got, expected)):
        if mine != theirs:
            return f"payload {index} differs\n  rtl   {mine.hex()}\n  model {theirs.hex()}"
    return None


# cases

def case_acquire_track(rng):
    case = Case("acquire_track", base_job(), 400)
    objects = []
    # noise ahead of the lead is ignored while searching
    objects.append(dict(plane=0, cy=60 * 256, cx=300 * 256, height=4, flags=0, below=2))
    objects.append(dict(plane=3, cy=70 * 256, cx=500 * 256, height=24, flags=0, below=12))
    drift = 0
    for n in range(4):
        drift += rng.randint(-2, 2)
        lead_y = 100 + 400 * n + drift
        objects += case.repeat_objects(lead_y, 300 + n, random_errors(rng, 8))
        # outside every gate
        objects.append(dict(plane=1, cy=(lead_y + 15) * 256, cx=700 * 256, height=4, flags=0,
                            below=2))
    case.strip(objects, 40, 1850)
    for address in (0x007, 0x008, 0x009):
        case.read(address)

    def check(run, expected, closing, accepts, model):
        results = [unpack_result(p[2]) for p in run["payloads"]]
        status = [r["status"] & (TRACKING | ACQUIRED) for r in results]
        yield ("status acquired then tracking",
               status == [TRACKING | ACQUIRED] + [TRACKING] * 3, f"status {status}")
        yield ("repeat numbers count from zero",
               [r["repeat"] for r in results] == [0, 1, 2, 3], "")
        yield ("every slot matched in full",
               all(s["matched"] == s["expected"] for r in results for s in r["slots"][:4]), "")
        reads = run["reads"]
        yield ("tracking, repeat and outside registers",
               reads.get(0x007) == [["00000001", "0"]] and
               reads.get(0x008) == [["00000004", "0"]] and
               int(reads[0x009][0][0], 16) == model.outside,
               f"{reads.get(0x007)} {reads.get(0x008)} {reads.get(0x009)} model {model.outside}")
    case.checks.append(check)
    return case


def case_spurious_nearest(rng):
    case = Case("spurious_nearest", base_job(), 400)
    errors = [random_errors(rng, 8) for _ in range(3)]
    objects = []
    for n in range(3):
        objects += case.repeat_objects(100 + 400 * n, 300, errors[n])
    # inside the gate of mark 5 (plane 0 wedge), further out and complete first
    real = next(o for o in objects if o.get("mark") == 5 and o["cy"] >> 8 > 500)
    spurious = dict(real, cy=real["cy"] + 9 * 256, cx=real["cx"] - 20 * 256, below=-10,
                    mark=None)
    objects.append(spurious)
    case.strip(objects, 90, 1300)

    def check(run, expected, closing, accepts, model):
        results = [unpack_result(p[2]) for p in run["payloads"]]
        slot = results[1]["slots"][0] if len(results) > 1 else None
        yield ("spurious candidate flags the slot",
               slot is not None and slot["flags"] & SEVERAL != 0, f"{slot}")
        # the same repeat without the spurious object gives the same errors
        clean = new_model(case)
        out = []
        for record, cycle in accepts:
            if record == object_record(spurious["plane"], spurious["cy"], spurious["cx"],
                                       spurious["height"]):
                continue
            out += clean.feed(record, cycle / OBJ_CLK_HZ)
        clean_slot = unpack_result(out[1])["slots"][0]
        yield ("nearest candidate wins",
               slot is not None and (slot["ey"], slot["ex"]) == (clean_slot["ey"],
                                                                  clean_slot["ex"]),
               f"{slot} clean {clean_slot}")
    case.checks.append(check)
    return case


def closing_check(case, mark, repeat):
    """The repeat must close at the tick that resolves the named mark by extent."""
    entry = case.job[mark]

    def check(run, expected, closing, accepts, model):
        py = ((case.placed[(100 + 400 * (repeat - 1), mark)] + 128) >> 8) + 400
        y = py + entry["gy"] + entry["e"] + 3
        index = next(i for i, (record, _) in enumerate(accepts) if record == tick_record(y))
        ok = len(closing) > repeat and closing[repeat] == index
        yield (f"repeat {repeat} closes at tick {y}", ok,
               f"closing record {closing[repeat] if len(closing) > repeat else None}, tick {index}")
        if len(run["payloads"]) > repeat and index + 1 < len(accepts):
            first = run["payloads"][repeat][0]
            ok = accepts[index][1] < first < accepts[index + 1][1]
            yield (f"repeat {repeat} result leaves before the next record", ok,
                   f"tick {accepts[index][1]} result {first} next {accepts[index + 1][1]}")
    return check


def case_missing_middle(rng):
    case = Case("missing_middle", base_job(), 400)
    objects = []
    for n in range(3):
        objects += case.repeat_objects(100 + 400 * n, 300, random_errors(rng, 8),
                                       skip=(3,) if n == 1 else ())
    case.strip(objects, 90, 1300)
    case.checks.append(closing_check(case, 7, 1))

    def check(run, expected, closing, accepts, model):
        slot = unpack_result(run["payloads"][1][2])["slots"][2]
        yield ("missing middle mark counted", slot["matched"] == 1 and slot["expected"] == 2,
               f"{slot}")
    case.checks.append(check)
    return case


def case_missing_last(rng):
    case = Case("missing_last", base_job(), 400)
    objects = []
    for n in range(3):
        objects += case.repeat_objects(100 + 400 * n, 300, random_errors(rng, 8),
                                       skip=(7,) if n == 1 else ())
    case.strip(objects, 90, 1300)
    case.checks.append(closing_check(case, 7, 1))
    return case


def case_tall_last(rng):
    job = base_job()
    job[7] = dict(plane=2, type=1, dy=210, dx=100, gy=10, gx=40, e=40)
    case = Case("tall_last", job, 400)
    objects = []
    for n in range(3):
        objects += case.repeat_objects(100 + 400 * n, 300, random_errors(rng, 8),
                                       heights={7: 60})
    case.strip(objects, 90, 1300)
    case.checks.append(closing_check(case, 7, 1))

    def check(run, expected, closing, accepts, model):
        results = [unpack_result(p[2]) for p in run["payloads"]]
        yield ("tall mark after its gate end still matches",
               all(r["slots"][2]["matched"] == 2 for r in results), "")
    case.checks.append(check)
    return case


def case_loss_of_track(rng):
    case = Case("loss_of_track", base_job(), 400)
    objects = []
    for n in range(5):
        skip = (2, 3, 4, 5, 6, 7) if n in (1, 2) else ()
        objects += case.repeat_objects(100 + 400 * n, 300, random_errors(rng, 8), skip=skip)
    case.strip(objects, 90, 2100)

    def check(run, expected, closing, accepts, model):
        status = [unpack_result(p[2])["status"] & (TRACKING | ACQUIRED) for p in run["payloads"]]
        yield ("drops back and acquires again",
               status == [TRACKING | ACQUIRED, 0, 0, TRACKING | ACQUIRED, TRACKING],
               f"status {status}")
    case.checks.append(check)
    return case


def case_slow_timer(rng):
    case = Case("slow_timer", base_job(), 400)
    objects = []
    for n in range(2):
        objects += case.repeat_objects(100 + 400 * n, 300, random_errors(rng, 8))
    # past the last mark of repeat 1 the line rate drops to about 2,500 lines/s
    case.strip(objects, 90, 745, slow_after=100 + 400 + 210, slow_gap=30000)

    def check(run, expected, closing, accepts, model):
        y = 100 + 400 + 210 + 15 + 13 + 1
        index = next(i for i, (record, _) in enumerate(accepts) if record == tick_record(y))
        ok = len(closing) > 1 and closing[1] < index
        yield ("slow repeat closes on the timer before the extent rule", ok,
               f"closing {closing} extent tick {index}")
    case.checks.append(check)
    return case


def case_registers_backpressure(rng):
    case = Case("registers_backpressure", base_job(), 400, stall=60)
    for k in (0, 5, 31):
        for j in range(4):
            case.read(0x100 + 4 * k + j)
    for address in range(0x000, 0x00A):
        case.read(address)
    case.read(0x00B)
    case.read(0x180)
    case.write(0x007, 5)
    objects = []
    for n in range(3):
        objects += case.repeat_objects(100 + 400 * n, 300, random_errors(rng, 8))
    case.strip(objects, 90, 900)
    # reset in mid-traffic, then an access in the first cycle after it
    case.reset(3)
    case.read(0x002)
    case.configure()
    objects = []
    for n in range(2):
        objects += case.repeat_objects(1200 + 400 * n, 310, random_errors(rng, 8))
    case.strip(objects, 1150, 1950)

    def check(run, expected, closing, accepts, model):
        reads = run["reads"]
        job = case.job
        ok = reads.get(0x114) == [[f"{job[5]['plane'] | job[5]['type'] << 8:08x}", "0"]] \
            and reads.get(0x115) == [[f"{(job[5]['dy'] & 0xFFFF) | job[5]['dx'] << 16:08x}",
                                      "0"]] \
            and reads.get(0x116) == [[f"{job[5]['gy'] | job[5]['gx'] << 16:08x}", "0"]] \
            and reads.get(0x117) == [[f"{job[5]['e']:08x}", "0"]] \
            and reads.get(0x17c) == [["00000000", "0"]]
        yield ("job table reads back", ok, f"{[reads.get(a) for a in range(0x114, 0x118)]}")
        ok = reads.get(0x00b) == [["00000000", "1"]] and \
            reads.get(0x180) == [["00000000", "1"]]
        yield ("undecoded addresses answer with an error", ok,
               f"{reads.get(0x00b)} {reads.get(0x180)}")
        ok = reads.get(0x002) == [["00000190", "0"], ["00001000", "0"]] and \
            reads.get(0x004) == [["00000006", "0"]] and \
            reads.get(0x001) == [["00000008", "0"]]
        yield ("configuration reads, reset value after a reset", ok,
               f"{reads.get(0x001)} {reads.get(0x002)} {reads.get(0x004)}")
        status = [unpack_result(p[2])["status"] for p in run["payloads"]]
        yield ("results on both sides of the reset",
               status == [TRACKING | ACQUIRED, TRACKING] * 2, f"status {status}")
    case.checks.append(check)
    return case


def case_full_table(rng):
    job = [dict(plane=3, type=0, dy=0, dx=0, gy=10, gx=30, e=3)]
    for k in range(1, 32):
        job.append(dict(plane=k % 5, type=k % 2, dy=20 + 20 * k, dx=(k % 4) * 60, gy=8, gx=30,
                        e=3 if k % 2 == 0 else 13))
    case = Case("full_table", job, 1000, reference_plane=1)
    objects = []
    for n in range(3):
        repeat = case.repeat_objects(100 + 1000 * n, 200, random_errors(rng, 32, 300, 500))
        if n == 1:
            repeat[9]["flags"] = 0x2
        objects += repeat
    case.strip(objects, 90, 2800)

    def check(run, expected, closing, accepts, model):
        results = [unpack_result(p[2]) for p in run["payloads"]]
        yield ("32 marks matched in every repeat",
               all(sum(s["matched"] for s in r["slots"]) == 32 for r in results), "")
        yield ("spot plane 4 has its own slot",
               all(r["slots"][4]["expected"] == 6 for r in results), "")
        flagged = [bool(r["status"] & FLAGGED) for r in results]
        yield ("a flagged object marks its repeat", flagged == [False, True, False], f"{flagged}")
    case.checks.append(check)
    return case


def case_reference_missing(rng):
    case = Case("reference_missing", base_job(), 400, reference_plane=2)
    objects = []
    for n in range(3):
        objects += case.repeat_objects(100 + 400 * n, 300, random_errors(rng, 8),
                                       skip=(3, 7) if n == 1 else ())
    case.strip(objects, 90, 1300)

    def check(run, expected, closing, accepts, model):
        status = [unpack_result(p[2])["status"] & REFERENCE_MISSING for p in run["payloads"]]
        yield ("reference plane missing is flagged", status == [0, REFERENCE_MISSING, 0],
               f"{status}")
    case.checks.append(check)
    return case


def case_job_change(rng):
    case = Case("job_change", base_job(), 400)
    objects = []
    for n in range(3):
        objects += case.repeat_objects(100 + 400 * n, 300, random_errors(rng, 8))
    first = [o for o in objects if (o["cy"] >> 8) < 640]
    rest = [o for o in objects if (o["cy"] >> 8) >= 640]
    case.strip(first, 90, 640)
    changed = dict(case.job[6], plane=2)
    case.job_change(6, changed)
    case.strip(rest, 641, 1300)

    def check(run, expected, closing, accepts, model):
        results = [unpack_result(p[2]) for p in run["payloads"]]
        counts = [(r["slots"][1]["expected"], r["slots"][2]["expected"]) for r in results]
        yield ("a job write takes effect from the next repeat",
               counts == [(2, 2), (2, 2), (1, 3)], f"{counts}")
    case.checks.append(check)
    return case


def case_tie(rng):
    case = Case("tie", base_job(), 400)
    objects = []
    for n in range(3):
        objects += case.repeat_objects(100 + 400 * n, 300, [(0, 0)] * 8)
    # two candidates of mark 2 at the same distance, the early one must win
    real = next(o for o in objects if o.get("mark") == 2 and o["cy"] >> 8 > 500)
    early = dict(real, cy=real["cy"] - 3 * 256 + 64, cx=real["cx"] - 64, below=real["below"] - 2,
                 mark=None)
    late = dict(real, cy=real["cy"] + 3 * 256 - 64, cx=real["cx"] + 64, below=real["below"] + 3,
                mark=None)
    objects = [o for o in objects if o is not real] + [early, late]
    case.strip(objects, 90, 1300)

    def check(run, expected, closing, accepts, model):
        slot = unpack_result(run["payloads"][1][2])["slots"][1]
        yield ("equal distances keep the earlier candidate",
               slot["flags"] & SEVERAL != 0 and slot["ey"] < 0, f"{slot}")
    case.checks.append(check)
    return case


def case_timer_edge(rng):
    case = Case("timer_edge", base_job(), 400)
    objects = []
    for n in range(3):
        objects += case.repeat_objects(100 + 400 * n, 300, [(0, 0)] * 8)
    # a nearer second candidate offered 67,499 and 67,500 cycles after the first;
    # the bench adds two cycles to every idle stretch
    pairs = []
    for mark, lead_y, idle in ((2, 500, 67497), (5, 900, 67498)):
        real = next(o for o in objects if o.get("mark") == mark and o["cy"] >> 8 > lead_y)
        far = dict(real, cy=real["cy"] + 4 * 256, below=real["below"] - 4, mark=None)
        real["idle_before"] = idle
        objects.insert(objects.index(real), far)
        pairs.append([object_record(o["plane"], o["cy"], o["cx"], o["height"])
                      for o in (far, real)])
    case.strip(objects, 90, 1300)

    def check(run, expected, closing, accepts, model):
        when = {record: cycle for record, cycle in accepts}
        gaps = [when[second] - when[first] for first, second in pairs]
        yield ("second candidates offered at 67,499 and at least 67,500 cycles",
               gaps[0] == 67499 and gaps[1] >= 67500, f"gaps {gaps}")
        results = [unpack_result(p[2]) for p in run["payloads"]]
        inside = results[1]["slots"][1]["ey"]
        outside = results[2]["slots"][0]["ey"]
        yield ("a candidate 67,499 cycles after the first still counts", abs(inside) < 100,
               f"ey {inside}")
        yield ("a candidate 67,500 cycles after the first is too late", outside >= 400,
               f"ey {outside}")
    case.checks.append(check)
    return case


def spot_job():
    job = [dict(plane=4, type=0, dy=0, dx=0, gy=10, gx=40, e=3)]
    for k, (plane, kind) in enumerate([(0, 0), (4, 1), (1, 0), (4, 0), (2, 1), (3, 0), (4, 1)]):
        job.append(dict(plane=plane, type=kind, dy=30 * (k + 1), dx=(k % 3) * 90, gy=12, gx=40,
                        e=3 if kind == 0 else 13))
    return job


def plane_means(job, errors):
    """Per-plane mean errors about the lead, by the rounding of the specification."""
    sums = {}
    for entry, (error_y, error_x) in zip(job, errors):
        slot = sums.setdefault(entry["plane"], [0, 0, 0])
        slot[0] += error_y - errors[0][0]
        slot[1] += error_x - errors[0][1]
        slot[2] += 1
    return {plane: ((2 * y + n) // (2 * n), (2 * x + n) // (2 * n))
            for plane, (y, x, n) in sums.items()}


def case_spot_reference(rng):
    """Spot marks as lead and reference, and a spot object with the plane change flag."""
    job = spot_job()
    case = Case("spot_reference", job, 400, reference_plane=4)
    errors = [random_errors(rng, len(job)) for _ in range(3)]
    objects = []
    for n in range(3):
        repeat = case.repeat_objects(100 + 400 * n, 300, errors[n])
        if n == 1:
            next(o for o in repeat if o["mark"] == 4)["change"] = 1
        objects += repeat
    case.strip(objects, 90, 1300)

    def check(run, expected, closing, accepts, model):
        results = [unpack_result(p[2]) for p in run["payloads"]]
        yield ("three results, acquired on a spot lead",
               [r["status"] & (TRACKING | ACQUIRED) for r in results]
               == [TRACKING | ACQUIRED, TRACKING, TRACKING], "")
        yield ("slot 4 holds the four spot marks",
               all(r["slots"][4]["expected"] == 4 and r["slots"][4]["matched"] == 4
                   for r in results), "")
        flagged = [(bool(r["status"] & FLAGGED), r["slots"][4]["flags"] & FLAGGED_OBJECT != 0)
                   for r in results]
        yield ("bit 10 flags the spot slot and the repeat", flagged ==
               [(False, False), (True, True), (False, False)], f"{flagged}")
        truth = []
        for n, result in enumerate(results):
            means = plane_means(job, errors[n])
            truth.append(all((result["slots"][p]["ey"], result["slots"][p]["ex"])
                             == (means[p][0] - means[4][0], means[p][1] - means[4][1])
                             for p in range(5)))
        yield ("errors against the spot plane equal the placed offsets", all(truth), f"{truth}")
    case.checks.append(check)
    return case


def registers_in_repeat(name, rng, lines, writes, skips=None, heights=None, setup=()):
    """Repeats at lines 100 + 400 n with random errors, and block 4 writes after the
    ticks of the given lines, which fall in the middle of a repeat."""
    case = Case(name, base_job(), 400)
    for address, data in setup:
        case.write(address, data)
        case.setup.append((address, data))
    objects = []
    for n in range(lines):
        objects += case.repeat_objects(100 + 400 * n, 300, random_errors(rng, 8),
                                       skip=(skips or {}).get(n, ()),
                                       heights=(heights or {}).get(n))
    case.strip(objects, 90, 100 + 400 * lines, writes=writes)
    return case


def case_reference_in_repeat(rng):
    case = registers_in_repeat("reference_in_repeat", rng, 3, {600: [(0x003, 1)]})

    def check(run, expected, closing, accepts, model):
        results = [unpack_result(p[2]) for p in run["payloads"]]
        zero = [[(s["ey"], s["ex"]) == (0, 0) for s in r["slots"][:4]] for r in results]
        yield ("the repeat in progress keeps reference plane 3, the next takes plane 1",
               len(zero) == 3 and zero[1][3] and not zero[1][1] and zero[2][1]
               and not zero[2][3], f"zero errors by plane {zero}")
    case.checks.append(check)
    return case


def case_tracking_minimum_in_repeat(rng):
    # six of eight matched against the reset minimum of four, then against eight
    case = registers_in_repeat("tracking_minimum_in_repeat", rng, 4, {600: [(0x006, 8)]},
                               skips={1: (5, 6), 2: (5, 6)})

    def check(run, expected, closing, accepts, model):
        status = [unpack_result(p[2])["status"] & (TRACKING | ACQUIRED) for p in run["payloads"]]
        yield ("the repeat in progress keeps the old tracking minimum",
               status == [TRACKING | ACQUIRED, TRACKING, 0, TRACKING | ACQUIRED],
               f"status {status}")
    case.checks.append(check)
    return case


def case_line_height_in_repeat(rng):
    # a line mark of height 4 completes after the write in repeat 1 and is a
    # wedge under the new limit of 3 in repeat 2
    case = registers_in_repeat("line_height_in_repeat", rng, 3, {545: [(0x004, 3)]},
                               heights={2: {0: 2, 1: 2, 3: 2}})

    def check(run, expected, closing, accepts, model):
        results = [unpack_result(p[2]) for p in run["payloads"]]
        matched = [[s["matched"] for s in r["slots"][:4]] for r in results]
        yield ("the repeat in progress keeps the old line-type height",
               matched == [[2, 2, 2, 2], [2, 2, 2, 2], [2, 1, 2, 2]], f"matched {matched}")
    case.checks.append(check)
    return case


def case_mark_count_in_repeat(rng):
    case = registers_in_repeat("mark_count_in_repeat", rng, 3, {600: [(0x001, 7)]})

    def check(run, expected, closing, accepts, model):
        results = [unpack_result(p[2]) for p in run["payloads"]]
        counts = [(r["status"] & (TRACKING | ACQUIRED),
                   sum(s["matched"] for s in r["slots"]), sum(s["expected"] for s in r["slots"]))
                  for r in results]
        yield ("the repeat in progress keeps eight marks, the next has seven",
               counts == [(TRACKING | ACQUIRED, 8, 8), (TRACKING, 8, 8), (TRACKING, 7, 7)],
               f"status, matched and expected {counts}")
    case.checks.append(check)
    return case


def case_acquisition_minimum_in_repeat(rng):
    # acquisition with six of eight against a minimum of six, raised to eight
    # in that repeat, then a loss and an acquisition with six of eight again
    case = registers_in_repeat("acquisition_minimum_in_repeat", rng, 4, {200: [(0x005, 8)]},
                               skips={0: (5, 6), 1: (2, 3, 4, 5, 6, 7), 2: (5, 6)},
                               setup=[(0x005, 6)])

    def check(run, expected, closing, accepts, model):
        status = [unpack_result(p[2])["status"] & (TRACKING | ACQUIRED) for p in run["payloads"]]
        yield ("the repeat in progress keeps the old acquisition minimum",
               status == [TRACKING | ACQUIRED, 0, 0, TRACKING | ACQUIRED], f"status {status}")
    case.checks.append(check)
    return case


def random_case(seed):
    def make(rng):
        count = rng.randint(4, 16)
        job = [dict(plane=rng.randint(0, 4), type=rng.randint(0, 1), dy=0, dx=0,
                    gy=rng.randint(4, 12), gx=rng.randint(10, 60), e=rng.randint(2, 12))]
        dy = job[0]["e"] + 2
        for k in range(1, count):
            gy = rng.randint(3, 14)
            dy += gy + rng.randint(2, 20)
            job.append(dict(plane=rng.randint(0, 4), type=rng.randint(0, 1), dy=dy,
                            dx=rng.randint(-200, 400), gy=gy, gx=rng.randint(8, 80),
                            e=rng.randint(2, 16)))
            dy += gy
        span = dy + 40
        repeat = span + rng.randint(60, 200)
        case = Case(f"random_{seed}", job, repeat, reference_plane=rng.randint(0, 5),
                    line_height=6, stall=rng.choice([0, 30, 80]))
        objects = []
        for n in range(5):
            lead_y = 200 + repeat * n + rng.randint(-2, 2)
            skip = {k for k in range(count) if rng.random() < 0.12}
            if n == 0:
                skip.discard(0)
            heights = {k: (rng.randint(1, 6) if job[k]["type"] == 0 else rng.randint(7, 40))
                       for k in range(count)}
            errors = random_errors(rng, count, 500, 900)
            repeat_objects = case.repeat_objects(lead_y, 200 + rng.randint(-3, 3), errors,
                                                 skip=skip, heights=heights)
            for obj in repeat_objects:
                obj["below"] = min(obj["below"], job[obj["mark"]]["e"])
                if rng.random() < 0.1:
                    obj["flags"] = rng.randint(1, 15)
                if obj["plane"] == 4 and rng.random() < 0.1:
                    obj["change"] = 1
            extra = []
            for obj in repeat_objects:
                if rng.random() < 0.15:
                    extra.append(dict(obj, cy=obj["cy"] + rng.randint(-1500, 1500),
                                      cx=obj["cx"] + rng.randint(-4000, 4000),
                                      below=rng.randint(0, obj["below"]), mark=None))
            objects += repeat_objects + extra
        # one stretch of slow lines lets the 0.9 ms timer resolve marks
        slow = 200 + repeat * 3 + job[-1]["dy"] - 5
        case.strip(objects, 150, 200 + repeat * 5, slow_after=slow, slow_until=slow + 12,
                   slow_gap=rng.choice([0, 9000, 25000]))
        return case
    make.__name__ = f"case_random_{seed}"
    return make


CASES = [case_acquire_track, case_spurious_nearest, case_missing_middle, case_missing_last,
         case_tall_last, case_loss_of_track, case_slow_timer, case_registers_backpressure,
         case_full_table, case_reference_missing, case_job_change, case_tie, case_timer_edge,
         case_spot_reference, case_reference_in_repeat, case_tracking_minimum_in_repeat,
         case_line_height_in_repeat, case_mark_count_in_repeat, case_acquisition_minimum_in_repeat,
         random_case(1), random_case(2), random_case(3), random_case(4)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "matcher" / "bench"))
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--rtl", help="another matcher.sv, to see the bench catch a change")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    workdir = pathlib.Path(args.work).resolve()

    passed = failed = 0

    def report(name, ok, detail=""):
        nonlocal passed, failed
        if ok:
            passed += 1
            print(f"pass  {name}")
        else:
            failed += 1
            print(f"FAIL  {name}" + (f"\n      {detail}" if detail else ""))

    # the comparison must see a one-bit change
    sample = bytes(80)
    report("compare rejects a changed bit",
           compare([sample], [bytes([1]) + sample[1:]]) is not None)

    try:
        sources = [str(ROOT / f) for f in RTL]
        if args.rtl:
            sources[-1] = args.rtl
        image = build(workdir, sources)
    except (RuntimeError, FileNotFoundError) as error:
        report("build the bench", False, str(error))
        print(f"{passed} passed, {failed} failed")
        return 1

    busy_object, busy_tick = 0, 0
    for make in CASES:
        rng = random.Random(args.seed + CASES.index(make))
        case = make(rng)
        if args.cases and case.name not in args.cases:
            continue
        try:
            run = simulate(image, case, workdir)
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            report(f"{case.name}: simulation", False, str(error))
            continue
        report(f"{case.name}: bench ran to its end",
               run["end"] is not None and not run["errors"], "\n".join(run["errors"]))
        expected, closing, accepts, leftover, model = replay(case, run)
        report(f"{case.name}: every record accepted", not leftover,
               f"{len(leftover)} records left")
        difference = compare([p[2] for p in run["payloads"]], expected)
        report(f"{case.name}: {len(expected)} payloads equal the model", difference is None,
               difference or "")
        for check in case.checks:
            try:
                for name, ok, detail in check(run, expected, closing, accepts, model):
                    report(f"{case.name}: {name}", ok, detail)
            except (IndexError, KeyError, StopIteration, ValueError) as error:
                report(f"{case.name}: checks", False, repr(error))
        report(f"{case.name}: every register access answered within 8 cycles",
               run["waits"] and max(run["waits"]) <= 8, f"longest {max(run['waits'] or [0])}")
        for (record, _), busy in zip(accepts, run["busy"]):
            if record >> 157 == 7:
                busy_tick = max(busy_tick, busy)
            else:
                busy_object = max(busy_object, busy)
    print(f"longest obj_ready low after an object {busy_object} cycles, after a tick "
          f"{busy_tick} cycles (a tick can close a repeat)")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
