import subprocess
import sys
from argparse import Namespace
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "power_report"
sys.path.insert(0, str(ROOT / "scripts"))

from power_ratios import PowerError  # noqa: E402
from power_report import attribute, find_windows, window_runs  # noqa: E402


def test_cells_take_the_unit_that_they_drive():
    cells = {
        "_101_": {"master": "INVx1_ASAP7_75t_L", "in": ["l2_vic_valid"], "out": ["_001_"]},
        "rebuffer7": {"master": "BUFx2_ASAP7_75t_L", "in": ["_001_"], "out": ["net1"]},
        "_102_": {"master": "INVx1_ASAP7_75t_L", "in": ["net1"], "out": ["_002_"]},
        "u_binv_engine.queue_count[0]$_SDFF_PP0_": {"master": "DFFHQNx1_ASAP7_75t_L", "in": ["clk", "_002_"],
                                                     "out": ["q"]},
        "_103_": {"master": "INVx1_ASAP7_75t_L", "in": ["q"], "out": ["l2_vic_done_valid"]},
        "clkbuf_0_clk": {"master": "BUFx4_ASAP7_75t_L", "in": ["clk_root"], "out": ["clk"]},
    }
    owner, _ = attribute(cells)
    assert owner["_101_"] == "victim engine"
    assert owner["_102_"] == "victim engine"
    assert owner["_103_"] == "victim engine"
    assert owner["rebuffer7"] == "repair buffers"
    assert owner["clkbuf_0_clk"] == "clock tree"


def test_parity_checks_inside_a_tag_side_are_checkers():
    cells = {"u_tag_side_d.g_check[2].u_parity_high._7_": {"master": "XOR2xp5_ASAP7_75t_L", "in": [], "out": []},
             "u_tag_side_d.bypass_hit[2]$_DFF_P_": {"master": "DFFHQNx1_ASAP7_75t_L", "in": [], "out": []}}
    owner, _ = attribute(cells)
    assert owner["u_tag_side_d.g_check[2].u_parity_high._7_"] == "checkers"
    assert owner["u_tag_side_d.bypass_hit[2]$_DFF_P_"] == "tag side D"


def test_every_window_of_a_run_is_found():
    found = {"full_load_start_ns": 1500.0, "full_load_end_ns": 5500.0, "full_load_snoops_per_cycle": 0.25,
             "full_load_recall_start_ns": 5800.0, "full_load_recall_end_ns": 7800.0}
    assert find_windows(found, "full_load", "log") == {"full_load": (1500.0, 5500.0),
                                                       "full_load_recall": (5800.0, 7800.0)}


FAKE_BENCH = """#!/usr/bin/env python3
import sys
args = sys.argv[1:]
print("FIGURE idle_start_ns 958.0")
print("FIGURE idle_end_ns 3358.0")
print("FIGURE idle_snoops_per_cycle 0.000")
print("FIGURE cycles 3676")
print("BENCH PASS")
if "--vcd" in args:
    stop = int(args[args.index("--stop-ps") + 1])
    with open(args[args.index("--vcd") + 1], "w") as dump:
        dump.write("$timescale 1ps $end\\n$var wire 1 ! clk $end\\n$enddefinitions $end\\n")
        for time in range(0, stop + 1, 500000):
            dump.write(f"#{time}\\n{time // 500000 % 2}!\\n")
    with open(args[args.index("--status") + 1], "w") as status:
        status.write(f"stopped at timeout {stop}\\n")
"""


def test_run_keeps_its_figures_as_printed(tmp_path):
    bench = tmp_path / "bench.py"
    bench.write_text(FAKE_BENCH)
    bench.chmod(0o755)
    args = Namespace(simulator=bench, threads=1, timeout=60, keep_dumps=False, shift_window_ns={"idle": 100.0})
    cuts, found = window_runs(args, tmp_path / "files.f", "idle", 1.0, ("1ns/1ps", 1), tmp_path)
    assert cuts == {"idle": (tmp_path / "idle.vcd", 1058.0, 3458.0)}
    assert found == {"idle_start_ns": 958.0, "idle_end_ns": 3358.0, "idle_snoops_per_cycle": 0.0, "cycles": 3676.0}


def test_window_without_end_is_an_error():
    with pytest.raises(PowerError):
        find_windows({"idle_start_ns": 900.0, "idle_end_ns": 900.0}, "idle", "log")


def test_run_without_window_cannot_report(tmp_path):
    command = [sys.executable, str(ROOT / "scripts" / "power_report.py"), "--netlist", str(CASES / "small.v"),
               "--spef", str(CASES / "small.spef"), "--simulator", str(CASES / "bench_without_window.sh"),
               "--work", str(tmp_path / "work"), "--loads", "idle"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "no window idle" in result.stderr
    assert not (tmp_path / "work" / "power_report.json").exists()



def annotation(*pins):
    return f"Found {len(pins)} unannotated drivers.\n" + "".join(f" {pin}\n" for pin in pins) + \
        "Found 0 partially unannotated drivers.\n"


def test_open_output_needs_no_parasitics():
    from power_ratios import check_parasitics
    netlist = CASES / "open_output.v"
    check_parasitics(annotation("adder/SN"), netlist, "log")
    with pytest.raises(PowerError, match="not in the netlist"):
        check_parasitics(annotation("missing/SN"), netlist, "log")
    with pytest.raises(PowerError, match="has loads but no parasitics"):
        check_parasitics(annotation("adder/CON"), netlist, "log")
