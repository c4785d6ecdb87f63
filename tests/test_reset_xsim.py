import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def test_reset_simulation_needs_the_main_clock_period(tmp_path):
    design = json.loads((ROOT / "design.json").read_text())
    design["clocks"] = [clock for clock in design["clocks"] if clock["port"] != "clk"]
    (tmp_path / "design.json").write_text(json.dumps(design))
    command = [sys.executable, str(ROOT / "scripts" / "reset_xsim.py"), "--design", str(tmp_path / "design.json"),
               "--rtl-root", str(ROOT), "--work", str(tmp_path / "work")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "no single clk" in result.stderr
