from .crc import crc32

FLASH_BYTES = 8 << 20
SECTOR_BYTES = 64 << 10
PAGE_BYTES = 256
UPGRADE_SLOT = (0x000000, 0x3FFFFF)
JEDEC_ID = 0xEF4017
KEY = 0x55504752

# block 7 unit addresses
STATUS = 0x000
IDENTIFIER = 0x001
ADDRESS = 0x002
COMMAND = 0x003
LENGTH = 0x004
CRC = 0x005
KEY_REGISTER = 0x006
BUILD = 0x007
PAGE_BUFFER = 0x040

ERASE, PROGRAM, READ, CHECKSUM, RECONFIGURE = 1, 2, 3, 4, 5
NEEDS_KEY = {ERASE, PROGRAM, RECONFIGURE}

# SPI at sys_clk / 4, 32 ns a bit
BIT_TIME = 32e-9
COMMAND_BITS = 32
PROGRAMN_DELAY = 0.010

# busy time of the testbench flash part after an erase and a page program, given to the
# testbench in setup.txt
ERASE_BUSY = 100e-6
PROGRAM_BUSY = 20e-6
ENGINE_MARGIN = 20e-6


class FlashError(ValueError):
    pass


def page_lines(memory):
    """Every page that is not erased, as the testbench writes them."""
    lines = []
    erased = b"\xff" * PAGE_BYTES
    for address in range(0, len(memory), PAGE_BYTES):
        page = bytes(memory[address:address + PAGE_BYTES])
        if page != erased:
            lines.append(f"{address:06x} {page.hex()}")
    return lines


class Flash:
    """Block 7 and the flash contents, in model time."""

    def __init__(self, build_id=0):
        self.memory = bytearray(b"\xff" * FLASH_BYTES)
        self.build_id = build_id & 0xFFFFFFFF
        self.used = False
        self.reset()

    def reset(self):
        """Registers at their reset values and the engine idle. The flash keeps its contents."""
        self.address = 0
        self.length = 0
        self.key = 0
        self.crc = 0
        self.refused = False
        self.page = bytearray(PAGE_BYTES)
        self.busy = None
        self.started = None
        self.reconfigure_at = None

    def idle(self, now):
        """True when the engine is idle, False when it is busy, None when the model cannot
        tell, because the testbench part may finish anywhere up to its longest time."""
        if self.busy is None or now >= self.busy[1] + ENGINE_MARGIN:
            return True

        # operations of one request share their model time and run a few cycles apart
        if now <= self.busy[0] - ENGINE_MARGIN or now == self.started:
            return False
        return None

    def access(self, unit, write, data, now):
        if write:
            if unit == ADDRESS:
                self.address = data & 0xFFFFFF
            elif unit == LENGTH:
                self.length = data & 0xFFFFFF
            elif unit == KEY_REGISTER:
                self.key = data
            elif unit == COMMAND:
                return self._command(data & 7, now), data
            elif PAGE_BUFFER <= unit < PAGE_BUFFER + 64:
                offset = 4 * (unit - PAGE_BUFFER)
                self.page[offset:offset + 4] = (data & 0xFFFFFFFF).to_bytes(4, "big")
            elif unit in (STATUS, IDENTIFIER, CRC, BUILD):
                pass
            else:
                return False, data
            return True, data

        if unit == STATUS:
            if self.idle(now) is not True:
                raise FlashError(f"block 7 status read at {now * 1e6:.1f} us while the engine "
                                 f"may still be busy")
            return True, int(self.refused) << 1
        values = {IDENTIFIER: JEDEC_ID, ADDRESS: self.address, COMMAND: 0, LENGTH: self.length,
                  CRC: self.crc, KEY_REGISTER: self.key, BUILD: self.build_id}
        if unit in values:
            if unit == CRC and self.idle(now) is not True:
                raise FlashError("CRC read before the CRC command has finished")
            return True, values[unit]
        if PAGE_BUFFER <= unit < PAGE_BUFFER + 64:
            if self.idle(now) is not True:
                raise FlashError("page buffer read before the engine has finished")
            offset = 4 * (unit - PAGE_BUFFER)
            return True, int.from_bytes(self.page[offset:offset + 4], "big")
        return False, 0

    def _command(self, command, now):
        """True when the command is taken, False when it is refused."""
        idle = self.idle(now)
        if idle is None:
            raise FlashError(f"command at {now * 1e6:.1f} us lands when the engine may or may "
                             f"not be busy")
        if not idle:
            self.refused = True
            return False
        low, high = {ERASE: (self.address & ~(SECTOR_BYTES - 1), SECTOR_BYTES),
                     PROGRAM: (self.address & ~(PAGE_BYTES - 1), PAGE_BYTES)}.get(command, (0, 0))
        outside = high and (low < UPGRADE_SLOT[0] or low + high - 1 > UPGRADE_SLOT[1])
        if command not in (ERASE, PROGRAM, READ, CHECKSUM, RECONFIGURE) or outside \
                or (command in NEEDS_KEY and self.key != KEY):
            self.refused = True
            return False
        self.refused = False

        address = self.address
        if command == ERASE:
            self.memory[low:low + SECTOR_BYTES] = b"\xff" * SECTOR_BYTES
            duration = 2 * COMMAND_BITS * BIT_TIME
            longest = ERASE_BUSY
        elif command == PROGRAM:
            base = address & ~(PAGE_BYTES - 1)
            for k in range(PAGE_BYTES):
                self.memory[base + k] &= self.page[k]
            duration = (2 * COMMAND_BITS + 8 * PAGE_BYTES) * BIT_TIME
            longest = PROGRAM_BUSY
        elif command == READ:
            base = address & ~(PAGE_BYTES - 1)
            self.page[:] = bytes(self.memory[base + k] for k in range(PAGE_BYTES))
            duration = (COMMAND_BITS + 8 * PAGE_BYTES) * BIT_TIME
            longest = 0.0
        elif command == CHECKSUM:
            data = bytes(self.memory[(address + k) % FLASH_BYTES] for k in range(self.length))
            self.crc = crc32(data)
            duration = (COMMAND_BITS + 8 * self.length) * BIT_TIME
            longest = 0.0
        else:
            self.reconfigure_at = now + PROGRAMN_DELAY
            duration = longest = 0.0
        self.busy = (now + duration, now + 2 * duration + longest)
        self.started = now
        return True
