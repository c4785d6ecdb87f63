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
UNIT_GATES = ["u_gate_tag", "u_gate_snoop", "u_gate_victim", "u_gate_tracker", "u_gate_recall", "u_gate_csr"]
TAG_MACROS = 8
TAG_SETS = 256
GATE_LINE = re.compile(r"XSIM clock gate (?:reset_xsim_tb\.dut\.)?(\S+?)(?:\.gate_hold)?( closed at power-up)?$")
TAG_START_LINE = re.compile(r"XSIM tag macros unknown at time 0 in (\d+) of (\d+) entries$")
TAG_SWEEP_LINE = re.compile(r"XSIM tag macros: (\d+) instances of fakeram7_256x34, (\d+) read, "
                            r"(\d+) entries checked after the sweep, (\d+) wrong$")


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


def netlist_clock_gates(netlist, top):
    text = Path(netlist).read_text()
    found = re.search(rf"^module\s+{top}\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not found:
        raise SimError(f"{netlist}: no module {top}")
    gates = []
    for name in re.findall(r"^\s*ICG\w*_ASAP7_75t_\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", found.group(1), re.M):
        name = name.lstrip("\\")
        if name.endswith(".u_icg"):
            gates.append(name.removesuffix(".u_icg"))
    return sorted(gates)


def write_gate_forces(path, gates):
    lines = []
    for gate in gates:
        cell = f"dut.\\{gate}.u_icg "
        lines += [f'    $display("XSIM clock gate {gate}");',
                  '    if ($test$plusargs("gates_closed")) begin',
                  f"      force {cell}.int_fwire_test = {cell}.ENA === 1'b1;",
                  f'      $display("XSIM clock gate {gate} closed at power-up");',
                  "    end"]
    path.write_text("\n".join(lines) + "\n")
    return path


def judge_gates(output, closing):
    seen = set()
    closed = set()
    for line in output.splitlines():
        found = GATE_LINE.match(line.strip())
        if found:
            (closed if found.group(2) else seen).add(found.group(1))
    reasons = []
    missing = [gate for gate in UNIT_GATES if gate not in seen]
    if missing:
        reasons.append(f"unit clock gates not found: {', '.join(missing)}")
    if closing and closed != seen:
        reasons.append(f"{len(seen - closed)} of {len(seen)} clock gates were not closed")
    others = len(seen - set(UNIT_GATES))
    summary = f"{len(UNIT_GATES) - len(missing)} unit clock gates and {others} other clock gates"
    if closing:
        summary += f", {len(closed)} closed at power-up"
    return reasons, summary


def first_match(pattern, output):
    for line in output.splitlines():
        found = pattern.match(line.strip())
        if found:
            return [int(value) for value in found.groups()]
    return None


def judge_tags(output):
    total = TAG_MACROS * TAG_SETS
    reasons = []
    start = first_match(TAG_START_LINE, output)
    if start is None:
        reasons.append("no tag macro check at time 0")
    elif start != [total, total]:
        reasons.append(f"{start[1] - start[0]} tag entries known at time 0")

    sweep = first_match(TAG_SWEEP_LINE, output)
    if sweep is None:
        reasons.append("no tag macro check after the sweep")
        return reasons
    instances, read, checked, wrong = sweep
    if instances != TAG_MACROS or read != TAG_MACROS:
        reasons.append(f"{instances} instances of fakeram7_256x34 and {read} read, {TAG_MACROS} expected")
    if checked != total:
        reasons.append(f"{checked} tag entries checked, {total} expected")
    if wrong:
        reasons.append(f"{wrong} tag entries wrong after the sweep")
    return reasons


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

    # no zero start: the testbench checks that the tag macros begin unknown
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
    gate_reasons, gate_summary = judge_gates(output, "+gates_closed" in plusargs)
    reasons += gate_reasons
    reasons += judge_tags(output)
    details = [line for line in output.splitlines()
               if line.startswith(("XSIM judged", "XSIM control", "XSIM signal", "XSIM missing", "XSIM tag",
                                   "XSIM wrong tag"))]
    details.append(gate_summary)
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
            masters = read_top(netlist_path, "gully_stag")[3]
            gates = netlist_clock_gates(netlist_path, "gully_stag")
            missing = [gate for gate in UNIT_GATES if gate not in gates]
            if missing:
                raise SimError(f"unit clock gates not in the netlist: {', '.join(f'{gate}.u_icg' for gate in missing)}")
            print(f"reset xsim: the netlist has the six unit clock gates and {len(gates) - len(UNIT_GATES)} other "
                  f"clock gates")
            write_gate_forces(gate_work / "clock_gates.svh", gates)
            models = kit_models(masters, gate_work)
            file_list = write_list(work / "netlist.f", [*models, *macro_models(), netlist_path,
                                                        f"+incdir+{gate_work}", TESTBENCH])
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
