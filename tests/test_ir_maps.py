import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "power_report"


def test_maps_need_every_load(tmp_path):
    command = [sys.executable, str(ROOT / "scripts" / "ir_maps.py"), "--def", str(CASES / "small.v"),
               "--power", str(CASES / "no_full_load.json"), "--work", str(tmp_path / "work")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "no full_load" in result.stderr
