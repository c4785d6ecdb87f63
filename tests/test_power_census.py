import csv
import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "power_census"
SCRIPT = ROOT / "scripts" / "power_census.py"
sys.path.insert(0, str(ROOT / "scripts"))

from power_census import bank_name, route_length, scan_dump, word_name  # noqa: E402


def census(case, out, *extra):
    command = [sys.executable, str(SCRIPT), "--def", str(case / "small.def"), "--lef", str(case / "cells.lef"),
               "--design", str(case / "design.json"), "--signoff", str(case / "signoff"),
               "--dump", f"recall_signoff={case / 'recall.vcd'}", "--arrivals", f"typical={case / 'arrivals.tsv'}",
               "--limits", str(case / "limits.toml"), "--wide", "1", "--work", str(out / "work"),
               "--out", str(out / "census"), *extra]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def rows(path, key):
    with open(path, newline="") as handle:
        return {row[key]: row for row in csv.DictReader(handle)}


@pytest.fixture(scope="module")
def made(tmp_path_factory):
    out = tmp_path_factory.mktemp("census")
    result = census(CASES, out)
    assert result.returncode == 0, result.stdout + result.stderr
    return out / "census"


def test_tree_is_counted_by_unit_gate(made):
    tree = rows(made / "clock_tree.csv", "part")
    tag = tree["u_gate_tag"]
    assert (tag["gates"], tag["buffers"], tag["BUFx8"], tag["BUFx12f"], tag["BUFx24"]) == ("2", "3", "1", "1", "1")
    assert (tag["levels"], tag["sinks"], tag["leaf_buffers"], tag["sinks_per_leaf"]) == ("3-3", "4", "2", "2.0")
    assert float(tag["wire_um"]) == pytest.approx(10.0)
    assert tag["insertion_typical_ps"] == "100-112"
    assert float(tag["skew_typical_ps"]) == pytest.approx(12.0)
    assert float(tag["recall_signoff_mw"]) == pytest.approx(14.5)
    assert float(tree["clk ungated"]["wire_um"]) == pytest.approx(7.0)
    assert tree["clk_cfg"]["sinks"] == "1"
    assert float(tree["clk, all parts"]["recall_signoff_mw"]) == pytest.approx(23.01)
    leaves = list(csv.DictReader(open(made / "gate_leaves.csv")))
    assert [(row["below_gate"], row["sinks"], row["gates"]) for row in leaves] == [("BUFx24", "2", "1")]


def test_banks_are_ranked_by_clock_spent_while_they_hold(made):
    banks = list(csv.DictReader(open(made / "banks.csv")))
    assert [row["bank"] for row in banks] == ["u_tag_side_i.age_q", "u_tag_side_i.data_q", "u_cfg_port.state_q"]
    age, data = banks[0], banks[1]
    # 1.2 fJ a clock edge from the flops that hold, and the leaf buffer shared by its two sinks
    assert float(age["recall_signoff_clock_mw"]) == pytest.approx(2 * (1.2 + 1.5))
    assert float(age["recall_signoff_wasted_mw"]) == pytest.approx(5.4)
    # half the cycles clocked; a word changes in 3 of the 8
    assert float(data["recall_signoff_clock"]) == pytest.approx(0.5)
    assert float(data["recall_signoff_changed"]) == pytest.approx(0.375)
    assert float(data["recall_signoff_clock_mw"]) == pytest.approx(2 * (0.6 + 2.0 + 0.75))
    assert float(data["recall_signoff_wasted_mw"]) == pytest.approx(6.7 * 0.125 / 0.5, abs=1e-4)


def test_logic_hold_cells_and_goal(made):
    paths = rows(made / "datapaths.csv", "destination")
    assert float(paths["u_tag_side_i.data_q"]["recall_signoff_cone_mw"]) == pytest.approx(1.33)
    assert float(paths["u_tag_side_i.data_q"]["recall_signoff_unused_mw"]) == pytest.approx(0.3)
    assert float(paths["scan paths"]["recall_signoff_unused_mw"]) == pytest.approx(0.1)
    holds = {(row["master"], row["feeds"]): row for row in csv.DictReader(open(made / "hold_cells.csv"))}
    assert set(holds) == {("HB1xp67", "register data"), ("HB1xp67", "scan input")}
    levers = rows(made / "levers.csv", "lever")
    assert float(levers["leaf buffers below synthesis gates, as BUFx8"]["recall_signoff_saving_mw"]) == \
        pytest.approx(3.0 * (1 - 1 / (7.0 / 3.0)), abs=1e-4)
    goal = rows(made / "goal.csv", "window")["recall_signoff"]
    assert float(goal["cells_mw"]) == pytest.approx(30.36)
    assert float(goal["cut_mw"]) == pytest.approx(5.36)
    summary = json.loads((made / "census.json").read_text())
    assert summary["groups_mw"]["recall_signoff"]["clock"] == pytest.approx(23.51)


def test_helpers():
    route = "+ ROUTED M4 ( 1000 2000 ) ( 5000 * ) NEW M5 ( 5000 2000 ) ( * 8000 ) NEW M2 ( 9 9 ) RECT ( -1 -1 1 1 )"
    assert route_length(route, 1000) == pytest.approx(10.0)
    assert bank_name("u_binv_engine.pending_q[3][1][2]$_SDFFE_PP0P_") == "u_binv_engine.pending_q"
    assert word_name("u_binv_engine.pending_q[3][1][2]$_SDFFE_PP0P_") == "u_binv_engine.pending_q[3][1]"
    assert word_name("u_recall_buffer.stage1_data[17]$_DFFE_PP_") == "u_recall_buffer.stage1_data"


def test_dump_counts_cycles():
    banks = {"u_tag_side_i.data_q[0]$_DFFE_PP_": ("data", "data", "QN"),
             "u_tag_side_i.data_q[1]$_DFFE_PP_": ("data", "data", "QN"),
             "u_tag_side_i.age_q[0][0]$_DFF_P_": ("age", "age[0]", "QN"),
             "u_tag_side_i.age_q[0][1]$_DFF_P_": ("age", "age[0]", "QN"),
             "u_cfg_port.state_q$_DFF_P_": ("state", "state", "QN")}
    scan = scan_dump(CASES / "recall.vcd", 1000, ("gully_stag_tb", "dut"), banks, {"_102_": (["data"], ["Y"])})
    assert scan["cycles"] == 8
    assert scan["clocked"] == {"age": 8, "data": 4, "state": 2}
    assert scan["changed"] == {"age[0]": 0, "data": 3, "state": 0}
    assert (scan["toggles"]["_102_"], scan["unused"]["_102_"]) == (6, 3)


def broken(tmp_path, path, old, new):
    case = tmp_path / "case"
    shutil.copytree(CASES, case)
    target = case / path
    text = target.read_text()
    assert old in text
    target.write_text(text.replace(old, new, 1))
    return case


@pytest.mark.parametrize("path, old, new, message", [
    ("signoff/activity/activity.tcl", "{2e+09 0.5}", "{2e+09}", "is not read"),
    ("signoff/report.json", '"combinational_power_mw"', '"logic_power_mw"', "no combinational_power_mw"),
    ("signoff/report.json", "23.51", "21.0", "the clock cells add up to 23.510 mW"),
    ("signoff/power/instances.tsv", "_102_\t", "_999_\t", "cells without power"),
    ("signoff/power/instances.tsv", "0.0004\t", "0.0004 mW\t", "is not read"),
    ("small.def", "END NETS", "END WIRES", "no NETS section"),
    ("recall.vcd", "$var wire 1 ! clk $end\n$var wire 1 % clk_cfg", "$var wire 1 % clk_cfg", "no clk in scope"),
    ("arrivals.tsv", "u_cfg_port.state_q$_DFF_P_/CLK\t50\n", "", "have no arrival"),
    ("limits.toml", "cell_power_mw", "cells_mw", "no single cell_power_mw goal"),
])
def test_bad_input_stops_the_census(tmp_path, path, old, new, message):
    case = broken(tmp_path, path, old, new)
    result = census(case, tmp_path)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "power census: not made" in result.stderr
    assert message in result.stderr
    assert not (tmp_path / "census" / "census.json").exists()


def test_missing_sign_off_folder_stops_the_census(tmp_path):
    case = tmp_path / "case"
    shutil.copytree(CASES, case)
    (case / "signoff" / "power" / "instances.tsv").unlink()
    result = census(case, tmp_path)
    assert result.returncode == 2
    assert "no instance power" in result.stderr
