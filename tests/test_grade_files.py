import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BASE_SDC = ROOT / "constraints" / "gully_stag.func.sdc"
GRADE_SDC = ROOT / "constraints" / "gully_stag_8533.func.sdc"
GRADE_PERIOD_PS = "937.5"


def period_lines(text):
    return [line for line in text.splitlines()
            if re.match(r"create_clock -name clk |set_max_delay 1000 |set_max_delay 937\.5 ", line)]


def differences(base, grade):
    base_lines = base.splitlines()
    grade_lines = grade.splitlines()
    if len(base_lines) != len(grade_lines):
        return None
    return [(old, new) for old, new in zip(base_lines, grade_lines) if old != new]


def test_grade_constraints_differ_only_in_the_main_clock_period():
    changed = differences(BASE_SDC.read_text(), GRADE_SDC.read_text())
    assert changed is not None
    assert len(changed) == 4
    for old, new in changed:
        assert new == old.replace("1000", GRADE_PERIOD_PS, 1)
        assert " 1000 " in old


def test_a_changed_port_budget_is_caught():
    grade = GRADE_SDC.read_text().replace("-max 400 $l1_in", "-max 350 $l1_in")
    changed = differences(BASE_SDC.read_text(), grade)
    assert any(new != old.replace("1000", GRADE_PERIOD_PS, 1) for old, new in changed)


def write_copy(folder, clocks):
    design = {"top": "top", "files": ["a.sv"], "inc": [], "clocks": clocks,
              "bench": {"top": "tb", "files": ["tb.sv"], "inc": []},
              "flow": {"sdc": ["base.sdc"]}}
    (folder / "grade.sdc").write_text("")
    (folder / "src").mkdir()
    for name in ("a.sv", "tb.sv"):
        (folder / "src" / name).write_text("")
    (folder / "src" / "design.json").write_text(json.dumps(design))


def run_design(folder, *options):
    command = [sys.executable, str(ROOT / "scripts" / "eco_design.py"), "--design", "src/design.json",
               "--prefix", "src", "--output", "out.json", *options]
    return subprocess.run(command, cwd=folder, capture_output=True, text=True)


def test_grade_design_file_sets_the_main_clock(tmp_path):
    write_copy(tmp_path, [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
                          {"port": "clk_cfg", "period_ns": 5.0, "target_ns": 5.0}])
    result = run_design(tmp_path, "--clock", "clk=0.9375", "--timescale", "1ns/1fs", "--sdc", "grade.sdc")
    assert result.returncode == 0, result.stderr
    design = json.loads((tmp_path / "out.json").read_text())
    assert design["clocks"][0] == {"port": "clk", "period_ns": 0.9375, "target_ns": 0.9375}
    assert design["clocks"][1]["period_ns"] == 5.0
    assert design["bench"]["timescale"] == "1ns/1fs"
    assert design["files"] == ["src/a.sv"]
    assert design["flow"]["sdc"] == ["grade.sdc"]


def test_grade_design_file_refuses_missing_constraints(tmp_path):
    write_copy(tmp_path, [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}])
    result = run_design(tmp_path, "--sdc", "no_such.sdc")
    assert result.returncode != 0
    assert "no_such.sdc is missing" in result.stdout + result.stderr


def test_grade_design_file_refuses_an_unknown_clock(tmp_path):
    write_copy(tmp_path, [{"port": "clk_cfg", "period_ns": 5.0, "target_ns": 5.0}])
    result = run_design(tmp_path, "--clock", "clk=0.9375")
    assert result.returncode != 0
    assert not (tmp_path / "out.json").exists()
