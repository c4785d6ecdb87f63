#!/usr/bin/env python3
"""Usage: tests/sram_enable/run.py [DESIGN_JSON]"""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "sram_enable"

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


def file_list(design_path):
    design = json.loads(design_path.read_text())
    files = sorted(str(path) for path in (ROOT / "models").glob("*.sv"))
    files.append(str(HERE / "clock_gate_cell.sv"))
    files.append(str(HERE / "reset_bypass_cells.sv"))
    files += [str(ROOT / name) for name in design["files"]]
    files += [str(ROOT / name) for name in design["bench"]["files"]]
    for name in ("sram_enable_pkg.sv", "sram_port_probe.sv", "regfile_probe.sv", "sram_enable_tb.sv"):
        files.append(str(HERE / name))
    return files


def build(files):
    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "sram_enable_tb", "-Mdir", str(BUILD / "obj"), "-j", "8"] + files
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        return False
    return True


def run(plusargs):
    command = [str(BUILD / "obj" / "Vsram_enable_tb")] + plusargs.split() + ["+period_ns=1"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", ""
    verdicts = [line.split()[-1] for line in result.stdout.splitlines() if line.startswith("SRAM ENABLE ")]
    return (verdicts[-1] if verdicts else "MISSING"), result.stdout


def main():
    design_path = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "design.json"
    if not build(file_list(design_path)):
        print("0 passed, 1 failed")
        return 1
    passed = 0
    failed = 0
    for plusargs, expected in CASES:
        verdict, output = run(plusargs)
        ok = verdict == expected
        print(f"{'ok  ' if ok else 'FAIL'} {plusargs}: SRAM ENABLE {verdict}, expected {expected}")
        if not ok or expected == "FAIL":
            for line in output.splitlines():
                if line.startswith("SRAM ENABLE error"):
                    print("     " + line)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
