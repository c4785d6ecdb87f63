import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "targets"
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
CELL = "_ASAP7_75t_R"


def netlist(extra_clock=False, scan_enable=True):
    ports = ["clk", "clk_cfg", "rst_n", "rst_cfg_n", "test_mode"] + (["scan_en"] if scan_enable else [])
    ports += ["clk_test"] if extra_clock else []
    lines = ["module case_top (" + ", ".join(ports + ["scan_in", "scan_out"]) + ");"]
    lines += [f"  input {port};" for port in ports]
    lines += ["  input [15:0] scan_in;", "  output [15:0] scan_out;", "  wire lo, hi, gclk, enable;"]
    lines += [f"  TIELOx1{CELL} u_tie_lo (.L(lo));", f"  TIEHIx1{CELL} u_tie_hi (.H(hi));"]
    lines += [f"  HB1xp67{CELL} u_out_{k} (.A(lo), .Y(scan_out[{k}]));" for k in range(16)]
    lines += ["  wire gate_off;", f"  TIELOx1{CELL} u_tie_gate (.L(gate_off));",
              f"  ICGx1{CELL} u_gate (.CLK(clk), .ENA(enable), .SE(gate_off), .GCLK(gclk));"]

    # a ring of flops, half behind the gate, one with Q and one on the falling edge
    count = 40
    for index in range(count):
        clock = "gclk" if index < count // 2 else "clk"
        lines.append(f"  wire q{index}, d{index};")
        lines.append(f"  INVx1{CELL} u_inv{index} (.A(q{(index + 1) % count}), .Y(d{index}));")
        if index == 3:
            lines.append(f"  DFFHQx4{CELL} \\core.r{index} (.CLK({clock}), .D(d{index}), .Q(q{index}));")
        elif index == 7:
            lines.append(f"  DFFLQNx1{CELL} \\core.r{index} (.CLK({clock}), .D(d{index}), .QN(q{index}));")
        else:
            lines.append(f"  DFFHQNx1{CELL} \\core.r{index} (.CLK({clock}), .D(d{index}), .QN(q{index}));")
    lines.append("  assign enable = q0;")
    for index in range(4):
        lines.append(f"  wire c{index};")
        lines.append(f"  DFFHQNx1{CELL} \\cfg.r{index} (.CLK(clk_cfg), .D(c{(index + 1) % 4}), .QN(c{index}));")
    lines += ["  wire meta, synced, reset_meta, reset_out;",
              f"  DFFHQNx1{CELL} \\u_sync.meta (.CLK(clk), .D(c0), .QN(meta));",
              f"  DFFHQNx1{CELL} \\u_sync.sync_out (.CLK(clk), .D(meta), .QN(synced));",
              f"  DFFASRHQNx1{CELL} \\u_rst.meta (.CLK(clk_cfg), .D(hi), .RESETN(rst_cfg_n), .SETN(hi), .QN(reset_meta));",
              f"  DFFASRHQNx1{CELL} \\u_rst.released (.CLK(clk_cfg), .D(reset_meta), .RESETN(rst_cfg_n), .SETN(hi), "
              ".QN(reset_out));"]
    if extra_clock:
        lines.append(f"  DFFHQNx1{CELL} \\test.r0 (.CLK(clk_test), .D(synced), .QN());")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run(tmp_path, place=True, **options):
    (tmp_path / "case.v").write_text(netlist(**options))
    placement = """
set block [ord::get_db_block]
set index 0
foreach inst [$block getInsts] {
  $inst setLocation [expr {2000 + ($index % 20) * 1300}] [expr {2000 + ($index / 20) * 1620}]
  $inst setPlacementStatus PLACED
  incr index
}
""" if place else ""
    script = f"""
read_lef {LEF_DIR / 'asap7_tech_1x_201209.lef'}
read_lef {LEF_DIR / 'asap7sc7p5t_28_R_1x_220121a.lef'}
read_verilog {tmp_path / 'case.v'}
link_design case_top
initialize_floorplan -die_area "0 0 30 45" -core_area "1.026 1.08 28.998 44.01" -site asap7sc7p5t
source {ROOT / 'flow' / 'scan_swap.tcl'}
{placement}
source {ROOT / 'flow' / 'scan_stitch.tcl'}
write_def {tmp_path / 'case.def'}
write_verilog {tmp_path / 'case_scan.v'}
"""
    (tmp_path / "insert.tcl").write_text(script)
    environment = dict(os.environ, SCAN_RTL=str(CASES / "sync_instances.sv"), REPORTS_DIR=str(tmp_path),
                       SCAN_CHAIN_REPORT=str(tmp_path / "chains.txt"))
    return subprocess.run(["openroad", "-exit", "-no_init", str(tmp_path / "insert.tcl")], cwd=tmp_path,
                          env=environment, capture_output=True, text=True, timeout=300)


def test_inserted_chains_meet_the_scan_targets(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr
    report = (tmp_path / "scan_swap.rpt").read_text()
    assert "scan flops: 44" in report
    assert "inverters added for Q flops: 1" in report
    assert "clock gates given scan_en: 1" in report
    assert "synchronizer flops kept: 4" in report

    check = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_targets.py"), "--def", str(tmp_path / "case.def"),
                            "--config", str(CASES / "config_good.mk"), "--rtl", str(CASES / "sync_instances.sv"),
                            "--chains", str(tmp_path / "chains.txt")], capture_output=True, text=True, timeout=120)
    scan_checks = ["scan chains", "chain clocks", "chain balance", "chain edges", "synchronizers", "full scan",
                   "scan enable", "chain list"]
    for name in scan_checks:
        assert f"pass  {name}:" in check.stdout, check.stdout

    shift = subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_shift_sim.py"), "--netlist",
                            str(tmp_path / "case_scan.v"), "--chains", str(tmp_path / "chains.txt"), "--macro-models",
                            "--work", str(tmp_path / "shift")], capture_output=True, text=True, timeout=600)
    assert shift.returncode == 0, shift.stdout + shift.stderr


def test_swap_needs_a_scan_enable_port(tmp_path):
    result = run(tmp_path, scan_enable=False)
    assert result.returncode != 0
    assert "no scan_en port" in result.stdout + result.stderr


def test_stitch_needs_placed_flops(tmp_path):
    result = run(tmp_path, place=False)
    assert result.returncode != 0
    assert "not placed" in result.stdout + result.stderr


def test_flop_on_a_clock_without_a_chain_stops_the_stitch(tmp_path):
    result = run(tmp_path, extra_clock=True)
    assert result.returncode != 0
    assert "clk_test, which has no chain" in result.stdout + result.stderr
