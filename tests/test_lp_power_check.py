import json
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "lp_power_check"
sys.path.insert(0, str(ROOT / "scripts"))

import lp_power_check  # noqa: E402


# the cases were cut from the reports of release 1.5, so they are judged
# against the hand-off figures of release 1.1 of that time
RELEASE_1_5_WINDOWS = {
    "full_load_recall": ("full_load", 17.867, 0.85, 15.18),
    "full_load": ("full_load", 16.914, 0.85, 14.37),
    "snoop_only": ("snoop_only", 2.566, 0.85, 2.18),
    "idle": ("idle", 0.512, 1.00, 0.512),
}


@pytest.fixture(autouse=True)
def release_1_5_windows(monkeypatch):
    monkeypatch.setattr(lp_power_check, "WINDOWS", RELEASE_1_5_WINDOWS)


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
    served = result["windows"]["full_load"]["served_per_cycle"]
    assert served["release 1.1"] == served["low-power"] == {
        "snoops": 0.25, "fills": 0.979, "evictions": 0.289, "victims": 0.25, "recall_lines": 0.247}
    assert result["windows"]["full_load_recall"]["served_changes"]["recall_lines"] == 0.0
    assert "fills per cycle" in rows[0] and "recall_lines per cycle" in rows[0]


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


def test_served_figures_are_printed(tmp_path, capsys):
    assert check(tmp_path, CASES / "base.json", CASES / "level.json") == 0
    lines = capsys.readouterr().out.splitlines()
    assert any(line.split() == ["full_load_recall", "snoops", "0.000", "0.000", "+0.000", "0.001"] for line in lines)
    assert any(line.split() == ["fills", "0.492", "0.492", "+0.00%", "0.5%"] for line in lines)


def test_fills_one_percent_lower_fails(tmp_path, capsys):
    assert check(tmp_path, CASES / "base.json", CASES / "level_fills_low.json") == 1
    assert misses(capsys) == ["MISS full_load: the low-power level serves 0.969 fills per cycle against 0.979 "
                              "for release 1.1, -1.02% (within 0.5%)"]
    result = json.loads((tmp_path / "out" / "lp_power_check.json").read_text())
    assert result["windows"]["full_load"]["verdict"] == "FAIL"
    assert result["windows"]["full_load"]["served_per_cycle"]["low-power"]["fills"] == 0.969


def test_missing_figure_fails(tmp_path, capsys):
    assert check(tmp_path, CASES / "base.json", CASES / "level_missing_figure.json") == 1
    assert misses(capsys) == ["MISS full_load_recall: full_load_recall_victims_per_cycle only from release 1.1"]


def test_report_without_figures_fails(tmp_path, capsys):
    assert check(tmp_path, CASES / "base.json", CASES / "level_without_figures.json") == 1
    found = misses(capsys)
    for load in ("full_load", "snoop_only", "idle"):
        assert f"MISS low-power: no FIGURE lines of the {load} run in the report" in found
    for window in ("full_load_recall", "full_load", "snoop_only", "idle"):
        assert f"MISS {window}: no figure of the work served from low-power" in found
    assert len(found) == 7
    result = json.loads((tmp_path / "out" / "lp_power_check.json").read_text())
    assert {row["verdict"] for row in result["windows"].values()} == {"FAIL"}


def strip_served(tmp_path, loads):
    paths = []
    for name in ("base.json", "level.json"):
        report = json.loads((CASES / name).read_text())
        for load in loads:
            found = report["loads"][load]["figures"]
            report["loads"][load]["figures"] = {key: value for key, value in found.items()
                                                if not key.endswith("_per_cycle")}
        paths.append(tmp_path / name)
        paths[-1].write_text(json.dumps(report))
    return paths


def test_snoop_and_idle_windows_without_served_work_fail(tmp_path, capsys):
    assert check(tmp_path, *strip_served(tmp_path, ("snoop_only", "idle"))) == 1
    assert misses(capsys) == [f"MISS {window}: no figure of the work served from {level}"
                              for window in ("snoop_only", "idle") for level in ("release 1.1", "low-power")]


def test_full_load_without_served_work_fails(tmp_path, capsys):
    assert check(tmp_path, *strip_served(tmp_path, ("full_load",))) == 1
    assert misses(capsys) == [f"MISS {window}: no figure of the work served from {level}"
                              for window in ("full_load_recall", "full_load") for level in ("release 1.1", "low-power")]


def test_recall_lines_of_full_load_stay_in_their_window():
    found = {"full_load_recall_lines_per_cycle": 0.247, "full_load_recall_lines_per_cycle_x": 1.0,
             "full_load_recall_recall_lines_per_cycle": 0.5, "full_load_recall_fills_per_cycle": 0.492,
             "full_load_replays_per_cycle": 0.01, "snoop_interval_cycles": 1.0}
    served, unplaced = lp_power_check.served_work(found, {"full_load", "full_load_recall"})
    assert served == {"full_load": {"recall_lines": 0.247, "replays": 0.01},
                      "full_load_recall": {"recall_lines": 0.5, "fills": 0.492}}
    assert unplaced == []


def changed(tmp_path, change):
    report = json.loads((CASES / "level.json").read_text())
    change(report)
    path = tmp_path / "level.json"
    path.write_text(json.dumps(report))
    return path


def figures(load, **values):
    return lambda report: report["loads"][load]["figures"].update(values)


@pytest.mark.parametrize("change", [
    figures("full_load", full_load_fills_per_cycle=0.975),
    figures("full_load", full_load_victims_per_cycle=0.251),
    figures("full_load", full_load_recall_snoops_per_cycle=0.001),
    figures("snoop_only", snoop_only_snoops_per_cycle=0.251),
    figures("idle", idle_victims_per_cycle=0.001),
])
def test_served_work_within_its_bound_passes(tmp_path, capsys, change):
    assert check(tmp_path, CASES / "base.json", changed(tmp_path, change)) == 0
    assert misses(capsys) == []


@pytest.mark.parametrize("change, expected", [
    (figures("full_load", full_load_recall_evictions_per_cycle=0.194),
     "full_load_recall: the low-power level serves 0.194 evictions per cycle against 0.193 for release 1.1, +0.52%"),
    (figures("full_load", full_load_recall_snoops_per_cycle=0.002),
     "full_load_recall: the low-power level serves 0.002 snoops per cycle against 0.000 for release 1.1, "
     "+0.002 per cycle"),
    (figures("full_load", full_load_replays_per_cycle=0.01),
     "full_load: full_load_replays_per_cycle only from the low-power level"),
    (figures("idle", idle_fills_per_cycle=-0.5), "low-power idle: idle_fills_per_cycle reads -0.5"),
    (figures("snoop_only", snoop_only_snoops_per_cycle=0.248),
     "snoop_only: the low-power level serves 0.248 snoops per cycle against 0.250 for release 1.1, -0.80%"),
    (figures("snoop_only", snoop_only_fills_per_cycle=0.002),
     "snoop_only: the low-power level serves 0.002 fills per cycle against 0.000 for release 1.1, +0.002 per cycle"),
    (figures("idle", idle_snoops_per_cycle=0.002),
     "idle: the low-power level serves 0.002 snoops per cycle against 0.000 for release 1.1, +0.002 per cycle"),
    (lambda report: report["loads"]["idle"]["figures"].pop("idle_recall_lines_per_cycle"),
     "idle: idle_recall_lines_per_cycle only from release 1.1"),
    (figures("full_load", full_load_per_cycle=0.5),
     "low-power: the full_load run's figure full_load_per_cycle belongs to no single window"),
])
def test_served_work_off_its_bound_fails(tmp_path, capsys, change, expected):
    assert check(tmp_path, CASES / "base.json", changed(tmp_path, change)) == 1
    found = misses(capsys)
    assert any(expected in line for line in found), found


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
