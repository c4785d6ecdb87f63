import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
FAULTS = sorted((ROOT / "tests" / "faults" / "eco1").glob("*.patch"))
COMPACT_FAULTS = sorted((ROOT / "tests" / "faults" / "compact_eco1").glob("*.patch"))
sys.path.insert(0, str(ROOT / "scripts"))

from bench_faults import judge  # noqa: E402


@pytest.fixture(scope="module")
def patched_copy(tmp_path_factory):
    folder = tmp_path_factory.mktemp("eco1")
    result = subprocess.run(["make", "-s", "-C", str(ROOT), "eco-src", f"ECO_DIR={folder}", f"ECO_SRC={folder}/src"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert (folder / "src" / "rtl" / "stag_csr.sv").is_file()
    return folder / "src"


@pytest.fixture(scope="module")
def compact_copy(tmp_path_factory):
    folder = tmp_path_factory.mktemp("compact_eco1")
    result = subprocess.run(["make", "-s", "-C", str(ROOT), "compact-eco-src", f"COMPACT_ECO_DIR={folder}",
                             f"COMPACT_ECO_SRC={folder}/src"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "err_line_valid, 9'd0" in (folder / "src" / "rtl" / "stag_csr.sv").read_text()
    return folder / "src"


def applies_exactly(patch, copy):
    text = patch.read_text()
    assert text.splitlines()[0].startswith("planted fault: ")
    touched = [line.split()[1] for line in text.splitlines() if line.startswith("+++ ")]
    assert touched and all(name.startswith("b/rtl/") for name in touched)

    with patch.open() as stream:
        result = subprocess.run(["patch", "-p1", "--dry-run", "--fuzz=0", "-d", str(copy)],
                                stdin=stream, capture_output=True, text=True)
    output = result.stdout + result.stderr
    assert result.returncode == 0, output
    assert "offset" not in output and "fuzz" not in output, output


def test_six_faults():
    assert [path.stem for path in FAULTS] == ["any_address_clears", "clear_valid_only", "highest_way",
                                              "instruction_first", "reset_keeps_valid", "write_drops_error"]


def test_five_compact_faults():
    assert [path.stem for path in COMPACT_FAULTS] == ["bit_30", "one_cycle_late", "port_reset_clears",
                                                      "stuck_at_zero", "write_keeps_bit"]


@pytest.mark.parametrize("patch", FAULTS, ids=[path.stem for path in FAULTS])
def test_fault_applies_exactly(patch, patched_copy):
    applies_exactly(patch, patched_copy)


# the compact ECO's faults go on top of its own RTL change, so none applies to the release 1.1 copy
@pytest.mark.parametrize("patch", COMPACT_FAULTS, ids=[path.stem for path in COMPACT_FAULTS])
def test_compact_fault_applies_exactly(patch, compact_copy, patched_copy):
    applies_exactly(patch, compact_copy)
    with patch.open() as stream:
        result = subprocess.run(["patch", "-p1", "--dry-run", "--fuzz=0", "-d", str(patched_copy)],
                                stdin=stream, capture_output=True, text=True)
    assert result.returncode != 0


def test_pass_needs_last_line_and_exit():
    assert judge(0, ["FIGURE cycles 10", "BENCH PASS", "- tb.sv:211: Verilog $finish"]) == ("pass", "")
    assert judge(1, ["BENCH PASS"])[0] == "fail"
    assert judge(0, ["BENCH PASS", "traffic: 3 snoops"])[0] == "fail"
    assert judge(0, ["FIGURE cycles 10"])[0] == "fail"


def test_failure_lines():
    assert judge(0, ["BENCH FAIL at 5 ns (edge 5): bad", "BENCH PASS"]) == ("fail", "BENCH FAIL at 5 ns (edge 5): bad")
    assert judge(0, ["%Error: tb.sv:9: Assertion failed in top.dut", "BENCH PASS"])[0] == "fail"
    assert judge(0, ["[10] assertion failed: x", "BENCH PASS"])[0] == "fail"


def test_unjudged_runs():
    assert judge(0, [])[0] == "error"
    assert judge(-11, ["started"])[0] == "error"
