#!/usr/bin/env python3

import argparse
import csv
import gzip
import json
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from power_ratios import (  # noqa: E402
    MIN_ANNOTATED, PowerError, bench_files, bench_timescale, check_parasitics, check_sdc, export_layout, figures,
    lef_files, liberty_files, main_period, run_tcl, run_tool, sdc_file, trim_vcd)
from scan_shift_sim import kit_models, read_top  # noqa: E402

LOADS = {
    "idle": "core parked, no snoops",
    "snoop_only": "one snoop every four cycles",
    "full_load": "snoops on both arrays, fills, evictions and victims as served",
}

# units by instance name
UNITS = [
    ("tag side I", r"u_tag_side_i\."),
    ("tag side D", r"u_tag_side_d\."),
    ("arbiter", r"u_tag_arb\."),
    ("snoop pipe", r"u_snoop_pipe\."),
    ("victim engine", r"u_binv_engine\."),
    ("replay tracker", r"u_replay_tracker\."),
    ("recall buffer", r"u_recall_buffer\."),
    ("register port", r"u_cfg_port\.|u_csr\."),
    ("checkers", r"u_error_tree\.|u_tag_side_[id]\.g_check\[\d+\]\.u_(bypass_)?parity_"),
    ("top level", r"u_gate_|u_reset_sync|(?!clockgate\$)[^.]*\$"),
]

# cells that the router added; they keep their own rows
ADDED = [
    ("clock tree", r"clkbuf_|clkload|macro_clock_"),
    ("scan enable tree", r"scan_en_"),
    ("repair buffers", r"(rebuffer|hold|port_hold|input|output|output_port_buffer|remap|load_slew|split|wire|max_length)_?\d"),
]

# synthesis names its cells by number, so they are given to a unit by what they drive
ANONYMOUS = r"_\d+_|clockgate\$_\d+"

MACRO_ESTIMATE = "rests on the kit's typical-only SRAM views"


def classify(name):
    # the parity checks lie inside the tag sides, so the checkers are matched first
    for label, pattern in sorted(UNITS, key=lambda unit: unit[0] != "checkers"):
        if re.match(pattern, name):
            return "unit", label
    for label, pattern in ADDED:
        if re.match(pattern, name):
            return "added", label
    if re.fullmatch(ANONYMOUS, name):
        return "anonymous", None
    return "other", "other cells"


def output_pins(libraries):
    outputs = defaultdict(set)
    for library in libraries:
        opener = gzip.open if library.suffix == ".gz" else open
        cell = pin = None
        with opener(library, "rt") as reader:
            for line in reader:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


def read_cells(netlist, outputs):
    text = Path(netlist).read_text()
    cells = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)", body)
        driven = [net.lstrip("\\") for pin, net in pins if pin in outputs.get(master, ())]
        read = [net.lstrip("\\") for pin, net in pins if pin not in outputs.get(master, ())]
        cells[name] = {"master": master, "out": driven, "in": read}
    if not cells:
        raise PowerError(f"no cells in {netlist}")
    return cells


def attribute(cells):
    owner = {}
    kinds = {}
    for name in cells:
        kind, label = classify(name)
        kinds[name] = kind
        if kind in ("unit", "added", "other"):
            owner[name] = label
    drivers = {}
    loads = defaultdict(list)
    for name, cell in cells.items():
        for net in cell["out"]:
            drivers[net] = name
        for net in cell["in"]:
            loads[net].append(name)

    # each unit spreads to the nearest cells that drive its own, then to those
    # that it drives; router cells carry a unit through without taking it
    reach = {name: owner[name] for name in cells if kinds[name] == "unit"}
    for direction in ("back", "forward"):
        frontier = list(reach)
        while frontier:
            votes = defaultdict(Counter)
            for name in frontier:
                if direction == "back":
                    neighbours = [drivers[net] for net in cells[name]["in"] if net in drivers]
                else:
                    neighbours = [load for net in cells[name]["out"] for load in loads[net]]
                for neighbour in neighbours:
                    if neighbour not in reach and kinds[neighbour] in ("anonymous", "added"):
                        votes[neighbour][reach[name]] += 1
            frontier = []
            for neighbour, count in votes.items():
                # ties go to the first unit in the table, so that runs repeat
                best = max(count.values())
                reach[neighbour] = next(label for label, _ in UNITS if count.get(label) == best)
                frontier.append(neighbour)
        if direction == "back":
            # forward, a router cell carries the unit of its driver, not of its loads
            reach = {name: label for name, label in reach.items() if kinds[name] != "added"}
    for name in cells:
        if kinds[name] == "anonymous":
            owner[name] = reach.get(name, "unattributed synthesis cells")
    return owner, kinds


def find_windows(found, test, log):
    windows = {}
    for name, start in found.items():
        matched = re.fullmatch(rf"({re.escape(test)}(?:_\w+)?)_start_ns", name)
        if not matched:
            continue
        window = matched.group(1)
        end = found.get(f"{window}_end_ns")
        if end is None or end <= start:
            raise PowerError(f"window {window} of {test} has no end after its start, log {log}")
        windows[window] = (start, end)
    if test not in windows:
        raise PowerError(f"no window {test} in the FIGURE lines of {test}, log {log}")
    return windows


def window_runs(args, file_list, test, period_ns, bench_time, work):
    plusargs = [f"+test={test}", f"+period_ns={period_ns:.10g}"]
    timescale, ticks_per_ps = bench_time
    base = [str(args.simulator), "--cells", "--zero-start", "--timescale", timescale, "--threads", str(args.threads)]

    # whole run, for the verdict and the windows
    status = work / f"{test}.status"
    status.unlink(missing_ok=True)
    log = work / f"{test}.log"
    result = run_tool([*base, "--status", str(status), str(file_list), "gully_stag_tb", *plusargs],
                      log, work, args.timeout)
    output = result.stdout + result.stderr
    if result.returncode != 0 or "BENCH PASS" not in output:
        raise PowerError(f"the bench run {test} on the netlist did not pass, log {log}")
    found = figures(output)
    windows = find_windows(found, test, log)
    for window, shift in args.shift_window_ns.items():
        if window in windows:
            start, end = windows[window]
            if start + shift < 0:
                raise PowerError(f"window {window} shifted by {shift:+g} ns starts before the run")
            windows[window] = (start + shift, end + shift)
    first_ps = round(min(start for start, _ in windows.values()) * 1000)
    last_ps = round(max(end for _, end in windows.values()) * 1000)

    # the same run, dumped and stopped at the last window's end
    dump = work / f"{test}.full.vcd"
    status.unlink(missing_ok=True)
    log = work / f"{test}.dump.log"
    result = run_tool([*base, "--status", str(status), "--vcd", str(dump), "--stop-ps", str(last_ps),
                       str(file_list), "gully_stag_tb", *plusargs], log, work, args.timeout)
    output = result.stdout + result.stderr
    # the status counts in ticks of the precision
    ended = status.read_text().split() if status.exists() else []
    stopped = (len(ended) == 4 and ended[2] == "timeout"
               and first_ps * ticks_per_ps < int(ended[3]) <= last_ps * ticks_per_ps)
    if not stopped or "BENCH FAIL" in output or "ERROR" in output:
        raise PowerError(f"the dumped run of {test} did not stop cleanly at {last_ps} ps, log {log}")
    if not dump.exists():
        raise PowerError(f"the dumped run of {test} wrote no dump")

    cuts = {}
    for window, (start, end) in sorted(windows.items()):
        cut = work / f"{window}.vcd"
        trim_vcd(dump, cut, round(start * 1000), round(end * 1000))
        cuts[window] = (cut, start, end)
    if not args.keep_dumps:
        dump.unlink()
    return cuts, found


def window_power(args, window, netlist, spef, sdc, dump, libraries, macros, work):
    script = work / f"power_{window}.tcl"
    groups_file = work / f"{window}.groups.json"
    instances_file = work / f"{window}.instances.json"
    for path in (groups_file, instances_file):
        path.unlink(missing_ok=True)
    lines = [f"read_lef {lef}" for lef in lef_files(macros)]
    lines += [f"read_liberty {library}" for library in libraries]
    lines += [
        f"read_verilog {netlist}",
        "link_design gully_stag",
        f"read_sdc {sdc}",
        f"read_spef {spef}",
        f"read_vcd -scope gully_stag_tb/dut {dump}",
        "report_parasitic_annotation -report_unannotated",
        "report_activity_annotation",
        f"report_power -format json -digits 6 > {groups_file}",
        f"report_power -instances [get_cells *] -format json -digits 6 > {instances_file}",
        "puts \"SCRIPT DONE\"",
    ]
    script.write_text("\n".join(lines) + "\n")
    log = work / f"power_{window}.log"
    output = run_tcl(args, script, log, work)
    check_parasitics(output, netlist, log)

    annotated = re.search(r"^vcd\s+(\d+)\s*$", output, re.M)
    left = re.search(r"^unannotated\s+(\d+)\s*$", output, re.M)
    if not annotated or not left:
        raise PowerError(f"no annotation counts in {log}")
    share = int(annotated.group(1)) / (int(annotated.group(1)) + int(left.group(1)))
    if share < MIN_ANNOTATED:
        raise PowerError(f"{window}: only {100 * share:.1f}% of the pins have activity from the dump")
    try:
        groups = json.loads(groups_file.read_text())
        instances = json.loads(instances_file.read_text())
    except (OSError, ValueError) as error:
        raise PowerError(f"the power report of {window} cannot be read: {error}")
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
        if group not in groups or "total" not in groups[group]:
            raise PowerError(f"no {group} group in the power report of {window}, log {log}")
    if not instances:
        raise PowerError(f"no instances in the power report of {window}, log {log}")
    # the timer escapes brackets in names, the netlist does not
    return share, groups, {item["name"].replace("\\", ""): item["total"] for item in instances}


def summarize(window, start, end, share, groups, powers, cells, owner, macros):
    missing = sorted(set(cells) - set(powers))
    if missing:
        raise PowerError(f"{window}: {len(missing)} cells without power, such as {missing[0]}")
    milli = {group: 1000.0 * groups[group]["total"] for group in groups}
    standard = milli["Sequential"] + milli["Combinational"] + milli["Clock"]

    units = {label: {"cells": 0, "mw": 0.0} for label, _ in UNITS}
    others = defaultdict(lambda: {"cells": 0, "mw": 0.0})
    by_macro = {macro: {"count": 0, "mw": 0.0} for macro in macros}
    for name, cell in cells.items():
        power = 1000.0 * powers[name]
        if cell["master"] in by_macro:
            by_macro[cell["master"]]["count"] += 1
            by_macro[cell["master"]]["mw"] += power
            continue
        row = units.get(owner[name])
        if row is None:
            row = others[owner[name]]
        row["cells"] += 1
        row["mw"] += power
    listed = sum(row["mw"] for row in [*units.values(), *others.values()])
    if abs(listed - standard) > 0.01 * max(standard, 1e-6):
        raise PowerError(f"{window}: the cells add up to {listed:.3f} mW, the groups to {standard:.3f} mW")
    macro_total = sum(row["mw"] for row in by_macro.values())
    if abs(macro_total - milli["Macro"]) > 0.01 * max(milli["Macro"], 1e-6):
        raise PowerError(f"{window}: the macros add up to {macro_total:.3f} mW, the group to {milli['Macro']:.3f} mW")
    return {
        "start_ns": start,
        "end_ns": end,
        "annotated": share,
        "groups_mw": {
            "clock network": milli["Clock"],
            "registers": milli["Sequential"],
            "combinational": milli["Combinational"],
            "standard cells": standard,
            "macros": milli["Macro"],
            "total": milli["Total"],
        },
        "units_mw": units,
        "unattributed_mw": dict(sorted(others.items())),
        "macros_mw": by_macro,
        "estimates": {"macros": MACRO_ESTIMATE, "total": MACRO_ESTIMATE},
    }


def window_shift(text):
    name, _, value = text.partition("=")
    try:
        return name, float(value)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text} is not NAME=NS")


def report_rows(result):
    rows = []
    for group, value in result["groups_mw"].items():
        if group in ("macros", "total"):
            continue
        rows.append(("group", group, "", value, ""))
    for unit, row in result["units_mw"].items():
        rows.append(("unit", unit, row["cells"], row["mw"], ""))
    for label, row in result["unattributed_mw"].items():
        rows.append(("unattributed", label, row["cells"], row["mw"], ""))
    for macro, row in result["macros_mw"].items():
        rows.append(("macro", macro, row["count"], row["mw"], "estimate"))
    rows.append(("macro", "all macros", sum(row["count"] for row in result["macros_mw"].values()),
                 result["groups_mw"]["macros"], "estimate"))
    rows.append(("total", "block", "", result["groups_mw"]["total"], "estimate"))
    return rows


def write_reports(load, entry, variant, period_ns, out):
    with open(out / f"{load}.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["window", "section", "item", "cells", "power_mw", "note"])
        for window, result in entry["windows"].items():
            for section, item, count, value, note in report_rows(result):
                writer.writerow([window, section, item, count, f"{value:.4f}", note])

    layout = f", layout {variant}" if variant else ""
    lines = [f"{load}: {LOADS[load]}, clk period {period_ns:g} ns, typical corner, extracted parasitics{layout}", ""]
    for window, result in entry["windows"].items():
        chosen = " (the load's point)" if window == entry["window"] else ""
        if "shift_ns" in result:
            chosen += f", shifted by {result['shift_ns']:+g} ns from the bench's FIGURE lines"
        lines.append(f"window {window}{chosen}: {result['start_ns']:.1f} to {result['end_ns']:.1f} ns, "
                     f"{100 * result['annotated']:.2f}% of pins annotated")
        lines.append(f"  {'':14}{'item':32}{'cells':>8}{'mW':>11}")
        section = None
        for row_section, item, count, value, note in report_rows(result):
            label = row_section if row_section != section else ""
            section = row_section
            mark = "  estimate" if note else ""
            lines.append(f"  {label:14}{item:32}{count!s:>8}{value:11.3f}{mark}")
        lines.append("")
    lines.append(f"estimate: {MACRO_ESTIMATE}")
    (out / f"{load}.txt").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Power of the routed block at the typical corner in the idle, snoop-only and full-load runs, "
                    "by group, unit and macro type.")
    parser.add_argument("--def", dest="def_file", default=str(ROOT / "build" / "gully_stag" / "final.def"),
                        help="routed DEF, written out as netlist and extracted parasitics")
    parser.add_argument("--netlist", help="final netlist, with --spef in place of the DEF")
    parser.add_argument("--spef", help="typical-corner parasitics of --netlist")
    parser.add_argument("--sdc", help="functional constraints, by default the first flow SDC of the design file")
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--work", default=str(ROOT / "build" / "ownchecks" / "power_report"))
    parser.add_argument("--out", help="folder of the reports; default the work folder")
    parser.add_argument("--variant", help="the layout's variant, named in the reports")
    parser.add_argument("--loads", nargs="+", choices=list(LOADS), default=list(LOADS))
    parser.add_argument("--simulator", default=str(ROOT / "tools" / "sim_run.sh"))
    parser.add_argument("--tcl-runner", default=str(ROOT / "tools" / "run_tcl.sh"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--keep-dumps", action="store_true", help="keep the whole runs' dumps beside the windows")
    parser.add_argument("--shift-window-ns", type=window_shift, action="append", default=[], metavar="NAME=NS",
                        help="measure window NAME moved by NS from the bench's FIGURE lines; the reports say so")
    args = parser.parse_args()
    args.shift_window_ns = dict(args.shift_window_ns)
    for window in args.shift_window_ns:
        if not any(re.fullmatch(rf"{load}(_\w+)?", window) for load in args.loads):
            parser.error(f"--shift-window-ns: {window} is no window of the runs {', '.join(args.loads)}")

    report = {"corner": "TT", "variant": args.variant, "loads": {}}
    if args.shift_window_ns:
        report["shifted_windows"] = args.shift_window_ns
    try:
        if bool(args.netlist) != bool(args.spef):
            raise PowerError("--netlist and --spef go together")
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        out = Path(args.out).resolve() if args.out else work
        out.mkdir(parents=True, exist_ok=True)
        (out / "power_report.json").unlink(missing_ok=True)
        design = json.loads(Path(args.design).read_text())
        macros = design["macros"]

        # main clock, the same in the bench and the constraints
        period_ns = main_period(design)
        sdc = sdc_file(args, design)
        check_sdc(sdc, period_ns)
        timescale = bench_timescale(design)
        report["period_ns"] = period_ns
        report["timescale"] = timescale[0]

        # netlist, parasitics and the units of its cells
        if args.netlist:
            netlist, spef = Path(args.netlist).resolve(), Path(args.spef).resolve()
            for path in (netlist, spef):
                if not path.exists():
                    raise PowerError(f"no {path}")
            report["source"] = {"netlist": str(netlist), "spef": str(spef)}
        else:
            if not Path(args.def_file).exists():
                raise PowerError(f"no {args.def_file}")
            netlist, spef = export_layout(args, macros, work)
            report["source"] = {"def": str(Path(args.def_file).resolve())}
        _, _, _, masters = read_top(netlist, "gully_stag")
        libraries = liberty_files(masters, macros)
        for path in libraries:
            if not path.exists():
                raise PowerError(f"no {path}")
        cells = read_cells(netlist, output_pins(libraries))
        owner, _ = attribute(cells)

        models = kit_models(masters, work)
        macro_models = sorted((ROOT / "models").glob("*.sv")) + sorted((ROOT / "models").glob("*.v"))
        file_list = work / "files.f"
        file_list.write_text("\n".join(str(path) for path in [*models, *macro_models, netlist, *bench_files(design)])
                             + "\n")

        # each load's windows; the one of highest power is the load's point
        for load in args.loads:
            began = time.monotonic()
            entry = {"windows": {}}
            cuts, found = window_runs(args, file_list, load, period_ns, timescale, work)

            # the bench's figures as printed, whatever the shift
            entry["figures"] = found
            for window, (dump, start, end) in cuts.items():
                share, groups, powers = window_power(args, window, netlist, spef, sdc, dump, libraries, macros, work)
                result = summarize(window, start, end, share, groups, powers, cells, owner, macros)
                if window in args.shift_window_ns:
                    result["shift_ns"] = args.shift_window_ns[window]
                instances = work / f"{window}.instances.tsv"
                instances.write_text("".join(f"{name}\t{cells[name]['master']}\t{powers[name]:.6e}\n"
                                             for name in sorted(cells)))
                result["instances"] = str(instances)
                entry["windows"][window] = result
                groups_mw = result["groups_mw"]
                shifted = f" (shifted by {result['shift_ns']:+g} ns)" if "shift_ns" in result else ""
                print(f"power {window}: {start:.1f} to {end:.1f} ns{shifted}, "
                      f"standard cells {groups_mw['standard cells']:.3f} mW, macros {groups_mw['macros']:.3f} mW "
                      f"(estimate), total {groups_mw['total']:.3f} mW (estimate)")
            entry["window"] = max(entry["windows"], key=lambda name: entry["windows"][name]["groups_mw"]["total"])
            entry["seconds"] = round(time.monotonic() - began)
            report["loads"][load] = entry
            write_reports(load, entry, args.variant, period_ns, out)
        measured = {window for entry in report["loads"].values() for window in entry["windows"]}
        unknown = sorted(set(args.shift_window_ns) - measured)
        if unknown:
            raise PowerError(f"no window {', '.join(unknown)} to shift in the runs measured")
    except (PowerError, OSError, KeyError, ValueError) as error:
        print(f"power report: not made: {error}", file=sys.stderr)
        return 2

    (out / "power_report.json").write_text(json.dumps(report, indent=2) + "\n")
    print(f"power report: {', '.join(report['loads'])} at a clk period of {period_ns:g} ns in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
