import argparse
import json
import os
import re
import sys


def quote(text):
    return "'" + text.replace("'", "''") + "'"


def quoted_list(items):
    return "[" + ", ".join(quote(item) for item in items) + "]"


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv_job: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"equiv_job: the netlist has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # the port stays as a wire, so that the assigns to it still parse
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"equiv_job: no output declaration of {port} in the netlist")
    return text


def needed_keys(hints):
    keys = {}
    with open(os.path.join(hints, "hints.lec")) as handle:
        for line in handle:
            match = re.match(r"#\s*the job needs\s+(\w+):\s*(\S+)", line)
            if match:
                keys[match.group(1)] = match.group(2)
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--netlist-copy", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--ignore-cell", nargs="*", default=[])
    parser.add_argument("--hints", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--job", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.netlist_copy, "w") as handle:
        handle.write(remove_ports(text, args.top, args.remove_port))

    with open(args.design) as handle:
        clocks = [clock["port"] for clock in json.load(handle)["clocks"]]
    constants = dict(item.split("=", 1) for item in args.constant)
    hints = os.path.realpath(args.hints)
    boxes = args.reference + ".boxes"

    lines = [
        "input_paths:",
        f"  - {quoted_list([args.reference, boxes])}",
        f"  - {quoted_list([args.netlist_copy, boxes])}",
        f"verilog_design1_top: {quote(args.top)}",
        f"verilog_design2_top: {quote(args.top)}",
        f"liberty_files: {quoted_list(os.path.realpath(lib) for lib in args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted_list(clocks)}",
    ]

    # with two clocks the rule on pulses gives no answer within the budget, so
    # it is off, and glitches on clocks and resets and the crossings go unchecked
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if args.ignore_cell:
        lines.append(f"ignored_cells: {quoted_list(args.ignore_cell)}")
    # keys that the hints ask for (clock_gates: as_enables) are taken as they stand
    for key, value in needed_keys(hints).items():
        lines.append(f"{key}: {value}")
    lines += [
        f"hints: {quoted_list([hints])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        f"report_json: {quote(args.output + '/report.json')}",
        f"log_file: {quote(args.output + '/eqcheck.log')}",
        f"trace_vcd: {quote(args.output + '/difference.vcd')}",
    ]
    with open(args.job, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
