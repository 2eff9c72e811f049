OPERATION = 0x020
READ_DATA = 0x021
PHY_RESET = 0x022

# MDC is sys_clk / 64, and a clause 22 frame is 64 MDC periods with its preamble
FRAME_TIME = 64 * 64 * 8e-9
RESET_PULSE = 0.010
RESET_WAIT = 0.005
MARGIN = 20e-6
# the setup frames ahead of model time 0 take less than this
SETUP_ALLOWANCE = 0.005

# the PHY of the testbench: its address, the reset values of its registers and the
# registers that ignore writes
PHY_ADDRESS = 1
PHY_RESET_VALUES = {0: 0x1140, 1: 0x796D, 2: 0x0022, 3: 0x1622}
PHY_READ_ONLY = {1, 2, 3}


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
            if register not in PHY_READ_ONLY:
                self.registers[register] = data & 0xFFFF
            return data & 0xFFFF
        return self.registers.get(register, 0)


class Mdio:
    """Block 0 MDIO operations and the PHY reset pulse, in model time."""

    def __init__(self, phy=None):
        self.phy = phy if phy is not None else Phy()
        self.frames = []
        self.pulses = 0
        self.reports = []
        self.restart(None)

    def report_lines(self, end):
        """Ranges of the testbench's phy_reset_n lines for the pulses written by the host."""
        lines = []
        for index, start in self.reports:
            if start + RESET_PULSE + MARGIN < end:
                lines.append(f"phy_reset_n {index} low_for_us {RESET_PULSE * 1e6:g} "
                             f"{RESET_PULSE * 1e6 + 1:g}")
            elif start + RESET_PULSE - MARGIN > end:
                lines.append(f"phy_reset_n {index} held 1 1")
            else:
                raise MdioError("a PHY reset pulse ends with the run")
        return lines

    def restart(self, now):
        """Registers at reset and a reset pulse from now (None: the power-up pulse, which
        lies before model time 0 by an unknown setup time)."""
        if now is not None:
            self.pulses += 1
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
            if now <= end - SETUP_ALLOWANCE - MARGIN:
                return True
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

    def access(self, unit, write, data, now):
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
            self.frames.append(f"{'w' if is_write else 'r'} {address:02x} {register:02x} "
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
                last = RESET_PULSE if self.pulse is None else self.pulse + RESET_PULSE
                if now <= last + MARGIN:
                    raise MdioError("a PHY reset pulse is written while another may still run")
                self.pulse = now
                self.phy.reset()
                self.pulses += 1
                self.reports.append((self.pulses, now))
            return True, data
        return None
