# nextpnr-ecp5 --pre-route script: moves back flip-flops that placement left
# far from the logic that drives them.
#
# The Makefile does not run it. In the one release run that used it (with
# the link write stage of 1abc997, reverted since), three of four seeds
# missed cam_clk, against two of four seeds meeting every clock without
# either (runs/release-1.1.md, Seventh and Eighth runs); the two changes'
# effects were not separated. Run it by hand with --pre-route.
#
# The misses of the spot build's release runs were, in run after run, single
# flip-flops with a LUT-driven clock enable or set/reset, or a flip-flop fed
# by a long LUT chain, that the placer's legaliser put 20 to 60 tiles from
# their driving logic and that the annealer did not bring back (for example
# the link receiver's best_start, 4.5 ns of routing to tile (53,78), and
# sample_d1 of the same camera on that tile). Each flip-flop whose drivers
# are at least MIN_SPAN tiles away is offered the free flip-flop sites near
# the point that minimises its cost, and takes the first one that lowers
# the cost to GAIN of the old one or less and that nextpnr finds legal.
#
# Cost of a site: the largest Manhattan distance, in tiles, to the cells that
# drive the flip-flop's data, enable and set/reset, counted INPUT_WEIGHT times
# because they end LUT chains, and to the cells that its output feeds in its
# own clock domain. Every distance that counts is below the old largest one
# after a move.
#
# Left where they are:
# - flip-flops fed through DI, which is the output of a LUT of their own
#   slice (moving one leaves its data unroutable: two trial routes of
#   reloaded placements failed on exactly such flip-flops);
# - flip-flops whose output has more than MAX_FANOUT users (reset and enable
#   copies sit next to their loads), goes to an I/O cell directly or through
#   one LUT, or goes only to flip-flops of other clocks (crossings, whose
#   routed delay has its own bound);
# - drivers that are flip-flops of another clock do not count.
# A flip-flop only takes a free site whose slice partner already has the same
# clock, enable, set/reset and their modes, is not fed through DI, and whose
# slice LUTs are plain logic without the wide-function mux, so that no slice
# gets a new control set and the M input is free.
import collections

MIN_SPAN = 16
MIN_COST = 24
MAX_FANOUT = 48
INPUT_WEIGHT = 1.5
GAIN = 0.5
SEARCH_RADIUS = 6

FF = "TRELLIS_FF"
INPUT_PORTS = ("DI", "M", "CE", "LSR")
CLOCK_PORTS = ("CLK", "CLKA", "CLKB", "CLKW", "CLKR", "CLK0", "CLK1", "CLK2", "CLK3")
FABRIC = (FF, "TRELLIS_COMB", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B")


def net_of(cell, port_name):
    for name, port in cell.ports:
        if str(name) == port_name:
            return port.net
    return None


def bel_xy(bel):
    loc = ctx.getBelLocation(bel)
    return (loc.x, loc.y)


def clocks_of(cell):
    names = set()
    for name, port in cell.ports:
        if str(name) in CLOCK_PORTS and port.net is not None:
            names.add(port.net.name)
    return names


def users_of(net):
    users = []
    for user in net.users:
        users.append(user)
    return users


# free and used flip-flop sites by tile
ff_sites = collections.defaultdict(list)
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == FF:
        ff_sites[bel_xy(bel)].append(bel)

cells = {}
for name, cell in ctx.cells:
    cells[name] = cell


def partners(cell, clock):
    inputs, outputs = [], []
    for port_name in INPUT_PORTS:
        net = net_of(cell, port_name)
        if net is None or net.driver.cell is None:
            continue
        if net.name.startswith("$glbnet$") or len(users_of(net)) > MAX_FANOUT:
            continue
        driver = net.driver.cell
        if driver.bel is None or driver.name == cell.name:
            continue
        if str(driver.type) == FF and clock not in clocks_of(driver):
            continue
        inputs.append(bel_xy(driver.bel))
    net = net_of(cell, "Q")
    if net is None or len(users_of(net)) > MAX_FANOUT:
        return None
    for user in users_of(net):
        sink = user.cell
        if sink is None or sink.bel is None or sink.name == cell.name:
            continue
        kind = str(sink.type)
        if kind == FF:
            if clock in clocks_of(sink):
                outputs.append(bel_xy(sink.bel))
        elif kind == "TRELLIS_COMB":
            # a LUT that feeds only flip-flops of other clocks is the
            # start of a crossing
            other_only = True
            for out_port in ("F", "OFX", "FCO", "F1"):
                out_net = net_of(sink, out_port)
                if out_net is None:
                    continue
                for next_user in users_of(out_net):
                    nxt = next_user.cell
                    if nxt is None:
                        continue
                    if str(nxt.type) not in FABRIC:
                        # an output or enable of an I/O cell
                        return None
                    if str(nxt.type) != FF or clock in clocks_of(nxt):
                        other_only = False
            if not other_only:
                outputs.append(bel_xy(sink.bel))
        elif kind in ("DP16KD", "MULT18X18D", "ALU54B"):
            if clock in clocks_of(sink):
                outputs.append(bel_xy(sink.bel))
        else:
            # I/O registers and other cells at the device edge keep
            # their flip-flops where placement put them
            return None
    return inputs, outputs


def cost(xy, inputs, outputs):
    worst = 0.0
    for px, py in inputs:
        worst = max(worst, INPUT_WEIGHT * (abs(px - xy[0]) + abs(py - xy[1])))
    for px, py in outputs:
        worst = max(worst, float(abs(px - xy[0]) + abs(py - xy[1])))
    return worst


def sibling(bel):
    # the other flip-flop of the same slice: FF0 and FF1 of X/Y/SLICEn
    name = str(bel)
    if name.endswith(".FF0"):
        return name[:-1] + "1"
    if name.endswith(".FF1"):
        return name[:-1] + "0"
    return None


def control_set(cell):
    nets = []
    for port_name in ("CLK", "CE", "LSR"):
        net = net_of(cell, port_name)
        nets.append(net.name if net is not None else None)
    params = []
    for key, value in cell.params:
        if str(key) in ("CLKMUX", "CEMUX", "LSRMUX", "SRMODE", "GSR", "LSRMODE"):
            params.append((str(key), str(value)))
    return (tuple(nets), tuple(sorted(params)))


def joins_control_set(bel, cell):
    # only a free flip-flop whose slice partner already has the same clock,
    # enable and set/reset, so that no slice gets a new control set
    other = sibling(bel)
    if other is None:
        return False
    partner = ctx.getBoundBelCell(other)
    if partner is None or net_of(partner, "DI") is not None:
        return False
    if control_set(partner) != control_set(cell):
        return False
    # and whose LUTs are plain logic without the wide-function mux, so that
    # the slice's M input of that flip-flop is free
    slice_name = str(bel)[:-4]
    for lut in (".K0", ".K1"):
        comb = ctx.getBoundBelCell(slice_name + lut)
        if comb is None:
            continue
        mode = None
        for key, value in comb.params:
            if str(key) == "MODE":
                mode = str(value)
        if mode not in (None, "LOGIC"):
            return False
        if net_of(comb, "M") is not None or net_of(comb, "OFX") is not None:
            return False
    return True


def centre(points):
    # the point that minimises the largest Manhattan distance to points
    us = [x + y for x, y in points]
    vs = [x - y for x, y in points]
    u = (min(us) + max(us)) / 2
    v = (min(vs) + max(vs)) / 2
    return (round((u + v) / 2), round((u - v) / 2))


candidates = []
for name, cell in cells.items():
    if str(cell.type) != FF or cell.bel is None:
        continue
    clock_net = net_of(cell, "CLK")
    if clock_net is None:
        continue
    # a flip-flop fed through DI takes the LUT output of its own slice
    # and cannot leave that slice; only flip-flops fed through M can move
    if net_of(cell, "DI") is not None or net_of(cell, "M") is None:
        continue
    here = bel_xy(cell.bel)
    found = partners(cell, clock_net.name)
    if found is None:
        continue
    inputs, outputs = found
    if not inputs or not outputs:
        continue
    span = max(abs(px - here[0]) + abs(py - here[1]) for px, py in inputs)
    if span < MIN_SPAN:
        continue
    old_cost = cost(here, inputs, outputs)
    if old_cost < MIN_COST:
        continue
    candidates.append((old_cost, name, inputs, outputs))

candidates.sort(reverse=True)
moves = []
for old_cost, name, inputs, outputs in candidates:
    cell = cells[name]
    old_bel = cell.bel
    strength = cell.belStrength
    if str(strength) not in ("PlaceStrength.STRENGTH_WEAK", "PlaceStrength.STRENGTH_STRONG"):
        continue
    here = bel_xy(old_bel)
    tiles = set()
    for point in (centre(inputs + outputs), centre(inputs)):
        for dx in range(-SEARCH_RADIUS, SEARCH_RADIUS + 1):
            for dy in range(-SEARCH_RADIUS, SEARCH_RADIUS + 1):
                xy = (point[0] + dx, point[1] + dy)
                if xy in ff_sites:
                    tiles.add(xy)
    ranked = sorted((cost(xy, inputs, outputs), xy) for xy in tiles)
    moved = False
    for new_cost, xy in ranked:
        if new_cost > GAIN * old_cost:
            break
        for bel in ff_sites[xy]:
            if not ctx.checkBelAvail(bel) or not joins_control_set(bel, cell):
                continue
            ctx.unbindBel(old_bel)
            ctx.bindBel(bel, cell, strength)
            if ctx.isBelLocationValid(bel, False):
                moves.append((name, here, xy, old_cost, new_cost))
                moved = True
                break
            ctx.unbindBel(bel)
            ctx.bindBel(old_bel, cell, strength)
        if moved:
            break

print(f"Info: fix_far_flops: {len(candidates)} flip-flops at least {MIN_SPAN} tiles from a driver, "
      f"{len(moves)} moved")
for name, here, xy, old_cost, new_cost in moves:
    print(f"Info: fix_far_flops: moved {name} from ({here[0]},{here[1]}) to ({xy[0]},{xy[1]}), "
          f"cost {old_cost:.1f} -> {new_cost:.1f}")
