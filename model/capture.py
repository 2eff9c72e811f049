import numpy as np

from . import eth

STATUS_DATA = 0
STATUS_GONE = 1
FLAG_INCOMPLETE = 0x01

CAMERAS = 4
SLOTS = 8
SLOT_BYTES = 786_432
CHUNK_BYTES = 1024
MAX_COUNT = 16
PIXELS = 1024

FREE, WRITING, READY, READING = 0, 1, 2, 3

# block 6 unit addresses
ENABLE = 0x000
FIRST_PIXEL = 0x001
WIDTH = 0x002
LINES = 0x003
PERIOD = 0x004
SKIPPED = 0x005
DROPPED = 0x006
DEEPEST = 0x007
SLOT_STATUS = 0x008
SLOT_FIRST_LINE = 0x010
SLOT_SIZE = 0x018
RELEASE = 0x020
CHUNKS_SENT = 0x021

RESET_SETTINGS = {ENABLE: 0, FIRST_PIXEL: 0, WIDTH: 128, LINES: 2048, PERIOD: 1000}

# A slot that is being read goes back to ready between these two times after its last chunk
# request. The point in between depends on the phase of the 25 ms tick, which the model does
# not know, so the slot is taken as being read up to the first and as ready from the second.
READ_TIMEOUT = 0.100
READ_TIMEOUT_LATEST = 0.125

# A line reaches the capture unit about one line period after its trigger and is in SDRAM a
# few microseconds later. Host operations land within a few microseconds of their model
# time, so an operation closer than GUARD to a window start or end of its camera, or to
# either end of a read time-out, has no outcome that the model can tell and is refused.
LINE_DELAY = 15e-6
GUARD = 20e-6

# a chunk frame of 1,024 bytes takes 1,102 byte times on the wire. A request is served until
# its last chunk has left. One more request waits and is taken when that chunk has gone, after
# the slot engine's answer and the first fetch (QUEUE_TAKE), and a request that finds one
# waiting is dropped. An arrival within QUEUE_GUARD of the take of the waiting one has no
# outcome that the model can tell.
CHUNK_FRAME_TIME = 1102 * 8e-9
SERVE_MARGIN = 0.0
QUEUE_TAKE = 2e-6
QUEUE_GUARD = 10e-6

# No window starts before the SDRAM controller has finished its initialization, which ends
# SDRAM_INIT after a sys_clk reset is released (25,000 cycles of power-up wait, a precharge,
# eight refreshes and the mode register). A line's first pixel pair reaches the window rule
# FIRST_PAIR_DELAY after its trigger. A start due on a line whose first pair comes within
# INIT_GUARD of the end of the initialization has no outcome that the model can tell.
SDRAM_INIT = (25_000 + 3 + 8 * 8 + 2) * 8e-9
SYS_RESET_LATENCY = 664e-9
FIRST_PAIR_DELAY = 5.8e-6
INIT_GUARD = 10e-6


class CaptureError(ValueError):
    pass


def settings_valid(settings):
    x0, width, lines, period = (settings[key] for key in (FIRST_PIXEL, WIDTH, LINES, PERIOD))
    return (x0 % 2 == 0 and 0 <= x0 <= 1022 and width % 4 == 0 and 4 <= width <= PIXELS
            and 1 <= lines <= 8192 and 1 <= period <= 65535 and x0 + width <= PIXELS
            and width * 3 * lines <= SLOT_BYTES)


def window_bytes(lines, x0, width):
    """Window byte stream of a list of (1024, 3) RGB lines."""
    return b"".join(np.asarray(rgb, dtype=np.uint8)[x0:x0 + width].tobytes() for rgb in lines)


# one camera

class Slot:
    def __init__(self):
        self.state = FREE
        self.window = 0
        self.first_line = 0
        self.size = 0
        self.incomplete = False
        self.data = b""
        self.order = 0
        self.last_request = None

    def status(self):
        return (self.window & 0xFFFF) | self.state << 16 | int(self.incomplete) << 18


class CameraCapture:
    def __init__(self, camera):
        self.camera = camera
        self.settings = dict(RESET_SETTINGS)
        self.slots = [Slot() for _ in range(SLOTS)]
        self.windows = 0
        self.order = 0
        self.skipped = 0
        self.open = None
        self.first_line = None
        self.lines = []

    def timing_out(self, now):
        """Slots being read that may or may not have timed out at now."""
        if now is None:
            return []
        return [index for index, entry in enumerate(self.slots) if entry.state == READING
                and entry.last_request + READ_TIMEOUT - GUARD <= now
                < entry.last_request + READ_TIMEOUT_LATEST + GUARD]

    # window rule

    def line(self, y, rgb, now=None, held=False):
        """One line delivered by the camera's link unit. Returns the window event, if any.
        held: the SDRAM is not initialized yet, so a window start due on the line waits."""
        event = None
        if self.open is None and self.settings[ENABLE] & 1:
            period = self.settings[PERIOD]
            due = self.first_line is None or (y - self.first_line) & 0xFFFF >= period
            if due and held is None:
                raise CaptureError(f"window start of camera {self.camera} on line {y} meets the "
                                   f"end of the SDRAM initialization, so its first line is not "
                                   f"known")
            if due and not held:
                event = self._start(y, now)
        if self.open is not None:
            window = self.open
            window["lines"].append(rgb)
            if len(window["lines"]) == window["length"]:
                self._end(window)
                event = (event or "") + "end"
        return event

    def _start(self, y, now=None):
        slot = self._choose_slot(now)
        number = self.windows
        self.windows = (self.windows + 1) & 0xFFFF
        self.order += 1
        self.first_line = y
        if slot is None:
            self.skipped = (self.skipped + 1) & 0xFFFFFFFF
            return "skip"
        entry = self.slots[slot]
        entry.state = WRITING
        entry.window = number
        entry.first_line = y
        entry.size = self.settings[WIDTH] * 3 * self.settings[LINES]
        entry.incomplete = False
        entry.data = b""
        entry.order = self.order
        self.open = {"slot": slot, "lines": [], "length": self.settings[LINES],
                     "x0": self.settings[FIRST_PIXEL], "width": self.settings[WIDTH]}
        return "start"

    def _choose_slot(self, now=None):
        for index, entry in enumerate(self.slots):
            if entry.state == FREE:
                return index
        ready = [index for index, entry in enumerate(self.slots) if entry.state == READY]

        # oldest by start order, which the 16-bit window number alone cannot tell after a wrap
        def oldest(indices):
            return min(indices, key=lambda index: self.slots[index].order) if indices else None

        # the start takes another slot if a slot that is timing out has not timed out yet
        doubtful = self.timing_out(now)
        if doubtful and oldest(ready + doubtful) in doubtful:
            raise CaptureError(f"window start of camera {self.camera} at {now * 1e6:.1f} us "
                               f"meets the read time-out of slot {oldest(doubtful)}, which may "
                               f"or may not have passed, so the slot it takes is not known")
        return oldest(ready)

    def _end(self, window):
        entry = self.slots[window["slot"]]
        entry.data = window_bytes(window["lines"], window["x0"], window["width"])
        entry.state = READY
        self.open = None

    # host side

    def request(self, slot, window, first, count, now):
        entry = self.slots[slot]
        if entry.state not in (READY, READING) or entry.window != window & 0xFFFF:
            return [eth.chunk(self.camera, slot, window, first, STATUS_GONE, 0)]
        entry.state = READING
        entry.last_request = now
        last = (entry.size + CHUNK_BYTES - 1) // CHUNK_BYTES - 1
        flags = FLAG_INCOMPLETE if entry.incomplete else 0
        answers = []
        for number in range(first, first + count):
            if number > last:
                answers.append(eth.chunk(self.camera, slot, window, number, STATUS_GONE, 0))
                break
            data = entry.data[number * CHUNK_BYTES:(number + 1) * CHUNK_BYTES]
            answers.append(eth.chunk(self.camera, slot, window, number, STATUS_DATA, flags, data))
        return answers

    def release(self, data):
        window = data & 0xFFFF
        entry = self.slots[(data >> 16) & 7]
        if entry.state in (READY, READING) and entry.window == window:
            entry.state = FREE

    def read(self, unit):
        if unit in RESET_SETTINGS:
            return self.settings[unit]
        if unit == SKIPPED:
            return self.skipped
        if unit == DROPPED:
            return 0
        if SLOT_STATUS <= unit < SLOT_STATUS + SLOTS:
            return self.slots[unit - SLOT_STATUS].status()
        if SLOT_FIRST_LINE <= unit < SLOT_FIRST_LINE + SLOTS:
            return self.slots[unit - SLOT_FIRST_LINE].first_line & 0xFFFF
        if SLOT_SIZE <= unit < SLOT_SIZE + SLOTS:
            return self.slots[unit - SLOT_SIZE].size & 0xFFFFF
        raise KeyError(unit)


class Capture:
    """Capture windows, slots and readout of the four cameras, in model time."""

    def __init__(self):
        self.cameras = [CameraCapture(camera) for camera in range(CAMERAS)]
        self.pending = []
        self.events = []
        self.timeouts = []
        self.operations = []
        self.serving_until = None
        self.chunks_sent = 0
        self.gone_sent = 0
        self.sdram_ready_at = None
        self.waiting = None
        self.dropped_requests = 0
        self.served = []
        self.frames_sent = 0

    def add_line(self, camera, trigger_time, y, rgb):
        """A line that the camera's link unit delivers, by the time of its trigger."""
        self.pending.append((trigger_time + LINE_DELAY, len(self.pending), camera, y, rgb,
                             trigger_time + FIRST_PAIR_DELAY))

    def held(self, first_pair):
        """Whether a window start on a line whose first pair comes at this time waits for the
        SDRAM initialization: True, False, or None when the model cannot tell."""
        if self.sdram_ready_at is None or first_pair >= self.sdram_ready_at + INIT_GUARD:
            return False
        if first_pair <= self.sdram_ready_at - INIT_GUARD:
            return True
        return None

    def advance(self, now, camera=None):
        """Take every line that reaches the capture unit up to now, of one camera or of all."""
        self.pending.sort(key=lambda item: (item[0], item[1]))
        taken = []
        for index, (when, _, other, y, rgb, first_pair) in enumerate(self.pending):
            if when > now:
                break
            if camera is not None and other != camera:
                continue
            taken.append(index)
            self._timeouts(when)
            event = self.cameras[other].line(y, rgb, when, self.held(first_pair))
            if event:
                self.events.append((when, other, event))
        for index in reversed(taken):
            del self.pending[index]
        if camera is None:
            self._timeouts(now)

    def _timeouts(self, now):
        for capture in self.cameras:
            for slot, entry in enumerate(capture.slots):
                if entry.state == READING and now - entry.last_request >= READ_TIMEOUT_LATEST:
                    entry.state = READY
                    self.timeouts.append((entry.last_request + READ_TIMEOUT,
                                          entry.last_request + READ_TIMEOUT_LATEST,
                                          capture.camera, slot))

    def operation(self, camera, now, what):
        """Note a host operation on a camera (None for every camera) for the guard check."""
        if self.waiting is not None and now is not None and now < self.waiting[0] + GUARD \
                and (camera is None or camera == self.waiting[1]):
            raise CaptureError(f"{what} at {now * 1e6:.1f} us comes while a chunk request of "
                               f"camera {self.waiting[1]} waits to be taken at "
                               f"{self.waiting[0] * 1e6:.1f} us, an order that the model does "
                               f"not follow")
        self.operations.append((now, camera, what))

    def check_guard(self):
        """Operations that land too close to a capture event of their camera, or while a
        slot of their camera may or may not have timed out."""
        timeouts = self.timeouts + [
            (entry.last_request + READ_TIMEOUT, entry.last_request + READ_TIMEOUT_LATEST,
             capture.camera, slot)
            for capture in self.cameras for slot, entry in enumerate(capture.slots)
            if entry.state == READING]
        for now, camera, what in self.operations:
            for when, other, event in self.events:
                if (camera is None or camera == other) and abs(now - when) < GUARD:
                    raise CaptureError(f"{what} at {now * 1e6:.1f} us is within {GUARD * 1e6:g} "
                                       f"us of the window {event} of camera {other} at "
                                       f"{when * 1e6:.1f} us, so its outcome is not known")
            for earliest, latest, other, slot in timeouts:
                if (camera is None or camera == other) \
                        and earliest - GUARD <= now < latest + GUARD:
                    raise CaptureError(f"{what} at {now * 1e6:.1f} us lands between "
                                       f"{earliest * 1e6:.1f} and {latest * 1e6:.1f} us, while "
                                       f"slot {slot} of camera {other} may or may not have timed "
                                       f"out, so its outcome is not known")

    def reset(self, now=None):
        """sys_clk reset alone at model time now: every slot free, every window abandoned,
        settings at reset, and no window start until the SDRAM is initialized again.

        A slot that has held no window since the reset reads zero.
        """
        self.cameras = [CameraCapture(camera) for camera in range(CAMERAS)]
        self.serving_until = None
        self.chunks_sent = 0
        self.gone_sent = 0
        self.waiting = None
        if now is not None:
            self.sdram_ready_at = now + SYS_RESET_LATENCY + SDRAM_INIT

    def access(self, camera, unit, write, data):
        """(ok, value) of one block 6 access."""
        capture = self.cameras[camera]
        if write:
            if unit in RESET_SETTINGS:
                settings = dict(capture.settings)
                settings[unit] = data & 1 if unit == ENABLE else data
                if unit != ENABLE and not settings_valid(settings):
                    return False, data

                # the first window after an enable starts on the next delivered line
                if unit == ENABLE and data & 1 and not capture.settings[ENABLE]:
                    capture.first_line = None
                capture.settings = settings
                return True, data
            if unit == RELEASE:
                capture.release(data)
                return True, data
            if unit in (SKIPPED, DROPPED, DEEPEST) or SLOT_STATUS <= unit < SLOT_SIZE + SLOTS \
                    or unit == CHUNKS_SENT:
                return True, data
            return False, data
        if unit == RELEASE:
            return True, 0
        if unit == CHUNKS_SENT:
            # whether gone chunks count, and what other cameras read, is left open
            if camera != 0 or self.gone_sent:
                raise CaptureError("the chunk count is predicted at camera 0 before any gone "
                                   "chunk only")
            return True, self.chunks_sent
        if unit == DEEPEST:
            return True, 0
        try:
            return True, capture.read(unit)
        except KeyError:
            return False, 0

    def chunk_request(self, request, now):
        """Chunk payloads for a parsed chunk request, in order: at once when none is served,
        after the one served when none waits, and none (dropped) when one waits."""
        camera, slot, window, first, count = request
        if self.waiting is not None and now >= self.waiting[0]:
            self.waiting = None
        take = now
        if self.waiting is not None and abs(now - self.waiting[0]) < QUEUE_GUARD:
            raise CaptureError(f"chunk request at {now * 1e6:.1f} us arrives within "
                               f"{QUEUE_GUARD * 1e6:g} us of the take of the request that "
                               f"waits, at {self.waiting[0] * 1e6:.1f} us, so whether it waits "
                               f"or is dropped is not known")
        if self.waiting is not None:
            self.dropped_requests += 1
            return []
        if self.serving_until is not None and now < self.serving_until:
            take = self.serving_until + QUEUE_TAKE
            self.advance(take, camera)
        self.operation(camera, take, "chunk request")
        if take > now:
            self.waiting = (take, camera)
        answers = self.cameras[camera].request(slot, window, first, count, take)
        gone = sum(1 for answer in answers if answer[10] == STATUS_GONE)
        self.chunks_sent = (self.chunks_sent + len(answers)) & 0xFFFFFFFF
        self.gone_sent += gone
        self.frames_sent += len(answers)
        self.serving_until = take + len(answers) * CHUNK_FRAME_TIME + SERVE_MARGIN
        self.served.append(self.serving_until)
        return answers
