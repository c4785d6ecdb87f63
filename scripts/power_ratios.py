#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from scan_shift_sim import kit_models, read_top  # noqa: E402

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
FLAVOURS = {"L": ("LVT", "28_L"), "SL": ("SLVT", "28_SL"), "R": ("RVT", "28_R"), "SRAM": ("SRAM", "28_SRAM")}
CELL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FULL_LOAD = "full_load"
TARGETS = {"idle": 0.15, "snoop_only": 0.35}
MIN_ANNOTATED = 0.99
FS_PER_UNIT = {"s": 10**15, "ms": 10**12, "us": 10**9, "ns": 10**6, "ps": 10**3, "fs": 1}


class PowerError(Exception):
    pass


def run_tool(command, log, cwd, timeout):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        log.write_text(f"no end within {timeout} s\n")
        raise PowerError(f"{' '.join(command[:2])} did not end within {timeout} s, log {log}")
    except OSError as error:
        raise PowerError(f"{command[0]} could not be started: {error}")
    log.write_text(result.stdout + result.stderr)
    return result


def run_tcl(args, script, log, work):
    result = run_tool([str(args.tcl_runner), str(script)], log, work, args.timeout)
    if result.returncode != 0 or "SCRIPT DONE" not in result.stdout:
        raise PowerError(f"{script.name} failed ({result.returncode}), log {log}")
    return result.stdout


def lef_files(macros):
    lefs = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [PLATFORM / "lef" / f"asap7sc7p5t_{lef}_1x_220121a.lef" for _, lef in FLAVOURS.values()]
    lefs += [PLATFORM / "lef" / f"{macro}.lef" for macro in macros]
    return lefs


def liberty_files(masters, macros):
    suffixes = sorted({re.sub(r"^.*_ASAP7_75t_(\w+)$", r"\1", master) for master in masters})
    unknown = [suffix for suffix in suffixes if suffix not in FLAVOURS]
    if unknown:
        raise PowerError(f"cells of an unknown flavour: {unknown}")
    libraries = []
    for suffix in suffixes:
        vt = FLAVOURS[suffix][0]
        for group in CELL_GROUPS:
            found = sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise PowerError(f"expected one typical {group} library of {vt}, found {len(found)}")
            libraries += found
    # macros last, because the first library read sets the units
    libraries += [PLATFORM / "lib" / "NLDM" / f"{macro}.lib" for macro in macros]
    return libraries


def export_layout(args, macros, work):
    netlist = work / "final.v"
    spef = work / "final.spef"
    script = work / "export.tcl"
    lines = [f"read_lef {lef}" for lef in lef_files(macros)]
    lines += [
        f"read_def {Path(args.def_file).resolve()}",
        "set block [ord::get_db_block]",
        "",
        "# flattened names that keep a '/' cannot be matched to the dump's scopes",
        "foreach object [concat [$block getInsts] [$block getNets]] {",
        "  set name [$object getName]",
        "  if {[string first / $name] < 0} continue",
        "  set plain [string map {/ .} $name]",
        "  if {[$block findInst $plain] ne \"NULL\" || [$block findNet $plain] ne \"NULL\"} {",
        "    error \"renaming $name would meet $plain\"",
        "  }",
        "  $object rename $plain",
        "}",
        "",
        "set physical {}",
        "foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {",
        "  set signals 0",
        "  foreach term [[[ord::get_db] findMaster $master] getMTerms] {",
        "    if {[$term getSigType] ni {POWER GROUND}} { incr signals }",
        "  }",
        "  if {!$signals} { lappend physical $master }",
        "}",
        f"write_verilog -remove_cells $physical {netlist}",
        "",
        f"extract_parasitics -ext_model_file {PLATFORM / 'rcx_patterns.rules'}",
        f"write_spef {spef}",
        "puts \"SCRIPT DONE\"",
    ]
    script.write_text("\n".join(lines) + "\n")
    run_tcl(args, script, work / "export.log", work)
    for path in (netlist, spef):
        if not path.exists() or path.stat().st_size == 0:
            raise PowerError(f"the export wrote no {path.name}")
    return netlist, spef


def main_period(design):
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(clocks) != 1:
        raise PowerError(f"the design file names {len(clocks)} clocks on port clk, not one")
    try:
        period_ns = float(clocks[0]["period_ns"])
    except (KeyError, TypeError, ValueError):
        raise PowerError("the design file gives clk no period_ns")
    if not period_ns > 0.0:
        raise PowerError(f"the design file gives clk a period of {period_ns} ns")
    return period_ns


def sdc_file(args, design):
    if args.sdc:
        return Path(args.sdc).resolve()
    try:
        return (ROOT / design["flow"]["sdc"][0]).resolve()
    except (KeyError, IndexError, TypeError):
        raise PowerError("no --sdc and no flow SDC in the design file")


def check_sdc(sdc, period_ns):
    # the constraints count in ps, as the kit's libraries do
    periods = []
    for line in Path(sdc).read_text().splitlines():
        if re.match(r"\s*create_clock\b", line) and re.search(r"\[get_ports\s+\{?clk\}?\s*\]", line):
            found = re.search(r"-period\s+(\S+)", line)
            periods.append(found.group(1) if found else None)
    if len(periods) != 1:
        raise PowerError(f"{sdc} creates {len(periods)} clocks on port clk, not one")
    try:
        period_ps = float(periods[0])
    except (TypeError, ValueError):
        raise PowerError(f"the period of clk in {sdc} is not a number: {periods[0]}")
    if abs(period_ps - 1000.0 * period_ns) > 1e-6 * period_ps:
        raise PowerError(f"{sdc} gives clk {period_ps:g} ps, the design file {period_ns:g} ns")


def time_fs(text):
    found = re.fullmatch(r"\s*(1|10|100)\s*(s|ms|us|ns|ps|fs)\s*", text)
    return int(found.group(1)) * FS_PER_UNIT[found.group(2)] if found else None


def bench_timescale(design):
    # stops and windows are whole ps, so the precision must divide 1 ps
    timescale = design["bench"].get("timescale", "1ns/1ps")
    unit, _, precision = timescale.partition("/")
    tick = time_fs(precision)
    if time_fs(unit) != FS_PER_UNIT["ns"] or tick is None or FS_PER_UNIT["ps"] % tick:
        raise PowerError(f"the bench timescale {timescale} is not 1 ns with a precision of 1 ps or finer")
    return timescale, FS_PER_UNIT["ps"] // tick


def bench_files(design):
    return [ROOT / name for name in design["bench"]["files"]]


def figures(output):
    found = {}
    for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", output, re.M):
        found[name] = float(value)
    return found


def simulate(args, file_list, test, period_ns, bench_time, work, window=None):
    plusargs = [f"+test={test}", f"+period_ns={period_ns:.10g}"]
    window = window or test
    timescale, ticks_per_ps = bench_time

    # flops start at 0, because from an unknown start the register port's state
    # machine stays unknown in the netlist and the bench stops on cfg_ack
    base = [str(args.simulator), "--cells", "--zero-start", "--timescale", timescale, "--threads", str(args.threads)]

    # whole run for the bench's verdict and the window
    status = work / f"{window}.status"
    status.unlink(missing_ok=True)
    log = work / f"{window}.log"
    result = run_tool([*base, "--status", str(status), str(file_list), "gully_stag_tb", *plusargs],
                      log, work, args.timeout)
    output = result.stdout + result.stderr
    if result.returncode != 0 or "BENCH PASS" not in output:
        raise PowerError(f"the bench run {test} on the netlist did not pass, log {log}")
    found = figures(output)
    start_ns = found.get(f"{window}_start_ns")
    end_ns = found.get(f"{window}_end_ns")
    if start_ns is None or end_ns is None or end_ns <= start_ns:
        raise PowerError(f"no window {window} in the FIGURE lines of {test}, log {log}")
    start_ps = round(start_ns * 1000)
    end_ps = round(end_ns * 1000)

    # the same run again, dumped and stopped at the window's end
    dump = work / f"{window}.full.vcd"
    status.unlink(missing_ok=True)
    log = work / f"{window}.dump.log"
    result = run_tool([*base, "--status", str(status), "--vcd", str(dump), "--stop-ps", str(end_ps),
                       str(file_list), "gully_stag_tb", *plusargs], log, work, args.timeout)
    output = result.stdout + result.stderr
    # the status gives the last event before the stop, in ticks of the precision,
    # so nothing moves between it and the window's end
    ended = status.read_text().split() if status.exists() else []
    stopped = (len(ended) == 4 and ended[2] == "timeout"
               and start_ps * ticks_per_ps < int(ended[3]) <= end_ps * ticks_per_ps)
    if not stopped or "BENCH FAIL" in output or "ERROR" in output:
        raise PowerError(f"the dumped run of {test} did not stop cleanly at {end_ps} ps, log {log}")
    if not dump.exists():
        raise PowerError(f"the dumped run of {test} wrote no dump")

    cut = work / f"{window}.vcd"
    trim_vcd(dump, cut, start_ps, end_ps)
    if not args.keep_dumps:
        dump.unlink()
    return cut, start_ns, end_ns


def trim_vcd(source, target, start_ps, end_ps):
    with open(source, "rb") as reader, open(target, "wb") as writer:
        header = []
        for line in reader:
            writer.write(line)
            header.append(line)
            if line.startswith(b"$enddefinitions"):
                break
        else:
            raise PowerError(f"{source} has no header")
        found = re.search(rb"\$timescale\s+(1|10|100)\s*(ps|fs)\s+\$end", b"".join(header))
        tick = int(found.group(1)) * FS_PER_UNIT[found.group(2).decode()] if found else None
        if tick is None or FS_PER_UNIT["ps"] % tick:
            raise PowerError(f"{source} does not count in ps or fs")
        start = start_ps * (FS_PER_UNIT["ps"] // tick)
        end = end_ps * (FS_PER_UNIT["ps"] // tick)

        # values at the window's start
        values = {}
        pending = None
        for line in reader:
            first = line[:1]
            if not first:
                continue
            if first == b"#":
                if int(line[1:]) > start:
                    pending = line
                    break
            elif first in b"01xzXZ" and len(line) > 2:
                values[line[1:].strip()] = line
            elif first in b"bBrR":
                words = line.split()
                if len(words) == 2:
                    values[words[1]] = line
        if pending is None:
            raise PowerError(f"{source} ends before {start_ps} ps")
        writer.write(b"#%d\n$dumpvars\n" % start)
        writer.writelines(values.values())
        writer.write(b"$end\n")

        # changes inside the window
        if int(pending[1:]) <= end:
            writer.write(pending)
            for line in reader:
                if line[:1] == b"#" and int(line[1:]) > end:
                    break
                writer.write(line)
        writer.write(b"#%d\n" % end)


def net_loads(netlist):
    text = Path(netlist).read_text()
    connections = {}
    loads = {}
    instances = set()
    for cell, instance, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if cell in ("module", "input", "output", "inout", "wire"):
            continue
        instance = instance.lstrip("\\")
        instances.add(instance)
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)", body):
            net = net.lstrip("\\")
            connections[(instance, pin)] = net
            loads[net] = loads.get(net, 0) + 1
    ports = re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", text, re.M)
    return connections, loads, set(ports), instances


def check_parasitics(output, netlist, log):
    found = re.search(r"^Found (\d+) unannotated drivers\.\s*$(.*?)^Found (\d+) partially unannotated drivers\.",
                      output, re.M | re.S)
    if not found:
        raise PowerError(f"no parasitic annotation counts in {log}")
    if int(found.group(3)):
        raise PowerError(f"{found.group(3)} drivers are partly without parasitics, so the SPEF does not fit, log {log}")
    pins = [line.strip().replace("\\", "") for line in found.group(2).splitlines() if line.strip()]
    if not pins:
        return
    connections, loads, ports, instances = net_loads(netlist)
    for pin in pins:
        instance, _, name = pin.rpartition("/")
        net = connections.get((instance, name)) if instance else name
        # an output left open (a full adder's unused sum) has no net to extract
        if net is None and instance in instances:
            continue
        if net is None:
            raise PowerError(f"driver {pin} without parasitics is not in the netlist, log {log}")
        if loads.get(net, 0) > (1 if instance else 0) or (instance and net.split("[")[0] in ports):
            raise PowerError(f"net {net} has loads but no parasitics, log {log}")


def standard_cell_power(args, test, netlist, spef, sdc, window, libraries, macros, work):
    script = work / f"power_{test}.tcl"
    lines = [f"read_lef {lef}" for lef in lef_files(macros)]
    lines += [f"read_liberty {library}" for library in libraries]
    lines += [
        f"read_verilog {netlist}",
        "link_design gully_stag",
        f"read_sdc {sdc}",
        f"read_spef {spef}",
        f"read_vcd -scope gully_stag_tb/dut {window}",
        "report_parasitic_annotation -report_unannotated",
        "report_activity_annotation",
        "report_power -digits 4",
        "puts \"SCRIPT DONE\"",
    ]
    script.write_text("\n".join(lines) + "\n")
    log = work / f"power_{test}.log"
    output = run_tcl(args, script, log, work)

    check_parasitics(output, netlist, log)

    annotated = re.search(r"^vcd\s+(\d+)\s*$", output, re.M)
    left = re.search(r"^unannotated\s+(\d+)\s*$", output, re.M)
    if not annotated or not left:
        raise PowerError(f"no annotation counts in {log}")
    share = int(annotated.group(1)) / (int(annotated.group(1)) + int(left.group(1)))

    groups = {}
    number = r"([-+0-9.eE]+)"
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        found = re.search(rf"^{name}\s+{number}\s+{number}\s+{number}\s+{number}", output, re.M)
        if not found:
            raise PowerError(f"no {name} row in the power report, log {log}")
        groups[name] = float(found.group(4)) * 1000.0
    cells = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    if abs(cells + groups["Macro"] + groups["Pad"] - groups["Total"]) > 0.01 * groups["Total"]:
        raise PowerError(f"the power groups do not add up to the total, log {log}")
    return {"cells_mw": cells, "macro_mw": groups["Macro"], "total_mw": groups["Total"],
            "clock_mw": groups["Clock"], "annotated": share}


def main():
    parser = argparse.ArgumentParser(
        description="Standard-cell power of the idle and snoop-only runs against full load, at the typical corner.")
    parser.add_argument("--def", dest="def_file", default=str(ROOT / "build" / "gully_stag" / "final.def"),
                        help="routed DEF, written out as netlist and extracted parasitics")
    parser.add_argument("--netlist", help="final netlist, with --spef in place of the DEF")
    parser.add_argument("--spef", help="typical-corner parasitics of --netlist")
    parser.add_argument("--sdc", help="functional constraints, by default the first flow SDC of the design file")
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--work", default=str(ROOT / "build" / "ownchecks" / "power"))
    parser.add_argument("--simulator", default=str(ROOT / "tools" / "sim_run.sh"))
    parser.add_argument("--tcl-runner", default=str(ROOT / "tools" / "run_tcl.sh"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--keep-dumps", action="store_true", help="keep the whole runs' dumps beside the windows")
    parser.add_argument("--window", action="append", default=[], metavar="NAME",
                        help="a further window of the full-load run, named as in its FIGURE lines, measured and "
                             "printed beside it but not used for the ratios")
    args = parser.parse_args()

    powers = {}
    try:
        if bool(args.netlist) != bool(args.spef):
            raise PowerError("--netlist and --spef go together")
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        design = json.loads(Path(args.design).read_text())
        macros = design["macros"]

        # main clock, the same in the bench and the constraints
        period_ns = main_period(design)
        sdc = sdc_file(args, design)
        check_sdc(sdc, period_ns)
        timescale = bench_timescale(design)
        print(f"power ratios: clk period {period_ns:g} ns, bench timescale {timescale[0]}, constraints {sdc}")

        # netlist and parasitics
        if args.netlist:
            netlist, spef = Path(args.netlist).resolve(), Path(args.spef).resolve()
            for path in (netlist, spef):
                if not path.exists():
                    raise PowerError(f"no {path}")
        else:
            if not Path(args.def_file).exists():
                raise PowerError(f"no {args.def_file}")
            netlist, spef = export_layout(args, macros, work)
        _, _, _, masters = read_top(netlist, "gully_stag")
        libraries = liberty_files(masters, macros)
        for path in libraries:
            if not path.exists():
                raise PowerError(f"no {path}")

        # activity and power per run
        models = kit_models(masters, work)
        macro_models = sorted((ROOT / "models").glob("*.sv")) + sorted((ROOT / "models").glob("*.v"))
        file_list = work / "files.f"
        file_list.write_text("\n".join(str(path) for path in [*models, *macro_models, netlist, *bench_files(design)])
                             + "\n")
        runs = [(FULL_LOAD, FULL_LOAD), *((FULL_LOAD, name) for name in args.window), *((test, test) for test in TARGETS)]
        for test, name in runs:
            cut, start_ns, end_ns = simulate(args, file_list, test, period_ns, timescale, work, name)
            power = standard_cell_power(args, name, netlist, spef, sdc, cut, libraries, macros, work)
            if power["annotated"] < MIN_ANNOTATED:
                raise PowerError(f"{name}: only {100 * power['annotated']:.1f}% of the pins have activity from the dump")
            power.update(start_ns=start_ns, end_ns=end_ns)
            powers[name] = power
            print(f"power {name}: window {start_ns:.1f} to {end_ns:.1f} ns, standard cells {power['cells_mw']:.3f} mW "
                  f"(clock {power['clock_mw']:.3f} mW), macros {power['macro_mw']:.3f} mW, "
                  f"total {power['total_mw']:.3f} mW, {100 * power['annotated']:.2f}% of pins annotated")
    except (PowerError, OSError, KeyError, ValueError) as error:
        print(f"power ratios: not measured: {error}", file=sys.stderr)
        return 2

    full = powers[FULL_LOAD]["cells_mw"]
    if full <= 0.0:
        print("power ratios: full load gives no standard-cell power", file=sys.stderr)
        return 2
    missed = 0
    for test, limit in TARGETS.items():
        ratio = powers[test]["cells_mw"] / full
        verdict = "PASS" if ratio <= limit else "FAIL"
        missed += verdict == "FAIL"
        print(f"power ratio {test}/full_load: {100 * ratio:.2f}% (at most {100 * limit:.0f}%) {verdict}")
    (work / "power_ratios.json").write_text(json.dumps(powers, indent=2) + "\n")
    print(f"power ratios: {'FAIL' if missed else 'PASS'}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
