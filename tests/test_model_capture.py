import json
import struct
import subprocess
import sys
import zlib

import numpy as np
import pytest

from conftest import ROOT
from model import capture, eth, flash, mdio

BLOCK6 = 6 << 20


def line(value):
    """A line whose pixel x has R = x & 0xFF, G = value, B = x >> 8."""
    rgb = np.zeros((1024, 3), dtype=np.uint8)
    rgb[:, 0] = np.arange(1024) & 0xFF
    rgb[:, 1] = value
    rgb[:, 2] = np.arange(1024) >> 8
    return rgb


def camera(x0=0, width=4, lines=2, period=5, enable=1):
    unit = capture.CameraCapture(0)
    unit.settings.update({capture.ENABLE: enable, capture.FIRST_PIXEL: x0,
                          capture.WIDTH: width, capture.LINES: lines, capture.PERIOD: period})
    return unit


def feed(unit, numbers):
    return [unit.line(y, line(y & 0xFF)) for y in numbers]


# window rule

def test_window_starts_on_first_line_and_then_by_period():
    unit = camera(lines=2, period=5)
    events = feed(unit, range(100, 112))
    assert events == ["start", "end", None, None, None, "start", "end", None, None, None,
                      "start", "end"]
    assert [unit.slots[k].first_line for k in range(3)] == [100, 105, 110]
    assert [unit.slots[k].window for k in range(3)] == [0, 1, 2]


def test_period_counts_line_numbers_and_a_gap_keeps_positions():
    # window of three lines from 7, the line numbers jump from 8 to 11 and 13 is next due
    unit = camera(x0=2, width=4, lines=3, period=6)
    assert feed(unit, [7, 8, 11, 12, 13]) == ["start", None, "end", None, "start"]
    slot = unit.slots[0]
    assert slot.state == capture.READY and not slot.incomplete
    # R G B of pixels 2 to 5, line by line, G holding the line number
    expected = b"".join(bytes([x, y, 0]) for y in (7, 8, 11) for x in range(2, 6))
    assert slot.data == expected and slot.size == 36


def test_period_wraps_at_65536():
    unit = camera(lines=1, period=4)
    assert feed(unit, [65534, 65535, 0, 1, 2]) == ["startend", None, None, None, "startend"]
    assert unit.slots[1].first_line == 2


def test_settings_take_effect_at_the_next_window():
    unit = camera(lines=2, period=2)
    unit.line(0, line(0))
    unit.settings[capture.LINES] = 3
    assert feed(unit, [1, 2, 3, 4]) == ["end", "start", None, "end"]
    assert unit.slots[0].size == 4 * 3 * 2 and unit.slots[1].size == 4 * 3 * 3


def test_first_window_after_an_enable_ignores_the_period():
    unit = capture.Capture()
    camera = unit.cameras[0]
    for address, value in ((capture.LINES, 1), (capture.PERIOD, 100), (capture.ENABLE, 1)):
        unit.access(0, address, True, value)
    assert camera.line(10, line(0)) == "startend"
    assert camera.line(11, line(0)) is None
    unit.access(0, capture.ENABLE, True, 0)
    unit.access(0, capture.ENABLE, True, 1)
    assert camera.line(12, line(0)) == "startend"


def test_disabled_camera_opens_no_window():
    unit = camera(enable=0)
    assert feed(unit, range(10)) == [None] * 10
    assert all(slot.state == capture.FREE for slot in unit.slots)


# slots

def test_lowest_free_then_oldest_ready_and_never_a_slot_being_read():
    unit = camera(lines=1, period=1)
    feed(unit, range(8))
    assert [slot.window for slot in unit.slots] == list(range(8))
    unit.request(0, 0, 0, 1, 0.0)
    unit.release(5 | 5 << 16)
    feed(unit, [8, 9, 10])
    # window 8 takes free slot 5, window 9 the oldest ready (slot 1), slot 0 is being read
    assert [slot.window for slot in unit.slots] == [0, 9, 10, 3, 4, 8, 6, 7]
    assert unit.slots[0].state == capture.READING


def test_window_skipped_when_every_slot_is_being_read():
    unit = camera(lines=1, period=1)
    feed(unit, range(8))
    for slot in range(8):
        unit.request(slot, slot, 0, 1, 0.0)
    assert feed(unit, [8, 9]) == ["skip", "skip"]
    assert unit.skipped == 2 and unit.windows == 10
    unit.release(3 | 3 << 16)
    assert feed(unit, [10]) == ["startend"]
    assert unit.slots[3].window == 10


def test_release_needs_the_window_and_a_ready_or_read_slot():
    unit = camera(lines=2, period=2)
    feed(unit, [0, 1, 2])
    unit.release(0 | 1 << 16)
    unit.release(1 | 0 << 16)
    assert unit.slots[0].state == capture.READY and unit.slots[1].state == capture.WRITING
    unit.release(0 | 0 << 16)
    assert unit.slots[0].state == capture.FREE


def test_slot_status_registers():
    unit = camera(x0=0, width=8, lines=2, period=100)
    feed(unit, [0x1234, 0x1235])
    unit.request(0, 0, 0, 1, 0.0)
    assert unit.read(capture.SLOT_STATUS) == 0 | 3 << 16
    assert unit.read(capture.SLOT_FIRST_LINE) == 0x1234
    assert unit.read(capture.SLOT_SIZE) == 48
    assert unit.read(capture.SLOT_STATUS + 1) == 0


# readout

def test_chunks_of_a_window_and_gone_beyond_its_end():
    # 4 pixels x 3 bytes x 100 lines = 1,200 bytes, chunks 0 and 1 (176 bytes)
    unit = camera(width=4, lines=100, period=1000)
    feed(unit, range(100))
    answers = unit.request(0, 0, 0, 4, 0.0)
    assert len(answers) == 3
    first = eth.parse_chunk(answers[0])
    assert first["status"] == 0 and first["number"] == 0 and len(first["data"]) == 1024
    assert first["data"][:6] == bytes([0, 0, 0, 1, 0, 0])
    assert len(eth.parse_chunk(answers[1])["data"]) == 176
    gone = eth.parse_chunk(answers[2])
    assert gone["status"] == 1 and gone["number"] == 2 and gone["data"] == b""
    assert unit.slots[0].state == capture.READING


def test_gone_for_a_slot_being_written_or_holding_another_window():
    unit = camera(lines=3, period=3)
    feed(unit, [0, 1])
    assert unit.request(0, 0, 5, 2, 0.0) == [eth.chunk(0, 0, 0, 5, 1, 0)]
    feed(unit, [2])
    assert eth.parse_chunk(unit.request(0, 7, 5, 2, 0.0)[0])["status"] == 1
    assert unit.slots[0].state == capture.READY


def test_chunk_datagram_bytes():
    assert eth.chunk_request(2, 7, 0x1234, 3, 16) == bytes.fromhex("524d0103020712340003" + "0010")
    assert eth.chunk(1, 2, 0xABCD, 0x0102, 0, 1, b"\x55") == \
        bytes.fromhex("524d018301" "02abcd0102000155")
    assert eth.parse_chunk_request(eth.chunk_request(3, 7, 1, 0, 16)) == (3, 7, 1, 0, 16)
    for bad in (eth.chunk_request(4, 0, 0, 0, 1), eth.chunk_request(0, 8, 0, 0, 1),
                eth.chunk_request(0, 0, 0, 0, 0), eth.chunk_request(0, 0, 0, 0, 17),
                eth.chunk_request(0, 0, 0, 0, 1) + b"\0"):
        assert eth.parse_chunk_request(bad) is None


def read_slot_zero(lines=1, period=1):
    """Slot 0 of camera 0 taken by a one-chunk request at 1 ms."""
    unit = capture.Capture()
    unit.cameras[0].settings.update({capture.ENABLE: 1, capture.LINES: lines,
                                     capture.PERIOD: period})
    unit.add_line(0, 0.0, 0, line(0))
    unit.advance(1e-3)
    unit.chunk_request((0, 0, 0, 0, 1), 1e-3)
    return unit


def test_read_times_out_between_100_and_125_ms():
    unit = read_slot_zero()
    unit.advance(0.1009)
    assert unit.cameras[0].slots[0].state == capture.READING
    unit.advance(0.1011)
    assert unit.cameras[0].slots[0].state == capture.READING
    unit.advance(0.1259)
    assert unit.cameras[0].slots[0].state == capture.READING
    unit.advance(0.1261)
    assert unit.cameras[0].slots[0].state == capture.READY


def test_operation_while_a_read_may_have_timed_out_is_refused():
    # the request at 1 ms, the window from 101 to 126 ms with 20 us either side
    for when, refused in ((0.1009, False), (0.1010, True), (0.1100, True), (0.1260, True),
                          (0.1261, False)):
        unit = read_slot_zero()
        unit.advance(when)
        unit.operation(0, when, "status read")
        if refused:
            with pytest.raises(capture.CaptureError, match="may or may not have timed out"):
                unit.check_guard()
        else:
            unit.check_guard()

    # another camera is not affected
    unit = read_slot_zero()
    unit.advance(0.110)
    unit.operation(1, 0.110, "status read")
    unit.check_guard()


def fill_and_start(when):
    """Camera 0 with slot 0 taken at 1 ms, slots 1 to 7 ready, and a line at when."""
    unit = read_slot_zero()
    for y in range(1, 8):
        unit.add_line(0, 0.002 + y * 1e-3, y, line(y))
    unit.advance(0.02)
    unit.add_line(0, when, 8, line(8))
    unit.advance(when + 1e-3)
    return unit.cameras[0]


def test_window_start_waits_for_the_latest_time_out_to_reuse_the_slot():
    # before the earliest time-out the oldest ready slot is taken
    camera = fill_and_start(0.0900)
    assert camera.slots[0].state == capture.READING and camera.slots[1].window == 8

    # after the latest one the slot being read is the oldest ready and is reused
    camera = fill_and_start(0.1300)
    assert camera.slots[0].window == 8 and camera.slots[1].window == 1

    # in between, the slot that the start takes is not known
    with pytest.raises(capture.CaptureError, match="read time-out of slot 0"):
        fill_and_start(0.1100)


def test_window_start_with_a_free_slot_does_not_depend_on_the_time_out():
    unit = read_slot_zero()
    unit.add_line(0, 0.110, 1, line(1))
    unit.advance(0.112)
    assert unit.cameras[0].slots[1].window == 1


# chunk request queue

def ready_window(chunks=8):
    """Camera 0 with window 0 of `chunks` chunks ready in slot 0."""
    unit = capture.Capture()
    unit.cameras[0].settings.update({capture.ENABLE: 1, capture.WIDTH: 128,
                                     capture.LINES: chunks * 8 // 3, capture.PERIOD: 1000})
    for y in range(chunks * 8 // 3):
        unit.add_line(0, y * 1e-5, y, line(y))
    unit.advance(0.01)
    return unit


def numbers(answers):
    return [eth.parse_chunk(answer)["number"] for answer in answers]


def test_request_waits_for_the_one_served_and_a_third_is_dropped():
    unit = ready_window()
    assert numbers(unit.chunk_request((0, 0, 0, 0, 2), 0.010)) == [0, 1]
    end = unit.serving_until
    assert numbers(unit.chunk_request((0, 0, 0, 2, 2), 0.010001)) == [2, 3]
    assert unit.served[-1] == pytest.approx(end + capture.QUEUE_TAKE
                                            + 2 * capture.CHUNK_FRAME_TIME)
    assert unit.chunk_request((0, 0, 0, 4, 2), 0.010002) == []
    assert unit.dropped_requests == 1

    # once the waiting request has been served, the next one is served at once
    assert numbers(unit.chunk_request((0, 0, 0, 4, 2), end + 0.0001)) == [4, 5]


def test_request_at_the_take_of_the_waiting_one_is_refused():
    unit = ready_window()
    unit.chunk_request((0, 0, 0, 0, 2), 0.010)
    unit.chunk_request((0, 0, 0, 2, 2), 0.010001)
    take = unit.waiting[0]
    with pytest.raises(capture.CaptureError, match="waits or is dropped is not known"):
        unit.chunk_request((0, 0, 0, 4, 2), take - 5e-6)


def test_operation_of_the_camera_while_a_request_waits_is_refused():
    unit = ready_window()
    unit.chunk_request((0, 0, 0, 0, 2), 0.010)
    unit.chunk_request((0, 0, 0, 2, 2), 0.010001)
    unit.operation(1, 0.010002, "status read")
    with pytest.raises(capture.CaptureError, match="waits to be taken"):
        unit.operation(0, 0.010002, "status read")


# start after the SDRAM initialization

def reset_and_enable(reset_at, lines_from, count, period=50e-6):
    """A sys_clk reset at reset_at, capture of camera 0 enabled at once, and lines from
    trigger lines_from on; returns the window event list."""
    unit = capture.Capture()
    unit.reset(reset_at)
    for address, value in ((capture.LINES, 2), (capture.PERIOD, 1000), (capture.ENABLE, 1)):
        unit.access(0, address, True, value)
    for k in range(lines_from, lines_from + count):
        unit.add_line(0, k * period, k, line(k))
    unit.advance((lines_from + count + 1) * period)
    return unit


def test_window_start_waits_for_the_end_of_the_initialization():
    # the initialization ends 0.66 + 200.55 us after the reset at 80 us, at 281.2 us, and
    # the first pair of trigger k comes at 50k + 5.8 us: triggers 2 to 5 wait, 6 starts
    unit = reset_and_enable(80e-6, 2, 8)
    ready = unit.sdram_ready_at
    assert ready == pytest.approx(80e-6 + 664e-9 + 25_069 * 8e-9)
    assert unit.cameras[0].slots[0].first_line == 6
    assert [event for _, _, event in unit.events] == ["start", "end"]


def test_window_start_near_the_end_of_the_initialization_is_refused():
    # trigger 5's first pair comes 4 us before the end of the initialization
    with pytest.raises(capture.CaptureError, match="end of the SDRAM initialization"):
        reset_and_enable(250e-6 + 5.8e-6 + 4e-6 - 664e-9 - 25_069 * 8e-9, 2, 8)


def test_power_up_needs_no_wait():
    unit = capture.Capture()
    for address, value in ((capture.LINES, 1), (capture.ENABLE, 1)):
        unit.access(0, address, True, value)
    unit.add_line(0, 0.0, 3, line(3))
    unit.advance(1e-3)
    assert unit.cameras[0].slots[0].first_line == 3


# block 6 registers

def test_settings_refused_when_the_window_leaves_the_line_or_the_slot():
    unit = capture.Capture()
    access = unit.access
    assert access(0, capture.FIRST_PIXEL, True, 896) == (True, 896)
    assert access(0, capture.WIDTH, True, 132) == (False, 132)
    assert access(0, capture.WIDTH, True, 128) == (True, 128)
    # 128 x 3 x 2,048 fills a slot exactly
    assert access(0, capture.LINES, True, 2049) == (False, 2049)
    assert access(0, capture.WIDTH, True, 4) == (True, 4)
    assert access(0, capture.LINES, True, 2049) == (True, 2049)
    assert access(0, capture.FIRST_PIXEL, True, 0) == (True, 0)
    # 1,024 x 3 x 256 = 786,432 fits, one more line does not
    assert access(0, capture.WIDTH, True, 1024) == (False, 1024)
    assert access(0, capture.LINES, True, 256) == (True, 256)
    assert access(0, capture.WIDTH, True, 1024) == (True, 1024)
    assert access(0, capture.LINES, True, 257) == (False, 257)
    assert access(0, capture.FIRST_PIXEL, True, 3) == (False, 3)
    assert access(0, capture.PERIOD, True, 0) == (False, 0)
    assert [access(0, unit_address, False, 0)[1] for unit_address in range(5)] == \
        [0, 0, 1024, 256, 1000]


def test_reset_values_and_sys_reset():
    unit = capture.Capture()
    assert [unit.access(3, address, False, 0) for address in range(5)] == \
        [(True, 0), (True, 0), (True, 128), (True, 2048), (True, 1000)]
    unit.access(3, capture.ENABLE, True, 1)
    unit.reset()
    assert unit.access(3, capture.ENABLE, False, 0) == (True, 0)
    assert unit.access(3, 0x0FF, False, 0) == (False, 0)


def test_device_answers_a_chunk_request_from_the_register_port():
    device = eth.Device()
    registers = device.registers
    registers.capture.cameras[1].settings.update({capture.ENABLE: 1, capture.WIDTH: 4,
                                                  capture.LINES: 1})
    registers.capture.add_line(1, 0.0, 9, line(9))
    request = eth.chunk_request(1, 0, 0, 0, 2)
    host = (0x020000000001, 0xC0A80101, 0xC123)
    frame = eth.udp_frame(device.mac(), host[0], host[1], device.ip(), host[2],
                          eth.REGISTER_PORT, request)
    answers = device.answers(frame, 1e-3)
    assert len(answers) == 2
    parsed = eth.parse_udp(answers[0])
    assert parsed[0] == host[0].to_bytes(6, "big") and parsed[4:6] == (0x5244, 0xC123)
    assert eth.parse_chunk(parsed[6])["data"] == bytes([0, 9, 0, 1, 9, 0, 2, 9, 0, 3, 9, 0])
    assert eth.parse_chunk(eth.parse_udp(answers[1])[6])["status"] == 1

    # any other length is dropped
    short = eth.udp_frame(device.mac(), host[0], host[1], device.ip(), host[2],
                          eth.REGISTER_PORT, request[:11])
    assert device.answers(short, 2e-3) == []


# flash, block 7

def flash_access(unit, memory, address, write=False, data=0, now=0.0):
    return memory.access(address, write, data, now)


def test_flash_refusals_leave_the_flash_alone():
    part = flash.Flash()
    part.memory[0x400000] = 0x12
    part.access(flash.ADDRESS, True, 0x400000, 0.0)
    assert part.access(flash.COMMAND, True, flash.ERASE, 0.0) == (False, flash.ERASE)
    part.access(flash.KEY_REGISTER, True, flash.KEY, 0.0)
    assert part.access(flash.COMMAND, True, flash.ERASE, 0.0) == (False, flash.ERASE)
    assert part.memory[0x400000] == 0x12
    assert part.access(flash.STATUS, False, 0, 0.0) == (True, 2)

    # the first page past the upgrade slot
    part.access(flash.ADDRESS, True, 0x400001, 0.0)
    assert part.access(flash.COMMAND, True, flash.PROGRAM, 0.0)[0] is False
    part.access(flash.ADDRESS, True, 0x3F0000, 0.0)
    assert part.access(flash.COMMAND, True, flash.ERASE, 0.0)[0] is True
    assert part.access(flash.STATUS, False, 0, 1.0) == (True, 0)

    # busy engine
    part.access(flash.ADDRESS, True, 0, 1.0)
    assert part.access(flash.COMMAND, True, flash.ERASE, 1.0)[0] is True
    assert part.access(flash.COMMAND, True, flash.READ, 1.0)[0] is False
    assert part.access(flash.STATUS, False, 0, 2.0) == (True, 2)


def test_flash_program_read_back_and_crc():
    part = flash.Flash()
    part.access(flash.KEY_REGISTER, True, flash.KEY, 0.0)
    for k in range(64):
        part.access(flash.PAGE_BUFFER + k, True, 0x00010203 + 0x04040404 * k, 0.0)
    part.access(flash.ADDRESS, True, 0x000100, 0.0)
    assert part.access(flash.COMMAND, True, flash.PROGRAM, 0.0)[0]
    assert bytes(part.memory[0x100:0x108]) == bytes(range(8))
    assert part.memory[0x200] == 0xFF

    # programming clears bits only
    part.page[:] = b"\x0f" * 256
    part.access(flash.COMMAND, True, flash.PROGRAM, 1.0)
    assert part.memory[0x1F0] == 0xF0 & 0x0F

    # a read takes the page that holds the address
    part.access(flash.ADDRESS, True, 0x0001FC, 2.0)
    assert part.access(flash.COMMAND, True, flash.READ, 2.0)[0]
    assert part.access(flash.PAGE_BUFFER + 1, False, 0, 3.0) == (True, 0x04050607)
    assert part.access(flash.PAGE_BUFFER, False, 0, 3.0) == (True, 0x00010203)

    part.access(flash.ADDRESS, True, 0x000100, 3.0)
    part.access(flash.LENGTH, True, 300, 3.0)
    assert part.access(flash.COMMAND, True, flash.CHECKSUM, 3.0)[0]
    assert part.access(flash.CRC, False, 0, 4.0) == (True, zlib.crc32(part.memory[0x100:0x22C]))
    assert part.access(flash.IDENTIFIER, False, 0, 4.0) == (True, 0xEF4017)


def test_reconfigure_needs_the_key():
    part = flash.Flash()
    assert part.access(flash.COMMAND, True, flash.RECONFIGURE, 0.0)[0] is False
    assert part.reconfigure_at is None
    part.access(flash.KEY_REGISTER, True, flash.KEY, 0.0)
    assert part.access(flash.COMMAND, True, flash.RECONFIGURE, 0.5)[0] is True
    assert part.reconfigure_at == pytest.approx(0.51)


# MDIO, block 0

def operation(write, phy, register, data=0):
    return data | register << 16 | phy << 21 | int(write) << 26


def test_mdio_write_read_and_refusals():
    unit = mdio.Mdio()
    start = 0.016
    assert unit.access(mdio.OPERATION, True, operation(True, 1, 4, 0x01E1), start) == \
        (True, operation(True, 1, 4, 0x01E1))
    assert unit.access(mdio.OPERATION, True, operation(False, 1, 4), start + 1e-6)[0] is False
    assert unit.access(mdio.OPERATION, True, operation(False, 1, 4), start + 1e-4)[0] is True
    assert unit.access(mdio.READ_DATA, False, 0, start + 1e-4) == (True, 1 << 16)
    assert unit.access(mdio.READ_DATA, False, 0, start + 2e-4) == (True, 0x01E1)
    unit.access(mdio.OPERATION, True, operation(False, 7, 2), start + 3e-4)
    assert unit.access(mdio.READ_DATA, False, 0, start + 4e-4) == (True, 0xFFFF)

    # the identifier registers ignore writes
    unit.access(mdio.OPERATION, True, operation(True, 1, 2, 0x1234), start + 5e-4)
    unit.access(mdio.OPERATION, True, operation(False, 1, 2), start + 6e-4)
    assert unit.access(mdio.READ_DATA, False, 0, start + 7e-4) == (True, 0x0022)

    # a PHY reset pulse returns the PHY registers to reset and blocks MDIO for 15 ms
    unit.access(mdio.PHY_RESET, True, 1, 0.020)
    assert unit.access(mdio.OPERATION, True, operation(False, 1, 4), 0.0345)[0] is False
    assert unit.access(mdio.OPERATION, True, operation(False, 1, 4), 0.0351)[0] is True
    assert unit.access(mdio.READ_DATA, False, 0, 0.036) == (True, 0)
    assert unit.frames == ["w 01 04 01e1", "r 01 04 01e1", "r 07 02 ffff", "w 01 02 1234",
                           "r 01 02 0022", "r 01 04 0000"]
    assert unit.report_lines(0.040) == ["phy_reset_n 1 low_for_us 10000 10001"]
    assert unit.report_lines(0.025) == ["phy_reset_n 1 held 1 1"]

    # operations soon after power-up are refused whatever the setup took
    assert mdio.Mdio().access(mdio.OPERATION, True, operation(False, 1, 2), 0.002)[0] is False
    with pytest.raises(mdio.MdioError):
        mdio.Mdio().access(mdio.OPERATION, True, operation(False, 1, 2), 0.012)


def test_sys_reset_write_resets_block_0_and_the_session():
    device = eth.Device()
    bus = device.bus
    bus.handle(struct.pack(">HBBHBBI", 0x524D, 1, 1, 5, 0, 0, 0))
    operations = [(eth.register_address(0, 0, 0x00C), True, 0xF),
                  (eth.register_address(0, 0, 0x010), True, 0x8)]
    frame = eth.udp_frame(device.mac(), 2, 0xC0A80101, device.ip(), 0xC000, eth.REGISTER_PORT,
                          eth.request(5, 1, operations))
    answer = device.answers(frame, 0.0)
    assert len(answer) == 1 and eth.parse_bus(eth.parse_udp(answer[0])[6])["status"] == 0
    assert device.registers.values[eth.register_address(0, 0, 0x00C)] == 0
    assert bus.session is None


# the top-level cases of capture, flash and MDIO on the model alone

CASES = sorted(path.stem for pattern in ("cap_*.json", "flash_*.json", "mdio_*.json")
               for path in (ROOT / "tests" / "cases").glob(pattern))


@pytest.mark.parametrize("name", CASES)
def test_case_runs_on_the_model_alone(name, tmp_path):
    from test_top import EVIDENCE

    done = subprocess.run([sys.executable, "-m", "model.run",
                           str(ROOT / "tests" / "cases" / f"{name}.json"), str(tmp_path)],
                          cwd=ROOT, capture_output=True, text=True, timeout=600)
    assert done.returncode == 0, done.stderr
    assert EVIDENCE[name](tmp_path), f"the model output of {name} does not show its purpose"


def test_read_timeout_case_shows_the_slot_read_then_reused(tmp_path):
    from model import run

    case = json.loads((ROOT / "tests" / "cases" / "cap_read_timeout.json").read_text())
    run.run_case(case, tmp_path)
    responses = {}
    gone = []
    for row in (tmp_path / "expect_tx.txt").read_text().split():
        payload = bytes.fromhex(row)[42:]
        if payload[:4] == b"\x52\x4d\x01\x82":
            pairs = [struct.unpack(">II", payload[k:k + 8]) for k in range(12, len(payload) - 11, 8)]
            values = dict(pairs)
            slot_zero = BLOCK6 | 2 << 16 | capture.SLOT_STATUS
            if slot_zero in values:
                responses[int.from_bytes(payload[8:12], "big")] = values[slot_zero]
        elif payload[:4] == b"\x52\x4d\x01\x83" and payload[10] == capture.STATUS_GONE:
            gone.append(payload[4:10])

    # being read with window 0 at 95 ms, then ready with window 8 after the time-out
    statuses = [responses[sequence] for sequence in sorted(responses)][-3:]
    assert statuses == [capture.READING << 16 | 0, capture.READY << 16 | 8,
                        capture.READY << 16 | 8]
    assert gone == [bytes([2, 0, 0, 0, 0, 1])]


def test_read_timeout_case_is_refused_with_its_old_timing(tmp_path):
    from model import run

    # the request 101 ms before the status read, inside the 100 to 125 ms window
    case = json.loads((ROOT / "tests" / "cases" / "cap_read_timeout.json").read_text())
    case["capture"]["2"]["period"] = 8
    case["bus_during"][0]["trigger"] = 62
    case["bus_during"][2]["trigger"] = 264
    with pytest.raises(run.CaseError, match="time-out"):
        run.run_case(case, tmp_path)


def test_case_is_refused_when_an_operation_meets_a_window_end(tmp_path):
    from model import run

    case = json.loads((ROOT / "tests" / "cases" / "cap_readback.json").read_text())
    case["bus_during"] = [{"trigger": 34, "check": "capture_status", "camera": 0}]
    with pytest.raises(run.CaseError, match="window end of camera 0"):
        run.run_case(case, tmp_path)

    case["bus_during"] = []
    case["capture"]["0"]["height"] = 3
    with pytest.raises(run.CaseError, match="unknown height"):
        run.run_case(case, tmp_path)
