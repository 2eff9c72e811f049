import struct

import numpy as np

from . import capture, flash, mdio, switching
from .crc import crc32

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_ARP = 0x0806
BROADCAST = b"\xff" * 6
REGISTER_PORT = 0x5244
RESULT_PORT = 0x5245
MAGIC = 0x524D

TYPE_SESSION_OPEN = 0x01
TYPE_REQUEST = 0x02
TYPE_CHUNK_REQUEST = 0x03
TYPE_SESSION_ACK = 0x81
TYPE_RESPONSE = 0x82
TYPE_CHUNK = 0x83

STATUS_DONE = 0
STATUS_STALE = 1
STATUS_MALFORMED = 2

WRITE = 1 << 31
FAILED = 1 << 30
MAX_OPERATIONS = 128


def mac_bytes(value) -> bytes:
    return value.to_bytes(6, "big") if isinstance(value, int) else bytes(value)


def ip_bytes(value) -> bytes:
    return value.to_bytes(4, "big") if isinstance(value, int) else bytes(value)


# frames

def fcs(frame: bytes) -> bytes:
    return crc32(frame).to_bytes(4, "little")


def with_fcs(frame: bytes) -> bytes:
    frame = bytes(frame)
    if len(frame) < 60:
        frame += bytes(60 - len(frame))
    return frame + fcs(frame)


def fcs_ok(frame: bytes) -> bool:
    return len(frame) >= 64 and fcs(frame[:-4]) == frame[-4:]


def ip_checksum(header: bytes) -> int:
    total = sum(struct.unpack(f">{len(header) // 2}H", header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def udp_frame(dst_mac, src_mac, src_ip, dst_ip, src_port, dst_port, payload: bytes) -> bytes:
    udp = struct.pack(">HHHH", src_port, dst_port, 8 + len(payload), 0) + payload
    header = struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + len(udp), 0, 0x4000, 64, 17, 0,
                         ip_bytes(src_ip), ip_bytes(dst_ip))
    header = header[:10] + struct.pack(">H", ip_checksum(header)) + header[12:]
    return with_fcs(mac_bytes(dst_mac) + mac_bytes(src_mac)
                    + struct.pack(">H", ETHERTYPE_IPV4) + header + udp)


def parse_udp(frame: bytes):
    """(dst_mac, src_mac, src_ip, dst_ip, src_port, dst_port, payload) or None."""
    body = frame[:-4]
    if len(body) < 42 or struct.unpack(">H", body[12:14])[0] != ETHERTYPE_IPV4:
        return None
    if body[14] != 0x45 or body[23] != 17 or ip_checksum(body[14:34]) != 0:
        return None
    total = struct.unpack(">H", body[16:18])[0]
    src_port, dst_port, length = struct.unpack(">HHH", body[34:40])
    if total < 28 or length != total - 20 or 14 + total > len(body):
        return None
    return (body[0:6], body[6:12], body[26:30], body[30:34], src_port, dst_port,
            body[42:14 + total])


def arp_request(sender_mac, sender_ip, target_ip) -> bytes:
    arp = struct.pack(">HHBBH6s4s6s4s", 1, ETHERTYPE_IPV4, 6, 4, 1, mac_bytes(sender_mac),
                      ip_bytes(sender_ip), bytes(6), ip_bytes(target_ip))
    return with_fcs(BROADCAST + mac_bytes(sender_mac) + struct.pack(">H", ETHERTYPE_ARP) + arp)


def arp_reply(device_mac, device_ip, requester_mac, requester_ip) -> bytes:
    arp = struct.pack(">HHBBH6s4s6s4s", 1, ETHERTYPE_IPV4, 6, 4, 2, mac_bytes(device_mac),
                      ip_bytes(device_ip), mac_bytes(requester_mac), ip_bytes(requester_ip))
    return with_fcs(mac_bytes(requester_mac) + mac_bytes(device_mac)
                    + struct.pack(">H", ETHERTYPE_ARP) + arp)


# register bus datagrams

def bus_header(kind, session, status, count, sequence) -> bytes:
    return struct.pack(">HBBHBBI", MAGIC, 1, kind, session & 0xFFFF, status, count,
                       sequence & 0xFFFFFFFF)


def session_open(session) -> bytes:
    return bus_header(TYPE_SESSION_OPEN, session, 0, 0, 0)


def register_address(block, camera, unit_address) -> int:
    return ((block & 0xF) << 20) | ((camera & 0xF) << 16) | (unit_address & 0xFFF)


def request(session, sequence, operations) -> bytes:
    """operations: (word address, write, data) tuples."""
    if len(operations) > MAX_OPERATIONS:
        raise ValueError("at most 128 operations in a request")
    body = b"".join(struct.pack(">II", (address & 0xFFFFFF) | (WRITE if write else 0),
                                data & 0xFFFFFFFF)
                    for address, write, data in operations)
    return bus_header(TYPE_REQUEST, session, 0, len(operations), sequence) + body


def parse_bus(payload: bytes):
    if len(payload) < 12:
        return None
    magic, version, kind, session, status, count, sequence = struct.unpack(">HBBHBBI",
                                                                           payload[:12])
    operations = [struct.unpack(">II", payload[12 + 8 * k:20 + 8 * k])
                  for k in range((len(payload) - 12) // 8)]
    return {"magic": magic, "version": version, "type": kind, "session": session,
            "status": status, "count": count, "sequence": sequence, "operations": operations,
            "length": len(payload)}


# capture readout datagrams

def chunk_request(camera, slot, window, first, count) -> bytes:
    return struct.pack(">HBBBBHHH", MAGIC, 1, TYPE_CHUNK_REQUEST, camera, slot, window & 0xFFFF,
                       first & 0xFFFF, count & 0xFFFF)


def parse_chunk_request(payload: bytes):
    """(camera, slot, window, first, count) of a valid chunk request, else None."""
    if len(payload) != 12:
        return None
    magic, version, kind, camera, slot, window, first, count = struct.unpack(">HBBBBHHH",
                                                                             payload)
    if magic != MAGIC or version != 1 or kind != TYPE_CHUNK_REQUEST:
        return None
    if camera >= 4 or slot >= 8 or not 1 <= count <= 16:
        return None
    return camera, slot, window, first, count


def chunk(camera, slot, window, number, status, flags, data=b"") -> bytes:
    return struct.pack(">HBBBBHHBB", MAGIC, 1, TYPE_CHUNK, camera, slot, window & 0xFFFF,
                       number & 0xFFFF, status, flags) + bytes(data)


def parse_chunk(payload: bytes):
    if len(payload) < 12:
        return None
    magic, version, kind, camera, slot, window, number, status, flags = struct.unpack(
        ">HBBBBHHBB", payload[:12])
    if magic != MAGIC or version != 1 or kind != TYPE_CHUNK:
        return None
    return {"camera": camera, "slot": slot, "window": window, "number": number,
            "status": status, "flags": flags, "data": payload[12:]}


def _serial_newer(candidate, current) -> bool:
    return 1 <= ((candidate - current) & 0xFFFF) <= 0x7FFF


class RegisterFile:
    """Register values as seen by the bus, after the register map."""

    def __init__(self):
        self.values = {}
        self.read_only = set()
        self.write_only = set()

        def define(address, reset=0, access="RW"):
            self.values[address] = reset
            if access == "RO":
                self.read_only.add(address)
            elif access == "W":
                self.write_only.add(address)

        # block 0
        define(register_address(0, 0, 0x000), 0x524D4301, "RO")
        define(register_address(0, 0, 0x002), 0, "RO")
        for address, reset in ((0x004, 0), (0x005, 0), (0x006, 0xC0A8010A), (0x008, 0),
                               (0x009, 0), (0x00A, 0), (0x00B, 0x5245), (0x00C, 0)):
            define(register_address(0, 0, address), reset)
        define(register_address(0, 0, 0x010), 0, "W")
        for address in (0x011, 0x012, 0x013):
            define(register_address(0, 0, address), 0, "RO")

        for camera in range(4):
            define(register_address(1, camera, 0x000), 1)
            for address in list(range(0x001, 0x009)) + list(range(0x010, 0x018)):
                define(register_address(1, camera, address), 0, "RO")
            for entry in range(9):
                define(register_address(2, camera, entry), 4096 if entry in (0, 4, 8) else 0)
            define(register_address(2, camera, 0x010), 0)
            for plane in range(5):
                define(register_address(2, camera, 0x800 + plane), 0x80)
            define(register_address(2, camera, 0x810), 0, "RO")
            define(register_address(2, camera, 0x811), 0, "RO")
            define(register_address(3, camera, 0x000), 4)
            for address in range(0x001, 0x007):
                define(register_address(3, camera, address), 0, "RO")
            for address, reset in ((0x000, 0), (0x001, 1), (0x002, 0x1000), (0x003, 3),
                                   (0x004, 6), (0x005, 0x20), (0x006, 0)):
                define(register_address(4, camera, address), reset)
            for address in (0x007, 0x008, 0x009):
                define(register_address(4, camera, address), 0, "RO")
            for address in range(0x100, 0x180):
                define(register_address(4, camera, address), 0)
        for web in range(2):
            base = 0x10 * web
            define(register_address(5, 0, base), 1)
            for address in (1, 2, 3):
                define(register_address(5, 0, base + address), 0, "RO")
            define(register_address(5, 0, base + 4), 1)

        self.spot = [switching.SpotPlane() for camera in range(4)]
        self.dark = np.zeros((4, 1024), dtype=np.int64)
        self.gain = np.full((4, 1024, 3), 4096, dtype=np.int64)

        # sys_clk units that the model follows in time
        self.capture = capture.Capture()
        self.flash = flash.Flash()
        self.mdio = mdio.Mdio()
        self.now = -1e-3
        self.frame_index = 0

        # while lines flow: the timing error carried from earlier datagrams, and the
        # place of the operation in its request
        self.lines_flow = False
        self.time_error = (0.0, 0.0)
        self.operation_index = 0
        self.unchecked = []

        # only Device.answers carries out a sys_clk reset write
        self.follow_sys_reset = False
        self.sys_reset = False
        self.reset_values = {address: value for address, value in self.values.items()
                             if address >> 20 == 0}

    def reset_sys(self):
        """Registers of the sys_clk blocks back at reset, capture, flash and MDIO restarted."""
        self.values.update(self.reset_values)
        self.capture.reset(self.now)
        self.flash.reset()
        self.mdio.restart(self.now)
        self.sys_reset = False

    def access(self, address, write, data):
        """(ok, value) of one access."""
        block = (address >> 20) & 0xF
        camera = (address >> 16) & 0xF
        unit = address & 0xFFF
        if block == 2 and camera < 4 and 0x011 <= unit <= 0x014:
            return self._shading(camera, unit, write, data)
        if block == 2 and camera < 4 and unit in switching.UNITS:
            interval = switching.operation_window(self.now, self.time_error,
                                                  self.operation_index) \
                if self.lines_flow else None
            return self.spot[camera].access(unit, write, data, interval)
        if self.lines_flow and write and block == 2 and camera < 4 \
                and (unit < 9 or 0x800 <= unit <= 0x804) \
                and data & self._mask(block, unit) != self.values[address]:
            raise ValueError(f"block 2 unit {unit:#05x} of camera {camera} changed while lines "
                             f"flow, which the model does not follow")
        if block == 6 and camera < 4:
            self.capture.operation(camera, self.now, f"block 6 access {unit:#05x}")
            return self.capture.access(camera, unit, write, data)
        if block == 7 and camera == 0:
            answer = self.flash.access(unit, write, data, self.now)
            self.flash.used = True
            return answer
        if block == 0 and camera == 0 and unit in (mdio.OPERATION, mdio.READ_DATA,
                                                   mdio.PHY_RESET):
            return self.mdio.access(unit, write, data, self.now)
        if block == 0 and camera == 0 and unit == 0x010 and write and data & 0x8:
            self.sys_reset = True
        if address not in self.values:
            return False, data if write else 0
        if write:
            if address not in self.read_only:
                self.values[address] = data & self._mask(block, unit)
            return True, data
        if address in self.write_only:
            return True, 0
        return True, self.values[address]

    def _mask(self, block, unit):
        if block == 2 and unit < 9:
            return 0xFFFF
        if block == 2 and unit >= 0x800:
            return 0xFF
        return 0xFFFFFFFF

    def _shading(self, camera, unit, write, data):
        pointer_address = register_address(2, camera, 0x010)
        x = self.values[pointer_address] & 0x3FF
        if unit == 0x011:
            if write:
                self.dark[camera, x] = data & 0xFFFFFF
            value = int(self.dark[camera, x])
        else:
            channel = unit - 0x012
            if write:
                self.gain[camera, x, channel] = data & 0xFFFF
            value = int(self.gain[camera, x, channel])
            if unit == 0x014:
                self.values[pointer_address] = (x + 1) & 0x3FF
        return True, data if write else value


# reads whose value depends on timing: the deepest write FIFO level of each camera
UNCHECKED = {register_address(6, camera, 0x007) for camera in range(4)}


class RegisterBus:
    """Reference responder for the session and sequence rules."""

    def __init__(self, registers=None):
        self.registers = registers if registers is not None else RegisterFile()
        self.session = None
        self.last = 0
        self.stored = None

    def handle(self, payload: bytes) -> bytes | None:
        message = parse_bus(payload)
        if message is None or message["magic"] != MAGIC or message["version"] != 1:
            return None
        kind = message["type"]
        session = message["session"]
        if kind == TYPE_SESSION_OPEN:
            if self.session is None or _serial_newer(session, self.session):
                self.session, self.last, self.stored = session, 0, None
            elif session != self.session:
                return bus_header(TYPE_SESSION_ACK, session, STATUS_STALE, 0, 0)
            return bus_header(TYPE_SESSION_ACK, session, STATUS_DONE, 0, 0)
        if kind != TYPE_REQUEST:
            return None

        count = message["count"]
        sequence = message["sequence"]
        if count > MAX_OPERATIONS or message["length"] != 12 + 8 * count:
            return bus_header(TYPE_RESPONSE, session, STATUS_MALFORMED, 0, sequence)
        if self.session is None or session != self.session:
            return bus_header(TYPE_RESPONSE, session, STATUS_STALE, 0, sequence)
        if sequence == self.last and self.stored is not None:
            return self.stored
        if sequence != (self.last + 1) & 0xFFFFFFFF:
            return bus_header(TYPE_RESPONSE, session, STATUS_STALE, 0, sequence)

        body = b""
        for index, (address_word, data) in enumerate(message["operations"]):
            self.registers.operation_index = index
            if self.registers.sys_reset and self.registers.follow_sys_reset:
                raise ValueError("an operation follows the sys_clk reset write in its request")
            write = bool(address_word & WRITE)
            ok, value = self.registers.access(address_word & 0xFFFFFF, write, data)
            if not write and address_word & 0xFFFFFF in UNCHECKED:
                self.registers.unchecked.append((session, sequence, len(body) // 8))
            body += struct.pack(">II", address_word | (0 if ok else FAILED), value & 0xFFFFFFFF)
        self.last = sequence
        self.stored = bus_header(TYPE_RESPONSE, session, STATUS_DONE, count, sequence) + body
        return self.stored


class Device:
    """What the MAC answers, frame by frame."""

    def __init__(self, bus=None):
        self.bus = bus if bus is not None else RegisterBus()

    def answers(self, frame: bytes, now=None) -> list[bytes]:
        """Every frame that the device sends for one received frame, in order."""
        registers = self.registers
        registers.follow_sys_reset = True
        registers.sys_reset = False
        if now is not None:
            registers.now = now
            registers.capture.advance(now)
        parsed = parse_udp(frame) if fcs_ok(frame) and frame[0:6] in (
            mac_bytes(self.mac()), BROADCAST) else None
        if parsed is not None and parsed[3] == ip_bytes(self.ip()) \
                and parsed[5] == REGISTER_PORT:
            request = parse_chunk_request(parsed[6])
            if request is not None:
                _, src_mac, src_ip, _, src_port, _, _ = parsed
                return [udp_frame(src_mac, self.mac(), self.ip(), src_ip, REGISTER_PORT,
                                  src_port, payload)
                        for payload in registers.capture.chunk_request(request, registers.now)]
        answer = self.receive(frame)
        if registers.sys_reset:
            registers.reset_sys()
            self.bus.session, self.bus.last, self.bus.stored = None, 0, None
        return [] if answer is None else [answer]

    @property
    def registers(self):
        return self.bus.registers

    def mac(self):
        values = self.registers.values
        return ((values[register_address(0, 0, 0x004)] & 0xFFFF) << 32) \
            | values[register_address(0, 0, 0x005)]

    def ip(self):
        return self.registers.values[register_address(0, 0, 0x006)]

    def receive(self, frame: bytes) -> bytes | None:
        if not fcs_ok(frame):
            return None
        destination = frame[0:6]
        if destination not in (mac_bytes(self.mac()), BROADCAST):
            return None
        ethertype = struct.unpack(">H", frame[12:14])[0]
        if ethertype == ETHERTYPE_ARP:
            arp = frame[14:42]
            if len(arp) < 28:
                return None
            htype, ptype, hlen, plen, operation = struct.unpack(">HHBBH", arp[:8])
            if (htype, ptype, hlen, plen, operation) != (1, ETHERTYPE_IPV4, 6, 4, 1):
                return None
            if arp[24:28] != ip_bytes(self.ip()):
                return None
            return arp_reply(self.mac(), self.ip(), arp[8:14], arp[14:18])
        parsed = parse_udp(frame)
        if parsed is None:
            return None
        _, src_mac, src_ip, dst_ip, src_port, dst_port, payload = parsed
        if dst_ip != ip_bytes(self.ip()) or dst_port != REGISTER_PORT:
            return None
        response = self.bus.handle(payload)
        if response is None:
            return None

        # the response leaves with the addresses in force after the request ran
        return udp_frame(src_mac, self.mac(), self.ip(), src_ip, REGISTER_PORT, src_port,
                         response)

    def result_frame(self, payload: bytes) -> bytes:
        values = self.registers.values
        destination_mac = ((values[register_address(0, 0, 0x008)] & 0xFFFF) << 32) \
            | values[register_address(0, 0, 0x009)]
        return udp_frame(destination_mac, self.mac(), self.ip(),
                         values[register_address(0, 0, 0x00A)], RESULT_PORT,
                         values[register_address(0, 0, 0x00B)] & 0xFFFF, payload)

    def result_enabled(self, camera) -> bool:
        return bool(self.registers.values[register_address(0, 0, 0x00C)] >> camera & 1)
