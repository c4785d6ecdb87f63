import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "gds_layer_xor.py"
LAYER_MAP = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "KLayout" / "asap7.lyp"
ACTIVE = (11, 0)
M1 = (19, 0)
M2 = (20, 0)


def write_gds(path, offset=0.0, wire_end=2.0):
    layout = db.Layout()
    layout.dbu = 0.00025
    active, metal1, metal2 = (layout.layer(*pair) for pair in (ACTIVE, M1, M2))

    cell = layout.create_cell("INVx1_ASAP7_75t_R")
    cell.shapes(active).insert(db.DBox(0.05, 0.05, 0.4, 0.2))
    cell.shapes(metal1).insert(db.DBox(0.1, 0.0, 0.118, 0.27))

    top = layout.create_cell("gully_stag")
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(1.0 + offset, 1.0))))
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(3.0, 1.0))))
    top.shapes(metal2).insert(db.DBox(0.5, 1.1, wire_end, 1.118))
    layout.write(str(path))
    return path


def run(base, eco, tmp_path, top="gully_stag"):
    report = tmp_path / "xor.txt"
    command = [sys.executable, str(SCRIPT), "--base", str(base), "--eco", str(eco), "--top", top,
               "--allowed-map", str(LAYER_MAP), "--threads", "2", "--report", str(report)]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def test_same_layout_passes(tmp_path):
    base = write_gds(tmp_path / "base.gds")
    result = run(base, base, tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert f"layer names from {LAYER_MAP}" in result.stdout
    assert "PASS, 0 layers changed" in result.stdout


def test_change_on_m2_only_passes(tmp_path):
    base = write_gds(tmp_path / "base.gds")
    eco = write_gds(tmp_path / "eco.gds", wire_end=2.5)
    result = run(base, eco, tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "20/0 M2: xor 0.0090 um2 in 1 shapes, metal/via" in result.stdout
    assert "PASS, 1 layers changed" in result.stdout
    assert result.stdout == (tmp_path / "xor.txt").read_text()


def test_moved_cell_fails_on_base_layer(tmp_path):
    base = write_gds(tmp_path / "base.gds")
    eco = write_gds(tmp_path / "eco.gds", offset=0.054)
    result = run(base, eco, tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "11/0 Active: xor" in result.stdout
    assert "19/0 M1: xor" in result.stdout
    assert "FAIL, base layers changed: 11/0 Active" in result.stdout


def test_unreadable_file_fails(tmp_path):
    base = write_gds(tmp_path / "base.gds")
    broken = tmp_path / "broken.gds"
    broken.write_bytes(b"not a stream file\n")
    assert run(base, broken, tmp_path).returncode == 1
    assert run(base, tmp_path / "missing.gds", tmp_path).returncode == 1


def test_missing_top_cell_fails(tmp_path):
    base = write_gds(tmp_path / "base.gds")
    result = run(base, base, tmp_path, top="gully_stag_compact")
    assert result.returncode == 1
    assert "no cell gully_stag_compact" in result.stdout
