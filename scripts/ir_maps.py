#!/usr/bin/env python3

import argparse
import csv
import json
import os
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from power_ratios import (  # noqa: E402
    FLOW_HOME, PLATFORM, PowerError, lef_files, liberty_files, main_period, run_tool)

LOADS = ("idle", "snoop_only", "full_load")
VOLTS = 0.7
LIMIT_PCT = 3.0
FULL_LOAD_SCALE = 1.25

# macro power for IR in mW, which the requirements give at full rate and a 1 ns
# clock, so it is scaled by 1 ns over the period of clk
MACRO_IR_MW = {"fakeram7_256x34": 1.5, "fakeram7_64x256": 4.0, "fakeregfile_64x64": 2.0}

PIXELS_PER_UM = 3
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    " ": ["00000"] * 7,
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "F": ["11111", "10000", "10000", "11110", "10000", "10000", "10000"],
    "I": ["01110", "00100", "00100", "00100", "00100", "00100", "01110"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "N": ["10001", "11001", "10101", "10011", "10001", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "U": ["10001", "10001", "10001", "10001", "10001", "10001", "01110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "Y": ["10001", "10001", "01010", "00100", "00100", "00100", "00100"],
}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def text(image, x, y, string, colour, size=2):
    for character in string:
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = colour
        x += 6 * size


def ramp(values):
    # dark blue, blue, green, yellow, red
    stops = np.array([[20, 20, 90], [40, 90, 200], [40, 170, 90], [240, 220, 40], [200, 30, 30]], float)
    position = np.clip(values, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(np.uint8)


def outline(image, box, colour, width=1):
    left, top, right, bottom = box
    image[top:top + width, left:right + 1] = colour
    image[bottom - width + 1:bottom + 1, left:right + 1] = colour
    image[top:bottom + 1, left:left + width] = colour
    image[top:bottom + 1, right - width + 1:right + 1] = colour


def draw_map(path, title, layout, points, drops, net, feeds, worst, macro_drops):
    die = layout["die"]
    width = int(round((die[2] - die[0]) * PIXELS_PER_UM))
    height = int(round((die[3] - die[1]) * PIXELS_PER_UM))

    def pixel(x, y):
        column = int((x - die[0]) * PIXELS_PER_UM)
        row = height - 1 - int((y - die[1]) * PIXELS_PER_UM)
        return min(max(column, 0), width - 1), min(max(row, 0), height - 1)

    # worst drop in each pixel, then empty pixels from their neighbours
    grid = np.full((height, width), np.nan)
    columns = ((points[:, 0] - die[0]) * PIXELS_PER_UM).astype(int).clip(0, width - 1)
    rows = (height - 1 - ((points[:, 1] - die[1]) * PIXELS_PER_UM).astype(int)).clip(0, height - 1)
    order = np.argsort(drops)
    grid[rows[order], columns[order]] = drops[order]
    for _ in range(width + height):
        empty = np.isnan(grid)
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=np.nan)
        neighbours = np.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                               for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        with np.errstate(all="ignore"):
            found = np.nanmax(np.where(np.isnan(neighbours), -np.inf, neighbours), axis=0)
        grid = np.where(empty & np.isfinite(found), found, grid)
    grid = np.nan_to_num(grid)

    top = max(worst["drop_mv"], 1e-6)
    image = ramp(grid / top)

    # macros in the colour of their supply pins' worst drop
    for name, box in layout["macros"].items():
        left, upper = pixel(box[0], box[3])
        right, lower = pixel(box[2], box[1])
        image[upper:lower + 1, left:right + 1] = ramp(np.array(macro_drops[name] / top))
        outline(image, (left, upper, right, lower), (0, 0, 0), 2)

    # bumps: this rail's pads white with their feed points, the other rail's grey
    for bump_net, box in layout["bumps"]:
        left, upper = pixel(box[0], box[3])
        right, lower = pixel(box[2], box[1])
        outline(image, (left, upper, right, lower), (255, 255, 255) if bump_net == net else (150, 150, 150), 2)
    for x, y in feeds:
        column, row = pixel(x, y)
        image[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = (255, 255, 255)

    # worst point, a white cross edged in black
    column, row = pixel(worst["x"], worst["y"])
    for colour, half, thick in (((0, 0, 0), 8, 2), ((255, 255, 255), 7, 1)):
        image[max(row - half, 0):row + half + 1, max(column - thick + 1, 0):column + thick] = colour
        image[max(row - thick + 1, 0):row + thick, max(column - half, 0):column + half + 1] = colour

    # frame with the title above and the scale to the right
    margin = 8
    bar = 16
    canvas = np.full((height + 2 * margin + 24, width + 2 * margin + bar + 120, 3), 255, np.uint8)
    canvas[margin + 24:margin + 24 + height, margin:margin + width] = image
    outline(canvas, (margin - 1, margin + 23, margin + width, margin + 24 + height), (0, 0, 0))
    text(canvas, margin, margin, title, (0, 0, 0))
    scale = np.linspace(1.0, 0.0, height)[:, None].repeat(bar, axis=1)
    canvas[margin + 24:margin + 24 + height, 2 * margin + width:2 * margin + width + bar] = ramp(scale)
    label_x = 2 * margin + width + bar + 4
    text(canvas, label_x, margin + 24, f"{worst['drop_mv']:.2f} mV", (0, 0, 0))
    text(canvas, label_x, margin + 24 + height - 14, "0 mV", (0, 0, 0))
    write_png(path, canvas)


def read_layout(path):
    layout = {"die": None, "macros": {}, "bumps": []}
    with open(path, newline="") as handle:
        for kind, name, *box in csv.reader(handle):
            box = [float(value) for value in box]
            if kind == "die":
                layout["die"] = box
            elif kind == "macro":
                layout["macros"][name] = box
            elif kind == "bump":
                layout["bumps"].append((name, box))
    if layout["die"] is None or not layout["macros"] or not layout["bumps"]:
        raise PowerError(f"{path} lacks the outline, the macros or the bumps")
    return layout


def read_voltages(path, net):
    names, points, volts = [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[0] != "Instance" or header[-1] != "Voltage":
            raise PowerError(f"{path} is not a voltage file")
        for row in reader:
            names.append(row[0])
            points.append((float(row[3]), float(row[4])))
            volts.append(float(row[5]))
    if not volts:
        raise PowerError(f"{path} holds no pins")
    volts = np.array(volts)
    drops = VOLTS - volts if net == "VDD" else volts
    return names, np.array(points), 1000.0 * drops


def macro_ir_powers(period_ns):
    return {macro: power / period_ns for macro, power in MACRO_IR_MW.items()}


def report_period(report, period_ns):
    try:
        given = float(report["period_ns"])
    except (KeyError, TypeError, ValueError):
        raise PowerError("the power report names no clk period")
    if abs(given - period_ns) > 1e-9 * period_ns:
        raise PowerError(f"the power report was made at a clk period of {given:g} ns, "
                         f"the design file gives {period_ns:g} ns")


def case_powers(load, entry, macro_mw, work):
    window = entry["window"]
    result = entry["windows"][window]
    source = Path(result["instances"])
    if not source.exists():
        raise PowerError(f"no {source}")
    scale = FULL_LOAD_SCALE if load == "full_load" else 1.0
    cells_mw = macros_mw = 0.0
    masters = set()
    lines = []
    for line in source.read_text().splitlines():
        name, master, watts = line.split("\t")
        masters.add(master)
        if load == "full_load" and master in macro_mw:
            watts = macro_mw[master] / 1000.0 * scale
            macros_mw += 1000.0 * watts
        elif master in macro_mw:
            watts = float(watts)
            macros_mw += 1000.0 * watts
        else:
            watts = float(watts) * scale
            cells_mw += 1000.0 * watts
        lines.append(f"{name}\t{watts:.6e}\n")
    (work / f"{load}.power").write_text("".join(lines))
    macro_basis = "the requirements' IR figures" if load == "full_load" else "the run's own activity (Liberty)"
    return {"window": window, "scale": scale, "cells_mw": cells_mw, "macros_mw": macros_mw,
            "macro_basis": macro_basis}, masters


def write_sources(bumps, work):
    try:
        sources = tomllib.loads(Path(bumps).read_text())["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise PowerError(f"no feed points in {bumps}: {error}")
    feeds = {}
    for net, volts in (("VDD", VOLTS), ("VSS", 0.0)):
        points = [(float(x), float(y)) for layer, x, y in sources.get(net, [])]
        if not points:
            raise PowerError(f"{bumps} gives no feed point of {net}")
        (work / f"{net}.vsrc").write_text("".join(f"{x}, {y}, 1.6, {volts}\n" for x, y in points))
        feeds[net] = points
    return feeds


def main():
    parser = argparse.ArgumentParser(description="Static drop maps of VDD and VSS for the idle, snoop-only and "
                                                 "full-load power of the routed block.")
    parser.add_argument("--def", dest="def_file", default=str(ROOT / "build" / "gully_stag" / "final.def"))
    parser.add_argument("--power", default=str(ROOT / "build" / "ownchecks" / "power_report" / "power_report.json"),
                        help="the power report's JSON, with its instance files")
    parser.add_argument("--bumps", default=str(ROOT / "signoff" / "gully_stag.bumps.toml"))
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--work", default=str(ROOT / "build" / "ownchecks" / "ir_maps"))
    parser.add_argument("--out", help="folder of the maps and tables; default the work folder")
    parser.add_argument("--tcl-runner", default=str(ROOT / "tools" / "run_tcl.sh"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        out = Path(args.out).resolve() if args.out else work
        out.mkdir(parents=True, exist_ok=True)
        (out / "ir_maps.json").unlink(missing_ok=True)
        if not Path(args.def_file).exists():
            raise PowerError(f"no {args.def_file}")
        try:
            report = json.loads(Path(args.power).read_text())
        except (OSError, ValueError) as error:
            raise PowerError(f"the power report cannot be read: {error}")
        design = json.loads(Path(args.design).read_text())
        macros = design["macros"]
        missing = [load for load in LOADS if load not in report.get("loads", {})]
        if missing:
            raise PowerError(f"the power report has no {', '.join(missing)}")
        period_ns = main_period(design)
        report_period(report, period_ns)
        # reports made before the timescale was recorded ran at 1 ps
        made_at = report.get("timescale", "1ns/1ps")
        if made_at != design["bench"].get("timescale", "1ns/1ps"):
            raise PowerError(f"the power report was simulated at {made_at}, the design file's bench runs at "
                             f"{design['bench'].get('timescale', '1ns/1ps')}")
        macro_mw = macro_ir_powers(period_ns)

        # instance power of each case and the feed points
        cases = {}
        masters = set()
        for load in LOADS:
            cases[load], used = case_powers(load, report["loads"][load], macro_mw, work)
            masters |= used
        feeds = write_sources(args.bumps, work)

        # the router's grid analysis
        for path in work.glob("*_V[DS][DS].csv"):
            path.unlink()
        os.environ.update(
            IR_WORK=str(work), IR_DEF=str(Path(args.def_file).resolve()), IR_CASES=" ".join(LOADS),
            IR_LEF_FILES=" ".join(str(path) for path in lef_files(macros)),
            IR_LIB_FILES=" ".join(str(path) for path in liberty_files(masters - set(MACRO_IR_MW), macros)),
            PLATFORM_DIR=os.environ.get("PLATFORM_DIR", str(PLATFORM)), FLOW_HOME=str(FLOW_HOME))
        log = work / "ir_map.log"
        result = run_tool([str(args.tcl_runner), str(ROOT / "flow" / "ir_map.tcl")], log, work, args.timeout)
        if result.returncode != 0 or "SCRIPT DONE" not in result.stdout:
            raise PowerError(f"the grid analysis failed ({result.returncode}), log {log}")
        solved = {(load, net): (float(worst), float(total))
                  for load, net, worst, total in re.findall(r"^IR (\w+) (VDD|VSS) (\S+) (\S+)$", result.stdout, re.M)}
        layout = read_layout(work / "layout.csv")

        # tables and pictures
        figures = {}
        for load in LOADS:
            case = cases[load]
            case["nets"] = {}
            for net in ("VDD", "VSS"):
                if (load, net) not in solved:
                    raise PowerError(f"no drop of {net} for {load}, log {log}")
                names, points, drops = read_voltages(work / f"{load}_{net}.csv", net)
                worst_index = int(np.argmax(drops))
                worst = {"drop_mv": float(drops[worst_index]), "x": float(points[worst_index, 0]),
                         "y": float(points[worst_index, 1]), "instance": names[worst_index]}
                if abs(worst["drop_mv"] - 1000.0 * solved[(load, net)][0]) > 0.05:
                    raise PowerError(f"{load} {net}: the voltage file and the analysis disagree on the worst drop")
                macro_drops = {}
                for name in layout["macros"]:
                    found = [drop for pin, drop in zip(names, drops) if pin == name]
                    if not found:
                        raise PowerError(f"{load} {net}: no supply pin of {name} in the voltage file")
                    macro_drops[name] = max(found)
                picture = out / f"ir_{load}_{net}.png"
                draw_map(picture, f"{load.replace('_', ' ').upper()} {net}", layout, points, drops, net,
                         feeds[net], worst, macro_drops)
                percent = 100.0 * worst["drop_mv"] / 1000.0 / VOLTS
                case["nets"][net] = {
                    "worst": worst, "percent": percent, "grid_power_mw": 1000.0 * solved[(load, net)][1],
                    "macros_mv": macro_drops, "map": str(picture),
                    "within_limit": percent <= LIMIT_PCT if load == "full_load" else None,
                }
            figures[load] = case
    except (PowerError, OSError, KeyError, ValueError) as error:
        print(f"ir maps: not made: {error}", file=sys.stderr)
        return 2

    layout = f" of layout {report['variant']}" if report.get("variant") else ""
    lines = [f"static drop{layout} fed at the bump feed points of {args.bumps}, typical corner, "
             f"supply {VOLTS} V, limit {LIMIT_PCT}% of the supply at {FULL_LOAD_SCALE} times full-load power, "
             f"clk period {period_ns:g} ns",
             "full-load macro power for IR: " + ", ".join(f"{macro} {power:.3f} mW"
                                                           for macro, power in macro_mw.items()),
             ""]
    rows = []
    for load, case in figures.items():
        lines.append(f"{load}: window {case['window']}, cells {case['cells_mw']:.3f} mW at {case['scale']} times "
                     f"the run's power, macros {case['macros_mw']:.3f} mW from {case['macro_basis']} (estimate)")
        for net, figure in case["nets"].items():
            worst = figure["worst"]
            verdict = ""
            if load == "full_load":
                verdict = f", {'within' if figure['within_limit'] else 'OVER'} {LIMIT_PCT}%"
            lines.append(f"  {net}: worst {worst['drop_mv']:.2f} mV ({figure['percent']:.2f}%{verdict}) "
                         f"at {worst['x']:.1f} {worst['y']:.1f} um, {worst['instance']}")
            rows.append([load, net, "worst", worst["instance"], f"{worst['x']:.2f}", f"{worst['y']:.2f}",
                         f"{worst['drop_mv']:.3f}", f"{figure['percent']:.3f}"])
            for name, drop in sorted(figure["macros_mv"].items()):
                lines.append(f"    {name:42}{drop:8.2f} mV")
                rows.append([load, net, "macro", name, "", "", f"{drop:.3f}", f"{100.0 * drop / 1000.0 / VOLTS:.3f}"])
        if load == "full_load":
            for net, figure in case["nets"].items():
                lines.append(f"  {net} at full-load power: {figure['percent'] / FULL_LOAD_SCALE:.2f}% of the supply "
                             f"(limit {LIMIT_PCT / FULL_LOAD_SCALE:.1f}%)")
        lines.append("")
    (out / "ir_maps.txt").write_text("\n".join(lines))
    with open(out / "ir_maps.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["load", "net", "kind", "where", "x_um", "y_um", "drop_mv", "drop_pct"])
        writer.writerows(rows)
    (out / "ir_maps.json").write_text(json.dumps({"volts": VOLTS, "limit_pct": LIMIT_PCT, "period_ns": period_ns,
                                                  "macro_ir_mw": macro_mw, "loads": figures}, indent=2) + "\n")
    print("\n".join(lines))
    over = rails_over_limit(figures)
    if over:
        print(f"ir maps: full-load drop over {LIMIT_PCT}% on {', '.join(over)}")
        return 1
    return 0


def rails_over_limit(figures):
    nets = figures["full_load"]["nets"]
    return [net for net, figure in nets.items() if not figure["within_limit"]]


if __name__ == "__main__":
    sys.exit(main())
