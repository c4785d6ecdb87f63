import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
RECORDER = ROOT / "tests" / "cases" / "power_report" / "bench_recording_args.sh"
SWEEP_FAULT = ROOT / "tests" / "faults" / "xsim" / "sweep_stuck.patch"
sys.path.insert(0, str(ROOT / "scripts"))

from reset_xsim import UNIT_GATES, judge_gates, judge_tags, netlist_clock_gates, write_gate_forces  # noqa: E402

START_LINE = "XSIM tag macros unknown at time 0 in 2048 of 2048 entries"
SWEEP_LINE = "XSIM tag macros: 8 instances of fakeram7_256x34, 8 read, 2048 entries checked after the sweep, 0 wrong"


def rtl_run(tmp_path, timescale):
    design = json.loads((ROOT / "design.json").read_text())
    design["clocks"][0]["period_ns"] = 0.9375
    if timescale:
        design["bench"]["timescale"] = timescale
    (tmp_path / "design.json").write_text(json.dumps(design))
    work = tmp_path / "work"
    command = [sys.executable, str(ROOT / "scripts" / "reset_xsim.py"), "--design", str(tmp_path / "design.json"),
               "--rtl-root", str(ROOT), "--work", str(work), "--simulator", str(RECORDER)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    recorded = work / "bench_args.txt"
    return result, recorded.read_text().splitlines() if recorded.exists() else []


@pytest.mark.parametrize("timescale", [None, "1ns/1fs"])
def test_reset_simulation_runs_at_the_bench_timescale(tmp_path, timescale):
    result, recorded = rtl_run(tmp_path, timescale)
    assert len(recorded) == 2, result.stdout + result.stderr
    for line in recorded:
        words = line.split()
        assert words[words.index("--timescale") + 1] == (timescale or "1ns/1ps")
        assert "+clk_period_ns=0.9375" in words


def test_reset_simulation_refuses_a_coarse_timescale(tmp_path):
    result, recorded = rtl_run(tmp_path, "1ns/10ps")
    assert result.returncode == 2, result.stdout + result.stderr
    assert "not 1 ns with a precision of 1 ps or finer" in result.stderr
    assert not recorded


def test_reset_simulation_needs_the_main_clock_period(tmp_path):
    design = json.loads((ROOT / "design.json").read_text())
    design["clocks"] = [clock for clock in design["clocks"] if clock["port"] != "clk"]
    (tmp_path / "design.json").write_text(json.dumps(design))
    command = [sys.executable, str(ROOT / "scripts" / "reset_xsim.py"), "--design", str(tmp_path / "design.json"),
               "--rtl-root", str(ROOT), "--work", str(tmp_path / "work")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "no single clk" in result.stderr


def test_tag_check_passes_an_unknown_start_and_a_clean_sweep():
    assert judge_tags(f"{START_LINE}\n{SWEEP_LINE}\n") == []


@pytest.mark.parametrize("lines, reason", [
    ([SWEEP_LINE], "no tag macro check at time 0"),
    ([START_LINE], "no tag macro check after the sweep"),
    ([START_LINE.replace("in 2048 of", "in 0 of"), SWEEP_LINE], "2048 tag entries known at time 0"),
    ([START_LINE, SWEEP_LINE.replace("8 instances", "7 instances")],
     "7 instances of fakeram7_256x34 and 8 read, 8 expected"),
    ([START_LINE, SWEEP_LINE.replace("8 instances", "16 instances")],
     "16 instances of fakeram7_256x34 and 8 read, 8 expected"),
    ([START_LINE, SWEEP_LINE.replace("2048 entries", "1792 entries")], "1792 tag entries checked, 2048 expected"),
    ([START_LINE, SWEEP_LINE.replace("0 wrong", "2040 wrong")], "2040 tag entries wrong after the sweep"),
])
def test_tag_check_fails(lines, reason):
    assert reason in judge_tags("\n".join(lines))


def gate_lines(gates, closed):
    lines = []
    for gate in gates:
        lines.append(f"XSIM clock gate reset_xsim_tb.dut.{gate}.gate_hold")
        if gate in closed:
            lines.append(f"XSIM clock gate reset_xsim_tb.dut.{gate}.gate_hold closed at power-up")
    return "\n".join(lines)


def test_gate_check_counts_other_gates_and_closes_them_all():
    gates = [*UNIT_GATES, "u_tag_side_i.u_gate_way_0"]
    reasons, summary = judge_gates(gate_lines(gates, gates), closing=True)
    assert reasons == []
    assert summary == "6 unit clock gates and 1 other clock gates, 7 closed at power-up"

    reasons, _ = judge_gates(gate_lines(gates, UNIT_GATES), closing=True)
    assert reasons == ["1 of 7 clock gates were not closed"]


def test_gate_check_needs_every_unit_gate():
    reasons, _ = judge_gates(gate_lines(UNIT_GATES[:-1], []), closing=False)
    assert reasons == ["unit clock gates not found: u_gate_csr"]


def write_netlist(path, gates):
    cells = [f" ICGx2_ASAP7_75t_L \\{gate}.u_icg  (.ENA(clk), .SE(scan_en), .CLK(clk), .GCLK());" for gate in gates]
    cells.append(" ICGx1_ASAP7_75t_L \\clockgate$_1  (.ENA(clk), .SE(scan_en), .CLK(clk), .GCLK());")
    path.write_text("\n".join(["module gully_stag (clk, scan_en);", " input clk;", " input scan_en;", *cells,
                               "endmodule", ""]))
    return path


def test_netlist_gates_are_found_by_cell_name(tmp_path):
    gates = [*UNIT_GATES, "u_tag_side_i.u_gate_way_0", "u_gate_spare"]
    netlist = write_netlist(tmp_path / "final.v", gates)
    assert netlist_clock_gates(netlist, "gully_stag") == sorted(gates)

    forces = write_gate_forces(tmp_path / "clock_gates.svh", sorted(gates)).read_text()
    assert forces.count("force ") == len(gates)
    assert ("force dut.\\u_tag_side_i.u_gate_way_0.u_icg .int_fwire_test = "
            "dut.\\u_tag_side_i.u_gate_way_0.u_icg .ENA === 1'b1;") in forces


def test_netlist_without_a_unit_gate_is_refused(tmp_path):
    netlist = write_netlist(tmp_path / "final.v", UNIT_GATES[:-1])
    command = [sys.executable, str(ROOT / "scripts" / "reset_xsim.py"), "--netlist", str(netlist), "--skip-rtl",
               "--work", str(tmp_path / "work"), "--simulator", str(RECORDER)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "unit clock gates not in the netlist: u_gate_csr.u_icg" in result.stderr


def test_sweep_fault_applies_exactly_to_release_1_1(tmp_path):
    result = subprocess.run(["make", "-s", "-C", str(ROOT), "eco-src", f"ECO_DIR={tmp_path}",
                             f"ECO_SRC={tmp_path}/src"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert SWEEP_FAULT.read_text().startswith("planted fault: ")
    with SWEEP_FAULT.open() as stream:
        result = subprocess.run(["patch", "-p1", "--dry-run", "--fuzz=0", "-d", str(tmp_path / "src")],
                                stdin=stream, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "offset" not in result.stdout and "fuzz" not in result.stdout, result.stdout

