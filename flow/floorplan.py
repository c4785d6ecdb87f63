#!/usr/bin/env python3
"""Write the frozen outline of gully_stag and the starting utilization of a netlist inside it."""

import argparse
import json
import math
import re
import sys

UTILIZATION = 0.54
ASPECT = 2.0 / 3.0
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# rows (0.27 um) and M4 tracks (0.048 um) meet every 2.16 um, so macros flush
# with the top and bottom core edges keep their pins on track
HEIGHT_STEP = 2.16
MARGIN = 2.16
# end cells close every row piece; between them the tap cells stood one per
# 74 um of free row in the first floorplan (838 over 61,700 um)
TAP_SPACING = 74.0

# arrangement of the macros, in um
TAG_WIDTH = 8.93
TAG_HEIGHT = 42.0
DATA_WIDTH = 33.25
DATA_HEIGHT = 46.8
CHECK_WIDTH = 8.36
CHECK_HEIGHT = 28.0
CHANNEL = 15.012
# stacked macros stand apart by ten M4 tracks
STACK_GAP = 0.096

# outline frozen with the RTL, derived by --derive from the netlist of the
# frozen RTL (40,795 cells of 6,083.6 um2); a later netlist only changes the
# starting utilization inside it
FROZEN_CORE_WIDTH = 125.010
FROZEN_CORE_HEIGHT = 185.760


def read_sizes(lef_files):
    sizes = {}
    classes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS":
                    classes[name] = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def count_instances(netlist, top):
    modules = {}
    current = None
    header = re.compile(r"^\s*module\s+([\w$]+)")
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(netlist) as text:
        for line in text:
            match = header.match(line)
            if match:
                current = modules.setdefault(match.group(1), {})
                continue
            match = instance.match(line)
            if current is not None and match:
                current[match.group(1)] = current.get(match.group(1), 0) + 1

    def expand(module):
        counts = {}
        for master, count in modules[module].items():
            if master in modules:
                for leaf, number in expand(master).items():
                    counts[leaf] = counts.get(leaf, 0) + number * count
            else:
                counts[master] = counts.get(master, 0) + count
        return counts

    return expand(top)


def tap_area(width, height, macro_area, tap_size):
    rows = math.floor(height / ROW_HEIGHT)
    cluster_rows = math.floor(2 * TAG_HEIGHT / ROW_HEIGHT)
    check_rows = math.floor(CHECK_HEIGHT / ROW_HEIGHT)
    # rows beside the tag cluster have three pieces, rows beside the check bits two
    pieces = rows + 2 * cluster_rows + check_rows
    free_row = (width * height - macro_area) / ROW_HEIGHT
    count = 2 * pieces + free_row / TAP_SPACING
    return count * tap_size[0] * tap_size[1]


def snap(value, step):
    return round(round(value / step) * step, 4)


def arrangement_fits(width, height):
    cluster_width = 4 * TAG_WIDTH + 2 * CHANNEL
    cluster_height = 2 * TAG_HEIGHT + STACK_GAP
    column_height = 2 * DATA_HEIGHT + STACK_GAP
    gap = width - cluster_width - DATA_WIDTH
    problems = []
    if height < cluster_height + column_height and gap < CHANNEL:
        problems.append(f"tag cluster and recall column leave {gap:.2f} um, less than a channel")
    if height - cluster_height - CHECK_HEIGHT < CHANNEL:
        problems.append("the check-bit macro meets the tag cluster")
    return problems


def derive(cell_area, macro_area, tap_size):
    # the taps depend on the outline, so the size is found by iteration
    core_area = (cell_area + macro_area) / UTILIZATION
    for _ in range(20):
        width = math.sqrt(core_area * ASPECT)
        height = width / ASPECT
        core_area = (cell_area + macro_area + tap_area(width, height, macro_area, tap_size)) / UTILIZATION

    # the height takes the coarse step, the width the fine one
    height = snap(math.sqrt(core_area / ASPECT), HEIGHT_STEP)
    width = snap(core_area / height, SITE_WIDTH)
    return width, height


def slot_outline(slot_width, slot_height):
    # the die is the slot; the core keeps the margin at the lower left and
    # takes whole sites and whole 2.16 um steps, so the upper and right margins
    # grow by what the grid leaves over
    width = math.floor(round((slot_width - 2 * MARGIN) / SITE_WIDTH, 6)) * SITE_WIDTH
    height = math.floor(round((slot_height - 2 * MARGIN) / HEIGHT_STEP, 6)) * HEIGHT_STEP
    return round(width, 4), round(height, 4), slot_width, slot_height


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", default="gully_stag")
    parser.add_argument("--tap", default="TAPCELL_ASAP7_75t_L")
    parser.add_argument("--output", required=True, help="make include to write")
    parser.add_argument("--record", required=True, help="JSON record to write")
    parser.add_argument("--derive", action="store_true",
                        help="size the core for this netlist at the starting utilization instead of the frozen outline")
    parser.add_argument("--slot", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="take the die from a slot in the chip, in um, instead of the frozen outline")
    arguments = parser.parse_args()

    sizes, classes = read_sizes(arguments.lef)
    counts = count_instances(arguments.netlist, arguments.top)
    unknown = sorted(name for name in counts if name not in sizes)
    if unknown:
        sys.exit(f"floorplan.py: no LEF size for {', '.join(unknown[:5])}")

    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    macros = 0
    for name, count in counts.items():
        area = sizes[name][0] * sizes[name][1] * count
        if classes.get(name) == "BLOCK":
            macro_area += area
            macros += count
        else:
            cell_area += area
            cells += count

    if arguments.derive and arguments.slot:
        sys.exit("floorplan.py: --derive and --slot exclude each other")
    if arguments.derive:
        width, height = derive(cell_area, macro_area, sizes[arguments.tap])
        kind = "derived"
    elif arguments.slot:
        width, height, die_width, die_height = slot_outline(*arguments.slot)
        kind = "slot"
    else:
        width, height = FROZEN_CORE_WIDTH, FROZEN_CORE_HEIGHT
        kind = "frozen"
    taps = tap_area(width, height, macro_area, sizes[arguments.tap])
    utilization = (cell_area + macro_area + taps) / (width * height)
    problems = arrangement_fits(width, height)
    if problems:
        sys.exit("floorplan.py: the macro arrangement does not fit the outline: " + "; ".join(problems))

    if kind != "slot":
        die_width = round(width + 2 * MARGIN, 4)
        die_height = round(height + 2 * MARGIN, 4)
    if die_height <= die_width:
        sys.exit(f"floorplan.py: the die of {die_width} x {die_height} um is not taller than wide")
    with open(arguments.output, "w") as include:
        include.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        include.write(f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} "
                      f"{MARGIN + width:.3f} {MARGIN + height:.3f}\n")

    record = {
        "standard_cells": cells,
        "standard_cell_area_um2": round(cell_area, 1),
        "macros": macros,
        "macro_area_um2": round(macro_area, 1),
        "tap_area_um2": round(taps, 1),
        "core_width_um": width,
        "core_height_um": height,
        "die_width_um": die_width,
        "die_height_um": die_height,
        "utilization": round(utilization, 4),
        "outline": kind,
    }
    with open(arguments.record, "w") as output:
        json.dump(record, output, indent=2)
        output.write("\n")
    print(f"{kind} core {width:.3f} x {height:.3f} um, die {die_width:.3f} x {die_height:.3f} um, "
          f"{cells} cells of {cell_area:.0f} um2, {macros} macros of {macro_area:.0f} um2, "
          f"starting utilization {100 * utilization:.1f}%")


if __name__ == "__main__":
    main()
