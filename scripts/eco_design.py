#!/usr/bin/env python3
"""Writes the design file of a patched copy, with its sources named from the project's root
and, for another clock grade, the main clock's period."""
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json inside the patched copy")
    parser.add_argument("--prefix", required=True, help="the copy's folder, relative to the project's root")
    parser.add_argument("--output", required=True)
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="period and target of a clock port, in ns")
    parser.add_argument("--timescale", help="the bench's time unit and precision, such as 1ns/1fs")
    parser.add_argument("--sdc", nargs="+", help="the flow's constraints, in place of the copy's")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    prefix = args.prefix.rstrip("/")
    design["files"] = [f"{prefix}/{name}" for name in design["files"]]
    design["inc"] = [f"{prefix}/{name}" for name in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [f"{prefix}/{name}" for name in bench["files"]]
    bench["inc"] = [f"{prefix}/{name}" for name in bench.get("inc", [])]
    for setting in args.clock:
        port, _, period = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or float(period) <= 0:
            raise SystemExit(f"eco_design: no single clock {port} for {setting}")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
    if args.timescale:
        bench["timescale"] = args.timescale
    if args.sdc:
        design["flow"]["sdc"] = args.sdc
    for name in design["files"] + bench["files"] + design.get("flow", {}).get("sdc", []):
        if not Path(name).is_file():
            raise SystemExit(f"eco_design: {name} is missing")
    Path(args.output).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
