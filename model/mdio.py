OPERATION = 0x020
READ_DATA = 0x021
PHY_RESET = 0x022

# MDC is sys_clk / 64, and a clause 22 frame is 64 MDC periods with its preamble
FRAME_TIME = 64 * 64 * 8e-9
RESET_PULSE = 0.010
RESET_WAIT = 0.005
MARGIN = 20e-6

# the PHY of the testbench: its address and the reset values of its registers, every
# register keeping what is written to it
PHY_ADDRESS = 1
PHY_RESET_VALUES = {0: 0x1140, 1: 0x7949, 2: 0x0022, 3: 0x1622}


class MdioError(ValueError):
    pass


class Phy:
    def __init__(self):
        self.reset()

    def reset(self):
        self.registers = dict(PHY_RESET_VALUES)

    def frame(self, write, address, register, data):
        """The data that a read returns or a write stores."""
        if address != PHY_ADDRESS:
            return 0xFFFF if not write else data
        if write:
            self.registers[register] = data & 0xFFFF
            return data & 0xFFFF
        return self.registers.get(register, 0)


class Mdio:
    """Block 0 MDIO operations and the PHY reset pulse, in model time."""

    def __init__(self, phy=None):
        self.phy = phy if phy is not None else Phy()
        self.events = []
        self.restart(None)

    def restart(self, now):
        """Registers at reset and a reset pulse from now (None: the power-up pulse, which
        lies before model time 0 by an unknown setup time)."""
        self.read_data = 0
        self.previous_data = 0
        self.busy_until = None
        self.pulse = now
        self.phy.reset()

    def _blocked(self, now):
        """True while the reset pulse or its wait runs, None when the model cannot tell."""
        if self.pulse is None:
            end = RESET_PULSE + RESET_WAIT
            if now >= end + MARGIN:
                return False
            raise MdioError(f"MDIO operation at {now * 1e6:.1f} us may fall in the wait after "
                            f"the power-up PHY reset, whose start the model does not know")
        end = self.pulse + RESET_PULSE + RESET_WAIT
        if self.pulse <= now <= end - MARGIN:
            return True
        if now >= end + MARGIN:
            return False
        raise MdioError(f"MDIO operation at {now * 1e6:.1f} us lands at the end of the wait "
                        f"after a PHY reset")

    def _busy(self, now):
        if self.busy_until is None or now >= self.busy_until + MARGIN:
            return False
        if now <= self.busy_until - FRAME_TIME + MARGIN:
            return True
        raise MdioError(f"MDIO access at {now * 1e6:.1f} us lands at the end of a frame")

    def access(self, unit, write, data, now, frame_index):
        if unit == OPERATION:
            if not write:
                return True, 0
            if self._busy(now) or self._blocked(now):
                return False, data
            is_write = bool(data >> 26 & 1)
            address = (data >> 21) & 0x1F
            register = (data >> 16) & 0x1F
            value = self.phy.frame(is_write, address, register, data & 0xFFFF)
            self.previous_data = self.read_data
            if not is_write:
                self.read_data = value
            self.events.append(f"mdio {'write' if is_write else 'read'} {address} {register} "
                               f"{value:04x}")
            self.busy_until = now + FRAME_TIME
            return True, data
        if unit == READ_DATA:
            if write:
                return True, data
            if self._busy(now):
                return True, self.previous_data | 1 << 16
            return True, self.read_data
        if unit == PHY_RESET:
            if not write:
                return True, 0
            if data & 1:
                self.pulse = now
                self.phy.reset()
                self.events.append(f"edge phy_reset_n 0 {frame_index} 0 5")
                self.events.append(f"edge phy_reset_n 1 {frame_index} {RESET_PULSE * 1e6:g} "
                                   f"{RESET_PULSE * 1e6 + 5:g}")
            return True, data
        return None
