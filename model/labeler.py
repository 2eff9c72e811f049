import bisect
import heapq

HEIGHT_LIMIT = 4095
TICK_PLANE = 7

FLAG_DROPPED = 1
FLAG_GAP = 2
FLAG_TRUNCATED = 4
FLAG_CONTINUED = 8
# plane change, object record bit 10, kept here above the four flags of [14:11]
FLAG_CHANGE = 16
SPOT_PLANE = 4


def centroid(Mx, My, W, origin):
    cx = (Mx * 256 + W // 2) // W
    cy = (origin * 256 + (My * 256 + W // 2) // W) % (1 << 24)
    return cx, cy


def pack_object(plane, cy, cx, W, N, xmin, xmax, first, height, flags) -> int:
    return ((plane & 7) << 157) | ((cy & 0xFFFFFF) << 133) | ((cx & 0x3FFFF) << 115) \
        | ((W & 0x3FFFFFFF) << 85) | ((N & 0x3FFFFF) << 63) | ((xmin & 0x3FF) << 53) \
        | ((xmax & 0x3FF) << 43) | ((first & 0xFFFF) << 27) | ((height & 0xFFF) << 15) \
        | ((flags & 0xF) << 11) | (((flags >> 4) & 1) << 10)


def pack_tick(y) -> int:
    return (TICK_PLANE << 157) | (((y & 0xFFFF) << 8) << 133)


def unpack_object(record: int) -> dict:
    return {
        "plane": (record >> 157) & 7,
        "cy": (record >> 133) & 0xFFFFFF,
        "cx": (record >> 115) & 0x3FFFF,
        "W": (record >> 85) & 0x3FFFFFFF,
        "N": (record >> 63) & 0x3FFFFF,
        "xmin": (record >> 53) & 0x3FF,
        "xmax": (record >> 43) & 0x3FF,
        "first": (record >> 27) & 0xFFFF,
        "height": (record >> 15) & 0xFFF,
        "flags": (record >> 11) & 0xF,
        "change": (record >> 10) & 1,
        "zero": record & 0x3FF,
    }


class Component:
    __slots__ = ("plane", "W", "Mx", "My", "N", "xmin", "xmax", "first", "last",
                 "origin", "flags")

    def __init__(self, plane, first, flags):
        self.plane = plane
        self.flags = flags
        self.restart(first)

    def restart(self, first):
        self.W = self.Mx = self.My = self.N = 0
        self.xmin, self.xmax = 1023, 0
        self.first = first & 0xFFFF
        self.last = first & 0xFFFF
        self.origin = first & 0xF000


class Labeler:
    def __init__(self, min_pixels=4, labels=512):
        self.min_pixels = min_pixels
        self.labels = labels
        self.parent = list(range(labels))
        self.record: dict[int, Component] = {}
        self.free = list(range(labels))
        self.previous = {}
        self.absorbed_previous = []
        self.previous_dropped = False

        self.objects_emitted = 0
        self.objects_small = 0
        self.runs_dropped = 0
        self.truncations = 0

    @property
    def free_labels(self) -> int:
        return len(self.free)

    def abort(self):
        self.__init__(self.min_pixels, self.labels)

    def find(self, label):
        root = label
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[label] != root:
            self.parent[label], label = root, self.parent[label]
        return root

    def _age(self, y, label):
        return (y - self.record[label].first) & 0xFFFF

    def _merge(self, y, roots, absorbed):
        survivor = min(roots, key=lambda label: (-self._age(y, label), label))
        keep = self.record[survivor]
        for label in roots:
            if label == survivor:
                continue
            other = self.record.pop(label)
            shift = (other.origin - keep.origin) & 0xFFFF
            if shift >= 0x8000:
                shift -= 0x10000
            keep.My += other.My + shift * other.W
            keep.W += other.W
            keep.Mx += other.Mx
            keep.N += other.N
            keep.xmin = min(keep.xmin, other.xmin)
            keep.xmax = max(keep.xmax, other.xmax)
            keep.flags |= other.flags
            self.parent[label] = survivor
            absorbed.append(label)
        return survivor

    def _emit(self, component, out):
        if component.N < max(self.min_pixels, 1):
            self.objects_small += 1
            return
        cx, cy = centroid(component.Mx, component.My, component.W, component.origin)
        height = ((component.last - component.first) & 0xFFFF) + 1
        out.append(pack_object(component.plane, cy, cx, component.W, component.N,
                               component.xmin, component.xmax, component.first,
                               height, component.flags))
        self.objects_emitted += 1

    def line_records(self, records: list[int]) -> list[int]:
        """One line as its run FIFO records: start of line, runs, end of line."""
        start, end = records[0], records[-1]
        if start >> 70 != 1 or end >> 70 != 2 or any(record >> 70 for record in records[1:-1]):
            raise ValueError("a line is a start-of-line record, runs and an end-of-line record")
        if (start ^ end) & 0xFFFF:
            raise ValueError("start and end of line name different lines")
        runs = [((record >> 65) & 7, (record >> 55) & 0x3FF, (record >> 45) & 0x3FF,
                 (record >> 27) & 0x3FFFF, record & 0x7FFFFFF) for record in records[1:-1]]
        return self.line(start & 0xFFFF, runs, gap=bool(start >> 16 & 1),
                         long_gap=bool(start >> 17 & 1), dropped=bool(end >> 16 & 1),
                         change=bool(end >> 17 & 1))

    def line(self, y: int, runs: list, gap=False, long_gap=False, dropped=False,
             change=False) -> list[int]:
        y &= 0xFFFF
        previous = {} if long_gap else self.previous
        current = {}
        absorbed = []
        line_dropped = bool(dropped)

        # connect each run to the previous received line
        for plane, start, end, W, S in runs:
            above = previous.get(plane)
            joined = []
            if above:
                starts, entries = above
                index = bisect.bisect_right(starts, end + 1)
                for prev_start, prev_end, label in entries[:index]:
                    if start <= prev_end + 1:
                        root = self.find(label)
                        if root not in joined:
                            joined.append(root)
            if not joined:
                if not self.free:
                    self.runs_dropped += 1
                    line_dropped = True
                    continue
                root = heapq.heappop(self.free)
                self.parent[root] = root
                self.record[root] = Component(
                    plane, y, FLAG_DROPPED if self.previous_dropped else 0)
            elif len(joined) == 1:
                root = joined[0]
            else:
                root = self._merge(y, joined, absorbed)

            component = self.record[root]
            component.W += W
            component.Mx += (end + 1) * W - S
            component.My += ((y - component.origin) & 0xFFFF) * W
            component.N += end - start + 1
            component.xmin = min(component.xmin, start)
            component.xmax = max(component.xmax, end)
            component.last = y
            current.setdefault(plane, []).append((start, end, root))

        # components live across this line
        touched = {self.find(label) for entries in current.values() for _, _, label in entries}
        above = {self.find(label) for _, entries in self.previous.values()
                 for _, _, label in entries}
        marks = (FLAG_DROPPED if line_dropped else 0) | (FLAG_GAP if gap or long_gap else 0)
        if marks:
            for root in touched | above:
                self.record[root].flags |= marks
        if change:
            for root in touched | above:
                if self.record[root].plane == SPOT_PLANE:
                    self.record[root].flags |= FLAG_CHANGE

        # completion, then the height limit
        out = []
        for root in sorted(above - touched, key=lambda label: (self.record[label].first,
                                                                self.record[label].xmin)):
            self._emit(self.record.pop(root), out)
            heapq.heappush(self.free, root)
        for root in sorted(touched):
            component = self.record[root]
            if ((y - component.first) & 0xFFFF) + 1 >= HEIGHT_LIMIT:
                component.flags |= FLAG_TRUNCATED
                self._emit(component, out)
                self.truncations += 1
                component.restart(y + 1)
                component.flags = FLAG_CONTINUED

        # labels absorbed on the line before can no longer be named
        for label in self.absorbed_previous:
            heapq.heappush(self.free, label)
        self.absorbed_previous = absorbed

        self.previous = {}
        for plane, entries in current.items():
            entries.sort()
            self.previous[plane] = ([entry[0] for entry in entries], entries)
        self.previous_dropped = line_dropped
        out.append(pack_tick(y))
        return out
