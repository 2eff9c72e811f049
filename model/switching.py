import bisect
import math

PIX_CYCLE = 10e-9
FILL_CYCLES = 16384
TURN = 1536

# bound of the divider pipeline and the register crossing ahead of the first entry
FILL_LATENCY = 64
FILL_TIME = (FILL_CYCLES * PIX_CYCLE, (FILL_CYCLES + FILL_LATENCY) * PIX_CYCLE)

# a line reaches the classifier once it is committed: two words after the trigger, the
# 771 words of the line at 140 MHz, and the count crossing, reader and shading stages
CLASSIFY_DELAY = 14e-9 + 771 / 140e6 + 0.15e-6
LINE_SPAN = 512 * PIX_CYCLE

# Every register time is uncertain by the trigger filter, the estimate above and the host's
# frame timing, so nothing that depends on the order of two events is predicted closer than
# this.
MARGIN = 0.5e-6

# The model runs the operations of a request 1 us after its last byte. The RTL runs the
# first one sooner and each one after it up to OPERATION_TIME later, and the host times
# every datagram from the previous answer, so the error of one datagram carries into the
# next. Chunk requests and session opens carry DATAGRAM_SLACK instead.
EARLY = 1e-6
OPERATION_TIME = 0.25e-6
DATAGRAM_SLACK = 1e-6

ENABLE = 0x020
HUE_START = 0x021
HUE_END = 0x022
FLOOR = 0x023
STATUS = 0x024
UNITS = range(ENABLE, STATUS + 1)


class SwitchError(ValueError):
    pass


def operation_window(now, error, index):
    """Earliest and latest time of operation index of a request whose model time is now."""
    return now + error[0] - EARLY, now + error[1] + OPERATION_TIME * (index + 1)


class SpotPlane:
    """Block 2 spot registers of one camera against the lines that its pixel path takes."""

    def __init__(self):
        self.enable = 0
        self.window = (0, 0, 0)
        self.setup_end = 0.0
        self.fill = None
        self.changes = [(-math.inf, -math.inf, 0, None)]
        self.starts = []
        self.period = None
        self.triggers = 0
        self.guards = []

    def set_lines(self, period, triggers, passed, guards=()):
        """Triggers of the case, those whose line the pixel path takes, and the
        intervals in which the model does not follow the camera."""
        self.period = period
        self.triggers = triggers
        self.starts = [trigger * period + CLASSIFY_DELAY for trigger in passed]
        self.guards = list(guards)

    def state_at(self, time):
        """Hue window in effect for a line that reaches the classifier at time, or None."""
        for _, late, value, window in reversed(self.changes):
            if late < time:
                return window if value else None
        return None

    def line_window(self, trigger):
        return self.state_at(trigger * self.period + CLASSIFY_DELAY)

    def _lines_near(self, early, late):
        """Triggers whose line reaches the classifier within the margin of an interval."""
        if self.period is None:
            return range(0)
        first = max(0, math.ceil((early - MARGIN - CLASSIFY_DELAY) / self.period))
        last = min(self.triggers - 1, math.floor((late + MARGIN - CLASSIFY_DELAY) / self.period))
        return range(first, last + 1)

    def _fill_start(self, time):
        # a line with the plane in effect reads the table through both ports to its end
        index = bisect.bisect_right(self.starts, time) - 1
        if index >= 0 and self.state_at(self.starts[index]) is not None \
                and time < self.starts[index] + LINE_SPAN:
            return self.starts[index] + LINE_SPAN
        return time

    def _busy(self, early, late, what):
        if self.fill is None:
            return False
        _, end_early, end_late = self.fill
        if late < end_early - MARGIN:
            return True
        if early > end_late + MARGIN:
            return False
        raise SwitchError(f"{what} lands {early * 1e6:.1f} to {late * 1e6:.1f} us, and the fill "
                          f"ends {end_early * 1e6:.1f} to {end_late * 1e6:.1f} us")

    def _last_line(self, early, late):
        low = bisect.bisect_left(self.starts, early - MARGIN)
        high = bisect.bisect_left(self.starts, late + MARGIN)
        states = {self.state_at(start) is not None for start in self.starts[max(low - 1, 0):high]}
        if low == 0:
            states.add(False)
        if len(states) > 1:
            raise SwitchError(f"a status read at {early * 1e6:.1f} to {late * 1e6:.1f} us meets "
                              f"the start of a line that switches the plane")
        return states.pop()

    def access(self, unit, write, data, interval=None):
        """(ok, value) of one access, at interval (earliest, latest) while lines flow or
        at None in the setup."""
        timed = unit != STATUS if write else unit == STATUS
        if interval is not None and timed:
            for start, end in self.guards:
                if interval[1] + MARGIN > start and interval[0] - MARGIN < end:
                    raise SwitchError(f"spot register {unit:#05x} accessed while the camera is "
                                      f"lost or relocking")
        if not write:
            if unit == ENABLE:
                return True, self.enable
            if unit == STATUS:
                if interval is None:
                    raise SwitchError("the spot status is read only while lines flow")
                busy = self._busy(*interval, "a status read")
                return True, int(busy) | int(self._last_line(*interval)) << 1
            return True, self.window[unit - HUE_START]
        if unit == STATUS:
            return True, data

        if unit == ENABLE:
            value = data & 1
            if interval is None:
                raise SwitchError("the spot plane is enabled only while lines flow")
            if value and not self.enable and self._busy(*interval, "an enable"):
                return False, data
            if value != self.enable:
                near = self._lines_near(*interval)
                if near:
                    raise SwitchError(f"{'an enable' if value else 'a disable'} at "
                                      f"{interval[0] * 1e6:.1f} to {interval[1] * 1e6:.1f} us "
                                      f"is too close to the line of trigger {near[0]}")
                self.changes.append((interval[0], interval[1], value, self.window))
                self.enable = value
            return True, data

        # hue window
        value = data & (0x7FF if unit != FLOOR else 0xFF)
        if self.enable or (unit != FLOOR and value >= TURN):
            return False, data
        window = list(self.window)
        window[unit - HUE_START] = value
        self.window = tuple(window)
        if interval is None:
            self.fill = (-math.inf, -math.inf, self.setup_end + FILL_TIME[1])
        else:
            self.fill = (interval[0], self._fill_start(interval[0]) + FILL_TIME[0],
                         self._fill_start(interval[1]) + FILL_TIME[1])
        return True, data
