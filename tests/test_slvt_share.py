import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "slvt"


def run(name):
    command = [sys.executable, str(ROOT / "scripts" / "slvt_share.py"), "--def", str(CASES / name)]
    return subprocess.run(command, capture_output=True, text=True)


def test_within_limit_passes():
    result = run("within_limit.def")
    assert result.returncode == 0
    assert "1 of 4 standard cells (25.0%)" in result.stdout


def test_over_limit_fails():
    result = run("over_limit.def")
    assert result.returncode == 1
    assert "2 of 3 standard cells" in result.stdout


def test_truncated_def_cannot_pass():
    assert run("truncated.def").returncode == 2


def test_missing_def_cannot_pass():
    assert run("no_such.def").returncode == 2
