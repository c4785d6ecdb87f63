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


def load_script():
    import importlib.util
    spec = importlib.util.spec_from_file_location("ir_maps", ROOT / "scripts" / "ir_maps.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_full_load_over_the_limit_fails():
    ir_maps = load_script()
    figures = {"idle": {"nets": {"VDD": {"within_limit": None}}},
               "full_load": {"nets": {"VDD": {"within_limit": True}, "VSS": {"within_limit": False}}}}
    assert ir_maps.rails_over_limit(figures) == ["VSS"]


def test_full_load_within_the_limit_passes():
    ir_maps = load_script()
    figures = {"full_load": {"nets": {"VDD": {"within_limit": True}, "VSS": {"within_limit": True}}}}
    assert ir_maps.rails_over_limit(figures) == []
