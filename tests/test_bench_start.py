import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "bench_start.py"


def copy_design(tmp_path, edit=None):
    design = json.loads((ROOT / "design.json").read_text())
    for folder in ("rtl", "tb"):
        shutil.copytree(ROOT / folder, tmp_path / folder)
    if edit:
        path = tmp_path / edit[0]
        text = path.read_text()
        assert edit[1] in text
        path.write_text(text.replace(edit[1], edit[2]))
    design["files"] = [str(tmp_path / name) for name in design["files"]]
    design["bench"]["files"] = [str(tmp_path / name) for name in design["bench"]["files"]]
    (tmp_path / "design.json").write_text(json.dumps(design))
    return tmp_path / "design.json"


def run(design, tmp_path, *options):
    command = [sys.executable, str(SCRIPT), str(design), "--work", str(tmp_path / "work"), *options]
    return subprocess.run(command, capture_output=True, text=True, timeout=600)


def test_bench_passes_from_every_start(tmp_path):
    result = run(copy_design(tmp_path), tmp_path, "--seeds", "4")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "5 of 5 starts passed" in result.stdout


def test_bench_fails_when_the_reset_does_not_open_the_unit_gates(tmp_path):
    design = copy_design(tmp_path, ("rtl/gully_stag.sv", "assign reset_asserted = ~core_rst_n;",
                                    "assign reset_asserted = 1'b0;"))
    result = run(design, tmp_path, "--seeds", "4")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "bench start FAIL" in result.stdout
    assert "(edge 1): " in result.stdout and "during reset or sweep" in result.stdout


def test_bench_start_needs_the_named_run(tmp_path):
    result = run(copy_design(tmp_path), tmp_path, "--test", "no_such_run", "--seeds", "1")
    assert result.returncode == 1
    assert "no run +test=no_such_run" in result.stdout
