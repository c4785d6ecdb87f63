import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "targets"
SCRIPT = ROOT / "scripts" / "check_targets.py"


def run(placed="good.def", floorplan="good.def", config="config_good.mk", chains="chains_good.txt",
        rtl="sync_instances.sv", outline="outline_good.mk", extra=()):
    command = [sys.executable, str(SCRIPT), "--def", str(CASES / placed), "--config", str(CASES / config),
               "--lef", str(CASES / "test_macro.lef"), "--rtl", str(CASES / rtl), "--outline", str(CASES / outline)]
    if floorplan:
        command += ["--floorplan-def", str(CASES / floorplan)]
    if chains:
        command += ["--chains", str(CASES / chains)]
    command += list(extra)
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    failed = {line.split(":")[0][6:] for line in result.stdout.splitlines() if line.startswith("FAIL  ")}
    return result, failed


def test_good_layout_meets_every_target():
    result, failed = run()
    assert result.returncode == 0, result.stdout + result.stderr
    assert not failed
    assert "18 of 18 targets met" in result.stdout


@pytest.mark.parametrize("case, check", [
    ("bad_aspect.def", "aspect"),
    ("bad_orientation.def", "macro orientation"),
    ("bad_channel.def", "macro channels"),
    ("bad_keepout.def", "macro keep-outs"),
    ("bad_pin_side.def", "pin sides"),
    ("bad_pin_layer.def", "pin layers"),
    ("bad_route_layer.def", "routing layers"),
    ("bad_chain_count.def", "scan chains"),
    ("bad_chain_clock.def", "chain clocks"),
    ("bad_chain_balance.def", "chain balance"),
    ("bad_chain_edge.def", "chain edges"),
    ("bad_chain_sync.def", "synchronizers"),
    ("bad_full_scan.def", "full scan"),
    ("bad_scan_enable.def", "scan enable"),
])
def test_bad_layout_misses_its_target(case, check):
    result, failed = run(placed=case)
    assert result.returncode == 1, result.stdout + result.stderr
    assert check in failed, result.stdout


def test_utilization_is_measured_at_the_floorplan():
    result, failed = run(floorplan="bad_utilization.def")
    assert result.returncode == 1
    assert failed == {"starting utilization"}, result.stdout


def test_outline_must_stay_frozen():
    result, failed = run(outline="outline_moved.mk")
    assert result.returncode == 1
    assert failed == {"outline"}, result.stdout


def test_die_must_lie_in_its_slot():
    result, failed = run(extra=["--slot", "30.024", "45.090"])
    assert "slot" not in failed and "aspect" not in failed, result.stdout
    result, failed = run(extra=["--slot", "30.000", "45.090"])
    assert result.returncode == 1
    assert "slot" in failed, result.stdout


def test_slot_outline_takes_whole_sites_and_steps():
    sys.path.insert(0, str(ROOT / "flow"))
    from floorplan import slot_outline
    assert slot_outline(120.0, 175.0) == (115.668, 170.64, 120.0, 175.0)


def test_utilization_without_a_floorplan_fails():
    result, failed = run(floorplan=None)
    assert result.returncode == 1
    assert failed == {"starting utilization"}, result.stdout


@pytest.mark.parametrize("config, check", [
    ("config_bad_layer.mk", "routing layers"),
    ("config_bad_hooks.mk", "scan hooks"),
])
def test_bad_settings_miss_their_target(config, check):
    result, failed = run(config=config)
    assert result.returncode == 1
    assert failed == {check}, result.stdout


def test_chain_list_must_match_the_layout():
    result, failed = run(chains="chains_bad_order.txt")
    assert result.returncode == 1
    assert failed == {"chain list"}, result.stdout


def test_synchronizer_names_must_be_found():
    result, failed = run(rtl="sync_renamed.sv")
    assert result.returncode == 1
    assert "synchronizers" in failed, result.stdout


@pytest.mark.parametrize("placed, config", [
    ("bad_truncated.def", "config_good.mk"),
    ("missing.def", "config_good.mk"),
    ("good.def", "missing.mk"),
])
def test_unreadable_input_fails(placed, config):
    result, _ = run(placed=placed, config=config)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "not checked" in result.stdout
