import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "power_report"
sys.path.insert(0, str(ROOT / "scripts"))

from ir_maps import MACRO_IR_MW, case_powers, macro_ir_powers  # noqa: E402
from power_ratios import PowerError, bench_timescale, check_sdc, main_period, trim_vcd  # noqa: E402

DESIGN_TEXT = (ROOT / "design.json").read_text()
DESIGN = json.loads(DESIGN_TEXT)
GRADE_SDC = ("create_clock -name clk -period 937.5 [get_ports clk]\n"
             "create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]\n")


def design_file(tmp_path, clocks):
    path = tmp_path / "design.json"
    path.write_text(json.dumps({**DESIGN, "clocks": clocks}))
    return path


def grade_files(tmp_path):
    sdc = tmp_path / "grade.func.sdc"
    sdc.write_text(GRADE_SDC)
    design = design_file(tmp_path, [{"port": "clk", "period_ns": 0.9375}, {"port": "clk_cfg", "period_ns": 5.0}])
    grade = json.loads(design.read_text())
    grade["bench"]["timescale"] = "1ns/1fs"
    design.write_text(json.dumps(grade))
    return design, sdc


def bench_run(script, work, *options):
    command = [sys.executable, str(ROOT / "scripts" / script), "--netlist", str(CASES / "small.v"),
               "--spef", str(CASES / "small.spef"), "--simulator", str(CASES / "bench_recording_args.sh"),
               "--work", str(work), *options]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    recorded = work / "bench_args.txt"
    return result, recorded.read_text().split() if recorded.exists() else []


# period reading

def test_period_is_that_of_clk():
    assert main_period(DESIGN) == 1.0
    assert main_period({"clocks": [{"port": "clk_cfg", "period_ns": 5.0}, {"port": "clk", "period_ns": 0.9375}]}) \
        == 0.9375


@pytest.mark.parametrize("clocks", [
    [{"port": "clk_cfg", "period_ns": 5.0}],
    [{"port": "clk"}, {"port": "clk_cfg", "period_ns": 5.0}],
    [{"port": "clk", "period_ns": 0.0}],
    [{"port": "clk", "period_ns": "fast"}],
    [{"port": "clk", "period_ns": 1.0}, {"port": "clk", "period_ns": 0.9375}],
])
def test_design_without_a_clk_period_is_an_error(clocks):
    with pytest.raises(PowerError):
        main_period({"clocks": clocks})


def test_constraints_must_give_clk_the_same_period(tmp_path):
    check_sdc(ROOT / "constraints" / "gully_stag.func.sdc", 1.0)
    _, sdc = grade_files(tmp_path)
    check_sdc(sdc, 0.9375)
    with pytest.raises(PowerError, match="1000 ps"):
        check_sdc(ROOT / "constraints" / "gully_stag.func.sdc", 0.9375)
    with pytest.raises(PowerError, match="0 clocks"):
        check_sdc(CASES / "small.spef", 1.0)


# the bench runs at the design's period

@pytest.mark.parametrize("script", ["power_ratios.py", "power_report.py"])
def test_bench_runs_at_one_ns_for_the_first_release(tmp_path, script):
    result, recorded = bench_run(script, tmp_path / "work")
    assert result.returncode == 2, result.stdout + result.stderr
    assert "+period_ns=1" in recorded
    assert recorded[recorded.index("--timescale") + 1] == "1ns/1ps"


@pytest.mark.parametrize("script", ["power_ratios.py", "power_report.py"])
def test_bench_runs_at_the_grade_period(tmp_path, script):
    design, sdc = grade_files(tmp_path)
    result, recorded = bench_run(script, tmp_path / "work", "--design", str(design), "--sdc", str(sdc))
    assert result.returncode == 2, result.stdout + result.stderr
    assert "no window" in result.stderr
    assert "+period_ns=0.9375" in recorded
    assert "+period_ns=1" not in recorded
    assert recorded[recorded.index("--timescale") + 1] == "1ns/1fs"


@pytest.mark.parametrize("script", ["power_ratios.py", "power_report.py"])
def test_design_without_clk_stops_before_the_bench(tmp_path, script):
    design = design_file(tmp_path, [{"port": "clk_cfg", "period_ns": 5.0}])
    result, recorded = bench_run(script, tmp_path / "work", "--design", str(design))
    assert result.returncode == 2, result.stdout + result.stderr
    assert "0 clocks on port clk" in result.stderr
    assert not recorded


@pytest.mark.parametrize("script", ["power_ratios.py", "power_report.py"])
def test_grade_with_the_first_release_constraints_stops(tmp_path, script):
    design, _ = grade_files(tmp_path)
    result, recorded = bench_run(script, tmp_path / "work", "--design", str(design))
    assert result.returncode == 2, result.stdout + result.stderr
    assert "gives clk 1000 ps, the design file 0.9375 ns" in result.stderr
    assert not recorded


# bench timescale and dumps

def test_timescale_is_that_of_the_bench():
    assert bench_timescale(DESIGN) == ("1ns/1ps", 1)
    assert bench_timescale({"bench": {"timescale": "1ns/1fs"}}) == ("1ns/1fs", 1000)
    assert bench_timescale({"bench": {"timescale": "1 ns / 100 fs"}})[1] == 10


@pytest.mark.parametrize("timescale", ["1ns/10ps", "1ps/1fs", "10ns/1ps", "1ns", "fast"])
def test_timescale_without_whole_ps_ticks_is_an_error(timescale):
    with pytest.raises(PowerError):
        bench_timescale({"bench": {"timescale": timescale}})


@pytest.mark.parametrize("script", ["power_ratios.py", "power_report.py"])
def test_coarse_timescale_stops_before_the_bench(tmp_path, script):
    design = json.loads(DESIGN_TEXT)
    design["bench"]["timescale"] = "1ns/10ps"
    path = tmp_path / "design.json"
    path.write_text(json.dumps(design))
    result, recorded = bench_run(script, tmp_path / "work", "--design", str(path))
    assert result.returncode == 2, result.stdout + result.stderr
    assert "not 1 ns with a precision of 1 ps or finer" in result.stderr
    assert not recorded


def dump(path, unit, scale):
    changes = [(0, "0!"), (2000, "1!"), (3000, "0!"), (5000, "1!"), (9000, "0!")]
    lines = [f"$timescale {unit} $end", "$scope module tb $end", "$var wire 1 ! clk $end", "$upscope $end",
             "$enddefinitions $end"]
    for time, value in changes:
        lines += [f"#{time * scale}", value]
    path.write_text("\n".join(lines) + "\n")


def test_dumps_in_ps_and_fs_give_the_same_window(tmp_path):
    windows = {}
    for unit, scale in (("1 ps", 1), ("1 fs", 1000), ("100 fs", 10)):
        dump(tmp_path / "full.vcd", unit, scale)
        trim_vcd(tmp_path / "full.vcd", tmp_path / "cut.vcd", 2500, 6000)
        body = (tmp_path / "cut.vcd").read_text().split("$enddefinitions $end\n")[1].split()
        windows[unit] = [f"#{int(word[1:]) // scale}" if word.startswith("#") else word for word in body]
    assert windows["1 ps"] == ["#2500", "$dumpvars", "1!", "$end", "#3000", "0!", "#5000", "1!", "#6000"]
    assert windows["1 fs"] == windows["1 ps"] == windows["100 fs"]


@pytest.mark.parametrize("unit", ["1 ns", "10 ps"])
def test_dump_in_another_unit_is_refused(tmp_path, unit):
    dump(tmp_path / "full.vcd", unit, 1)
    with pytest.raises(PowerError, match="does not count in ps or fs"):
        trim_vcd(tmp_path / "full.vcd", tmp_path / "cut.vcd", 2500, 6000)


def test_dump_that_ends_early_is_refused(tmp_path):
    dump(tmp_path / "full.vcd", "1 fs", 1000)
    with pytest.raises(PowerError, match="ends before 9500 ps"):
        trim_vcd(tmp_path / "full.vcd", tmp_path / "cut.vcd", 9500, 9900)


# macro power for IR

def test_macro_powers_keep_the_requirements_figures_at_one_ns():
    assert macro_ir_powers(1.0) == MACRO_IR_MW


def test_macro_powers_scale_with_the_clock_rate():
    scaled = macro_ir_powers(0.9375)
    assert scaled == pytest.approx({"fakeram7_256x34": 1.6, "fakeram7_64x256": 4.2667, "fakeregfile_64x64": 2.1333},
                                   abs=1e-4)


def test_full_load_macros_take_the_scaled_figures(tmp_path):
    instances = tmp_path / "full_load.instances.tsv"
    instances.write_text("u_ram\tfakeram7_64x256\t9.0e-03\nu_flop\tDFFHQNx1_ASAP7_75t_L\t2.0e-06\n")
    entry = {"window": "full_load", "windows": {"full_load": {"instances": str(instances)}}}
    case, _ = case_powers("full_load", entry, macro_ir_powers(0.9375), tmp_path)
    assert case["macros_mw"] == pytest.approx(1.25 * 4.0 / 0.9375)
    assert case["cells_mw"] == pytest.approx(1.25 * 2.0e-3)
    written = dict(line.split("\t") for line in (tmp_path / "full_load.power").read_text().splitlines())
    assert float(written["u_ram"]) == pytest.approx(1.25 * 4.0e-3 / 0.9375, rel=1e-6)


def test_maps_need_a_report_at_the_design_period(tmp_path):
    design, _ = grade_files(tmp_path)
    loads = {load: {} for load in ("idle", "snoop_only", "full_load")}
    for name, report, message in (("first.json", {"loads": loads, "period_ns": 1.0}, "made at a clk period of 1 ns"),
                                  ("bare.json", {"loads": loads}, "names no clk period"),
                                  ("coarse.json", {"loads": loads, "period_ns": 0.9375}, "simulated at 1ns/1ps"),
                                  ("fine.json", {"loads": loads, "period_ns": 0.9375, "timescale": "1ns/1ps"},
                                   "simulated at 1ns/1ps")):
        (tmp_path / name).write_text(json.dumps(report))
        command = [sys.executable, str(ROOT / "scripts" / "ir_maps.py"), "--def", str(CASES / "small.v"),
                   "--power", str(tmp_path / name), "--design", str(design), "--work", str(tmp_path / "work")]
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
        assert result.returncode == 2, result.stdout + result.stderr
        assert message in result.stderr
