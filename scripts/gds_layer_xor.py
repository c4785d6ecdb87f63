#!/usr/bin/env python3
"""Lists the GDS layers that differ between a base and an ECO layout, and fails unless all are metal or via."""
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

DEFAULT_MAP = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "KLayout" / "asap7.lyp"
ROUTING = re.compile(r"[MV]\d+", re.IGNORECASE)


def read_layer_names(path):
    names = {}
    for element in ElementTree.parse(path).iter("properties"):
        source = element.findtext("source") or ""
        label = element.findtext("name") or ""
        found = re.match(r"\s*(\d+)/(\d+)", source)
        if not found:
            continue
        key = (int(found.group(1)), int(found.group(2)))
        words = re.sub(r"^\s*\d+\s*/\s*\d+", "", label).split()
        if words:
            names[key] = words[0]
    if not names:
        raise ValueError("no layer names in it")
    return names


def layer_name(names, layer, datatype):
    if (layer, datatype) in names:
        return names[(layer, datatype)]
    return names.get((layer, 0), "")


def read_top(path, top):
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(top)
    if cell is None:
        raise ValueError(f"no cell {top}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, cell, layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS of the base whose masks were made")
    parser.add_argument("--eco", required=True, help="GDS of the ECO")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allowed-map", default=str(DEFAULT_MAP),
                        help="KLayout layer properties (.lyp) naming the kit's layers")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--report")
    args = parser.parse_args()

    started = time.monotonic()
    lines = [f"gds_layer_xor: layer names from {args.allowed_map}"]
    try:
        names = read_layer_names(args.allowed_map)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        print(f"gds_layer_xor: {args.allowed_map}: {error}")
        return 1
    layouts = []
    for path in (args.base, args.eco):
        try:
            layouts.append(read_top(path, args.top))
        except (OSError, RuntimeError, ValueError) as error:
            print(f"gds_layer_xor: {path}: {error}".rstrip())
            return 1
    (base, base_top, base_layers), (eco, eco_top, eco_layers) = layouts

    # one pass over the tiles for every layer, in the base's database unit
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.dbu = base.dbu
    processor.tile_size(args.tile, args.tile)
    scale = db.ICplxTrans(eco.dbu / base.dbu)
    pairs = sorted(set(base_layers) | set(eco_layers))
    results = []
    for number, pair in enumerate(pairs):
        for prefix, layout, top, layers, trans in (("a", base, base_top, base_layers, db.ICplxTrans()),
                                                   ("b", eco, eco_top, eco_layers, scale)):
            if pair in layers:
                processor.input(f"{prefix}{number}", top.begin_shapes_rec(layers[pair]), trans)
            else:
                processor.input(f"{prefix}{number}", db.Region())
        result = db.Region()
        processor.output(f"x{number}", result)
        # _tile is nil where the layout fits in one tile
        processor.queue(f"var x = a{number} ^ b{number}; _output(x{number}, _tile ? x & _tile : x, false)")
        results.append(result)
    processor.execute("layer xor")

    changed = []
    for pair, result in zip(pairs, results):
        merged = result.merged()
        only = ""
        if pair not in base_layers:
            only = ", only in the ECO"
        elif pair not in eco_layers:
            only = ", only in the base"
        if merged.is_empty() and not only:
            continue
        name = layer_name(names, *pair)
        allowed = bool(ROUTING.fullmatch(name))
        changed.append((pair, name, allowed))
        area = merged.area() * base.dbu * base.dbu
        kind = "metal/via" if allowed else "base layer"
        lines.append(f"{pair[0]}/{pair[1]} {name or '(unnamed)'}: xor {area:.4f} um2 "
                     f"in {merged.count()} shapes{only}, {kind}")

    seconds = time.monotonic() - started
    frozen = [f"{pair[0]}/{pair[1]} {name or '(unnamed)'}" for pair, name, allowed in changed if not allowed]
    if frozen:
        lines.append(f"gds_layer_xor: FAIL, base layers changed: {', '.join(frozen)} "
                     f"({len(pairs)} layers compared in {seconds:.1f} s)")
    else:
        lines.append(f"gds_layer_xor: PASS, {len(changed)} layers changed, all metal or via "
                     f"({len(pairs)} layers compared in {seconds:.1f} s)")
    print("\n".join(lines))
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if frozen else 0


if __name__ == "__main__":
    sys.exit(main())
