import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
RECORDER = ROOT / "tests" / "cases" / "power_report" / "bench_recording_args.sh"


def rtl_run(tmp_path, timescale):
    design = json.loads((ROOT / "design.json").read_text())
    design["clocks"][0]["period_ns"] = 0.9375
    if timescale:
        design["bench"]["timescale"] = timescale
    (tmp_path / "design.json").write_text(json.dumps(design))
    work = tmp_path / "work"
    command = [sys.executable, str(ROOT / "scripts" / "reset_xsim.py"), "--design", str(tmp_path / "design.json"),
               "--rtl-root", str(ROOT), "--work", str(work), "--simulator", str(RECORDER)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    recorded = work / "bench_args.txt"
    return result, recorded.read_text().splitlines() if recorded.exists() else []


@pytest.mark.parametrize("timescale", [None, "1ns/1fs"])
def test_reset_simulation_runs_at_the_bench_timescale(tmp_path, timescale):
    result, recorded = rtl_run(tmp_path, timescale)
    assert len(recorded) == 2, result.stdout + result.stderr
    for line in recorded:
        words = line.split()
        assert words[words.index("--timescale") + 1] == (timescale or "1ns/1ps")
        assert "+clk_period_ns=0.9375" in words


def test_reset_simulation_refuses_a_coarse_timescale(tmp_path):
    result, recorded = rtl_run(tmp_path, "1ns/10ps")
    assert result.returncode == 2, result.stdout + result.stderr
    assert "not 1 ns with a precision of 1 ps or finer" in result.stderr
    assert not recorded


def test_reset_simulation_needs_the_main_clock_period(tmp_path):
    design = json.loads((ROOT / "design.json").read_text())
    design["clocks"] = [clock for clock in design["clocks"] if clock["port"] != "clk"]
    (tmp_path / "design.json").write_text(json.dumps(design))
    command = [sys.executable, str(ROOT / "scripts" / "reset_xsim.py"), "--design", str(tmp_path / "design.json"),
               "--rtl-root", str(ROOT), "--work", str(tmp_path / "work")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "no single clk" in result.stderr
