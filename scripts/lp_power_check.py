#!/usr/bin/env python3
"""Judges the low-power level's standard-cell power against release 1.1 measured in the same run, on the same work."""
import argparse
import csv
import json
import math
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

GROUPS = ["clock network", "registers", "combinational", "standard cells"]

# window, its run, the hand-off figure of release 1.1 (the block laid out with
# the reset mends), the share of it and the plan's bound, both in standard cells
WINDOWS = {
    "full_load_recall": ("full_load", 17.755, 0.85, 15.18),
    "full_load": ("full_load", 16.683, 0.85, 14.37),
    "snoop_only": ("snoop_only", 2.366, 0.85, 2.18),
    "idle": ("idle", 0.494, 1.00, 0.512),
}
TABLE_TOLERANCE = 0.01

# the standard cells are the sum of the other groups, to the report's rounding
SUM_TOLERANCE = 1e-3

LEVELS = {"base": "release 1.1", "level": "low-power"}

# work served in a window, from the bench's <window>_<kind>_per_cycle figures;
# the kinds settle a name that fits two windows, such as full_load_recall_lines
SERVED_KINDS = ("snoops", "fills", "evictions", "victims", "recall_lines")
SERVED_TOLERANCE = 0.005

SERVED_FLOOR = 0.001

# float slack at the bounds, for figures printed to three places
SLACK = 1e-9


def read_report(path, label, misses):
    try:
        report = json.loads(Path(path).read_text())
        loads = report["loads"]
        corner = report["corner"]
    except (OSError, ValueError, TypeError, KeyError) as error:
        misses.append(f"{label}: the power report {path} cannot be read ({type(error).__name__}: {error})")
        return None
    if corner != "TT":
        misses.append(f"{label}: the power report is at corner {corner}, not TT")
    windows = {}
    for window, (load, *_) in WINDOWS.items():
        try:
            result = loads[load]["windows"][window]
        except (KeyError, TypeError):
            misses.append(f"{label}: no window {window} in the {load} run")
            continue
        windows[window] = read_window(result, f"{label} {window}", misses)
    served = {}
    for load in dict.fromkeys(load for load, *_ in WINDOWS.values()):
        served.update(read_served(loads, load, label, misses))
    return {"period_ns": report.get("period_ns"), "variant": report.get("variant"), "windows": windows,
            "served": served}


def read_served(loads, load, label, misses):
    entry = loads.get(load) if isinstance(loads, dict) else None
    found = entry.get("figures") if isinstance(entry, dict) else None
    ours = [window for window, (run, *_) in WINDOWS.items() if run == load]
    if not isinstance(found, dict):
        misses.append(f"{label}: no FIGURE lines of the {load} run in the report")
        return {window: None for window in ours}
    windows = set(ours)
    if isinstance(entry.get("windows"), dict):
        windows.update(entry["windows"])
    windows.update(name[:-len("_start_ns")] for name in found if name.endswith("_start_ns"))
    served, unplaced = served_work(found, windows)
    for name in unplaced:
        misses.append(f"{label}: the {load} run's figure {name} belongs to no single window")
    for window, figures in served.items():
        for kind, value in list(figures.items()):
            if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) \
                    or value < 0.0:
                misses.append(f"{label} {window}: {window}_{kind}_per_cycle reads {value!r}")
                del figures[kind]
    return {window: served[window] for window in ours}


def served_work(found, windows):
    served = {window: {} for window in windows}
    unplaced = []
    for name, value in found.items():
        if not name.endswith("_per_cycle"):
            continue
        stem = name[:-len("_per_cycle")]
        choices = [(window, stem[len(window) + 1:]) for window in windows
                   if stem.startswith(f"{window}_") and len(stem) > len(window) + 1]
        if len(choices) > 1:
            choices = [(window, kind) for window, kind in choices if kind in SERVED_KINDS]
        if len(choices) == 1:
            window, kind = choices[0]
            served[window][kind] = value
        elif name.startswith(tuple(f"{window}_" for window in windows)):
            unplaced.append(name)
    return served, unplaced


def read_window(result, label, misses):
    figures = {}
    for key in ("start_ns", "end_ns"):
        value = result.get(key) if isinstance(result, dict) else None
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            misses.append(f"{label}: no {key}")
            return None
        figures[key] = float(value)
    groups = result.get("groups_mw")
    if not isinstance(groups, dict):
        misses.append(f"{label}: no groups")
        return None
    for group in GROUPS:
        value = groups.get(group)
        if not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0.0:
            misses.append(f"{label}: no {group} power (read {value!r})")
            return None
        figures[group] = float(value)
    parts = figures["clock network"] + figures["registers"] + figures["combinational"]
    if abs(parts - figures["standard cells"]) > SUM_TOLERANCE * figures["standard cells"]:
        misses.append(f"{label}: standard cells {figures['standard cells']:.4f} mW are not the sum of "
                      f"their groups, {parts:.4f} mW")
        return None

    # a window moved off the bench's FIGURE lines is not a measurement of the bench
    shift = result.get("shift_ns", 0.0)
    if shift:
        amount = f"{shift:+g}" if isinstance(shift, (int, float)) else repr(shift)
        misses.append(f"{label}: the window is shifted by {amount} ns from the bench's FIGURE lines")
    figures["shift_ns"] = shift
    return figures


def judge(reports):
    misses = []
    rows = {}
    base, level = reports["base"], reports["level"]
    if base and level and base["period_ns"] != level["period_ns"]:
        misses.append(f"clk periods differ: {base['period_ns']} ns against {level['period_ns']} ns")
    for window, (_, table, share, bound) in WINDOWS.items():
        one = base["windows"].get(window) if base else None
        two = level["windows"].get(window) if level else None
        row = {"base": one, "level": two, "table_mw": table, "share_bound": share, "bound_mw": bound,
               "table_deviation": None, "ratio": None, "misses": []}
        rows[window] = row
        judge_served(window, base, level, row)
        if one is None or two is None:
            row["misses"].append(f"{window}: not measured on both levels")
            continue

        # the same cycles on both levels
        if (one["start_ns"], one["end_ns"]) != (two["start_ns"], two["end_ns"]):
            row["misses"].append(f"{window}: the windows differ, {one['start_ns']:.1f} to {one['end_ns']:.1f} ns "
                                 f"for release 1.1 against {two['start_ns']:.1f} to {two['end_ns']:.1f} ns")

        # release 1.1 measured again against its hand-off figure
        deviation = one["standard cells"] / table - 1.0
        row["table_deviation"] = deviation
        if abs(deviation) > TABLE_TOLERANCE:
            row["misses"].append(f"{window}: release 1.1 reads {one['standard cells']:.3f} mW, {100 * deviation:+.2f}% "
                                 f"from its hand-off {table:.3f} mW (within {100 * TABLE_TOLERANCE:.0f}%)")

        ratio = two["standard cells"] / one["standard cells"]
        row["ratio"] = ratio
        if ratio > share:
            row["misses"].append(f"{window}: the low-power level reads {two['standard cells']:.3f} mW, "
                                 f"{100 * ratio:.2f}% of release 1.1's {one['standard cells']:.3f} mW "
                                 f"(at most {100 * share:.0f}%)")
        if two["standard cells"] > bound:
            row["misses"].append(f"{window}: the low-power level reads {two['standard cells']:.3f} mW "
                                 f"(at most {bound:g} mW)")
    for row in rows.values():
        row["verdict"] = "FAIL" if row["misses"] else "PASS"
        misses += row["misses"]
    return rows, misses


def judge_served(window, base, level, row):
    # power saved by taking less work in the window is no saving
    one = base["served"].get(window) if base else None
    two = level["served"].get(window) if level else None
    row["served"] = {"base": one, "level": two}
    row["served_changes"] = {}
    for key, figures in (("base", one), ("level", two)):
        if not figures:
            row["misses"].append(f"{window}: no figure of the work served from {LEVELS[key]}")
    if not one or not two:
        return

    for kind in ordered_kinds([one, two]):
        if kind not in two:
            row["misses"].append(f"{window}: {window}_{kind}_per_cycle only from release 1.1")
            continue
        if kind not in one:
            row["misses"].append(f"{window}: {window}_{kind}_per_cycle only from the low-power level")
            continue
        if one[kind] > 0.0:
            change = two[kind] / one[kind] - 1.0
            over = abs(two[kind] - one[kind]) > SERVED_TOLERANCE * one[kind] * (1.0 + SLACK)
            text = f"{100 * change:+.2f}% (within {100 * SERVED_TOLERANCE:g}%)"
        else:
            change = two[kind] - one[kind]
            over = abs(change) > SERVED_FLOOR * (1.0 + SLACK)
            text = f"{change:+.3f} per cycle (within {SERVED_FLOOR:g})"
        row["served_changes"][kind] = change
        if over:
            row["misses"].append(f"{window}: the low-power level serves {two[kind]:.3f} {kind} per cycle against "
                                 f"{one[kind]:.3f} for release 1.1, {text}")


def ordered_kinds(sides):
    kinds = dict.fromkeys(kind for figures in sides if figures for kind in figures)
    known = [kind for kind in SERVED_KINDS if kind in kinds]
    return known + sorted(set(kinds) - set(known))


def cell(figures, key, digits=3):
    return "-" if figures is None else f"{figures[key]:.{digits}f}"


def table_lines(rows):
    lines = [f"{'window':18}{'level':13}{'from ns':>9}{'to ns':>9}{'clock network':>15}{'registers':>11}"
             f"{'combinational':>15}{'standard cells':>16}{'ratio':>9}{'bound':>17}  verdict"]
    for window, row in rows.items():
        one, two = row["base"], row["level"]
        deviation = "" if row["table_deviation"] is None else f", {100 * row['table_deviation']:+.2f}%"
        ratio = "-" if row["ratio"] is None else f"{100 * row['ratio']:.2f}%"
        bound = f"{100 * row['share_bound']:.0f}%, {row['bound_mw']:g} mW"
        for name, level, figures, tail in (
                (window, LEVELS["base"], one, f"  table {row['table_mw']:.3f} mW{deviation}"),
                ("", LEVELS["level"], two, f"{ratio:>9}{bound:>17}  {row['verdict']}")):
            lines.append(f"{name:18}{level:13}{cell(figures, 'start_ns', 1):>9}{cell(figures, 'end_ns', 1):>9}"
                         f"{cell(figures, 'clock network'):>15}{cell(figures, 'registers'):>11}"
                         f"{cell(figures, 'combinational'):>15}{cell(figures, 'standard cells'):>16}{tail}")
    return lines


def served_lines(rows):
    lines = [f"{'window':18}{'served per cycle':18}{LEVELS['base']:>13}{LEVELS['level']:>13}{'change':>10}"
             f"{'bound':>9}"]
    for window, row in rows.items():
        one, two = row["served"]["base"] or {}, row["served"]["level"] or {}
        kinds = ordered_kinds([one, two])
        if not kinds:
            lines.append(f"{window:18}{'-':18}{'-':>13}{'-':>13}")
        for index, kind in enumerate(kinds):
            name = window if index == 0 else ""
            change = row["served_changes"].get(kind)
            if change is None:
                change, bound = "-", ""
            elif one[kind] > 0.0:
                change, bound = f"{100 * change:+.2f}%", f"{100 * SERVED_TOLERANCE:g}%"
            else:
                change, bound = f"{change:+.3f}", f"{SERVED_FLOOR:g}"
            lines.append(f"{name:18}{kind:18}{served_cell(one, kind):>13}{served_cell(two, kind):>13}{change:>10}"
                         f"{bound:>9}")
    return lines


def served_cell(figures, kind):
    return f"{figures[kind]:.3f}" if kind in figures else "-"


def write_results(out, paths, rows, misses):
    out.mkdir(parents=True, exist_ok=True)
    kinds = ordered_kinds([figures for row in rows.values() for figures in row["served"].values()])
    with open(out / "lp_power_check.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["window", "level", "start_ns", "end_ns", *[f"{group} mW" for group in GROUPS],
                         *[f"{kind} per cycle" for kind in kinds],
                         "table mW", "table deviation", "ratio", "share bound", "bound mW", "verdict"])
        for window, row in rows.items():
            for key, level in LEVELS.items():
                figures = row[key]
                values = ["" if figures is None else f"{figures[name]:.4f}" for name in ["start_ns", "end_ns", *GROUPS]]
                served = row["served"][key] or {}
                values += [f"{served[kind]:.3f}" if kind in served else "" for kind in kinds]
                if key == "base":
                    deviation = "" if row["table_deviation"] is None else f"{row['table_deviation']:.5f}"
                    tail = [f"{row['table_mw']:.3f}", deviation, "", "", "", ""]
                else:
                    ratio = "" if row["ratio"] is None else f"{row['ratio']:.5f}"
                    tail = ["", "", ratio, f"{row['share_bound']:.2f}", f"{row['bound_mw']:g}", row["verdict"]]
                writer.writerow([window, level, *values, *tail])
    result = {
        "reports": {LEVELS[key]: str(path) for key, path in paths.items()},
        "windows": {window: {LEVELS["base"]: row["base"], LEVELS["level"]: row["level"],
                             **{key: row[key] for key in ("table_mw", "table_deviation", "ratio", "share_bound",
                                                         "bound_mw")},
                             "served_per_cycle": {LEVELS[key]: row["served"][key] for key in LEVELS},
                             "served_changes": row["served_changes"],
                             **{key: row[key] for key in ("verdict", "misses")}}
                    for window, row in rows.items()},
        "misses": misses,
        "verdict": "FAIL" if misses else "PASS",
    }
    (out / "lp_power_check.json").write_text(json.dumps(result, indent=2) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="power_report.json of release 1.1")
    parser.add_argument("--level", required=True, help="power_report.json of the low-power level, from the same run")
    parser.add_argument("--out", default=str(ROOT / "build" / "ownchecks" / "lp_power"),
                        help="folder of lp_power_check.csv and lp_power_check.json")
    args = parser.parse_args(argv)

    paths = {"base": Path(args.base), "level": Path(args.level)}
    read_misses = []
    reports = {key: read_report(path, LEVELS[key], read_misses) for key, path in paths.items()}
    rows, misses = judge(reports)
    misses = read_misses + misses

    for line in table_lines(rows):
        print(line)
    print()
    for line in served_lines(rows):
        print(line)
    for line in misses:
        print(f"MISS {line}")
    try:
        write_results(Path(args.out), paths, rows, misses)
    except OSError as error:
        misses.append(f"the results cannot be written: {error}")
        print(f"MISS {misses[-1]}")
    verdict = f"FAIL, {len(misses)} {'miss' if len(misses) == 1 else 'misses'}" if misses else "PASS"
    print(f"lp power check: {verdict}, "
          f"{paths['level']} against {paths['base']}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
