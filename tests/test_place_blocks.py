"""flow/place_blocks.py run against a stand-in of nextpnr's context with the
device's block RAM and multiplier rows and the cameras' cells by unit."""
import pathlib
import re

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = (ROOT / "flow" / "place_blocks.py").read_text()

# per camera, as the netlist of the whole design has them
RAMS = {"u_link": 2, "u_shading": 9, "u_segment": 8, "u_run_fifo": 2, "u_matcher": 5, "u_labeler": 21}
MULTIPLIERS = {"u_shading": 24, "u_labeler": 2}


class Location:
    def __init__(self, x, y, z):
        self.x, self.y, self.z = x, y, z


class Cell:
    def __init__(self, kind):
        self.type = kind
        self.attrs = {}

    def setAttr(self, key, value):
        self.attrs[key] = value


class Context:
    # 52 sites a row, the right half from x 66 up as on the device
    def __init__(self, rams=RAMS, multipliers=MULTIPLIERS):
        self.bels = {}
        for y in (22, 46, 70, 82):
            for k in range(52):
                x = 4 + 2 * k + (12 if k >= 26 else 0)
                self.bels[f"X{x}/Y{y}/EBR{k % 4}"] = ("DP16KD", Location(x, y, k % 4))
        for y in (10, 34, 58):
            for k in range(52):
                x = 4 + (k // 2) * 4 + k % 2 + (10 if k >= 26 else 0)
                self.bels[f"X{x}/Y{y}/MULT18_{k % 6}"] = ("MULT18X18D", Location(x, y, k % 6))
        self.cells = {}
        for camera in range(4):
            for kind, units in (("DP16KD", rams), ("MULT18X18D", multipliers)):
                for unit, count in units.items():
                    for k in range(count):
                        name = f"gen_camera[{camera}].{unit}.cell{k}_{kind}"
                        if unit == "u_shading" and kind == "DP16KD":
                            # eight shading tables and the hue table, as synthesis names them
                            name = (f"gen_camera[{camera}].u_shading.u_table.memory.0.{k}" if k < count - 1
                                    else f"gen_camera[{camera}].u_shading.u_spot.u_table.memory.0.0")
                        if unit == "u_shading" and kind == "MULT18X18D":
                            name = (f"gen_camera[{camera}].u_shading."
                                    f"{'shaded' if k % 4 == 0 else 'product'}[{k // 12}]_{k}_{kind}")
                        self.cells[name] = Cell(kind)
        for channel in range(4):
            for k in range(2):
                self.cells[f"u_capture.gen_channel[{channel}].u_fifo.memory.0.{k}"] = Cell("DP16KD")
        self.cells["u_eth.u_rx.fifo_DP16KD"] = Cell("DP16KD")
        self.cells["u_capture.u_reader.buffer.0.0"] = Cell("DP16KD")
        self.cells["u_eth.u_parse.operation_ram.0.0"] = Cell("DP16KD")
        self.cells["u_capture.u_regs.new_area_MULT18X18D_P9"] = Cell("MULT18X18D")
        self.cells["u_capture.u_slots.pick_words_MULT18X18D_B9"] = Cell("MULT18X18D")

    def getBels(self):
        return list(self.bels)

    def getBelType(self, bel):
        return self.bels[bel][0]

    def getBelLocation(self, bel):
        return self.bels[bel][1]


class CellMap(dict):
    # nextpnr's cell map iterates as (name, cell) pairs
    def __iter__(self):
        return iter(self.items())


def run(context):
    context.cells = CellMap(context.cells)
    exec(compile(SCRIPT, "place_blocks.py", "exec"), {"ctx": context, "print": lambda *a: None})
    return {name: cell.attrs.get("BEL") for name, cell in context.cells.items()}


def test_every_camera_block_gets_its_own_site():
    context = Context()
    sites = run(context)
    given = [site for name, site in sites.items() if name.startswith("gen_camera")]
    assert None not in given
    assert len(given) == len(set(given)) == 4 * (sum(RAMS.values()) + sum(MULTIPLIERS.values()))
    assert sites["u_eth.u_rx.fifo_DP16KD"] is None
    for name, site in sites.items():
        if not name.startswith("gen_camera"):
            continue
        camera = int(name[11])
        x, y = (int(v) for v in re.match(r"X(\d+)/Y(\d+)", site).groups())
        assert (x < 63) == (camera in (0, 1)), f"{name} on the wrong side at {site}"
        assert (y < 48) == (camera in (1, 3)), f"{name} in the wrong half at {site}"


def test_capture_fifos_sit_in_the_middle_row_on_their_side():
    sites = run(Context())
    for channel in range(4):
        for k in range(2):
            site = sites[f"u_capture.gen_channel[{channel}].u_fifo.memory.0.{k}"]
            x, y = (int(v) for v in re.match(r"X(\d+)/Y(\d+)", site).groups())
            assert y == 46, f"channel {channel} FIFO RAM on row {y}"
            assert (x < 63) == (channel in (0, 1)), f"channel {channel} FIFO RAM on the wrong side"
            # the labelers of cameras 1 and 3 fill row 46 from the edges
            assert abs(x - 63) < 20, f"channel {channel} FIFO RAM at x {x}, far from the middle"


def test_capture_fifos_that_find_no_site_fail():
    # five-plane labelers take 21 sites a half row, and the fifos need 4 more
    context = Context(rams=dict(RAMS, u_labeler=23))
    with pytest.raises(RuntimeError, match="capture channel"):
        run(context)


def test_shading_pixels_keep_together():
    sites = run(Context())
    columns = {}
    for name, site in sites.items():
        if name.startswith("gen_camera[0].u_shading.") and "MULT18X18D" in name:
            pixel = int(name.split("[")[2][0])
            columns.setdefault(pixel, []).append(int(site.split("/")[0][1:]))
    assert max(columns[0]) < min(columns[1])


def test_a_unit_not_listed_fails():
    context = Context(rams=dict(RAMS, u_encoder=1))
    with pytest.raises(RuntimeError, match="in no unit listed"):
        run(context)


def test_too_many_cells_for_a_row_fails():
    context = Context(rams=dict(RAMS, u_labeler=27))
    with pytest.raises(RuntimeError, match="labeler RAMs"):
        run(context)


def test_front_row_takes_the_hue_table_and_matcher_tables():
    # the hue table and the matcher's job table and result buffer fill all 26 sites
    sites = run(Context())
    front = [site for name, site in sites.items()
             if name.startswith("gen_camera[1].") and "MULT18X18D" not in name and "u_labeler" not in name]
    assert len(front) == 26
    assert all("/Y22/" in site for site in front)


def test_hue_table_sits_between_shading_tables_and_segmentation():
    sites = run(Context())
    for camera in range(4):
        def columns(part):
            return [int(re.match(r"X(\d+)/", site).group(1)) for name, site in sites.items()
                    if name.startswith(f"gen_camera[{camera}].{part}") and "u_labeler" not in name
                    and "MULT18X18D" not in name]
        hue = columns("u_shading.u_spot.")
        shading = columns("u_shading.u_table.")
        segment = columns("u_segment.")
        assert len(hue) == 1 and len(shading) == 8
        # the left cameras fill their half row from x 4 upwards, the right ones from the edge down
        order = 1 if camera in (0, 1) else -1
        assert all(order * x < order * hue[0] for x in shading), f"camera {camera} hue table at {hue[0]}"
        assert all(order * hue[0] < order * x for x in segment), f"camera {camera} hue table at {hue[0]}"


def test_too_many_cells_for_the_front_row_fails():
    context = Context(rams=dict(RAMS, u_segment=9))
    with pytest.raises(RuntimeError, match="u_matcher RAMs"):
        run(context)


def test_capture_reader_buffer_and_operation_ram_sit_in_the_middle_row():
    sites = run(Context())
    for name in ("u_capture.u_reader.buffer.0.0", "u_eth.u_parse.operation_ram.0.0"):
        site = sites[name]
        x, y = (int(v) for v in re.match(r"X(\d+)/Y(\d+)", site).groups())
        assert y == 46 and abs(x - 63) < 20, f"{name} at {site}"
        assert list(sites.values()).count(site) == 1


def test_capture_multipliers_sit_in_the_middle_of_row_34():
    sites = run(Context())
    given = [sites[name] for name in ("u_capture.u_regs.new_area_MULT18X18D_P9",
                                      "u_capture.u_slots.pick_words_MULT18X18D_B9")]
    assert len(set(given)) == 2 and not set(given) & {site for name, site in sites.items()
                                                       if name.startswith("gen_camera")}
    for site in given:
        x, y = (int(v) for v in re.match(r"X(\d+)/Y(\d+)", site).groups())
        assert y == 34 and abs(x - 63) < 12, f"capture multiplier at {site}"
