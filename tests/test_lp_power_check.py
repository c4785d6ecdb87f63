import json
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "lp_power_check"
sys.path.insert(0, str(ROOT / "scripts"))

import lp_power_check  # noqa: E402


def check(tmp_path, base, level):
    return lp_power_check.main(["--base", str(base), "--level", str(level), "--out", str(tmp_path / "out")])


def misses(capsys):
    return [line for line in capsys.readouterr().out.splitlines() if line.startswith("MISS")]


def test_good_pair_passes(tmp_path, capsys):
    assert check(tmp_path, CASES / "base.json", CASES / "level.json") == 0
    assert misses(capsys) == []
    result = json.loads((tmp_path / "out" / "lp_power_check.json").read_text())
    assert result["verdict"] == "PASS"
    assert set(result["windows"]) == {"full_load_recall", "full_load", "snoop_only", "idle"}
    rows = (tmp_path / "out" / "lp_power_check.csv").read_text().splitlines()
    assert len(rows) == 1 + 2 * 4


def test_shifted_window_fails(tmp_path, capsys):
    assert check(tmp_path, CASES / "base.json", CASES / "level_shifted_window.json") == 1
    assert misses(capsys) == ["MISS snoop_only: the windows differ, 958.0 to 3358.0 ns for release 1.1 "
                              "against 1258.0 to 3658.0 ns"]


def test_release_off_the_table_fails(tmp_path, capsys):
    assert check(tmp_path, CASES / "base_off_table.json", CASES / "level.json") == 1
    found = misses(capsys)
    assert len(found) == 1
    assert "full_load: release 1.1 reads 17.115 mW, +1.19% from its hand-off 16.914 mW" in found[0]


def test_share_over_85_percent_fails(tmp_path, capsys):
    # under the plan's 14.37 mW, but over 85% of a release 1.1 that reads low
    assert check(tmp_path, CASES / "base_low.json", CASES / "level_over_share.json") == 1
    found = misses(capsys)
    assert len(found) == 1
    assert "full_load: the low-power level reads 14.330 mW, 85.30% of release 1.1's 16.800 mW" in found[0]


def test_bound_rounded_down_holds(tmp_path, capsys):
    # 85% of a release 1.1 that reads high would admit 15.25 mW
    assert check(tmp_path, CASES / "base_high.json", CASES / "level_over_bound.json") == 1
    assert misses(capsys) == ["MISS full_load_recall: the low-power level reads 15.250 mW (at most 15.18 mW)"]


def test_idle_over_release_fails(tmp_path, capsys):
    assert check(tmp_path, CASES / "base_low.json", CASES / "level_idle_over.json") == 1
    found = misses(capsys)
    assert len(found) == 1
    assert "idle: the low-power level reads 0.511 mW, 100.59% of release 1.1's 0.508 mW" in found[0]


def test_missing_window_fails(tmp_path, capsys):
    assert check(tmp_path, CASES / "base.json", CASES / "level_missing_window.json") == 1
    found = misses(capsys)
    assert "MISS low-power: no window full_load_recall in the full_load run" in found
    assert "MISS full_load_recall: not measured on both levels" in found
    result = json.loads((tmp_path / "out" / "lp_power_check.json").read_text())
    assert result["windows"]["full_load_recall"]["verdict"] == "FAIL"


def changed(tmp_path, change):
    report = json.loads((CASES / "level.json").read_text())
    change(report)
    path = tmp_path / "level.json"
    path.write_text(json.dumps(report))
    return path


@pytest.mark.parametrize("change, expected", [
    (lambda report: report["loads"]["idle"]["windows"]["idle"]["groups_mw"].pop("registers"),
     "idle: no registers power"),
    (lambda report: report["loads"]["snoop_only"]["windows"]["snoop_only"]["groups_mw"].update(
        {"clock network": 0.0, "registers": 0.0, "combinational": 0.0, "standard cells": 0.0}),
     "snoop_only: no clock network power"),
    (lambda report: report["loads"]["full_load"]["windows"]["full_load"].pop("end_ns"), "full_load: no end_ns"),
    (lambda report: report["loads"]["snoop_only"]["windows"]["snoop_only"].update(shift_ns=300.0),
     "snoop_only: the window is shifted by +300 ns"),
])
def test_incomplete_report_fails(tmp_path, capsys, change, expected):
    assert check(tmp_path, CASES / "base.json", changed(tmp_path, change)) == 1
    assert any(expected in line for line in misses(capsys))


def test_unreadable_report_fails(tmp_path, capsys):
    cut = tmp_path / "cut.json"
    cut.write_text((CASES / "level.json").read_text()[:200])
    assert check(tmp_path, CASES / "base.json", cut) == 1
    found = misses(capsys)
    assert any("cannot be read" in line for line in found)
    assert "MISS idle: not measured on both levels" in found
