#!/usr/bin/env python3
"""Compare the records read from the run FIFO with the expected lines."""

import os
import sys


def load_expected(path):
    """Lines per reset segment, and the least number of plane changes carried over skipped lines."""
    segments = [[]]
    carried = None
    with open(path) as f:
        lines = [line.split() for line in f if line.strip()]
    i = 0
    while i < len(lines):
        fields = lines[i]
        if fields[0] == "R":
            segments.append([])
            i += 1
            continue
        if fields[0] == "C" and len(fields) == 2:
            carried = int(fields[1])
            i += 1
            continue
        if fields[0] != "L" or len(fields) != 8:
            raise SystemExit("unparsed expected line: %s" % " ".join(fields))
        y, (gap, long_gap, change, mode), mask, count = (int(fields[1], 16), map(int, fields[2:6]),
                                                         int(fields[6], 16), int(fields[7]))
        runs = [tuple(map(int, lines[i + 1 + k])) for k in range(count)]
        segments[-1].append({"y": y, "gap": gap, "long_gap": long_gap, "change": change,
                             "mode": mode, "mask": mask, "runs": runs})
        i += 1 + count
    if carried is None:
        raise SystemExit("no carried plane change count in %s" % path)
    return segments, carried


def load_got(path):
    segments = [[]]
    registers = {}
    with open(path) as f:
        for line in f:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "R":
                segments.append([])
            elif fields[0] == "reg":
                registers[int(fields[1], 16)] = int(fields[2])
            elif len(fields) == 1 and len(fields[0]) == 18:
                segments[-1].append(int(fields[0], 16))
            else:
                raise SystemExit("unparsed record line: %s" % line.strip())
    return segments, registers


def decode(record):
    kind = record >> 70
    if kind == 0 and (record >> 68) & 3 == 0:
        return ("run", ((record >> 65) & 7, (record >> 55) & 0x3FF, (record >> 45) & 0x3FF,
                        (record >> 27) & 0x3FFFF, record & 0x7FFFFFF))
    if kind == 1 and record >> 18 & ((1 << 52) - 1) == 0:
        return ("sol", (record & 0xFFFF, (record >> 16) & 1, (record >> 17) & 1))
    if kind == 2 and record >> 18 & ((1 << 52) - 1) == 0:
        return ("eol", (record & 0xFFFF, (record >> 16) & 1, (record >> 17) & 1))
    return ("bad", record)


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.carried = 0

    def check(self, condition, what):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            if self.failed < 20:
                print("FAIL", what)

    def group(self, records, last_segment):
        """Split records into lines of (sol, runs, eol); a line cut by a reset has eol None."""
        lines = []
        i = 0
        while i < len(records):
            kind, value = decode(records[i])
            if kind != "sol":
                self.check(False, "expected a start-of-line record, got %s %s" % (kind, value))
                i += 1
                continue
            runs = []
            i += 1
            eol = None
            while i < len(records):
                kind_next, value_next = decode(records[i])
                i += 1
                if kind_next == "run":
                    runs.append(value_next)
                elif kind_next == "eol":
                    eol = value_next
                    break
                else:
                    self.check(False, "unexpected %s record inside line %d" % (kind_next, value[0]))
                    break
            if eol is None and last_segment:
                self.check(False, "line %d has no end-of-line record" % value[0])
            lines.append((value, runs, eol))
        return lines

    def segment(self, expected, records, last_segment):
        lines = self.group(records, last_segment)
        dropped_runs = 0
        owed_flag = False
        owed_change = False
        k = 0
        for line in expected:
            present = k < len(lines) and lines[k][0][0] == line["y"]
            if not present:
                if line["mode"] == 2:
                    dropped_runs += len(line["runs"])
                    owed_flag = True
                    owed_change = owed_change or bool(line["change"])
                    continue
                if line["mode"] == 3:
                    continue
                self.check(False, "line %d missing" % line["y"])
                continue
            sol, runs, eol = lines[k]
            k += 1
            # the line after a skipped one carries the long-gap flag
            self.check(sol[1:] == (line["gap"], line["long_gap"] or int(owed_flag)),
                       "line %d gap flags %s" % (line["y"], sol[1:]))
            unique = set(runs)
            expected_runs = set(line["runs"])
            self.check(len(unique) == len(runs), "line %d has repeated runs" % line["y"])
            missing = expected_runs - unique
            self.check(unique <= expected_runs,
                       "line %d has runs not expected: %s" % (line["y"], sorted(unique - expected_runs)[:4]))
            if line["mode"] == 3:
                self.check(eol is None, "cut line %d has an end-of-line record" % line["y"])
                continue
            if eol is None:
                continue
            self.check(eol[0] == line["y"], "line %d closed with y %d" % (line["y"], eol[0]))
            if line["mode"] == 0:
                self.check(not missing, "line %d misses %d runs, e.g. %s" % (line["y"], len(missing), sorted(missing)[:4]))
            if line["mode"] in (1, 4):
                others = sorted(run for run in missing if not line["mask"] >> run[0] & 1)
                self.check(not others, "line %d misses runs of planes outside %02x, e.g. %s" % (
                    line["y"], line["mask"], others[:4]))
            if line["mode"] == 4:
                self.check(bool(missing), "line %d lost no run" % line["y"])
            flag_due = bool(missing) or owed_flag
            self.check(eol[1] == int(flag_due),
                       "line %d dropped flag %d, %d runs missing" % (line["y"], eol[1], len(missing)))
            change_due = bool(line["change"]) or owed_change
            self.check(eol[2] == int(change_due),
                       "line %d plane change flag %d, expected %d" % (line["y"], eol[2], int(change_due)))
            if owed_change and not line["change"]:
                self.carried += 1
            owed_flag = False
            owed_change = False
            dropped_runs += len(missing)
        self.check(k == len(lines), "%d lines beyond the expected ones" % (len(lines) - k))
        return dropped_runs, sum(1 for line in lines if line[2] is not None)


def model_decode_check(checker, got):
    """Decode every record with the reference model too, where it exists."""
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
    try:
        from model import segment as model_segment
    except ImportError:
        print("model.segment not present, records not decoded by it")
        return
    differ = 0
    total = 0
    change_unread = 0
    for segment in got:
        for record in segment:
            kind, value = decode(record)
            fields = model_segment.unpack_record(record)
            total += 1
            if kind == "run":
                same = (fields["kind"], fields["plane"], fields["start"], fields["end"],
                        fields["W"], fields["S"]) == ("run",) + value
            elif kind == "sol":
                same = (fields["kind"], fields["y"], fields["gap"], fields["long_gap"]) == ("sol",) + value
            else:
                same = (fields["kind"], fields["y"], fields["dropped"]) == ("eol",) + value[:2]
                if "change" in fields:
                    same = same and fields["change"] == value[2]
                else:
                    change_unread += 1
            differ += not same
    print("model.segment decoded %d records, %d differ" % (total, differ))
    if change_unread:
        print("model.segment gives no plane change flag, %d end-of-line records compared without it"
              % change_unread)
    checker.check(differ == 0, "records decoded differently by model.segment")


def main():
    expected, carried = load_expected(sys.argv[1])
    got, registers = load_got(sys.argv[2])
    checker = Checker()
    model_decode_check(checker, got)
    checker.check(len(expected) == len(got), "%d resets expected, %d seen" % (len(expected) - 1, len(got) - 1))
    dropped = lines = 0
    for index, (exp_segment, got_segment) in enumerate(zip(expected, got)):
        dropped, lines = checker.segment(exp_segment, got_segment, index == len(expected) - 1)
    print("plane changes carried over skipped lines: %d, at least %d expected" % (checker.carried, carried))
    checker.check(checker.carried >= carried, "too few plane changes carried over skipped lines")
    modes = [line["mode"] for segment in expected for line in segment]
    print("segment lines expected: %d, exact %d, with drops allowed %d" % (
        len(modes), modes.count(0), len(modes) - modes.count(0)))
    checker.check(registers.get(0x810) == dropped,
                  "runs dropped register %s, expected %d" % (registers.get(0x810), dropped))
    checker.check(registers.get(0x811) == lines,
                  "lines segmented register %s, expected %d" % (registers.get(0x811), lines))
    print("%d passed, %d failed" % (checker.passed, checker.failed))
    sys.exit(1 if checker.failed else 0)


if __name__ == "__main__":
    main()
