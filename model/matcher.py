import struct

from .labeler import TICK_PLANE, unpack_object

OBJ_CLK_HZ = 75_000_000
TIMER_CYCLES = 67_500
PLANE_SLOTS = 5
RESULT_MAGIC = 0x524D
RESULT_TYPE = 0x10

STATUS_TRACKING = 0x01
STATUS_ACQUIRED = 0x02
STATUS_LOST = 0x04
STATUS_FLAGGED = 0x08
STATUS_REFERENCE_MISSING = 0x10

SLOT_MISSING = 0x01
SLOT_SEVERAL = 0x02
SLOT_FLAGGED = 0x04


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_result(camera, status, repeat_number, lead_cy, lead_cx, slots) -> bytes:
    payload = struct.pack(">HBBBBHIII", RESULT_MAGIC, 1, RESULT_TYPE, camera & 0xFF,
                          status & 0xFF, repeat_number & 0xFFFF, lead_cy & 0xFFFFFF,
                          lead_cx & 0xFFFFFFFF, 0)
    for error_y, error_x, matched, expected, flags in slots:
        payload += struct.pack(">iiBBBB", error_y, error_x, matched, expected, flags, 0)
    return payload


def empty_result(camera) -> bytes:
    return pack_result(camera, 0, 0, 0, 0, [(0, 0, 0, 0, SLOT_MISSING)] * PLANE_SLOTS)


def unpack_result(payload: bytes) -> dict:
    head = struct.unpack(">HBBBBHIII", payload[:20])
    slots = [struct.unpack(">iiBBBB", payload[20 + 12 * p:32 + 12 * p]) for p in range(PLANE_SLOTS)]
    return {"magic": head[0], "version": head[1], "type": head[2], "camera": head[3],
            "status": head[4], "repeat": head[5], "lead_cy": head[6], "lead_cx": head[7],
            "slots": [{"ey": s[0], "ex": s[1], "matched": s[2], "expected": s[3],
                       "flags": s[4]} for s in slots]}


class Mark:
    __slots__ = ("entry", "py", "px", "best", "distance", "candidates", "first_cycle",
                 "resolved")

    def __init__(self, entry, py, px):
        self.entry = entry
        self.py = py & 0xFFFF
        self.px = px
        self.best = None
        self.distance = None
        self.candidates = 0
        self.first_cycle = None
        self.resolved = False


class Matcher:
    def __init__(self, job, repeat_length, reference_plane=3, line_height=6, acq_min=None,
                 track_min=None, camera=0):
        if not 1 <= len(job) <= 32:
            raise ValueError("a job has 1 to 32 marks")
        if job[0]["dy"] or job[0]["dx"]:
            raise ValueError("the lead mark has a zero offset")
        for entry in job[1:]:
            if int(entry["dy"]) - int(entry["gy"]) <= int(job[0]["e"]):
                raise ValueError("every gate must start below the extent of the lead mark")
        self.job = [{"plane": int(entry["plane"]), "type": int(entry["type"]),
                     "dy": int(entry["dy"]), "dx": int(entry["dx"]), "gy": int(entry["gy"]),
                     "gx": int(entry["gx"]), "e": int(entry["e"])} for entry in job]
        self.repeat_length = repeat_length & 0xFFFF

        # register values as written, and those that the repeat in progress took at its start
        self.count = len(self.job)
        self.reference_plane = reference_plane
        self.line_height = line_height
        self.acq_min = self.count if acq_min is None else acq_min
        self.track_min = track_min or 0
        self.active = None
        self.camera = camera

        self.tracking = False
        self.marks = None
        self.repeat_number = 0
        self.outside = 0
        self.last_result = None

    def write(self, address, value):
        """A block 4 register write. A repeat in progress keeps the values it started with."""
        if address == 0x001:
            if not 1 <= value <= len(self.job):
                raise ValueError("the mark count is 1 to the job table entries the model holds")
            self.count = value
        elif address == 0x002:
            self.repeat_length = value & 0xFFFF
        elif address == 0x003:
            self.reference_plane = value & 7
        elif address == 0x004:
            self.line_height = value
        elif address == 0x005:
            self.acq_min = value
        elif address == 0x006:
            self.track_min = value
        else:
            raise ValueError(f"the model does not write 0x{address:03x}")

    def _type(self, obj, line_height):
        return 0 if obj["height"] <= line_height else 1

    def _start(self):
        count = self.count
        self.active = {"count": count, "reference_plane": self.reference_plane,
                       "line_height": self.line_height, "acq_min": min(self.acq_min, count),
                       "track_min": self.track_min or (count + 1) // 2}

    def _predict(self, positions):
        self.marks = [Mark(entry, py, px)
                      for entry, (py, px) in zip(self.job[:self.active["count"]], positions)]

    def _acquire(self, obj):
        lead = self.job[0]
        if obj["plane"] != lead["plane"] or self._type(obj, self.line_height) != lead["type"]:
            return
        lead_py = (obj["cy"] + 128) >> 8
        lead_px = (obj["cx"] + 128) >> 8
        self._start()
        self._predict([(lead_py + entry["dy"], lead_px + entry["dx"])
                       for entry in self.job[:self.active["count"]]])
        self.marks[0].best = obj
        self.marks[0].candidates = 1
        self.marks[0].resolved = True

    def _offer(self, obj, cycle):
        kind = self._type(obj, self.active["line_height"])
        taken = False
        for mark in self.marks:
            entry = mark.entry
            if mark.resolved or obj["plane"] != entry["plane"] or kind != entry["type"]:
                continue
            offset_y = signed(obj["cy"] - 256 * mark.py, 24)
            offset_x = obj["cx"] - 256 * mark.px
            if abs(offset_y) > 256 * entry["gy"] or abs(offset_x) > 256 * entry["gx"]:
                continue
            taken = True
            distance = abs(offset_y) + abs(offset_x)
            mark.candidates += 1
            if mark.first_cycle is None:
                mark.first_cycle = cycle
            if mark.best is None or distance < mark.distance:
                mark.best = obj
                mark.distance = distance
        if not taken:
            self.outside += 1

    def _close(self):
        marks = self.marks
        lead = marks[0]
        if lead.best is not None:
            lead_cy, lead_cx = lead.best["cy"], lead.best["cx"]
        else:
            lead_cy, lead_cx = (256 * lead.py) & 0xFFFFFF, 256 * lead.px

        # per-plane sums of the matched errors
        sums = [[0, 0, 0, 0, 0] for _ in range(PLANE_SLOTS)]
        for mark in marks:
            plane = mark.entry["plane"]
            if plane >= PLANE_SLOTS:
                continue
            slot = sums[plane]
            slot[3] += 1
            if mark.best is None:
                continue
            slot[0] += signed(mark.best["cy"] - lead_cy, 24) - 256 * mark.entry["dy"]
            slot[1] += mark.best["cx"] - lead_cx - 256 * mark.entry["dx"]
            slot[2] += 1
            if mark.candidates > 1:
                slot[4] |= SLOT_SEVERAL
            if mark.best["flags"] or mark.best["change"]:
                slot[4] |= SLOT_FLAGGED

        def mean(total, count):
            return (2 * total + count) // (2 * count) if count else 0

        active = self.active
        reference_plane = active["reference_plane"]
        reference = sums[reference_plane] if reference_plane < PLANE_SLOTS else None
        ref_y = mean(reference[0], reference[2]) if reference else 0
        ref_x = mean(reference[1], reference[2]) if reference else 0
        slots = []
        status = 0
        for total_y, total_x, matched, expected, flags in sums:
            if matched:
                error_y = mean(total_y, matched) - ref_y
                error_x = mean(total_x, matched) - ref_x
            else:
                error_y = error_x = 0
                flags |= SLOT_MISSING
            if flags & SLOT_FLAGGED:
                status |= STATUS_FLAGGED
            slots.append((error_y, error_x, matched, expected, flags))
        if reference is None or reference[2] == 0:
            status |= STATUS_REFERENCE_MISSING

        # next repeat, or back to acquisition
        matched = sum(1 for mark in marks if mark.best is not None)
        acquiring = not self.tracking
        if acquiring:
            self.tracking = matched >= active["acq_min"]
        else:
            self.tracking = matched >= active["track_min"]
        if self.tracking:
            status |= STATUS_TRACKING
            if acquiring:
                status |= STATUS_ACQUIRED
            self._start()
            if self.active["count"] > len(marks):
                raise ValueError("a mark added while tracking has no position to predict from")
            self._predict([
                (((mark.best["cy"] + 128) >> 8) + self.repeat_length,
                 (mark.best["cx"] + 128) >> 8) if mark.best is not None
                else (mark.py + self.repeat_length, mark.px)
                for mark in marks])
        else:
            self.marks = None

        payload = pack_result(self.camera, status, self.repeat_number, lead_cy, lead_cx, slots)
        self.repeat_number = (self.repeat_number + 1) & 0xFFFF
        self.last_result = payload
        return payload

    def _try_close(self, out):
        if self.marks is not None and all(mark.resolved for mark in self.marks):
            out.append(self._close())

    def expire(self, time_s: float) -> list[bytes]:
        """Results that the 0.9 ms timers close by time_s with no record arriving."""
        out = []
        cycle = round(time_s * OBJ_CLK_HZ)
        if self.marks is not None:
            for mark in self.marks:
                if not mark.resolved and mark.first_cycle is not None \
                        and cycle - mark.first_cycle >= TIMER_CYCLES:
                    mark.resolved = True
            self._try_close(out)
        return out

    def pending_timer(self):
        """Time in seconds at which the next timer runs out, or None."""
        cycles = [mark.first_cycle + TIMER_CYCLES for mark in self.marks or []
                  if not mark.resolved and mark.first_cycle is not None]
        return min(cycles) / OBJ_CLK_HZ if cycles else None

    def feed(self, record: int, time_s: float) -> list[bytes]:
        out = self.expire(time_s)
        cycle = round(time_s * OBJ_CLK_HZ)

        obj = unpack_object(record)
        if obj["plane"] == TICK_PLANE:
            y = obj["cy"] >> 8
            if self.marks is not None:
                for mark in self.marks:
                    entry = mark.entry
                    if not mark.resolved and signed(y - mark.py, 16) > entry["gy"] + entry["e"] + 2:
                        mark.resolved = True
                self._try_close(out)
        elif self.marks is None:
            self._acquire(obj)
            self._try_close(out)
        else:
            self._offer(obj, cycle)
        return out
