#!/usr/bin/env python3
"""Draw the congested gcells of a trial global route over the die and macros of a placed DEF."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# over-capacity tracks of a gcell edge, and the colour that shows them
LEVELS = [(1, 0xffd700), (2, 0xff8c00), (3, 0xff0000), (5, 0x8b0000)]


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    if not units or not die:
        sys.exit(f"congestion_map.py: no units or die area in {path}")
    units = int(units.group(1))
    return units, [int(value) / units for value in die.groups()], text


def macro_boxes(text, units, lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    boxes = []
    pattern = r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, master, x, y, orient in re.findall(pattern, text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) / units, int(y) / units
            boxes.append((x0, y0, x0 + width, y0 + height))
    return boxes


def read_congestion(path):
    text = open(path).read()
    found = re.findall(r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if "violation type" in text and not found:
        sys.exit(f"congestion_map.py: no gcell read from {path}")
    return [(int(level), *(float(value) for value in box)) for level, *box in found]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--congestion", required=True, help="congestion report of the trial global route")
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs")
    parser.add_argument("--output", required=True)
    parser.add_argument("--pixels", type=int, default=400, help="height of the picture")
    args = parser.parse_args()

    units, die, text = read_def(args.def_file)
    macros = macro_boxes(text, units, args.lef)
    cells = read_congestion(args.congestion)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("map")
    outline = layout.layer(1, 0)
    block = layout.layer(2, 0)
    levels = [layout.layer(10 + index, 0) for index in range(len(LEVELS))]
    top.shapes(outline).insert(db.DBox(*die))
    for box in macros:
        top.shapes(block).insert(db.DBox(*box))
    for level, x0, y0, x1, y1 in cells:
        index = max(sum(level >= floor for floor, _ in LEVELS) - 1, 0)
        top.shapes(levels[index]).insert(db.DBox(x0, y0, x1, y1))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    styles = [(outline, 0x000000, 0x000000, 1), (block, 0x7fa05a, 0x7fa05a, 0)]
    styles += [(layer, colour, colour, 0) for layer, (_, colour) in zip(levels, LEVELS)]
    for layer, frame, fill, dither in styles:
        info = layout.get_info(layer)
        properties = lay.LayerProperties()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(2, 2))
    width = int(args.pixels * (die[2] - die[0] + 4) / (die[3] - die[1] + 4))
    view.save_image(args.output, width, args.pixels)
    print(f"congestion map: {len(cells)} gcells over capacity, {len(macros)} macros, {args.output}")


if __name__ == "__main__":
    main()
