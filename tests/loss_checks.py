from conftest import ROOT  # noqa: F401  (puts the project on the path)
from model.matcher import STATUS_LOST, empty_result

BUS_REQUEST = b"\x52\x4d\x01\x82"
RESULT = b"\x52\x4d\x01\x10"
# the first held result is requested 8,192 sys_clk cycles after the loss
HOLD_DELAY_US = 8192 / 125.0
# a request this far from the held result is ordered against it in got_tx
HOLD_MARGIN_US = (25.0, 10.0)
# a relock trains 128 taps on at least 64 idle words each, so no camera is locked this soon
TRAINING_US = 128 * 64 / 140.0


def tx_payloads(folder):
    return [bytes.fromhex(row)[42:-4] for row in (folder / "got_tx.txt").read_text().split()]


def pix_reset_trigger(case):
    for entry in case.get("bus_during", []):
        if entry["check"] == "domain_reset" and str(entry["domain"]) == "pix":
            return int(entry["trigger"])
    raise ValueError("the case has no pix_clk reset")


def is_reset_response(payload):
    return any(int.from_bytes(payload[12 + 8 * k:16 + 8 * k], "big") & 0xFFFFFF == 0x000010
               and int.from_bytes(payload[16 + 8 * k:20 + 8 * k], "big") & 1
               for k in range(payload[7]))


def later_requests(case, reset):
    """register requests after the reset, one per trigger, with their reads"""
    groups = {}
    for entry in case.get("bus_during", []):
        if int(entry["trigger"]) > reset:
            if entry["check"] != "registers":
                raise ValueError("only register checks may follow the pix_clk reset")
            groups.setdefault(int(entry["trigger"]), []).extend(entry["operations"])
    return sorted(groups.items())


def runs_by_epoch(folder, camera):
    """per run of rising line numbers: {y: [(plane, start, end)]}"""
    epochs, last, y = [], None, None
    for row in (folder / f"got_rec_cam{camera}.txt").read_text().split():
        value = int(row, 16)
        kind = value >> 70
        if kind == 1:
            y = value & 0xFFFF
            if last is None or y <= last:
                epochs.append({})
            last = y
            epochs[-1][y] = []
        elif kind == 0 and y is not None:
            epochs[-1][y].append(((value >> 65) & 7, (value >> 55) & 0x3FF,
                                  (value >> 45) & 0x3FF))
    return epochs


def object_problems(folder, camera):
    """Every object must be made of runs of one run of line numbers alone, so that an
    object left open at the reset is aborted rather than closed or joined."""
    epochs = runs_by_epoch(folder, camera)
    problems = []
    for row in (folder / f"got_obj_cam{camera}.txt").read_text().split():
        value = int(row, 16)
        plane = value >> 157
        if plane == 7:
            continue
        pixels = (value >> 63) & 0x3FFFFF
        first, height = (value >> 27) & 0xFFFF, (value >> 15) & 0xFFF
        left, right = (value >> 53) & 0x3FF, (value >> 43) & 0x3FF
        lines = range(first, first + height)
        fits = False
        for epoch in epochs:
            if not all(y in epoch for y in lines):
                continue
            found = sum(min(end, right) - max(start, left) + 1
                        for y in lines for run_plane, start, end in epoch[y]
                        if run_plane == plane and start <= right and end >= left)
            fits = fits or found == pixels
        if not fits:
            problems.append(f"camera {camera}: object of plane {plane}, lines {first} to "
                            f"{first + height - 1}, x {left} to {right}, {pixels} pixels is "
                            f"not made of the runs of one run of line numbers")
    return problems


def pix_reset_loss_problems(case, folder):
    """After a pix_clk reset every camera is lost until it relocks: status reads during
    the training, the held result 65.5 us after the loss, and no object across the reset."""
    reset = pix_reset_trigger(case)
    period_us = 1e6 / float(case["line_rate"])
    requests = later_requests(case, reset)
    problems = []

    payloads = tx_payloads(folder)
    start = next((k for k, p in enumerate(payloads)
                  if p[:4] == BUS_REQUEST and is_reset_response(p)), None)
    if start is None:
        return ["no response to the pix_clk reset request"]
    responses = [k for k, p in enumerate(payloads) if k > start and p[:4] == BUS_REQUEST]
    if len(responses) != len(requests):
        return [f"{len(responses)} responses after the reset, expected {len(requests)}"]

    # status reads while every camera trains, and lost until locked at every read
    for (trigger, operations), index in zip(requests, responses):
        after = (trigger - reset) * period_us
        payload = payloads[index]
        for k, (block, camera, unit, value) in enumerate(operations):
            unit = int(unit, 0) if isinstance(unit, str) else int(unit)
            data = int.from_bytes(payload[16 + 8 * k:20 + 8 * k], "big")
            if value is not None:
                continue
            if (int(block), unit) == (0, 0x002):
                for number in range(4):
                    if (data >> number & 1) == (data >> (4 + number) & 1):
                        problems.append(f"block 0 0x002 reads {data:#x} {after:.1f} us after the "
                                        f"reset, camera {number} is not lost exactly while it "
                                        f"is unlocked")
                if after < TRAINING_US and data & 0xFF != 0xF0:
                    problems.append(f"block 0 0x002 reads {data:#x} {after:.1f} us after the "
                                    f"reset, expected every camera lost and none locked")
            if (int(block), unit) == (1, 0x001):
                if (data >> 2 & 1) == (data >> 3 & 1):
                    problems.append(f"block 1 0x001 of camera {camera} reads {data:#x} "
                                    f"{after:.1f} us after the reset, not lost exactly while "
                                    f"it is unlocked")
                if after < TRAINING_US and data & 0xC != 0x8:
                    problems.append(f"block 1 0x001 of camera {camera} reads {data:#x} "
                                    f"{after:.1f} us after the reset, expected lost and not "
                                    f"locked")

    # the first held result of each camera, ordered against the requests around it
    for camera in range(4):
        expected = [p for p in (bytes.fromhex(row)[42:-4] for row in
                                (folder / "expect_tx.txt").read_text().split())
                    if p[:4] == RESULT and p[4] == camera]
        cut = int((folder / "expect_cut.txt").read_text().split("results %d " % camera)[1]
                  .split()[0])
        closed = [p for p in expected[:cut] if not p[5] & STATUS_LOST]
        held = bytearray(closed[-1] if closed else empty_result(camera))
        held[5] |= STATUS_LOST
        first = next((k for k, p in enumerate(payloads)
                      if k > start and p[:4] == RESULT and p[4] == camera), None)
        if first is None or payloads[first] != bytes(held):
            problems.append(f"camera {camera}: no held result after the reset"
                            if first is None else
                            f"camera {camera}: first result after the reset is "
                            f"{payloads[first][:8].hex()}..., expected the held "
                            f"{bytes(held)[:8].hex()}...")
            continue
        for (trigger, _), index in zip(requests, responses):
            after = (trigger - reset) * period_us
            if after < HOLD_DELAY_US - HOLD_MARGIN_US[0] and first < index:
                problems.append(f"camera {camera}: held result before the response of the "
                                f"request {after:.1f} us after the reset")
            if after > HOLD_DELAY_US + HOLD_MARGIN_US[1] and first > index:
                problems.append(f"camera {camera}: held result after the response of the "
                                f"request {after:.1f} us after the reset")

    for camera in range(4):
        problems += object_problems(folder, camera)
        problems += relock_object_problems(case, folder, camera)
    return problems


def relock_object_problems(case, folder, camera):
    """The part of each bar that follows the relock must still come out as an object,
    which shows that the camera relocked and that its abort has ended."""
    epochs = runs_by_epoch(folder, camera)
    if len(epochs) < 2:
        return [f"camera {camera}: no lines after the pix_clk reset"]
    after = epochs[-1]
    problems = []
    for mark in case["strip"]["layout"]:
        if mark["type"] != "line":
            continue
        left = int(mark["x"]) - int(mark["width"]) // 2
        right = left + int(mark["width"]) - 1
        found = False
        for row in (folder / f"got_obj_cam{camera}.txt").read_text().split():
            value = int(row, 16)
            first, height = (value >> 27) & 0xFFFF, (value >> 15) & 0xFFF
            if value >> 157 != 7 and all(y in after for y in range(first, first + height)) \
                    and (value >> 53) & 0x3FF <= right and (value >> 43) & 0x3FF >= left:
                found = True
        if not found:
            problems.append(f"camera {camera}: no object of the bar at x {left} to {right} "
                            f"after the relock")
    return problems
