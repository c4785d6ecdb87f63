#!/usr/bin/env python3
"""Write the scan chain views and the manifest of the hand-off folder."""

import argparse
import csv
import hashlib
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# file, what it is, corner, mode
VIEWS = [
    ("gully_stag.gds", "layout, standard cells merged, SRAMs as empty cells of their own name", "", ""),
    ("gully_stag.lef", "abstract: pins, obstructions on M1 to M9, supply pins on M9", "", ""),
    ("gully_stag_slow.lib", "timing view, written with the routed parasitics", "SS 0.63 V 100 C", "func"),
    ("gully_stag_typical.lib", "timing view, written with the routed parasitics", "TT 0.70 V 25 C", "func"),
    ("gully_stag_fast.lib", "timing view, written with the routed parasitics", "FF 0.77 V 0 C", "func"),
    ("gully_stag.v", "scan-inserted netlist as routed", "", ""),
    ("gully_stag.spef", "parasitics extracted from the routed block", "flow extraction", ""),
    ("gully_stag.func.sdc", "constraints as built", "", "func"),
    ("gully_stag.shift.sdc", "constraints as built", "", "shift"),
    ("gully_stag.pins.csv", "pin order as built: port, edge, layer, centre", "", ""),
    ("gully_stag.scan_chains.csv", "scan chains: chain, clock, length, scan_in and scan_out ports", "", "shift"),
    ("gully_stag.scan_order.txt", "scan chains: flops in shift order from scan_in", "", "shift"),
    ("gully_stag.bumps.toml", "bump feed points of each rail on M9", "", ""),
]

# reports in subfolders, by pattern: what it is, corner, mode
REPORTS = [
    (r"power_report/(idle|snoop_only|full_load)\.txt", "power report of the {0} load: groups, units, macros (estimate)", "TT", "func"),
    (r"power_report/(idle|snoop_only|full_load)\.csv", "power of the {0} load by group, unit and macro type", "TT", "func"),
    (r"power_report/power_report\.json", "power of the three loads, machine readable", "TT", "func"),
    (r"ir_maps/ir_(idle|snoop_only|full_load)_(VDD|VSS)\.png", "static drop map of {1} at the {0} load, 1.25 times its power if full", "TT", "func"),
    (r"ir_maps/ir_maps\.txt", "static drop tables of the three loads and both rails", "TT", "func"),
    (r"ir_maps/ir_maps\.(csv|json)", "static drop figures, machine readable", "TT", "func"),
]

# change list of a metal-only ECO
CHANGES = {
    "eco_record.txt": "metal-only ECO: registers changed, function found, nets tapped, spares used, nets routed again",
    "eco_plan.txt": "metal-only ECO: every connection made, spare pin by pin",
    "layer_xor.txt": "metal-only ECO: GDS layers whose shapes differ from the base's",
}

LOAD_NAMES = {"idle": "idle", "snoop_only": "snoop-only", "full_load": "full"}


class ManifestError(Exception):
    pass


def read_chains(path):
    chains = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ManifestError(f"chain list {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        header = re.match(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s*$", line)
        flop = re.match(r"^\s+(\S+)\s+(rise|fall)\s*$", line)
        if header:
            chains.append({"chain": int(header.group(1)), "clock": header.group(2),
                           "length": int(header.group(3)), "flops": []})
        elif flop and chains:
            chains[-1]["flops"].append((flop.group(1).replace("\\", ""), flop.group(2)))
        else:
            raise ManifestError(f"chain list {path}, line {number}: not read: {line.strip()}")
    if not chains:
        raise ManifestError(f"chain list {path}: no chains")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise ManifestError(f"chain {chain['chain']}: {len(chain['flops'])} flops listed, length {chain['length']}")
    return chains


def check_in_netlist(chains, netlist):
    try:
        text = Path(netlist).read_text()
    except OSError as error:
        raise ManifestError(f"netlist {netlist}: {error}")
    names = {name.replace("\\", "") for name in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", text, re.M)}
    missing = [name for chain in chains for name, _ in chain["flops"] if name not in names]
    if missing:
        raise ManifestError(f"{len(missing)} chain flops not in the netlist, first {missing[0]}")
    widths = {}
    for high, low, port in re.findall(r"\b(?:input|output)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(scan_in|scan_out)\s*;", text):
        widths[port] = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
    for chain in chains:
        for port in ("scan_in", "scan_out"):
            if chain["chain"] not in widths.get(port, range(0)):
                raise ManifestError(f"no port {port}[{chain['chain']}] in the netlist")


def write_chains(chains, folder):
    with open(folder / "gully_stag.scan_chains.csv", "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["chain", "clock", "length", "scan_in", "scan_out"])
        for chain in chains:
            number = chain["chain"]
            writer.writerow([number, chain["clock"], chain["length"], f"scan_in[{number}]", f"scan_out[{number}]"])
    with open(folder / "gully_stag.scan_order.txt", "w") as output:
        for chain in chains:
            output.write(f"chain {chain['chain']} {chain['clock']} {chain['length']} "
                         f"scan_in[{chain['chain']}] scan_out[{chain['chain']}]\n")
            for position, (name, edge) in enumerate(chain["flops"]):
                output.write(f"  {position} {name} {edge}\n")


def commit_of_tree():
    try:
        head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], cwd=ROOT, capture_output=True,
                              text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise ManifestError(f"git: {error}")
    return head + ("+changes" if dirty else "")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--folder", required=True, help="hand-off folder")
    parser.add_argument("--chains", required=True, help="chain list of the stitch step")
    parser.add_argument("--run", required=True, help="run that built the routed block")
    parser.add_argument("--reports", nargs="*", default=[],
                        help="subfolders of the folder with power reports and IR maps, every file of which is listed")
    parser.add_argument("--changes", nargs="*", default=[], help="change-list files of a metal-only ECO")
    args = parser.parse_args()

    folder = Path(args.folder)
    try:
        chains = read_chains(args.chains)
        check_in_netlist(chains, folder / "gully_stag.v")
        write_chains(chains, folder)
        views = list(VIEWS)
        for name in args.changes:
            if name not in CHANGES:
                raise ManifestError(f"{name}: not a known change list")
            views.append((name, CHANGES[name], "", ""))
        for subfolder in args.reports:
            files = sorted(path for path in (folder / subfolder).glob("*") if path.is_file())
            if not files:
                raise ManifestError(f"no reports in {folder / subfolder}")
            for path in files:
                name = path.relative_to(folder).as_posix()
                for pattern, what, corner, mode in REPORTS:
                    match = re.fullmatch(pattern, name)
                    if match:
                        views.append((name, what.format(*[LOAD_NAMES.get(word, word) for word in match.groups()]), corner, mode))
                        break
                else:
                    raise ManifestError(f"{name}: not a known report")
        commit = commit_of_tree()
        rows = []
        for name, what, corner, mode in views:
            path = folder / name
            if not path.is_file() or path.stat().st_size == 0:
                raise ManifestError(f"{name} missing or empty in {folder}")
            rows.append([name, what, corner, mode, args.run, commit, path.stat().st_size, digest(path)])
    except ManifestError as error:
        print(f"handoff_manifest: {error}")
        return 2

    with open(folder / "manifest.csv", "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["file", "what", "corner", "mode", "run", "commit", "bytes", "sha256"])
        writer.writerows(rows)
    print(f"handoff_manifest: {len(rows)} files in {folder / 'manifest.csv'}, run {args.run}, commit {commit}, "
          f"{len(chains)} chains of {sum(chain['length'] for chain in chains)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
