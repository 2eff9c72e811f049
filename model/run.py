import argparse
import copy
import json
import sys
from pathlib import Path

import numpy as np

from . import capture, eth, flash, link, mdio, relock, strip, switching
from .chain import CameraChain
from .matcher import STATUS_LOST, Matcher, empty_result, signed

CAMERAS = 4
DEFAULT_DEVICE_MAC = 0x020000524D01
DEFAULT_DEVICE_IP = 0xC0A8010A
DEFAULT_HOST_MAC = 0x020000000001
DEFAULT_HOST_IP = 0xC0A80101
DEFAULT_HOST_PORT = 0xC000


def parse_mac(text):
    return int(text.replace(":", ""), 16) if isinstance(text, str) else int(text)


def parse_ip(text):
    if isinstance(text, str):
        parts = [int(part) for part in text.split(".")]
        return (parts[0] << 24) | (parts[1] << 16) | (parts[2] << 8) | parts[3]
    return int(text)


def per_camera(settings, key, default):
    """A setting given once for every camera, or as an object keyed by camera
    number with an optional "all" entry."""
    value = settings.get(key, default)
    if isinstance(value, dict):
        return [value.get(str(camera), value.get("all", default)) for camera in range(CAMERAS)]
    return [value] * CAMERAS


def spot_settings(case):
    """The spot plane of each camera, or None where the case sets none. The setting of
    one camera is itself an object, so a keyed form is told by its keys."""
    value = case.get("spot")
    if isinstance(value, dict) and value and set(value) <= {"0", "1", "2", "3", "all"}:
        return per_camera(case, "spot", None)
    return [value] * CAMERAS


def number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


# case checking

class CaseError(ValueError):
    pass


CASE_KEYS = {"seed", "lines", "line_rate", "encoder_divider", "thresholds", "matrix",
             "min_pixels", "shading_cameras", "gate_y", "gate_x", "matcher", "strip", "link",
             "faults", "network", "bus_checks", "bus_during", "runs_may_drop", "drain_us",
             "capture", "build_id", "spot"}
STRIP_KEYS = {"repeat_length", "first_line", "layout", "offsets", "side_shift", "noise", "blur",
              "show_through", "missing", "spurious", "dark_level", "falloff", "spot_ink", "dots"}
DOTS_KEYS = {"ink", "first", "last", "x", "step", "count", "odd_x"}
SPOT_KEYS = {"hue_start", "hue_end", "chroma_floor", "threshold", "enable_trigger"}
SPOT_RANGES = {"hue_start": 1535, "hue_end": 1535, "chroma_floor": 255, "threshold": 255}
MARK_KEYS = {"ink", "type", "y", "x", "width", "height", "shape", "gy", "gx"}
LINK_KEYS = {"line_start", "ppm", "skew_ps", "start_delay", "unconnected"}
MATCHER_KEYS = {"reference_plane", "line_height", "acq_min", "track_min"}
NETWORK_KEYS = {"device_mac", "device_ip", "host_mac", "host_ip", "host_port", "result_mac",
                "result_ip", "result_port", "result_enable", "session"}
BUS_CHECKS = {"bad_fcs", "repeat_last", "stale", "arp", "power_up_status"}
BUS_DURING_KEYS = {
    "camera_in_reset": {"trigger", "check", "camera"},
    "domain_reset": {"trigger", "check", "domain"},
    "first_cycle_after_reset": {"trigger", "check", "camera"},
    "capture_status": {"trigger", "check", "camera"},
    "capture_enable": {"trigger", "check", "camera"},
    "release": {"trigger", "check", "camera", "slot", "window"},
    "registers": {"trigger", "check", "operations"},
    "flash_page": {"trigger", "check", "address", "seed"},
    "chunk_request": {"trigger", "check", "camera", "slot", "window", "first", "count", "repeat",
                      "outstanding", "turnaround_us"},
    "sys_reset": {"trigger", "check", "first"},
}
BUS_DURING_CHECKS_CAMERA = {"camera_in_reset", "domain_reset", "first_cycle_after_reset"}
OPTIONAL_KEYS = {"repeat", "first", "outstanding", "turnaround_us"}
# checks that are datagrams of their own rather than operations of a register request
OWN_DATAGRAM = {"chunk_request", "sys_reset"}
CAPTURE_KEYS = {"enable", "x0", "width", "lines", "period"}
CAPTURE_UNITS = {"x0": capture.FIRST_PIXEL, "width": capture.WIDTH, "lines": capture.LINES,
                 "period": capture.PERIOD, "enable": capture.ENABLE}
FAULT_KEYS = {
    "bad_crc": {"camera", "trigger"},
    "drop_line": {"camera", "trigger"},
    "skip_number": {"camera", "trigger"},
    "unplug": {"camera", "trigger", "duration_us", "line_start"},
    "slip": {"camera", "trigger", "ui"},
}
FAULT_REQUIRED = {"unplug": {"duration_us"}, "slip": {"ui"}}

# loss timing, from the receiver's watchdogs and the relock budget
LINE_TIME = 771 / 140e6
LOSS_DETECT = 64 / 100e6
SLIP_DETECT = 1024 / 140e6
DRAIN_US = 200.0

# a line starts two words after its trigger
LINE_START = 14e-9
# the first held result is requested 8,192 sys_clk cycles after the loss is seen
HOLD_DELAY = 8192 / 125e6
# The relock sequencer releases the camera domain 96 pix_clk cycles after it restarts the
# clocks, and the synchronizers add a few cycles. A reset write lands within a few
# microseconds of its model time.
RESTART_MARGIN = 0.3e-6
HOST_ERROR = 5e-6
# the block 1 status shows a returned camera lost for at least this long
RELOCK_MIN_US = 40.0

# register frames while lines flow: the testbench starts the encoders 50 us after the setup
# frames, and a frame's operations are taken to run 1 us after its last byte
ENCODER_START = 50e-6
BYTE_TIME = 8e-9
FRAME_GAP_BYTES = 20
BUS_LATENCY = 1e-6
OPERATION_PHASE = 0.45
STATUS_MARGIN = 20e-6


def check_case(case):
    """Refuse what the model would otherwise ignore."""
    def unknown(where, keys, known):
        extra = set(keys) - known
        if extra:
            raise CaseError(f"{where}: unknown {', '.join(sorted(extra))}")

    unknown("case", case, CASE_KEYS)
    for key in ("lines", "line_rate", "strip"):
        if key not in case:
            raise CaseError(f"case: {key} is required")
    unknown("strip", case["strip"], STRIP_KEYS)
    try:
        strip.ink_transmission(case["strip"])
    except ValueError as error:
        raise CaseError(f"strip: {error}") from error
    for index, dots in enumerate(case["strip"].get("dots", [])):
        unknown(f"dots {index}", dots, DOTS_KEYS)
        missing = DOTS_KEYS - {"odd_x"} - set(dots)
        if missing:
            raise CaseError(f"dots {index}: {', '.join(sorted(missing))} required")
        if dots["ink"] not in strip.PLANE:
            raise CaseError(f"dots {index}: unknown ink {dots['ink']}")
    for index, mark in enumerate(case["strip"].get("layout", [])):
        unknown(f"layout mark {index}", mark, MARK_KEYS)
        if mark.get("ink") not in strip.PLANE:
            raise CaseError(f"layout mark {index}: unknown ink {mark.get('ink')}")
        if mark["ink"] == "spot" and "spot_ink" not in case["strip"]:
            raise CaseError(f"layout mark {index}: a spot mark needs the strip's spot_ink")
    unknown("link", case.get("link", {}), LINK_KEYS)
    check_start_delay(case)
    for camera in case.get("link", {}).get("unconnected", []):
        if not 0 <= int(camera) < CAMERAS:
            raise CaseError(f"link: no camera {camera} to leave unconnected")
        if any(int(fault["camera"]) == int(camera) for fault in case.get("faults", [])):
            raise CaseError(f"link: camera {camera} is unconnected and has a fault")
    unknown("matcher", case.get("matcher", {}), MATCHER_KEYS)
    if not 0 <= int(case.get("matcher", {}).get("reference_plane", 3)) <= 4:
        raise CaseError("matcher: the reference plane is 0 to 4")
    check_spot(case)
    unknown("network", case.get("network", {}), NETWORK_KEYS)
    unknown("bus_checks", case.get("bus_checks", []), BUS_CHECKS)
    for index, fault in enumerate(case.get("faults", [])):
        kind = fault.get("kind")
        if kind not in FAULT_KEYS:
            raise CaseError(f"fault {index}: unknown kind {kind}")
        unknown(f"fault {index}", set(fault) - {"kind"}, FAULT_KEYS[kind])
        missing = ({"camera", "trigger"} | FAULT_REQUIRED.get(kind, set())) - set(fault)
        if missing:
            raise CaseError(f"fault {index}: {', '.join(sorted(missing))} required")
        if not 0 <= int(fault["camera"]) < CAMERAS:
            raise CaseError(f"fault {index}: no camera {fault['camera']}")
        if kind == "slip" and not 1 <= int(fault["ui"]) <= 3:
            raise CaseError(f"fault {index}: a slip is 1 to 3 UI")
    for camera, settings in enumerate(per_camera(case, "capture", None)):
        if settings is not None:
            unknown(f"capture of camera {camera}", settings, CAPTURE_KEYS)
    for index, entry in enumerate(case.get("bus_during", [])):
        check = entry.get("check")
        if check not in BUS_DURING_KEYS:
            raise CaseError(f"bus_during {index}: unknown check {check}")
        unknown(f"bus_during {index}", entry, BUS_DURING_KEYS[check])
        missing = BUS_DURING_KEYS[check] - OPTIONAL_KEYS - set(entry)
        if missing:
            raise CaseError(f"bus_during {index}: {', '.join(sorted(missing))} required")
        if check == "domain_reset":
            if str(entry["domain"]) != "pix" and (not str(entry["domain"]).startswith("cam")
                                                  or str(entry["domain"])[3:] not in
                                                  ("0", "1", "2", "3")):
                raise CaseError(f"bus_during {index}: only the camera domains (cam0 to cam3) "
                                f"and pix are modeled")
        elif "camera" in entry and not 0 <= int(entry["camera"]) < CAMERAS:
            raise CaseError(f"bus_during {index}: no camera {entry['camera']}")
        if check == "capture_enable" and per_camera(case, "capture", None)[int(entry["camera"])] \
                is None:
            raise CaseError(f"bus_during {index}: camera {entry['camera']} has no capture "
                            f"settings")
        if check == "registers":
            for operation in entry["operations"]:
                if not isinstance(operation, list) or len(operation) != 4:
                    raise CaseError(f"bus_during {index}: an operation is [block, camera, "
                                    f"address, value or null]")
        if check == "chunk_request" and "outstanding" in entry and int(entry["outstanding"]) < 1:
            raise CaseError(f"bus_during {index}: a host keeps at least one request outstanding")
        if not 0 <= int(entry["trigger"]) < int(case["lines"]):
            raise CaseError(f"bus_during {index}: trigger outside the case")


def check_spot(case):
    lines = int(case["lines"])
    thresholds = per_camera(case, "thresholds", [0x80] * 4)
    for camera, settings in enumerate(spot_settings(case)):
        if len(thresholds[camera]) not in (4, 5):
            raise CaseError(f"thresholds of camera {camera}: four or five planes")
        if settings is None:
            continue
        where = f"spot of camera {camera}"
        if not isinstance(settings, dict):
            raise CaseError(f"{where}: an object of {', '.join(sorted(SPOT_KEYS))}")
        extra = set(settings) - SPOT_KEYS
        if extra:
            raise CaseError(f"{where}: unknown {', '.join(sorted(extra))}")
        for key, highest in SPOT_RANGES.items():
            if key not in settings:
                raise CaseError(f"{where}: {key} required")
            if not 0 <= number(settings[key]) <= highest:
                raise CaseError(f"{where}: {key} is 0 to {highest}")
        if len(thresholds[camera]) == 5:
            raise CaseError(f"{where}: the plane 4 threshold is given twice, in thresholds "
                            f"and in spot")
        if "enable_trigger" in settings and not 0 <= int(settings["enable_trigger"]) < lines:
            raise CaseError(f"{where}: enable_trigger outside the case")


def with_enables(case):
    """The case with the enable of every spot_trigger as a register write while lines
    flow, ahead of the other checks of its trigger."""
    cameras = {}
    for camera, settings in enumerate(spot_settings(case)):
        if settings is not None and "enable_trigger" in settings:
            cameras.setdefault(int(settings["enable_trigger"]), []).append(camera)
    if not cameras:
        return case
    enables = [{"trigger": trigger, "check": "registers",
                "operations": [[2, camera, switching.ENABLE, 1] for camera in chosen]}
               for trigger, chosen in sorted(cameras.items())]
    return dict(case, bus_during=enables + list(case.get("bus_during", [])))


def spot_during(case):
    """Whether a register check of the case accesses a spot register while lines flow."""
    return any(int(block) == 2 and number(unit) in switching.UNITS
               for entry in case.get("bus_during", []) if entry["check"] == "registers"
               for block, _, unit, _ in entry["operations"])


# register setup

def setup_operations(case, job):
    address = eth.register_address
    operations = []
    for camera in range(CAMERAS):
        matrix = np.asarray(per_camera(case, "matrix", strip.SEPARATION)[camera]).reshape(-1)
        for entry, value in enumerate(matrix):
            operations.append((address(2, camera, entry), True, int(value) & 0xFFFF))
        for plane, value in enumerate(per_camera(case, "thresholds", [0x80] * 4)[camera]):
            operations.append((address(2, camera, 0x800 + plane), True, int(value)))
        spot = spot_settings(case)[camera]
        if spot is not None:
            operations += [
                (address(2, camera, 0x804), True, number(spot["threshold"])),
                (address(2, camera, switching.HUE_START), True, number(spot["hue_start"])),
                (address(2, camera, switching.HUE_END), True, number(spot["hue_end"])),
                (address(2, camera, switching.FLOOR), True, number(spot["chroma_floor"])),
            ]
        if camera in case.get("shading_cameras", []):
            dark, gain = strip.shading_tables(case["strip"].get("dark_level", 0),
                                              case["strip"].get("falloff", 0.0))
            operations.append((address(2, camera, 0x010), True, 0))
            for x in range(1024):
                packed = int(dark[x, 0]) | int(dark[x, 1]) << 8 | int(dark[x, 2]) << 16
                operations.append((address(2, camera, 0x011), True, packed))
                for channel in range(3):
                    operations.append((address(2, camera, 0x012 + channel), True,
                                       int(gain[x, channel])))
        minimum = int(per_camera(case, "min_pixels", 4)[camera])
        operations.append((address(3, camera, 0x000), True, minimum))

        settings = case.get("matcher", {})
        operations += [
            (address(4, camera, 0x001), True, len(job)),
            (address(4, camera, 0x002), True, int(case["strip"]["repeat_length"])),
            (address(4, camera, 0x003), True, int(settings.get("reference_plane", 3))),
            (address(4, camera, 0x004), True, int(settings.get("line_height", 6))),
            (address(4, camera, 0x005), True, int(settings.get("acq_min", len(job)))),
            (address(4, camera, 0x006), True, int(settings.get("track_min", 0))),
        ]
        for index, entry in enumerate(job):
            base = 0x100 + 4 * index
            operations += [
                (address(4, camera, base), True, entry["plane"] | entry["type"] << 8),
                (address(4, camera, base + 1), True,
                 (entry["dy"] & 0xFFFF) | (entry["dx"] & 0xFFFF) << 16),
                (address(4, camera, base + 2), True, entry["gy"] | entry["gx"] << 16),
                (address(4, camera, base + 3), True, entry["e"]),
            ]
        operations.append((address(4, camera, 0x000), True, 1))

    for camera in range(CAMERAS):
        operations += capture_operations(case, camera)

    for web in range(2):
        operations.append((address(5, 0, 0x10 * web), True, int(case.get("encoder_divider", 1))))
        operations.append((address(5, 0, 0x10 * web + 4), True, 1))

    return operations


def setup_network(case):
    """Writes of the result destination and enable."""
    address = eth.register_address
    network = case.get("network", {})
    result_mac = parse_mac(network.get("result_mac", network.get("host_mac", DEFAULT_HOST_MAC)))
    result_ip = parse_ip(network.get("result_ip", network.get("host_ip", DEFAULT_HOST_IP)))
    return [
        (address(0, 0, 0x008), True, result_mac >> 32),
        (address(0, 0, 0x009), True, result_mac & 0xFFFFFFFF),
        (address(0, 0, 0x00A), True, result_ip),
        (address(0, 0, 0x00B), True, int(network.get("result_port", 0x5245))),
        (address(0, 0, 0x00C), True, int(network.get("result_enable", 0xF))),
    ]


def capture_operations(case, camera):
    """Block 6 writes of a camera's capture settings, the enable last."""
    settings = per_camera(case, "capture", None)[camera]
    if settings is None:
        return []
    address = eth.register_address
    operations = [(address(6, camera, CAPTURE_UNITS[key]), True, int(settings[key]))
                  for key in ("x0", "width", "lines", "period") if key in settings]
    operations.append((address(6, camera, capture.ENABLE), True, int(settings.get("enable", 1))))
    return operations


def register_frames(case, job, device):
    network = case.get("network", {})
    host_mac = parse_mac(network.get("host_mac", DEFAULT_HOST_MAC))
    host_ip = parse_ip(network.get("host_ip", DEFAULT_HOST_IP))
    host_port = int(network.get("host_port", DEFAULT_HOST_PORT))
    device_mac = parse_mac(network.get("device_mac", DEFAULT_DEVICE_MAC))
    device_ip = parse_ip(network.get("device_ip", DEFAULT_DEVICE_IP))
    session = int(network.get("session", 1))
    checks = case.get("bus_checks", [])
    rx, tx = [], []

    def send(payload, to_mac, to_ip, corrupt=False):
        frame = eth.udp_frame(to_mac, host_mac, host_ip, to_ip, host_port, eth.REGISTER_PORT,
                              payload)
        if corrupt:
            frame = frame[:-1] + bytes([frame[-1] ^ 0x01])
        rx.append(frame.hex())
        tx.extend(answer.hex() for answer in device.answers(frame))
        device.registers.frame_index += 1

    # addresses first, sent to the reset MAC and IP
    address = eth.register_address
    send(eth.session_open(session), device.mac(), device.ip())
    first = [(address(0, 0, 0x000), False, 0),
             (address(0, 0, 0x004), True, device_mac >> 32),
             (address(0, 0, 0x005), True, device_mac & 0xFFFFFFFF),
             (address(0, 0, 0x006), True, device_ip)]
    if "power_up_status" in checks:
        # a few microseconds after power-up no camera has trained, so every one is lost
        values = device.registers.values
        values[address(0, 0, 0x002)] = 0x1F0
        first.append((address(0, 0, 0x002), False, 0))
        for camera in range(CAMERAS):
            values[address(1, camera, 0x001)] = 0x8
            first.append((address(1, camera, 0x001), False, 0))

    # The results are enabled in the first request, long before the held results of the
    # power-up loss fall due, so that these are always sent.
    first += setup_network(case)
    send(eth.request(session, 1, first), device.mac(), device.ip())
    if device.mac() != device_mac or device.ip() != device_ip:
        raise RuntimeError("device addresses were not taken")

    operations = setup_operations(case, job)
    sequence = 1
    for start in range(0, len(operations), eth.MAX_OPERATIONS):
        sequence += 1
        chunk = operations[start:start + eth.MAX_OPERATIONS]
        if "bad_fcs" in checks and start == 0:
            send(eth.request(session, sequence, chunk), device_mac, device_ip, corrupt=True)
        send(eth.request(session, sequence, chunk), device_mac, device_ip)
        if "repeat_last" in checks and start == 0:
            send(eth.request(session, sequence, chunk), device_mac, device_ip)

    # protocol checks that must change nothing
    readback = [(address(0, 0, 0x000), False, 0), (address(2, 0, 0x800), False, 0),
                (address(3, 0, 0x0FF), False, 0)]
    if "stale" in checks:
        send(eth.request(session, sequence - 1, [(address(2, 0, 0x800), True, 0xFF)]),
             device_mac, device_ip)
        other_session = (session + 7) & 0xFFFF
        send(eth.request(other_session, sequence + 1, [(address(2, 0, 0x800), True, 0xFF)]),
             device_mac, device_ip)
        send(eth.session_open((session - 1) & 0xFFFF), device_mac, device_ip)
    if "arp" in checks:
        frame = eth.arp_request(host_mac, host_ip, device_ip)
        rx.append(frame.hex())
        tx.append(device.receive(frame).hex())
        device.registers.frame_index += 1
    sequence += 1
    send(eth.request(session, sequence, readback), device_mac, device_ip)

    # the encoders of a case with capture start after the SDRAM initialization, whose end the
    # model could not place against the lines otherwise
    if "capture" in case:
        rx.append("sdram_ready")
    host = {"session": session, "sequence": sequence, "mac": host_mac, "ip": host_ip,
            "port": host_port}
    return rx, tx, host


def job_from_registers(registers, camera):
    values = registers.values
    address = eth.register_address
    count = values[address(4, camera, 0x001)]
    job = []
    for index in range(count):
        base = 0x100 + 4 * index
        word0, word1, word2, word3 = (values[address(4, camera, base + j)] for j in range(4))
        job.append({"plane": word0 & 7, "type": (word0 >> 8) & 1,
                    "dy": signed(word1 & 0xFFFF, 16), "dx": signed(word1 >> 16, 16),
                    "gy": word2 & 0xFFF, "gx": (word2 >> 16) & 0xFFF, "e": word3 & 0xFF})
    return job


def camera_chain(registers, camera):
    values = registers.values
    address = eth.register_address
    matrix = [[signed(values[address(2, camera, 3 * r + c)], 16) for c in range(3)]
              for r in range(3)]
    thresholds = [values[address(2, camera, 0x800 + p)] for p in range(5)]
    dark = np.stack([(registers.dark[camera] >> shift) & 0xFF for shift in (0, 8, 16)], axis=1)
    return CameraChain(dark, registers.gain[camera], matrix, thresholds,
                       values[address(3, camera, 0x000)])


def camera_matcher(registers, camera):
    values = registers.values
    address = eth.register_address
    if not values[address(4, camera, 0x000)] & 1:
        return None
    job = job_from_registers(registers, camera)
    count = len(job)
    return Matcher(job, values[address(4, camera, 0x002)] & 0xFFFF,
                   reference_plane=values[address(4, camera, 0x003)] & 7,
                   line_height=values[address(4, camera, 0x004)],
                   acq_min=min(values[address(4, camera, 0x005)], count),
                   track_min=values[address(4, camera, 0x006)] or None, camera=camera)


# link and line sequencer

class LineSequencer:
    def __init__(self):
        self.locked = False
        self.learn_last = None
        self.learn_count = 0
        self.last = 0
        self.offset = 0
        self.mismatches = 0

    def committed(self, number, trigger_count):
        """(y, gap, long_gap) of a line passed on, or None."""
        if not self.locked:
            if self.learn_last is not None and number == (self.learn_last + 1) & 0xFFFF:
                self.learn_count += 1
            else:
                self.learn_count = 1
            self.learn_last = number
            if self.learn_count < 3:
                return None
            self.offset = (trigger_count - 1 - number) & 0xFFFF
            self.locked = True
            self.last = number
            self.mismatches = 0
            return (number + self.offset) & 0xFFFF, False, False

        distance = (number - self.last - 1) & 0xFFFF
        if distance > 15:
            self.mismatches += 1
            if self.mismatches == 16:
                self.locked = False
                self.learn_last = None
                self.learn_count = 0
            return None
        self.last = number
        self.mismatches = 0
        return (number + self.offset) & 0xFFFF, distance == 1, distance >= 2


def camera_lines(case, camera, raw):
    """Link lines per trigger, as word lists or None for a trigger with no line."""
    start = per_camera(case.get("link", {}), "line_start", 0)[camera]
    if unconnected(case, camera):
        return [None] * raw.shape[0]
    faults = [fault for fault in case.get("faults", []) if fault["camera"] == camera]
    number = int(start)
    lines = []
    for trigger in range(raw.shape[0]):
        now = [fault for fault in faults if fault["trigger"] == trigger]
        kinds = {fault["kind"] for fault in now}
        if "skip_number" in kinds:
            number += 1
        if "drop_line" in kinds:
            lines.append(None)
        else:
            words = link.encode_line(camera, number, raw[trigger])
            if "bad_crc" in kinds:
                words[-1] ^= 0x00000001
            lines.append(words)
        number = (number + 1) & 0xFFFF

        # a replugged camera may restart its count
        for fault in now:
            if fault["kind"] == "unplug" and "line_start" in fault:
                number = int(fault["line_start"]) & 0xFFFF
    return lines


def unconnected(case, camera):
    return camera in [int(c) for c in case.get("link", {}).get("unconnected", [])]


def passed_lines(link_lines, loss, relocks):
    """("loss", trigger) where a camera is lost, and ("line", trigger, y, gap, long_gap, rgb)
    for every line that its link passes on."""
    sequencer = LineSequencer()
    aligned = False
    lost = False
    for trigger, words in enumerate(link_lines):
        if loss is not None and trigger == loss["last"] + 1:
            lost = True
            yield ("loss", trigger)
        if lost and relocks and trigger == loss["deskew"]:
            lost = False
            aligned = False
            sequencer = LineSequencer()
        if words is None or lost:
            continue

        # the receiver measures the lane word skew on the first line and drops it
        if not aligned:
            aligned = True
            continue

        decoded = link.decode_line(words)
        if not decoded["crc_ok"]:
            continue
        passed = sequencer.committed(decoded["line_number"], trigger + 1)
        if passed is not None:
            yield ("line", trigger, *passed, decoded["rgb"])


# register traffic while lines flow

def during_groups(case):
    """bus_during entries by trigger, in trigger order"""
    groups = {}
    for entry in case.get("bus_during", []):
        groups.setdefault(int(entry["trigger"]), []).append(entry)
    return sorted(groups.items())


def reset_times(case, line_rate):
    """Model time at which each camera domain reset of bus_during runs."""
    period = 1.0 / line_rate
    times = {}
    for trigger, entries in during_groups(case):
        for entry in entries:
            if entry["check"] == "domain_reset" and str(entry["domain"]) == "pix":
                if "pix" in times:
                    raise CaseError("one pix_clk reset per case")
                times["pix"] = (trigger + OPERATION_PHASE) * period
            elif entry["check"] == "domain_reset":
                camera = int(str(entry["domain"])[3:])
                if camera in times:
                    raise CaseError(f"camera {camera}: one domain reset per case")
                times[camera] = (trigger + OPERATION_PHASE) * period
    return times


def start_delays(case, camera):
    return [(int(trigger), int(words)) for trigger, words
            in per_camera(case.get("link", {}), "start_delay", [])[camera]]


def check_start_delay(case):
    """A delayed line must end before the next trigger, so that the lines and their
    numbers stay as without the delay."""
    period_words = relock.WORD_RATE / float(case["line_rate"])
    for camera in range(CAMERAS):
        try:
            delays = start_delays(case, camera)
        except (TypeError, ValueError) as error:
            raise CaseError(f"link: start_delay of camera {camera} is a list of "
                            "[trigger, words] pairs") from error
        for trigger, words in delays:
            if not 0 <= trigger < int(case["lines"]) or words < 0:
                raise CaseError(f"link: start_delay [{trigger}, {words}] of camera {camera}")
            if words + 771 + 2 > period_words:
                raise CaseError(f"link: start_delay of {words} words on camera {camera} does not "
                                f"end the line before the next trigger ({period_words:.0f} words)")


def camera_loss(case, camera, line_rate, sent, reset_time=None):
    """Last trigger whose line is passed on, the time at the loss, the
    return of the clock and the relock, or None without a loss. sent holds the triggers
    whose line the camera sends."""
    losses = [fault for fault in case.get("faults", [])
              if fault["camera"] == camera and fault["kind"] in ("unplug", "slip")]
    if len(losses) + (reset_time is not None) > 1:
        raise CaseError(f"camera {camera}: one unplug, slip or domain reset per camera")
    # the relock rule starts every line two words after its trigger
    if (losses or reset_time is not None) and start_delays(case, camera):
        raise CaseError(f"camera {camera}: start_delay with a loss is not modelled")
    if unconnected(case, camera):
        if reset_time is not None:
            raise CaseError(f"camera {camera}: a domain reset of an unconnected camera")
        # lost from power-up for good
        lines = int(case["lines"])
        return {"kind": "absent", "last": -1, "time": -float("inf"), "back": float("inf"),
                "deskew": lines, "first": lines + 3, "locked": float("inf"),
                "earliest": float("inf")}
    period = 1.0 / line_rate
    ppm = float(per_camera(case.get("link", {}), "ppm", 0)[camera])
    word_time = 1.0 / (relock.WORD_RATE * (1.0 + ppm * 1e-6))
    restart = relock.RESTART / relock.PIX_CLOCK + RESTART_MARGIN
    if reset_time is not None:
        # the line in flight when the reset runs is lost, and the clock runs on
        kind = "reset"
        last = int(reset_time * line_rate) - 1
        seen = reset_time
        back = reset_time
        start = reset_time + HOST_ERROR + restart
    elif losses:
        fault = losses[0]
        kind = fault["kind"]
        trigger = int(fault["trigger"])
        if kind == "unplug":
            # the cable is pulled at word 385 of the line and plugged in after duration_us
            last = trigger - 1
            pulled = trigger * period + LINE_START + relock.UNPLUG_WORD * word_time
            seen = pulled + LOSS_DETECT
            back = pulled + float(fault["duration_us"]) * 1e-6
            start = back + relock.IDLE_WATCHDOG * word_time + restart
        else:
            last = trigger
            seen = trigger * period + SLIP_DETECT
            back = seen
            start = seen + restart
    else:
        return None
    after = [k for k in sent if k * period + LINE_START > back
             or (kind != "unplug" and (k + 1) * period > start)]
    found = relock.deskew_line([k * period + LINE_START for k in after], start, word_time)
    deskew = after[found] if found is not None else int(case["lines"])
    # a replugged camera that kept its training locks with the third line after the return
    earliest = back + RELOCK_MIN_US * 1e-6
    if kind == "unplug" and len(after) >= 3:
        earliest = min(earliest, after[2] * period + LINE_START + LINE_TIME)
    return {"kind": kind, "last": last, "time": seen, "back": back,
            "deskew": deskew, "first": deskew + 3, "locked": (deskew + 3) * period + LINE_TIME,
            "earliest": earliest}


def camera_status(losses, camera, when):
    """(locked, lost, block 1 status) of a camera at a model time, or None when
    the model cannot tell."""
    loss = losses[camera]
    if loss is None or when < loss["time"] - STATUS_MARGIN:
        return True, False, 0x7
    if loss["time"] + STATUS_MARGIN <= when <= loss["earliest"]:
        return False, True, 0x8
    if when >= loss["locked"] + STATUS_MARGIN:
        return True, False, 0x7
    return None


def during_operations(case, entries, registers, losses, when, trigger):
    address = eth.register_address
    values = registers.values
    operations = []

    def status(camera):
        known = camera_status(losses, camera, when)
        if known is None:
            raise CaseError(f"bus_during at trigger {trigger}: the status of camera {camera} "
                            f"is not known to the model at that time")
        return known

    # a camera domain reset first, then the accesses right after it
    for entry in sorted(entries, key=lambda entry: entry["check"] != "domain_reset"):
        if entry["check"] == "domain_reset" and str(entry["domain"]) == "pix":
            operations.append((address(0, 0, 0x010), True, 1))
            continue
        if entry["check"] == "domain_reset":
            camera = int(str(entry["domain"])[3:])
            operations.append((address(0, 0, 0x010), True, 1 << (4 + camera)))
            continue
        camera = int(entry["camera"])
        threshold = values[address(2, camera, 0x800)]
        if entry["check"] == "camera_in_reset":
            if status(camera)[1] is not True:
                raise CaseError(f"bus_during at trigger {trigger}: camera {camera} is not "
                                f"lost at that time")
            global_status = 1 << 8
            for other in range(CAMERAS):
                locked, lost, _ = status(other)
                global_status |= int(locked) << other | int(lost) << (4 + other)
            values[address(0, 0, 0x002)] = global_status
            for other in range(CAMERAS):
                values[address(1, other, 0x001)] = status(other)[2]
            operations += [(address(0, 0, 0x002), False, 0), (address(1, camera, 0x001), False, 0)]
        operations += [
            (address(1, camera, 0x000), False, 0),
            (address(2, camera, 0x800), True, threshold),
            (address(2, camera, 0x800), False, 0),
            (address(3, camera, 0x000), False, 0),
            (address(4, camera, 0x002), False, 0),
        ]
        if entry["check"] == "camera_in_reset":
            operations += [(address(1, other, 0x001), False, 0)
                           for other in range(CAMERAS) if other != camera]
    return operations


def status_reads(entries, registers, losses, when, trigger):
    """Camera status for register checks that read block 0 0x002 or block 1 0x001."""
    address = eth.register_address
    reads = {(int(block), int(camera), int(unit, 0) if isinstance(unit, str) else int(unit))
             for entry in entries if entry["check"] == "registers"
             for block, camera, unit, value in entry["operations"] if value is None}
    wanted = [camera for camera in range(CAMERAS)
              if (0, 0, 0x002) in reads or (1, camera, 0x001) in reads]
    if not wanted:
        return
    global_status = 1 << 8
    for camera in range(CAMERAS):
        known = camera_status(losses, camera, when)
        if known is None:
            if camera in wanted:
                raise CaseError(f"bus_during at trigger {trigger}: the status of camera "
                                f"{camera} is not known to the model at that time")
            continue
        locked, lost, status = known
        global_status |= int(locked) << camera | int(lost) << (4 + camera)
        registers.values[address(1, camera, 0x001)] = status
    registers.values[address(0, 0, 0x002)] = global_status


def capture_status_operations(camera):
    address = eth.register_address
    units = [capture.ENABLE, capture.FIRST_PIXEL, capture.WIDTH, capture.LINES, capture.PERIOD,
             capture.SKIPPED, capture.DROPPED]
    units += [base + slot for base in (capture.SLOT_STATUS, capture.SLOT_FIRST_LINE,
                                       capture.SLOT_SIZE) for slot in range(capture.SLOTS)]
    return [(address(6, camera, unit), False, 0) for unit in units]


def page_words(address, seed):
    """64 page buffer words of a flash page, from the page address and a seed."""
    rng = np.random.default_rng([int(seed), int(address)])
    return [int(word) for word in rng.integers(0, 1 << 32, 64, dtype=np.uint64)]


def sys_operations(case, entries):
    """Operations of the checks that address the sys_clk blocks and the host alone."""
    address = eth.register_address
    operations = []
    for entry in entries:
        check = entry["check"]
        if check == "capture_status":
            operations += capture_status_operations(int(entry["camera"]))
        elif check == "capture_enable":
            operations += capture_operations(case, int(entry["camera"]))
        elif check == "release":
            operations.append((address(6, int(entry["camera"]), capture.RELEASE), True,
                               (int(entry["window"]) & 0xFFFF) | (int(entry["slot"]) & 7) << 16))
        elif check == "registers":
            for block, camera, unit, value in entry["operations"]:
                unit = int(unit, 0) if isinstance(unit, str) else int(unit)
                if value is None:
                    operations.append((address(int(block), int(camera), unit), False, 0))
                else:
                    value = int(value, 0) if isinstance(value, str) else int(value)
                    operations.append((address(int(block), int(camera), unit), True, value))
        elif check == "flash_page":
            page = int(entry["address"], 0) if isinstance(entry["address"], str) \
                else int(entry["address"])
            operations += [(address(7, 0, flash.PAGE_BUFFER + k), True, word)
                           for k, word in enumerate(page_words(page, entry["seed"]))]
            operations += [(address(7, 0, flash.KEY_REGISTER), True, flash.KEY),
                           (address(7, 0, flash.ADDRESS), True, page),
                           (address(7, 0, flash.COMMAND), True, flash.PROGRAM)]
    return operations


def frame_time(frame):
    return (8 + len(frame) + FRAME_GAP_BYTES) * BYTE_TIME


# from the start of a sys_clk reset to its release: 64 pix_clk cycles of stretch and three
# sys_clk cycles of synchronizer
SYS_RESET_LATENCY = 664e-9
# a frame that gets no answer holds the receive driver for this long
NO_ANSWER_WAIT = 100e-6
# the model times the first host frame after a sys_clk reset this long after its response
AFTER_RESET_WAIT = 2e-6
# the host asks for the next chunks this long after the last chunk of a request
CHUNK_REQUEST_GAP = 0.5e-6
# results leave up to this long after the model time of the line that closed them
RESULT_SPREAD = (-10e-6, 50e-6)


def during_frames(case, device, host, losses, line_rate, results):
    """Frames of bus_during with the wait ahead of each, the answers, and the result frames
    in the order of model time."""
    period = 1.0 / line_rate
    network = case.get("network", {})
    case_mac = parse_mac(network.get("device_mac", DEFAULT_DEVICE_MAC))
    case_ip = parse_ip(network.get("device_ip", DEFAULT_DEVICE_IP))
    registers = device.registers
    rx, tx, result_frames = [], [], []
    resume = None
    pending = sorted(results, key=lambda item: (item[0], item[1]))
    changes = []
    registers.lines_flow = True
    drift = [0.0, 0.0]

    def results_until(now):
        while pending and pending[0][0] < now:
            when, camera, payload = pending.pop(0)
            for change in changes:
                if change - RESULT_SPREAD[1] <= when <= change - RESULT_SPREAD[0]:
                    raise CaseError(f"a result of camera {camera} at {when * 1e6:.1f} us meets "
                                    f"the domain reset or result setup at {change * 1e6:.1f} us")
            if device.result_enabled(camera):
                result_frames.append((when, camera, device.result_frame(payload).hex()))

    def send(payload, start, trigger, after_reset=False, replies=None):
        """One datagram from the host, its wait and its answers; returns the operation time.
        replies: the answers that the receive driver waits for, when not all of them."""
        nonlocal resume
        frame = eth.udp_frame(device.mac(), host["mac"], host["ip"], device.ip(), host["port"],
                              eth.REGISTER_PORT, payload)
        now = start + (8 + len(frame)) * BYTE_TIME + BUS_LATENCY

        # the first wait counts from the end of the setup frames, like the encoder start
        wait = start + ENCODER_START + period if resume is None else start - resume
        if wait < 0:
            raise CaseError(f"bus_during at trigger {trigger}: the frame would have to leave "
                            f"{-wait * 1e6:.1f} us before the previous answer")
        results_until(now)
        if after_reset:
            # the preamble starts in the first sys_clk cycle after the reset
            rx.append(f"sys_release {(8 + len(frame)) * BYTE_TIME * 1e9:.3f} "
                      f"{SYS_RESET_LATENCY * 1e9:.3f}")
        else:
            rx.append(f"wait {wait * 1e6:.3f}")
        rx.append(frame.hex())
        registers.time_error = tuple(drift)
        try:
            answers = device.answers(frame, now)
        except (capture.CaptureError, flash.FlashError, mdio.MdioError, ValueError) as error:
            raise CaseError(f"bus_during at trigger {trigger}: {error}") from error
        registers.frame_index += 1
        message = eth.parse_bus(payload)
        drift[0] -= switching.EARLY
        if message is not None and message["type"] == eth.TYPE_REQUEST:
            drift[1] += switching.OPERATION_TIME * message["count"]
        else:
            drift[1] += switching.DATAGRAM_SLACK
        tx.extend(answer.hex() for answer in answers)

        # the receive driver waits for every chunk of a request before it goes on
        if replies is not None:
            rx.insert(len(rx) - 1, f"replies {replies}")
        elif len(answers) > 1:
            rx.insert(len(rx) - 1, f"replies {len(answers)}")
        resume = now + (sum(frame_time(answer) for answer in answers) if answers
                        else NO_ANSWER_WAIT)
        return now

    def next_sequence():
        host["sequence"] += 1
        return host["sequence"]

    for trigger, entries in during_groups(case):
        when = (trigger + OPERATION_PHASE) * period
        shared = [entry for entry in entries if entry["check"] not in OWN_DATAGRAM]
        operations = []
        if any(entry["check"] in BUS_DURING_CHECKS_CAMERA for entry in shared):
            operations += during_operations(case, [entry for entry in shared if entry["check"]
                                                   in BUS_DURING_CHECKS_CAMERA],
                                            registers, losses, when, trigger)
        status_reads(shared, registers, losses, when, trigger)
        operations += sys_operations(case, shared)
        start = when - BUS_LATENCY
        if operations:
            payload = eth.request(host["session"], next_sequence(), operations)
            start -= (8 + len(payload) + 46) * BYTE_TIME
            now = send(payload, start, trigger)
            if any(entry["check"] == "domain_reset" and str(entry["domain"]) == "pix"
                   for entry in shared):
                changes.append(now)
            start = max(resume, registers.capture.serving_until or 0) + 2e-6

        for entry in entries:
            if entry["check"] == "chunk_request" and "outstanding" not in entry:
                count = int(entry["count"])
                for repeat in range(int(entry.get("repeat", 1))):
                    payload = eth.chunk_request(int(entry["camera"]), int(entry["slot"]),
                                                    int(entry["window"]),
                                                    int(entry["first"]) + repeat * count, count)
                    start = max(start, registers.capture.serving_until or 0)
                    send(payload, start, trigger)
                    start = max(resume, registers.capture.serving_until) + CHUNK_REQUEST_GAP
            elif entry["check"] == "chunk_request":
                # a host that keeps several requests outstanding asks for the next one a
                # turnaround after the last chunk of the oldest has arrived
                count = int(entry["count"])
                turnaround = float(entry.get("turnaround_us", CHUNK_REQUEST_GAP * 1e6)) * 1e-6
                outstanding = int(entry["outstanding"])
                ends = []
                for repeat in range(int(entry.get("repeat", 1))):
                    payload = eth.chunk_request(int(entry["camera"]), int(entry["slot"]),
                                                int(entry["window"]),
                                                int(entry["first"]) + repeat * count, count)
                    if repeat >= outstanding:
                        oldest_end, oldest_frames = ends[repeat - outstanding]
                        rx.append(f"chunks {oldest_frames}")
                        rx.append(f"wait {turnaround * 1e6:.3f}")
                        start = max(start, oldest_end + turnaround)
                    if repeat:
                        resume = start
                    else:
                        start = max(start, registers.capture.serving_until or 0)
                    now = send(payload, start, trigger, replies=0)
                    capture_unit = registers.capture
                    ends.append((capture_unit.served[-1] if capture_unit.served else now,
                                 capture_unit.frames_sent))
                    start = now - BUS_LATENCY + 12 * BYTE_TIME
                rx.append(f"chunks {registers.capture.frames_sent}")
                resume = max(end for end, _ in ends)
                start = resume + CHUNK_REQUEST_GAP
            elif entry["check"] == "sys_reset":
                address = eth.register_address
                payload = eth.request(host["session"], next_sequence(),
                                      [(address(0, 0, 0x010), True, 0x8)])
                now = send(payload, start, trigger)
                changes.append(now)

                # a chunk request and a request of the lost session first, one of them in
                # the first cycle after the reset, then a new session
                start = resume + AFTER_RESET_WAIT
                chunk = eth.chunk_request(0, 0, 0, 0, 1)
                stale = eth.request(host["session"], next_sequence(),
                                    [(address(0, 0, 0x000), False, 0)])
                first, second = (chunk, stale) if entry.get("first") == "chunk" \
                    else (stale, chunk)
                send(first, start, trigger, after_reset=True)
                send(second, resume + 2e-6, trigger)
                host["session"] = (host["session"] + 1) & 0xFFFF
                host["sequence"] = 0
                send(eth.session_open(host["session"]), resume + 2e-6, trigger)
                network_setup = [(address(0, 0, 0x000), False, 0),
                                 (address(0, 0, 0x004), True, case_mac >> 32),
                                 (address(0, 0, 0x005), True, case_mac & 0xFFFFFFFF),
                                 (address(0, 0, 0x006), True, case_ip)]
                network_setup += [operation for operation in setup_network(case)]
                network_setup += capture_status_operations(0)
                now = send(eth.request(host["session"], next_sequence(), network_setup),
                           resume + 2e-6, trigger)
                changes.append(now)
                start = resume + 2e-6
    results_until(float("inf"))
    end = (int(case["lines"]) - 1) * period + float(case.get("drain_us", DRAIN_US)) * 1e-6
    if resume is not None and resume > end:
        raise CaseError(f"the host frames run {(resume - end) * 1e6:.1f} us past the end of the "
                        f"case, which lets the matcher timers run longer than the model")
    return rx, tx, result_frames


def run_case(case, outdir: Path):
    check_case(case)
    case = with_enables(case)
    outdir.mkdir(parents=True, exist_ok=True)
    lines = int(case["lines"])
    line_rate = float(case["line_rate"])
    period = 1.0 / line_rate
    drain = float(case.get("drain_us", DRAIN_US)) * 1e-6
    end_time = (lines - 1) / line_rate + drain
    config = dict(case["strip"], lines=lines)
    strips, truth = strip.generate(config, int(case.get("seed", 0)))
    job = strip.job_table(config["layout"], case.get("gate_y", 8), case.get("gate_x", 16))

    device = eth.Device()
    device.registers.flash.build_id = int(case.get("build_id", 0)) & 0xFFFFFFFF
    for plane in device.registers.spot:
        plane.setup_end = -(ENCODER_START + period)
    rx_frames, tx_frames, host = register_frames(case, job, device)
    registers = device.registers
    chains = [camera_chain(registers, camera) for camera in range(CAMERAS)]
    matchers = [camera_matcher(registers, camera) for camera in range(CAMERAS)]
    resets = reset_times(case, line_rate)
    link_lines = [camera_lines(case, camera, strips[camera]) for camera in range(CAMERAS)]
    losses = [camera_loss(case, camera, line_rate,
                          [k for k, words in enumerate(link_lines[camera]) if words is not None],
                          resets.get(camera))
              for camera in range(CAMERAS)]
    events = []
    skips = []
    for camera in range(CAMERAS):
        loss = losses[camera]
        relocks = loss is not None and loss["first"] < lines
        events.append(list(passed_lines(link_lines[camera], loss, relocks)))

        # the line before the loss and the lines up to the relock are not compared, because
        # the model places neither the loss nor the relock to the line
        skip = None
        if loss is not None and (relocks or loss["kind"] == "reset"):
            skip = (loss["last"] + (loss["kind"] == "slip"), loss["first"] - 1 if relocks else lines - 1)
        skips.append(skip)

        guards = []
        if loss is not None:
            guards.append((loss["last"] * period, loss["first"] * period
                           + switching.CLASSIFY_DELAY + switching.LINE_SPAN
                           if relocks else float("inf")))
        passed = [event[1] for event in events[camera] if event[0] == "line"
                  and (skip is None or not skip[0] <= event[1] <= skip[1])]
        registers.spot[camera].set_lines(period, lines, passed, guards)

    # The spot registers written while lines flow decide which lines have the plane in
    # effect before the chain runs, so the host frames are sent once ahead on a copy.
    spot_planes = registers.spot
    if spot_during(case):
        trial_device, trial_host = copy.deepcopy((device, host))
        during_frames(case, trial_device, trial_host, losses, line_rate, [])
        spot_planes = trial_device.registers.spot

    results = []
    matcher_times = {camera: [] for camera in range(CAMERAS)}
    setup_faults = []
    capturing = "capture" in case
    windows = []

    for camera in range(CAMERAS):
        loss = losses[camera]
        relocks = loss is not None and loss["first"] < lines
        chain = chains[camera]
        matcher = matchers[camera]
        pix, ink, rec, obj, res = [], [], [], [], []

        def emit(payloads, when):
            for payload in payloads:
                res.append(payload.hex())
                matcher_times[camera].append(when)
                results.append((when, camera, payload))

        def hold(matcher, loss, until):
            # the first held result goes out even if the camera is back by then
            held = matcher.last_result if matcher is not None else None
            held = bytearray(held if held is not None else empty_result(camera))
            held[5] |= STATUS_LOST
            repeat = registers.values[eth.register_address(4, camera, 0x002)] & 0xFFFF
            if loss["kind"] == "absent":
                # the power-up held result is sent below, and the trigger count starts at zero
                count = repeat
            else:
                when = loss["time"] + HOLD_DELAY
                results.append((when, camera, bytes(held)))
                count = int(when * line_rate) + 1 + repeat
            while repeat and count <= until:
                results.append(((count - 1) / line_rate, camera, bytes(held)))
                count += repeat

        def unordered(chain, matcher, trigger, y, rgb, gap, long_gap, window):
            trial_chain, trial_matcher = copy.deepcopy((chain, matcher))
            _, _, objects = trial_chain.line(y, rgb, gap, long_gap, window)
            if any(trial_matcher.feed(record, trigger / line_rate) for record in objects):
                raise CaseError(f"camera {camera}: a repeat closes on the line of trigger "
                                f"{trigger}, which the camera may or may not pass before its "
                                f"loss, so the held result is not known")

        # every camera is lost from power-up until it locks, which it does on the fourth
        # line, long before the trigger count reaches R
        if matcher is not None and registers.values[eth.register_address(4, camera, 0x002)] \
                & 0xFFFF < 4 and not (loss is not None and loss["kind"] == "absent"):
            raise CaseError(f"camera {camera}: a repeat of fewer than 4 lines may resend the "
                            f"power-up held result")
        powered = bytearray(empty_result(camera))
        powered[5] |= STATUS_LOST
        results.append((-(ENCODER_START + period), camera, bytes(powered)))

        skip = skips[camera]
        if skip is not None:
            windows.append(f"skip {camera} {skip[0]} {skip[1]}")
            if capturing and per_camera(case, "capture", None)[camera] is not None:
                raise CaseError(f"camera {camera}: capture of a camera that is lost is not "
                                f"modeled, because the lines around the loss are not known")

        for event in events[camera]:
            if event[0] == "loss":
                chain.labeler.abort()
                if matcher is not None and relocks \
                        and copy.deepcopy(matcher).expire(loss["locked"]):
                    raise CaseError(f"camera {camera}: a repeat closes by its timers while "
                                    f"the camera is lost, which the model does not order "
                                    f"against the held result")
                hold(matcher, loss, loss["first"] if relocks else lines)
                continue

            _, trigger, y, gap, long_gap, rgb = event
            window = spot_planes[camera].line_window(trigger)
            if skip is not None and skip[0] <= trigger <= skip[1]:
                if trigger == skip[0] and matcher is not None:
                    unordered(chain, matcher, trigger, y, rgb, gap, long_gap, window)
                continue
            planes, records, objects = chain.line(y, rgb, gap, long_gap, window)
            pix.append(f"{y:04x} {int(gap)} {int(long_gap)} {rgb.tobytes().hex()}")
            if capturing:
                registers.capture.add_line(camera, trigger * period, y, rgb)
            ink.append(f"{y:04x} {planes.tobytes().hex()}")
            rec += [f"{record:018x}" for record in records]
            for record in objects:
                obj.append(f"{record:040x}")
                if matcher is not None:
                    emit(matcher.feed(record, trigger / line_rate), trigger / line_rate)

        # after the last line, only the timers can close a repeat
        if loss is None or relocks:
            if matcher is not None:
                emit(matcher.expire(end_time), end_time)
        else:
            if matcher is not None and copy.deepcopy(matcher).expire(end_time + 1.0):
                raise CaseError(f"camera {camera}: a repeat closes by its timers after the "
                                f"loss, which the model does not order against the held result")

        if loss is not None and loss["kind"] == "absent":
            setup_faults.append(f"unconnected {camera}")
        elif loss is not None and loss["kind"] == "reset":
            setup_faults.append(f"fault reset cam{camera} {loss['time'] * 1e6:.1f}")
        elif loss is not None:
            kind = next(f for f in case["faults"] if f["camera"] == camera
                        and f["kind"] in ("unplug", "slip"))
            if kind["kind"] == "unplug":
                setup_faults.append(f"fault unplug {camera} {kind['trigger']} "
                                    f"{float(kind['duration_us']):g}")
            else:
                setup_faults.append(f"fault slip {camera} {kind['trigger']} {int(kind['ui'])}")

        with open(outdir / f"cam{camera}_lines.hex", "w") as out:
            for words in link_lines[camera]:
                out.write("skip\n" if words is None else " ".join(f"{w:08x}" for w in words) + "\n")
        for name, rows in (("pix", pix), ("ink", ink), ("rec", rec), ("obj", obj), ("res", res)):
            with open(outdir / f"expect_{name}_cam{camera}.txt", "w") as out:
                out.writelines(row + "\n" for row in rows)

    during_rx, during_tx, result_frames = during_frames(case, device, host, losses, line_rate,
                                                        results)
    rx_frames += during_rx
    tx_frames += during_tx
    try:
        registers.capture.advance(end_time)
        registers.capture.check_guard()
    except capture.CaptureError as error:
        raise CaseError(str(error)) from error
    result_frames.sort(key=lambda item: (item[0], item[1]))
    with open(outdir / "rx_frames.hex", "w") as out:
        out.writelines(frame + "\n" for frame in rx_frames)
    with open(outdir / "expect_tx.txt", "w") as out:
        out.writelines(frame + "\n" for frame in tx_frames + [item[2] for item in result_frames])
    windows += [f"unchecked {session} {sequence} {index}"
                for session, sequence, index in registers.unchecked]
    if windows:
        with open(outdir / "expect_skip.txt", "w") as out:
            out.writelines(line + "\n" for line in windows)
    try:
        reports = registers.mdio.report_lines(end_time)
    except mdio.MdioError as error:
        raise CaseError(str(error)) from error
    if registers.flash.reconfigure_at is not None:
        delay = flash.PROGRAMN_DELAY * 1e6
        reports += [f"programn 0 after_write_us {delay:g} {delay + 10:g}", "programn 0 held 1 1"]
    outputs = {"expect_mdio.txt": registers.mdio.frames, "expect_reports.txt": reports,
               "expect_flash_pages.txt": flash.page_lines(registers.flash.memory)}
    for name, rows in outputs.items():
        with open(outdir / name, "w") as out:
            out.writelines(line + "\n" for line in rows)

    link_settings = case.get("link", {})
    with open(outdir / "setup.txt", "w") as out:
        out.write(f"cameras {CAMERAS}\n")
        out.write(f"lines {lines}\n")
        for web in range(2):
            out.write(f"encoder_hz {web} {line_rate * int(case.get('encoder_divider', 1)):g}\n")
        for camera in range(CAMERAS):
            out.write(f"ppm {camera} {per_camera(link_settings, 'ppm', 0)[camera]:g}\n")
        for camera in range(CAMERAS):
            skews = per_camera(link_settings, "skew_ps", [0] * 8)[camera]
            for lane, skew in enumerate(skews):
                out.write(f"skew_ps {camera} {lane} {skew:g}\n")
        for camera in range(CAMERAS):
            for trigger, words in start_delays(case, camera):
                out.write(f"start_delay {camera} {trigger} {words}\n")
        out.write(f"drain_us {drain * 1e6:g}\n")
        if case.get("runs_may_drop"):
            out.write("runs_may_drop 1\n")
        if registers.flash.used:
            out.write(f"flash_erase_us {flash.ERASE_BUSY * 1e6:g}\n")
            out.write(f"flash_program_us {flash.PROGRAM_BUSY * 1e6:g}\n")
        out.writelines(line + "\n" for line in setup_faults)
        if "pix" in resets:
            out.write(f"fault reset pix {resets['pix'] * 1e6:.1f}\n")

    # nothing after a pix_clk reset is predicted: the lines from the one before the reset,
    # the register responses from the reset's own, and the results that leave after it
    if "pix" in resets:
        when = resets["pix"]
        with open(outdir / "expect_cut.txt", "w") as out:
            out.write(f"line {int(when * line_rate) - 1}\n")
            for camera in range(CAMERAS):
                count = sum(1 for time, source, _ in results if source == camera and time < when)
                out.write(f"results {camera} {count}\n")

            # The held results are sent but never leave the matcher, so the matcher's own
            # results are counted apart for the expect_res files.
            for camera in range(CAMERAS):
                count = sum(1 for time in matcher_times[camera] if time < when)
                out.write(f"matcher {camera} {count}\n")

    with open(outdir / "model_truth.json", "w") as out:
        json.dump(truth, out, indent=1)
    return truth


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.run")
    parser.add_argument("case", type=Path)
    parser.add_argument("outdir", type=Path)
    parser.add_argument("--build-id", type=lambda text: int(text, 16),
                        help="build identifier of the image, in hex; 0 unless given")
    args = parser.parse_args(argv)
    with open(args.case) as source:
        case = json.load(source)
    if args.build_id is not None:
        case["build_id"] = args.build_id
    try:
        run_case(case, args.outdir)
    except CaseError as error:
        print(f"{args.case}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
