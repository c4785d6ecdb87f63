#!/usr/bin/env python3

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from scan_shift_sim import SimError, default_lefs, kit_models, read_top  # noqa: E402

TESTBENCH = ROOT / "tests" / "reset_xsim" / "reset_xsim_tb.sv"
TOP = "reset_xsim_tb"
CASES = [("unknown start", []), ("unit gates closed", ["+gates_closed"])]
KIT_CELL = re.compile(r"\b(\w+_ASAP7_75t_\w+)\b")


def macro_models():
    return sorted((ROOT / "models").glob("*.sv")) + sorted((ROOT / "models").glob("*.v"))


def rtl_files(design_path, rtl_root):
    design = json.loads(design_path.read_text())
    files = [rtl_root / name for name in design["files"]]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise SimError(f"RTL files not found: {', '.join(missing)}")
    return design["top"], files


def def_to_netlist(def_path, work, args):
    netlist = work / "final.v"
    script = work / "write_netlist.tcl"
    lines = [f"read_lef {lef}" for lef in default_lefs(def_path)]
    lines += [f"read_def {def_path}", f"write_verilog {netlist}", "puts \"SCRIPT DONE\""]
    script.write_text("\n".join(lines) + "\n")
    try:
        result = subprocess.run([str(args.tcl_runner), str(script)], cwd=work, capture_output=True, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise SimError(f"the netlist was not written within {args.timeout} s")
    (work / "write_netlist.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "SCRIPT DONE" not in result.stdout or not netlist.exists():
        raise SimError(f"no netlist from {def_path}, log {work / 'write_netlist.log'}")
    return netlist


def bench_timescale(design):
    timescale = design["bench"].get("timescale", "1ns/1ps")
    if not re.fullmatch(r"1\s*ns\s*/\s*(1\s*ps|(1|10|100)\s*fs)", timescale):
        raise SimError(f"the bench timescale {timescale} is not 1 ns with a precision of 1 ps or finer")
    return timescale


def main_period(design):
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(clocks) != 1 or not float(clocks[0].get("period_ns", 0)) > 0.0:
        raise SimError("the design file gives no single clk with a period")
    return float(clocks[0]["period_ns"])


def write_list(path, files):
    path.write_text("\n".join(str(file) for file in files) + "\n")
    return path


def simulate(label, file_list, work, gate_level, plusargs, timescale, args):
    status = work / f"{label}.status"
    log = work / f"{label}.log"
    status.unlink(missing_ok=True)
    command = [str(args.simulator), "--status", str(status), "--timescale", timescale, "--threads", str(args.threads)]
    if gate_level:
        command += ["--cells", "--define", "GATE_LEVEL"]
    command += [str(file_list), TOP, *plusargs]
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=args.timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output = f"no end within {args.timeout} s\n"
        code = None
    except OSError as error:
        output = f"the simulator could not be started: {error}\n"
        code = None
    log.write_text(output)

    if code is None:
        return [output.strip()], [], [], log

    ended = status.read_text().split() if status.exists() else []
    reasons = []
    if code != 0:
        reasons.append(f"the simulator ended with {code}")
    if "finish" not in ended:
        reasons.append("the run did not reach its end")
    if "XSIM PASS" not in output:
        reasons.append("no pass line from the testbench")
    if "+gates_closed" in plusargs and "XSIM unit gates closed at power-up" not in output:
        reasons.append("the unit gates were not closed")
    details = [line for line in output.splitlines()
               if line.startswith(("XSIM judged", "XSIM control", "XSIM signal", "XSIM missing"))]
    errors = [line for line in output.splitlines() if "error" in line.lower() and "XSIM" not in line]
    return reasons, details, errors[:5], log


def main():
    parser = argparse.ArgumentParser(
        description="Four-state reset simulation of gully_stag: no control output may be unknown after reset.")
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--rtl-root", default=str(ROOT), help="folder that holds the design's RTL files")
    netlist = parser.add_mutually_exclusive_group()
    netlist.add_argument("--netlist", help="synthesized or routed netlist, simulated with the kit's cell models")
    netlist.add_argument("--def", dest="def_file", help="routed DEF, written out as a netlist first")
    parser.add_argument("--skip-rtl", action="store_true", help="simulate the netlist alone")
    parser.add_argument("--work", default=str(ROOT / "build" / "ownchecks" / "reset_xsim"))
    parser.add_argument("--simulator", default=str(ROOT / "tools" / "sim_run.sh"))
    parser.add_argument("--tcl-runner", default=str(ROOT / "tools" / "run_tcl.sh"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    runs = []
    try:
        design_data = json.loads(Path(args.design).read_text())
        period = main_period(design_data)
        timescale = bench_timescale(design_data)
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        if args.skip_rtl and not (args.netlist or args.def_file):
            raise SimError("--skip-rtl leaves nothing to simulate")

        # rtl
        if not args.skip_rtl:
            top, files = rtl_files(Path(args.design).resolve(), Path(args.rtl_root).resolve())
            if top != "gully_stag":
                raise SimError(f"the testbench instantiates gully_stag, the design's top is {top}")
            cells = set()
            for path in files:
                cells.update(KIT_CELL.findall(path.read_text()))
            (work / "rtl").mkdir(exist_ok=True)
            models = kit_models(cells, work / "rtl") if cells else []
            file_list = write_list(work / "rtl.f", [*models, *macro_models(), *files, TESTBENCH])
            runs.append(("rtl", file_list, False))

        # netlist
        if args.netlist or args.def_file:
            gate_work = work / "netlist"
            gate_work.mkdir(exist_ok=True)
            if args.def_file:
                def_path = Path(args.def_file).resolve()
                netlist_path = def_to_netlist(def_path, gate_work, args)
            else:
                netlist_path = Path(args.netlist).resolve()
            if not netlist_path.exists():
                raise SimError(f"no netlist {netlist_path}")
            _, ports, instances, masters = read_top(netlist_path, "gully_stag")
            gates = sorted(name for name in instances if re.fullmatch(r"u_gate_\w+\.u_icg", name))
            if len(gates) != 6:
                raise SimError(f"expected six unit clock gates u_gate_*.u_icg in the netlist, found {len(gates)}")
            models = kit_models(masters, gate_work)
            file_list = write_list(work / "netlist.f", [*models, *macro_models(), netlist_path, TESTBENCH])
            runs.append(("netlist", file_list, True))
    except (SimError, OSError, KeyError, TypeError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"reset xsim: not simulated: {error}", file=sys.stderr)
        return 2

    failures = 0
    for design, file_list, gate_level in runs:
        for case, plusargs in CASES:
            label = f"{design}_{case.replace(' ', '_')}"
            reasons, details, errors, log = simulate(label, file_list, work, gate_level,
                                                     [*plusargs, f"+clk_period_ns={period:.10g}"], timescale, args)
            verdict = "FAIL" if reasons else "PASS"
            print(f"reset xsim: {design}, {case}: {verdict}")
            for line in details:
                print(f"    {line}")
            for line in errors:
                print(f"    {line}")
            for reason in reasons:
                print(f"    {reason}, log {log}")
            failures += bool(reasons)

    total = len(runs) * len(CASES)
    print(f"reset xsim: {total - failures} of {total} runs pass, clk period {period:g} ns, timescale {timescale}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
