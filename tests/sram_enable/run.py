#!/usr/bin/env python3
"""Usage: tests/sram_enable/run.py [--jobs N] [DESIGN_JSON]"""

import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BUILD_ROOT = ROOT / "build" / "sram_enable"

# plusargs and the verdict each run must give
CASES = [
    ("+test=full_load", "PASS"),
    ("+test=errors", "PASS"),
    ("+test=recall_stream", "PASS"),
    ("+test=snoop_stream", "PASS"),
    ("+test=random +seed=1", "PASS"),
    ("+test=idle +scan_from=1500", "PASS"),
    ("+test=random +seed=2 +scan_from=3000 +scan_only", "PASS"),
    ("+test=recall_stream +extra_enable=1200", "FAIL"),
]


def build_folder(design_path):
    parent = design_path.resolve().parent
    return BUILD_ROOT / ("base" if parent == ROOT else parent.name)


def main_period(design):
    period = float(design["clocks"][0]["period_ns"])
    if not period > 0.0:
        raise ValueError(f"clock {design['clocks'][0]['port']} has no period")
    return period


def file_list(design):
    files = sorted(str(path) for path in (ROOT / "models").glob("*.sv"))
    files.append(str(HERE / "clock_gate_cell.sv"))
    files.append(str(HERE / "reset_bypass_cells.sv"))
    files += [str(ROOT / name) for name in design["files"]]
    files += [str(ROOT / name) for name in design["bench"]["files"]]
    for name in ("sram_enable_pkg.sv", "sram_port_probe.sv", "regfile_probe.sv", "sram_enable_tb.sv"):
        files.append(str(HERE / name))
    return files


def build(files, timescale, folder, jobs):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", timescale, "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "sram_enable_tb", "-Mdir", str(folder / "obj"), "-j", str(jobs)] + files
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    except OSError as error:
        sys.stderr.write(f"{error}\n")
        return False
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        return False
    return True


def run(plusargs, period, folder):
    command = [str(folder / "obj" / "Vsram_enable_tb")] + plusargs.split() + [f"+period_ns={period:.10g}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", ""
    verdicts = [line.split()[-1] for line in result.stdout.splitlines() if line.startswith("SRAM ENABLE ")]
    return (verdicts[-1] if verdicts else "MISSING"), result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", nargs="?", default=str(ROOT / "design.json"))
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
    args = parser.parse_args()

    design_path = Path(args.design)
    try:
        design = json.loads(design_path.read_text())
        port = design["clocks"][0]["port"]
        period = main_period(design)
        files = file_list(design)
        timescale = str(design["bench"].get("timescale", "1ns/1ps"))
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"sram enable: no clock period or file list in {design_path}: {error}")
        print("0 passed, 1 failed")
        return 1
    if timescale.replace(" ", "").split("/")[0] != "1ns":
        print(f"sram enable: timescale {timescale} in {design_path}, but the bench takes its delays in ns")
        print("0 passed, 1 failed")
        return 1
    folder = build_folder(design_path)
    print(f"sram enable: {design_path}, {port} period {period:g} ns, timescale {timescale}, build {folder}")

    start = time.monotonic()
    if not build(files, timescale, folder, args.jobs):
        print("0 passed, 1 failed")
        return 1
    built = time.monotonic()
    passed = 0
    failed = 0
    for plusargs, expected in CASES:
        verdict, output = run(plusargs, period, folder)
        ok = verdict == expected
        print(f"{'ok  ' if ok else 'FAIL'} {plusargs}: SRAM ENABLE {verdict}, expected {expected}")
        if not ok or expected == "FAIL":
            for line in output.splitlines():
                if line.startswith("SRAM ENABLE error"):
                    print("     " + line)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed at {port} period {period:g} ns, timescale {timescale} "
          f"(build {built - start:.0f} s, runs {time.monotonic() - built:.0f} s)")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
