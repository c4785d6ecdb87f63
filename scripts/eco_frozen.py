#!/usr/bin/env python3
"""Writes the [frozen] table of the ECO's sign-off configuration from the ECO's record."""
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, help="eco_record.txt of the ECO run")
    parser.add_argument("--registers", required=True, help="eco/registers.txt")
    parser.add_argument("--start", required=True, help="the start database, relative to the project's root")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    removed = []
    figures = {}
    for number, line in enumerate(Path(args.record).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise SystemExit(f"eco_frozen: {args.record}:{number}: cannot read '{line}'")
        if words[0] == "removed":
            removed.append(words[1].replace("\\", ""))
        else:
            figures[words[0]] = int(words[1])
    if figures.get("cells_removed") != len(removed):
        raise SystemExit(f"eco_frozen: {len(removed)} removed cells listed, {figures.get('cells_removed')} counted")

    patterns = []
    for line in Path(args.registers).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#") and not line.startswith("u_cfg_port."):
            patterns.append(line)

    lines = [
        "# generated: make eco-frozen writes this table from the ECO run's record (scripts/eco_frozen.py)",
        "[frozen]",
        f"start = {json.dumps(args.start)}",
        'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
        "except = [",
    ]
    lines += [f"  {json.dumps(name)}," for name in sorted(removed)]
    lines += [f"  {json.dumps(pattern)}," for pattern in patterns]
    lines += [
        "]",
        'reason = "the removed cells are the old read multiplexer of the register port and its buffers, '
        'swept once the read data registers took their inputs from the new cone; the new registers are '
        'sinks that the ECO adds to existing leaf nets of their clocks"',
    ]
    Path(args.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
