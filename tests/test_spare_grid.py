import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "flow"))

import check_targets  # noqa: E402
import spare_grid  # noqa: E402

MIX = ["INVx2", "INVx2", "NAND2x1", "NAND2x1", "NOR2x1", "NOR2x1", "AND2x2", "OR2x2", "AO21x1", "OA21x2",
       "XOR2x2", "BUFx3", "TIELOx1"]


def layout(sites):
    masters = {"fakeram7_256x34": {"class": "BLOCK", "subclass": "", "width": 8.93, "height": 42.0, "pins": {}}}
    components = {
        "tag_left": {"master": "fakeram7_256x34", "placed": True, "status": "FIXED", "x": 2.0, "y": 50.0,
                     "orient": "FN", "halo": (0, 0, 0, 0)},
        "tag_right": {"master": "fakeram7_256x34", "placed": True, "status": "FIXED", "x": 25.93, "y": 50.0,
                      "orient": "N", "halo": (0, 0, 0, 0)},
    }
    nets = {}
    for number, (x, y) in enumerate(sites):
        tie = f"spare_c{number:02d}_tie"
        nets[tie] = []
        for index, cell in enumerate(MIX):
            master = f"{cell}_ASAP7_75t_L"
            pins = {"L": "OUTPUT"} if cell == "TIELOx1" else {"A": "INPUT", "Y": "OUTPUT"}
            masters[master] = {"class": "CORE", "subclass": "", "width": 0.3, "height": 0.27, "pins": pins}
            name = f"spare_c{number:02d}_{index:02d}_{cell.lower()}"
            components[name] = {"master": master, "placed": True, "status": "FIXED", "x": x + 0.3 * index, "y": y,
                                "orient": "N", "halo": (0, 0, 0, 0)}
            nets[tie].append((name, "L" if cell == "TIELOx1" else "A"))
    return {"core": (0.0, 0.0, 60.0, 100.0), "components": components, "nets": nets}, masters


def run(sites, tmp_path):
    config = tmp_path / "config.mk"
    config.write_text("export MACRO_ROWS_HALO_X = 1.0\nexport MACRO_ROWS_HALO_Y = 1.08\n")
    design, masters = layout(sites)
    return check_targets.check_spares(design, masters, str(config), 25.0, 25.0)[0]


def test_channel_is_found():
    macros = [{"name": "a", "master": "fakeram7_256x34", "box": (2.0, 50.0, 10.93, 92.0)},
              {"name": "b", "master": "fakeram7_256x34", "box": (25.93, 50.0, 34.86, 92.0)}]
    plan = spare_grid.Floorplan((0.0, 0.0, 60.0, 100.0), macros, (1.0, 1.08), 25.0)
    assert [channel["kind"] for channel in plan.channels] == ["tag"]
    assert plan.channels[0]["box"] == (10.93, 50.0, 25.93, 92.0)


def grid():
    macros = [{"name": "a", "master": "fakeram7_256x34", "box": (2.0, 50.0, 10.93, 92.0)},
              {"name": "b", "master": "fakeram7_256x34", "box": (25.93, 50.0, 34.86, 92.0)}]
    plan = spare_grid.Floorplan((0.0, 0.0, 60.0, 100.0), macros, (1.0, 1.08), 25.0)
    return plan, [(x - 1.95, y - 0.135) for x, y in plan.sites(25.0)]


def test_grid_of_the_floorplan_passes(tmp_path):
    plan, sites = grid()
    name, ok, details = run(sites, tmp_path)
    assert ok, details


def test_grid_with_an_empty_channel_fails(tmp_path):
    plan, sites = grid()
    channel = plan.channels[0]["box"]
    outside = [(x, y) for x, y in sites if not (channel[0] <= x + 1.95 <= channel[2] and channel[1] <= y <= channel[3])]
    assert len(outside) < len(sites)
    name, ok, details = run(outside, tmp_path)
    assert not ok
    assert any("has no cluster" in line for line in details)
