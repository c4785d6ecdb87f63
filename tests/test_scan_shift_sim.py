import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "targets"
SCRIPT = ROOT / "scripts" / "scan_shift_sim.py"
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"


def run(tmp_path, layout="good.def", chains="chains_good.txt"):
    stub = tmp_path / "stag_test_macro.v"
    stub.write_text("module stag_test_macro;\nendmodule\n")
    command = [sys.executable, str(SCRIPT), "--def", str(CASES / layout), "--chains", str(CASES / chains),
               "--work", str(tmp_path / "work"), "--macro-models", str(stub)]
    for lef in (LEF_DIR / "asap7_tech_1x_201209.lef", LEF_DIR / "asap7sc7p5t_28_R_1x_220121a.lef",
                CASES / "test_macro.lef"):
        command += ["--lef", str(lef)]
    return subprocess.run(command, capture_output=True, text=True, timeout=600)


def test_every_chain_shifts(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.count("mismatches 0 unknown 0 misplaced 0") == 16


@pytest.mark.parametrize("chains, chain", [
    ("chains_bad_order.txt", 6),
    ("chains_bad_length.txt", 9),
])
def test_wrong_chain_list_fails(tmp_path, chains, chain):
    result = run(tmp_path, chains=chains)
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"chain {chain}:" in result.stderr


def test_broken_chain_fails(tmp_path):
    result = run(tmp_path, layout="bad_chain_count.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "chain 3:" in result.stderr


def test_layout_that_cannot_be_read_fails(tmp_path):
    result = run(tmp_path, layout="bad_truncated.def")
    assert result.returncode == 2, result.stdout + result.stderr
