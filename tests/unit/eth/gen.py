#!/usr/bin/env python3
"""Frames and responses come from model.eth. What the model does not know is
added here: domain resets, the bench's register units, the frame counters and
the loss resend."""
import struct
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import eth  # noqa: E402
from model.matcher import empty_result, pack_result, STATUS_LOST  # noqa: E402

OP_END, OP_FRAME, OP_WAIT, OP_MARK, OP_PIX_RST, OP_RESULT, OP_LOST, OP_TRIG, \
    OP_LENGTH, OP_RELEASE_AT_REQ, OP_PULSE_AT_REQ, OP_OBJ_RST, OP_CUT_FRAME, \
    OP_SYS_RESET_AT_REQ, OP_RX_ER = range(15)

HOST_MAC = 0x0200_0000_0001
HOST_IP = 0xC0A8_0101
HOST_PORT = 0x6000
DEVICE_MAC = 0x0200_5244_0001
DEVICE_IP = 0xC0A8_0150
RESULT_MAC = 0x0200_0000_00F0
RESULT_IP = 0xC0A8_01F0
RESULT_PORT = 0x7000
SESSION = 0x0105
SILENT_UNIT = (1, 3)
BENCH_UNITS = ((1, 0), (1, 3), (3, 0))
PIX_BLOCKS = (1, 2, 5)
OBJ_BLOCKS = (3, 4)
SYS_BLOCKS = (6, 7)
CHUNK_REQUEST = 0x03
CHUNK = 0x83
MARK_WAIT_NS = 20_000
# the first held datagram waits 8,192 sys_clk cycles after the loss is seen
HOLD_WAIT_NS = 70_000

address = eth.register_address


class Bench:
    def __init__(self):
        self.device = eth.Device()
        self.steps = []
        self.frames = bytearray()
        self.words = []
        self.expect = []
        self.pix_in_reset = False
        self.obj_in_reset = False
        self.received = 0
        self.bad = 0
        self.sent = 0
        self.held = {}
        self.lost = [False] * 4
        self.length = [0] * 4
        self.base = [0] * 4
        self.trig = [0, 0]
        self.marks = 0
        self.block6 = 0x600
        registers = self.device.registers
        model_access = registers.access

        def access(addr, write, data):
            block, camera = (addr >> 20) & 0xF, (addr >> 16) & 0xF
            if block == 0:
                if write or (addr & 0xFFF) not in (0x002, 0x011, 0x012, 0x013):
                    return model_access(addr, write, data)
                status = 0x10F | sum(1 << (4 + c) for c in range(4) if self.lost[c])
                return True, {0x002: status, 0x011: self.received, 0x012: self.bad,
                              0x013: self.sent}[addr & 0xFFF]
            if block in PIX_BLOCKS and self.pix_in_reset or \
                    block in OBJ_BLOCKS and self.obj_in_reset:
                return False, data if write else 0
            if block in SYS_BLOCKS:
                if block == 7 or addr & 0xF000:
                    return False, data if write else 0
                self.expect.append(f"access b6 {(addr >> 4) & 0xF000 | addr & 0xFFF:04x} "
                                   f"{int(write)} {data if write else 0:08x}")
                if camera != 2 or addr & 0xFFF > 0x021:
                    return False, data if write else 0
                if write and addr & 0xFFF == 0:
                    self.block6 = data
                return True, (self.block6 if addr & 0xFFF == 0 else 0) if not write else data
            domain = "pix" if block in PIX_BLOCKS else "obj"
            self.expect.append(f"access {domain} {addr:06x} {int(write)} "
                               f"{data if write else 0:08x}")
            if (block, camera) == SILENT_UNIT or (block, camera) not in BENCH_UNITS:
                return False, data if write else 0
            return model_access(addr, write, data)

        registers.access = access

    def tx(self, frame):
        self.expect.append("tx " + frame.hex())
        self.sent += 1

    def frame(self, frame, corrupt=False, rx_error=None):
        """rx_error is the byte that carries RX_ER, counted from the first preamble
        byte (7 is the SFD); the frame is then dropped as one with a bad FCS"""
        if corrupt:
            frame = frame[:-1] + bytes([frame[-1] ^ 0x01])
        if rx_error is not None:
            self.steps.append((OP_RX_ER, rx_error, 0))
            corrupt = True
        self.steps.append((OP_FRAME, len(self.frames), len(frame)))
        self.frames += frame
        if corrupt:
            self.bad += 1
            return
        self.received += 1
        answer = self.device.receive(frame)
        if answer is not None:
            self.tx(answer)

    def bus(self, payload, mac=None, ip=None, port=eth.REGISTER_PORT):
        mac = self.device.mac() if mac is None else mac
        ip = self.device.ip() if ip is None else ip
        self.frame(eth.udp_frame(mac, HOST_MAC, HOST_IP, ip, HOST_PORT, port, payload))

    def chunk_request(self, camera, slot, window, first, count, extra=b"", taken=True,
                      port=HOST_PORT):
        payload = struct.pack(">HBBBBHHH", eth.MAGIC, 1, CHUNK_REQUEST, camera, slot, window,
                              first, count) + extra
        self.steps.append((OP_FRAME, len(self.frames), 0))
        frame = eth.udp_frame(self.device.mac(), HOST_MAC, HOST_IP, self.device.ip(), port,
                              eth.REGISTER_PORT, payload)
        self.steps[-1] = (OP_FRAME, len(self.frames), len(frame))
        self.frames += frame
        self.received += 1
        if not taken:
            return
        self.expect.append(f"chunk_request {camera} {slot} {window:04x} {first} {count}")
        gone = window == 0xDEAD
        for index in range(1 if gone else count):
            number = first + index
            length = 0 if gone else 12 * (number + 1) if number % 2 else 1024
            header = struct.pack(">HBBBBHHBB", eth.MAGIC, 1, CHUNK, camera, slot, window,
                                 number & 0xFFFF, int(gone), index & 1)
            data = b"".join(struct.pack(">BBBB", number & 0xFF, k, 0xC0 | slot,
                                        0x5A ^ (window & 0xFF)) for k in range(length // 4))
            self.tx(eth.udp_frame(HOST_MAC, self.device.mac(), self.device.ip(), HOST_IP,
                                  eth.REGISTER_PORT, port, header + data))

    def mark(self):
        self.steps.append((OP_WAIT, MARK_WAIT_NS, 0))
        self.steps.append((OP_MARK, self.marks, 0))
        self.expect.append(f"mark {self.marks}")
        self.marks += 1

    def op(self, code, first=0, second=0):
        self.steps.append((code, first, second))

    def pix_reset(self, value):
        self.op(OP_PIX_RST, int(value))
        self.pix_in_reset = value
        if value:
            fresh = eth.RegisterFile().values
            for addr, reset in fresh.items():
                if (addr >> 20) & 0xF in PIX_BLOCKS:
                    self.device.registers.values[addr] = reset

    def obj_reset(self, value):
        self.op(OP_OBJ_RST, int(value))
        self.obj_in_reset = value
        if value:
            fresh = eth.RegisterFile().values
            for addr, reset in fresh.items():
                if (addr >> 20) & 0xF in OBJ_BLOCKS:
                    self.device.registers.values[addr] = reset

    def sys_reset(self):
        """sys_clk reset while a pix access waits: block 0, the session, the counters
        and the held results start again, the pix and obj registers keep their values."""
        registers = self.device.registers
        fresh = eth.RegisterFile().values
        for addr, reset in fresh.items():
            if (addr >> 20) & 0xF == 0:
                registers.values[addr] = reset
        self.device.bus = eth.RegisterBus(registers)
        self.received = self.bad = self.sent = 0
        self.held = {}

    def cut_frame(self, frame):
        """A frame cut by a receive reset halfway: no answer, not counted."""
        self.steps.append((OP_CUT_FRAME, len(self.frames), len(frame)))
        self.frames += frame

    def send_result(self, camera, payload, lost):
        if lost:
            payload = payload[:5] + bytes([payload[5] | STATUS_LOST]) + payload[6:]
        if self.device.result_enabled(camera):
            self.tx(self.device.result_frame(payload))

    def result(self, camera, payload):
        self.op(OP_RESULT, camera, len(self.words))
        self.words += struct.unpack(">20I", payload)
        self.held[camera] = payload
        self.send_result(camera, payload, False)

    def set_lost(self, camera, value):
        self.op(OP_LOST, camera, int(value))
        self.lost[camera] = value

    def hold(self, camera):
        """Wait for the first held datagram of a lost camera."""
        self.op(OP_WAIT, HOLD_WAIT_NS)
        self.base[camera] = self.trig[camera // 2]
        self.send_result(camera, self.held.get(camera, empty_result(camera)), True)

    def set_trig(self, web, value):
        self.op(OP_TRIG, web, value)
        self.op(OP_WAIT, 2_000)
        self.trig[web] = value
        for camera in (2 * web, 2 * web + 1):
            if self.lost[camera] and self.length[camera] and \
                    (value - self.base[camera]) & 0xFFFF >= self.length[camera]:
                self.base[camera] = (self.base[camera] + self.length[camera]) & 0xFFFF
                self.send_result(camera, self.held.get(camera, empty_result(camera)), True)

    def set_length(self, camera, value):
        self.op(OP_LENGTH, camera, value)
        self.length[camera] = value

    def write(self, outdir):
        outdir.mkdir(parents=True, exist_ok=True)
        with open(outdir / "steps.txt", "w") as out:
            for code, first, second in self.steps + [(OP_END, 0, 0)]:
                out.write(f"{code} {first} {second}\n")
        with open(outdir / "frames.mem", "w") as out:
            out.writelines(f"{byte:02x}\n" for byte in self.frames)
        with open(outdir / "results.mem", "w") as out:
            out.writelines(f"{word:08x}\n" for word in self.words or [0])
        with open(outdir / "expect.txt", "w") as out:
            out.writelines(line + "\n" for line in self.expect)


def scenario(bench):
    pix_reg = address(1, 0, 0x000)
    obj_reg = address(3, 0, 0x000)
    sequence = 0

    def request(operations, seq=None, session=SESSION):
        nonlocal sequence
        if seq is None:
            sequence += 1
            seq = sequence
        bench.bus(eth.request(session, seq, operations))

    # arp and session with the reset addresses
    bench.frame(eth.arp_request(HOST_MAC, HOST_IP, bench.device.ip()))
    bench.mark()
    bench.bus(eth.session_open(SESSION))
    bench.mark()

    request([(address(0, 0, 0x000), False, 0),
             (address(0, 0, 0x004), True, DEVICE_MAC >> 32),
             (address(0, 0, 0x005), True, DEVICE_MAC & 0xFFFFFFFF),
             (address(0, 0, 0x006), True, DEVICE_IP),
             (address(0, 0, 0x008), True, RESULT_MAC >> 32),
             (address(0, 0, 0x009), True, RESULT_MAC & 0xFFFFFFFF),
             (address(0, 0, 0x00A), True, RESULT_IP),
             (address(0, 0, 0x00B), True, RESULT_PORT),
             (address(0, 0, 0x00C), True, 0xF)])
    bench.mark()
    bench.frame(eth.arp_request(HOST_MAC, HOST_IP, DEVICE_IP))
    bench.mark()

    # pix and obj registers, an absent block, a silent unit, an undecoded address
    readback = [(address(0, 0, 0x004), False, 0), (address(0, 0, 0x006), False, 0),
                (pix_reg, False, 0), (pix_reg, True, 0x1234_5678), (pix_reg, False, 0),
                (obj_reg, False, 0), (obj_reg, True, 9), (obj_reg, False, 0),
                (address(1, 3, 0x000), False, 0), (address(2, 1, 0x800), True, 0x40),
                (address(0, 0, 0x0FF), False, 0),
                (address(0, 0, 0x010), False, 0)]
    request(readback)
    bench.mark()

    # the last request again is answered from the stored copy
    request(readback, seq=sequence)
    bench.mark()

    # older sequence, other session and older session open do not run
    request([(pix_reg, True, 0xDEAD)], seq=sequence - 1)
    request([(pix_reg, True, 0xBEEF)], seq=sequence + 1, session=SESSION + 7)
    bench.bus(eth.session_open(SESSION - 1))
    bench.bus(eth.session_open(SESSION))
    bench.mark()

    # bad fcs is dropped, the good copy runs
    sequence += 1
    frame = eth.udp_frame(DEVICE_MAC, HOST_MAC, HOST_IP, DEVICE_IP, HOST_PORT,
                          eth.REGISTER_PORT,
                          eth.request(SESSION, sequence, [(pix_reg, True, 3)]))
    bench.frame(frame, corrupt=True)
    bench.frame(frame)
    bench.mark()

    # RX_ER on a data byte, the first and a later preamble byte or the SFD drops a
    # request with a good FCS, and the same request runs when it comes without
    sequence += 1
    frame = eth.udp_frame(DEVICE_MAC, HOST_MAC, HOST_IP, DEVICE_IP, HOST_PORT,
                          eth.REGISTER_PORT,
                          eth.request(SESSION, sequence, [(pix_reg, True, 0x0E)]))
    for byte in (30, 0, 1, 4, 6, 7):
        bench.frame(frame, rx_error=byte)
        bench.mark()
    bench.frame(frame)
    bench.mark()

    # malformed, foreign and misaddressed datagrams
    bench.bus(eth.bus_header(eth.TYPE_REQUEST, SESSION, 0, 2, sequence + 1)
              + struct.pack(">II", pix_reg, 0))
    bench.bus(b"\x12\x34" + eth.request(SESSION, sequence + 1, [])[2:])
    bench.bus(eth.request(SESSION, sequence + 1, [(pix_reg, True, 5)]), port=0x5245)
    bench.bus(eth.request(SESSION, sequence + 1, [(pix_reg, True, 5)]), ip=DEVICE_IP + 1)
    bench.bus(eth.request(SESSION, sequence + 1, [(pix_reg, True, 5)]), mac=DEVICE_MAC + 1)
    bench.mark()

    # pix_clk held in reset: its accesses fail at once, obj_clk runs on
    bench.pix_reset(True)
    bench.op(OP_WAIT, 1_000)
    request([(pix_reg, False, 0), (address(2, 0, 0x800), True, 0x55), (obj_reg, False, 0)])
    bench.mark()

    # reset released in the cycle the access reaches the bridge
    bench.op(OP_RELEASE_AT_REQ)
    request([(pix_reg, True, 0x77)])
    bench.pix_in_reset = False
    bench.mark()
    request([(pix_reg, False, 0)])
    bench.mark()

    # a short reset while the access is on its way
    bench.op(OP_PULSE_AT_REQ)
    bench.pix_in_reset = True
    request([(pix_reg, True, 0x99)])
    bench.pix_reset(False)
    bench.pix_in_reset = False
    bench.mark()

    # obj_clk held in reset, pix_clk runs on, then the obj registers are back at reset
    bench.obj_reset(True)
    bench.op(OP_WAIT, 1_000)
    request([(obj_reg, False, 0), (pix_reg, False, 0)])
    bench.obj_reset(False)
    bench.op(OP_WAIT, 1_000)
    request([(obj_reg, False, 0)])
    bench.mark()

    # a receive reset in mid-frame loses that frame only
    sequence += 1
    frame = eth.udp_frame(DEVICE_MAC, HOST_MAC, HOST_IP, DEVICE_IP, HOST_PORT,
                          eth.REGISTER_PORT,
                          eth.request(SESSION, sequence, [(pix_reg, True, 0x4321)]))
    bench.cut_frame(frame)
    bench.frame(frame)
    bench.mark()

    # the longest request, and one operation more
    request([(address(0, 0, [0x000, 0x002, 0x006, 0x00B][k % 4]), False, 0)
             for k in range(eth.MAX_OPERATIONS)])
    bench.mark()
    bench.bus(eth.bus_header(eth.TYPE_REQUEST, SESSION, 0, 129, sequence + 1)
              + bytes(8 * 129))
    bench.mark()

    # domain reset pulses, long enough for four obj_clk cycles (bit 3, the
    # sys_clk reset, is tested at the end)
    request([(address(0, 0, 0x010), True, 0xF7)])
    bench.expect.insert(len(bench.expect) - 1, "domain_reset f7 long")
    bench.mark()

    request([(pix_reg, False, 0), (address(0, 0, 0x011), False, 0),
             (address(0, 0, 0x012), False, 0), (address(0, 0, 0x013), False, 0)])
    bench.mark()

    # result datagrams
    bench.set_length(0, 5)
    bench.set_length(1, 7)
    bench.op(OP_WAIT, 1_000)
    slots = [(-300, 41, 3, 3, 0), (12, -7, 2, 3, 0), (0, 0, 4, 4, 0), (0, 0, 0, 2, 1),
             (0, 0, 0, 0, 1)]
    bench.result(0, pack_result(0, 0x01, 17, 0x123456, 0x2345, slots))
    bench.mark()
    bench.result(2, pack_result(2, 0x03, 1, 0x1000, 0x200, slots[::-1]))
    bench.result(2, pack_result(2, 0x01, 2, 0x1100, 0x201, slots))
    bench.mark()

    request([(address(0, 0, 0x00C), True, 0x7)])
    bench.mark()
    bench.result(3, pack_result(3, 0x01, 9, 0x10, 0x20, slots))
    bench.mark()

    # loss resend
    bench.set_lost(1, True)
    bench.hold(1)
    bench.mark()
    bench.set_lost(0, True)
    bench.hold(0)
    bench.mark()
    for value in range(1, 5):
        bench.set_trig(0, value)
    bench.mark()
    bench.set_trig(0, 5)
    bench.mark()
    bench.set_trig(0, 6)
    bench.set_trig(0, 7)
    bench.mark()
    for value in range(8, 11):
        bench.set_trig(0, value)
    bench.mark()
    bench.set_lost(0, False)
    bench.set_lost(1, False)
    for value in range(11, 21):
        bench.set_trig(0, value)
    bench.mark()

    # loss order: a result committed while the held datagram waits is ahead of
    # the loss and the held datagram carries it, one committed after it is not
    bench.set_length(2, 2)
    bench.op(OP_WAIT, 1_000)
    bench.set_lost(2, True)
    bench.op(OP_WAIT, 5_000)
    bench.result(2, pack_result(2, 0x01, 10, 0x11, 0x21, slots))
    bench.mark()
    bench.hold(2)
    bench.mark()
    bench.result(2, pack_result(2, 0x01, 11, 0x12, 0x22, slots))
    bench.mark()
    bench.set_trig(1, 1)
    bench.mark()
    bench.set_trig(1, 2)
    bench.mark()
    bench.set_lost(2, False)
    bench.set_trig(1, 3)
    bench.set_trig(1, 4)
    bench.mark()

    # block 6 reaches its port with {camera, unit address}, block 7 fails
    request([(address(6, 2, 0x000), False, 0), (address(6, 2, 0x000), True, 0x1234),
             (address(6, 2, 0x000), False, 0), (address(6, 2, 0x021), False, 0),
             (address(6, 1, 0x004), False, 0), (address(7, 0, 0x000), False, 0),
             (address(6, 2, 0x000) | 0x1000, False, 0)])
    bench.mark()

    # chunk requests: served, gone, malformed, waiting while one is served and
    # answered to its own sender, and dropped while one waits
    bench.chunk_request(1, 2, 0x0102, 0, 3)
    bench.mark()
    bench.chunk_request(3, 7, 0xDEAD, 9, 1)
    bench.mark()
    bench.chunk_request(0, 0, 5, 0, 1, extra=b"\x00", taken=False)
    bench.chunk_request(4, 0, 5, 0, 1, taken=False)
    bench.chunk_request(0, 8, 5, 0, 1, taken=False)
    bench.chunk_request(0, 0, 5, 0, 0, taken=False)
    bench.chunk_request(0, 0, 5, 0, 17, taken=False)
    bench.mark()
    bench.chunk_request(2, 1, 0xBEEF, 4, 16)
    bench.chunk_request(2, 1, 0xBEEF, 40, 1, port=HOST_PORT + 1)
    bench.chunk_request(2, 1, 0xBEEF, 41, 1, taken=False)
    bench.op(OP_WAIT, 200_000)
    bench.mark()

    # sys_clk reset while an access waits on the silent unit: no answer, and
    # the device starts again from its reset addresses
    bench.op(OP_SYS_RESET_AT_REQ)
    silent = eth.request(SESSION, sequence + 1, [(address(1, 3, 0x004), False, 0)])
    bench.steps.append((OP_FRAME, len(bench.frames), 0))
    frame = eth.udp_frame(DEVICE_MAC, HOST_MAC, HOST_IP, DEVICE_IP, HOST_PORT,
                          eth.REGISTER_PORT, silent)
    bench.steps[-1] = (OP_FRAME, len(bench.frames), len(frame))
    bench.frames += frame
    bench.expect.append(f"access pix {address(1, 3, 0x004):06x} 0 00000000")
    bench.op(OP_WAIT, 5_000)
    bench.sys_reset()
    bench.frame(eth.arp_request(HOST_MAC, HOST_IP, bench.device.ip()))
    bench.bus(eth.session_open(SESSION + 1))
    bench.bus(eth.request(SESSION + 1, 1, [(pix_reg, False, 0), (address(0, 0, 0x00C), False, 0),
                                           (address(0, 0, 0x011), False, 0)]))
    bench.mark()

    # sys_clk reset from the bus: the response leaves first, then the device
    # starts again from its reset addresses with no session
    bench.bus(eth.request(SESSION + 1, 2, [(address(0, 0, 0x010), True, 0x08),
                                           (pix_reg, False, 0)]))
    bench.expect.append("sys_reset")
    bench.op(OP_WAIT, 5_000)
    bench.sys_reset()
    bench.frame(eth.arp_request(HOST_MAC, HOST_IP, bench.device.ip()))
    bench.bus(eth.request(SESSION + 1, 3, [(pix_reg, False, 0)]))
    bench.bus(eth.session_open(SESSION + 2))
    bench.bus(eth.request(SESSION + 2, 1, [(pix_reg, False, 0), (address(0, 0, 0x011), False, 0)]))
    bench.mark()


def main():
    outdir = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build/eth/bench")
    bench = Bench()
    scenario(bench)
    bench.write(outdir)


if __name__ == "__main__":
    main()
