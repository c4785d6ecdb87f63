import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "handoff"
SCRIPT = ROOT / "scripts" / "handoff_manifest.py"
VIEWS = ["gully_stag.gds", "gully_stag.lef", "gully_stag_slow.lib", "gully_stag_typical.lib", "gully_stag_fast.lib",
         "gully_stag.spef", "gully_stag.func.sdc", "gully_stag.shift.sdc", "gully_stag.pins.csv", "gully_stag.bumps.toml"]


def folder_with_views(tmp_path, leave_out=None):
    folder = tmp_path / "handoff"
    folder.mkdir()
    shutil.copy(CASES / "gully_stag.v", folder)
    for name in VIEWS:
        if name != leave_out:
            (folder / name).write_text("view\n")
    return folder


def run(folder, chains):
    command = [sys.executable, str(SCRIPT), "--folder", str(folder), "--chains", str(CASES / chains), "--run", "case"]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def test_manifest_lists_every_view(tmp_path):
    folder = folder_with_views(tmp_path)
    result = run(folder, "chains_good.txt")
    assert result.returncode == 0, result.stdout + result.stderr
    rows = (folder / "manifest.csv").read_text().splitlines()
    assert len(rows) == 1 + len(VIEWS) + 3
    assert "0,clk,2,scan_in[0],scan_out[0]" in (folder / "gully_stag.scan_chains.csv").read_text()


@pytest.mark.parametrize("chains", ["chains_missing_flop.txt", "chains_bad_length.txt", "missing.txt"])
def test_bad_chain_list_fails(tmp_path, chains):
    result = run(folder_with_views(tmp_path), chains)
    assert result.returncode == 2, result.stdout


def test_missing_view_fails(tmp_path):
    result = run(folder_with_views(tmp_path, leave_out="gully_stag_fast.lib"), "chains_good.txt")
    assert result.returncode == 2
    assert "gully_stag_fast.lib missing" in result.stdout


def test_change_list_is_listed_and_an_unknown_one_fails(tmp_path):
    folder = folder_with_views(tmp_path)
    for name in ("eco_record.txt", "eco_plan.txt", "layer_xor.txt"):
        (folder / name).write_text("change\n")
    base = [sys.executable, str(SCRIPT), "--folder", str(folder), "--chains", str(CASES / "chains_good.txt"),
            "--run", "case", "--changes"]
    result = subprocess.run(base + ["eco_record.txt", "eco_plan.txt", "layer_xor.txt"], capture_output=True,
                            text=True, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "layer_xor.txt" in (folder / "manifest.csv").read_text()
    result = subprocess.run(base + ["eco_notes.txt"], capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
