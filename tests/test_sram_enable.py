import importlib.util
import json
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent


def load_runner():
    spec = importlib.util.spec_from_file_location("sram_enable_run", ROOT / "tests" / "sram_enable" / "run.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def grade_design(folder, period_ns=0.9375, timescale="1ns/1fs"):
    design = json.loads((ROOT / "design.json").read_text())
    design["clocks"][0]["period_ns"] = period_ns
    if timescale:
        design["bench"]["timescale"] = timescale
    folder.mkdir(parents=True)
    path = folder / "design.json"
    path.write_text(json.dumps(design))
    return path


class FakeTools:
    def __init__(self):
        self.commands = []

    def __call__(self, command, **options):
        self.commands.append(command)
        verdict = "FAIL" if any(arg.startswith("+extra_enable=") for arg in command) else "PASS"
        return subprocess.CompletedProcess(command, 0, stdout=f"SRAM ENABLE {verdict}\n", stderr="")


def run_main(runner, monkeypatch, tmp_path, design_path):
    tools = FakeTools()
    monkeypatch.setattr(runner, "BUILD_ROOT", tmp_path / "build")
    monkeypatch.setattr(runner.subprocess, "run", tools)
    monkeypatch.setattr("sys.argv", ["run.py", str(design_path)])
    return runner.main(), tools.commands


def test_grade_runs_at_its_own_period_and_precision(tmp_path, monkeypatch, capsys):
    runner = load_runner()
    design_path = grade_design(tmp_path / "8533")
    status, commands = run_main(runner, monkeypatch, tmp_path, design_path)

    assert status == 0
    build, *runs = commands
    assert build[build.index("--timescale") + 1] == "1ns/1fs"
    assert build[build.index("-Mdir") + 1] == str(tmp_path / "build" / "8533" / "obj")
    assert len(runs) == len(runner.CASES)
    assert all(run[-1] == "+period_ns=0.9375" for run in runs)
    assert "clk period 0.9375 ns, timescale 1ns/1fs" in capsys.readouterr().out


def test_default_precision_and_one_build_folder_per_level(tmp_path, monkeypatch):
    runner = load_runner()
    release = grade_design(tmp_path / "eco1", period_ns=1.0, timescale=None)
    status, commands = run_main(runner, monkeypatch, tmp_path, release)

    assert status == 0
    assert commands[0][commands[0].index("--timescale") + 1] == "1ns/1ps"
    assert commands[1][-1] == "+period_ns=1"
    assert runner.build_folder(ROOT / "design.json") == tmp_path / "build" / "base"
    assert runner.build_folder(release) != runner.build_folder(tmp_path / "8533" / "design.json")


@pytest.mark.parametrize("period_ns, timescale", [(0.0, "1ns/1fs"), (0.9375, "1ps/1fs")])
def test_unusable_clock_or_time_unit_fails(tmp_path, monkeypatch, period_ns, timescale):
    runner = load_runner()
    design_path = grade_design(tmp_path / "bad", period_ns=period_ns, timescale=timescale)
    status, commands = run_main(runner, monkeypatch, tmp_path, design_path)

    assert status == 1
    assert commands == []
