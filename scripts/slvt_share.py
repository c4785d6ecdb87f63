#!/usr/bin/env python3
import argparse
import re
import sys

KIT_CELL = re.compile(r"^\s*-\s+\S+\s+(\S+)_ASAP7_75t_(L|R|SL|SRAM)\b")
NOT_COUNTED = ("TAPCELL", "FILLER", "FILLERxp5", "DECAP")


def count(def_path):
    counts = {"L": 0, "R": 0, "SL": 0, "SRAM": 0}
    in_components = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                return counts
            if not in_components:
                continue
            match = KIT_CELL.match(line)
            if match and not match.group(1).startswith(NOT_COUNTED):
                counts[match.group(2)] += 1
    raise ValueError(f"{def_path}: no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard-cell instances of a placed or routed DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--limit", type=float, default=35.0, help="the specification's limit in percent")
    args = parser.parse_args()

    try:
        counts = count(args.def_path)
    except (OSError, ValueError) as error:
        print(f"slvt share: cannot read: {error}")
        return 2

    total = sum(counts.values())
    if total == 0:
        print("slvt share: no standard cell found")
        return 2

    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt share: {counts['SL']} of {total} standard cells ({share:.1f}%), limit {args.limit:.0f}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
