"""flow/fix_far_flops.py run against a stand-in of nextpnr's placed context: a
grid of slices with the flip-flops and LUTs that the script must move or
leave alone."""
import pathlib

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT_PATH = ROOT / "flow" / "fix_far_flops.py"


class PairMap(dict):
    # nextpnr's maps iterate as (key, value) pairs
    def __iter__(self):
        return iter(self.items())


class Location:
    def __init__(self, x, y, z):
        self.x, self.y, self.z = x, y, z


class Strength:
    def __str__(self):
        return "PlaceStrength.STRENGTH_WEAK"


class PortRef:
    def __init__(self, cell, port):
        self.cell, self.port = cell, port


class Net:
    def __init__(self, name):
        self.name = name
        self.driver = PortRef(None, None)
        self.users = []


class Port:
    def __init__(self, net):
        self.net = net


class Cell:
    def __init__(self, name, kind):
        self.name, self.type = name, kind
        self.bel = None
        self.belStrength = Strength()
        self.ports = PairMap()
        self.params = PairMap()


class Context:
    SLICES = "ABCD"

    def __init__(self, size=40):
        self.bels = {}
        for x in range(1, size):
            for y in range(1, size):
                for k, letter in enumerate(self.SLICES):
                    for z, part in enumerate(("K0", "K1", "FF0", "FF1")):
                        kind = "TRELLIS_FF" if part.startswith("FF") else "TRELLIS_COMB"
                        self.bels[f"X{x}/Y{y}/SLICE{letter}.{part}"] = (kind, Location(x, y, 4 * k + z))
        self.bound = {}
        self.cells = PairMap()
        self.nets = {}

    # nextpnr calls used by the script
    def getBels(self):
        return list(self.bels)

    def getBelType(self, bel):
        return self.bels[bel][0]

    def getBelLocation(self, bel):
        return self.bels[bel][1]

    def checkBelAvail(self, bel):
        return bel not in self.bound

    def getBoundBelCell(self, bel):
        return self.bound.get(bel)

    def bindBel(self, bel, cell, strength):
        assert bel not in self.bound, f"{bel} bound twice"
        self.bound[bel] = cell
        cell.bel = bel

    def unbindBel(self, bel):
        cell = self.bound.pop(bel)
        cell.bel = None

    def isBelLocationValid(self, bel, explain):
        return True

    # building the stand-in design
    def net(self, name):
        if name not in self.nets:
            self.nets[name] = Net(name)
        return self.nets[name]

    def cell(self, name, kind, bel, outputs=(), inputs=(), params=()):
        cell = Cell(name, kind)
        for port, net_name in outputs:
            net = self.net(net_name)
            net.driver = PortRef(cell, port)
            cell.ports[port] = Port(net)
        for port, net_name in inputs:
            net = self.net(net_name)
            net.users.append(PortRef(cell, port))
            cell.ports[port] = Port(net)
        for key, value in params:
            cell.params[key] = value
        self.cells[name] = cell
        if bel is not None:
            self.bindBel(bel, cell, cell.belStrength)
        return cell

    def flop(self, name, bel, data, clock="clk", enable=None, through="M", q=None):
        inputs = [("CLK", clock), (through, data)]
        if enable is not None:
            inputs.append(("CE", enable))
        return self.cell(name, "TRELLIS_FF", bel, outputs=[("Q", q or f"{name}_q")], inputs=inputs)

    def lut(self, name, bel, out, ins=()):
        return self.cell(name, "TRELLIS_COMB", bel, outputs=[("F", out)],
                         inputs=[(pin, net) for pin, net in zip("ABCD", ins)], params=[("MODE", "LOGIC")])


def run(ctx):
    lines = []
    exec(compile(SCRIPT_PATH.read_text(), str(SCRIPT_PATH), "exec"),
         {"ctx": ctx, "print": lambda *args, **kw: lines.append(" ".join(str(a) for a in args))})
    return lines


def design():
    ctx = Context()
    # logic near (5,5): a data LUT, an enable LUT, a load in the same clock
    ctx.lut("data_lut", "X5/Y5/SLICEA.K0", "data")
    ctx.lut("enable_lut", "X5/Y6/SLICEA.K0", "enable")
    ctx.flop("sink", "X6/Y5/SLICEA.FF0", "far_q")
    # a flip-flop with the same clock and enable next to it, whose slice
    # partner site is free
    ctx.lut("mate_lut", "X6/Y7/SLICEA.K0", "mate_data")
    ctx.flop("mate", "X6/Y6/SLICEB.FF1", "mate_data", enable="enable")
    # the stray flip-flop, 50 tiles away
    ctx.flop("far", "X30/Y30/SLICEA.FF0", "data", enable="enable", q="far_q")
    return ctx


def test_stray_flop_moves_into_the_slice_with_its_control_set():
    ctx = design()
    lines = run(ctx)
    assert ctx.cells["far"].bel == "X6/Y6/SLICEB.FF0", lines
    assert any("moved far from (30,30) to (6,6)" in line for line in lines), lines
    assert "X30/Y30/SLICEA.FF0" not in ctx.bound


def test_flop_fed_through_di_stays():
    ctx = design()
    ctx.unbindBel("X30/Y30/SLICEA.FF0")
    del ctx.cells["far"]
    ctx.nets["data"].users = []
    ctx.nets["enable"].users = [u for u in ctx.nets["enable"].users if u.cell.name != "far"]
    ctx.flop("far_di", "X30/Y30/SLICEA.FF0", "data", enable="enable", through="DI", q="far_q")
    run(ctx)
    assert ctx.cells["far_di"].bel == "X30/Y30/SLICEA.FF0"


def test_no_site_without_the_same_enable():
    ctx = design()
    # the only nearby partner now has another enable
    ctx.lut("other_enable_lut", "X7/Y7/SLICEA.K0", "other_enable")
    mate = ctx.cells["mate"]
    ctx.nets["enable"].users = [u for u in ctx.nets["enable"].users if u.cell is not mate]
    mate.ports["CE"] = Port(ctx.net("other_enable"))
    ctx.net("other_enable").users.append(PortRef(mate, "CE"))
    run(ctx)
    assert ctx.cells["far"].bel == "X30/Y30/SLICEA.FF0"


def test_slice_with_wide_mux_is_not_taken():
    ctx = design()
    comb = ctx.lut("mux_lut", "X6/Y6/SLICEB.K0", "mux_out")
    comb.ports["OFX"] = Port(ctx.net("wide"))
    run(ctx)
    assert ctx.cells["far"].bel == "X30/Y30/SLICEA.FF0"


def test_flop_feeding_an_output_pin_stays():
    ctx = design()
    ctx.lut("pad_lut", "X29/Y30/SLICEA.K0", "pad_enable", ins=["far_q"])
    ctx.cell("pad", "TRELLIS_IO", None, inputs=[("T", "pad_enable")])
    ctx.cells["pad"].bel = "X0/Y30/PIOA"
    ctx.bels["X0/Y30/PIOA"] = ("TRELLIS_IO", Location(0, 30, 0))
    run(ctx)
    assert ctx.cells["far"].bel == "X30/Y30/SLICEA.FF0"


def test_flop_feeding_only_another_clock_stays():
    ctx = design()
    # the load is in another clock domain: a crossing, left alone
    ctx.cells["sink"].ports["CLK"].net.users = [
        u for u in ctx.cells["sink"].ports["CLK"].net.users if u.cell.name != "sink"]
    ctx.cells["sink"].ports["CLK"] = Port(ctx.net("other_clk"))
    run(ctx)
    assert ctx.cells["far"].bel == "X30/Y30/SLICEA.FF0"


def test_near_flop_stays():
    ctx = design()
    ctx.unbindBel("X30/Y30/SLICEA.FF0")
    ctx.bindBel("X9/Y9/SLICEA.FF0", ctx.cells["far"], ctx.cells["far"].belStrength)
    lines = run(ctx)
    assert ctx.cells["far"].bel == "X9/Y9/SLICEA.FF0"
    assert any("0 moved" in line for line in lines), lines
