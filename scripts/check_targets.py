#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))

from floorplan import FROZEN_CORE_HEIGHT, FROZEN_CORE_WIDTH, MARGIN, slot_outline  # noqa: E402

OUTLINE_TOLERANCE_UM = 0.001
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LEF_DIR = FLOW_HOME / "platforms" / "asap7" / "lef"

UTILIZATION = 0.54
# in a slot the outline is given, and the plan expects this starting utilization
SLOT_UTILIZATION = 0.635
UTILIZATION_TOLERANCE = 0.015
ASPECT = 2.0 / 3.0
ASPECT_TOLERANCE = 0.02
CHANNEL_MIN_UM = 15.0
ABUTTED_UM = 0.1
MACRO_ORIENTS = {"N": "R0", "FN": "MY"}
TOP_SIGNAL_LAYER = "M7"
SIDE_LAYERS = {"W": {"M4", "M6"}, "E": {"M4", "M6"}, "N": {"M5", "M7"}, "S": {"M5", "M7"}}
PIN_SIDES = [
    (r"l1_", "W"),
    (r"l2_", "E"),
    (r"snp_", "N"),
    (r"cfg_", "S"),
    (r"(clk|clk_cfg|rst_n|rst_cfg_n|scan_en|test_mode)$", "S"),
    (r"scan_(in|out)\[\d+\]$", "S"),
]
CHAIN_PLAN = [("clk", 15), ("clk_cfg", 1)]
SCAN_EN_FANOUT = 64
SYNC_MODULES = ("stag_sync", "stag_reset_sync")
HOOKS = {"POST_FLOORPLAN_TCL": "scan_swap.tcl", "POST_GLOBAL_PLACE_TCL": "scan_stitch.tcl"}


class ReadError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lefs(paths):
    macros = {}
    layers = []
    sites = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise ReadError(f"LEF {path}: {error}")
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            if re.search(r"TYPE\s+ROUTING", match.group(2)) and match.group(1) not in layers:
                layers.append(match.group(1))
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = float(size.group(2))
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+)(?:\s+([A-Z]+))?", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            blocked = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
            macros[match.group(1)] = {
                "class": kind.group(1) if kind else "",
                "subclass": (kind.group(2) or "") if kind else "",
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "pins": pins,
                "layers": blocked,
            }
    if not layers:
        raise ReadError("no routing layer in the LEF files")
    return macros, layers, sites


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise ReadError(f"{path}: no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReadError(f"DEF {path}: {error}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not units or not die:
        raise ReadError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    die_box = (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        x, y = int(x) / scale, int(y) / scale
        width = int(count_x) * int(step_x) / scale
        height = (int(count_y) - 1) * int(step_y) / scale
        rows.append((site, x, y, width, height))
    if not rows:
        raise ReadError(f"{path}: no ROW")

    components = {}
    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise ReadError(f"{path}: cannot read component '{statement[:80]}'")
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", statement)
        components[plain(words[1])] = {
            "master": words[2],
            "placed": place is not None,
            "status": place.group(1) if place else "",
            "x": int(place.group(2)) / scale if place else 0.0,
            "y": int(place.group(3)) / scale if place else 0.0,
            "orient": place.group(4) if place else "",
            "halo": tuple(int(value) / scale for value in halo.groups()) if halo else (0.0, 0.0, 0.0, 0.0),
        }

    pins = {}
    for statement in section(text, "PINS", path):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise ReadError(f"{path}: cannot read pin '{statement[:80]}'")
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s*(?:MASK\s+\d+\s*)?(?:SPACING\s+\d+\s*|DESIGNRULEWIDTH\s+\d+\s*)?"
                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        special = re.search(r"\+\s*SPECIAL\b", statement) is not None
        pins[plain(words[1])] = {
            "net": plain(net.group(1)) if net else None,
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "special": special,
            "layer": layer.group(1) if layer else None,
            "rect": tuple(int(value) / scale for value in layer.groups()[1:]) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    nets = {}
    wiring = {}
    for statement in section(text, "NETS", path):
        words = statement.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            raise ReadError(f"{path}: cannot read net '{statement[:80]}'")
        name = plain(words[1])
        body = words[2] if len(words) > 2 else ""
        plus = body.find("+")
        connections = body if plus < 0 else body[:plus]
        nets[name] = [(plain(comp), plain(pin)) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        if plus >= 0:
            layers = re.findall(r"(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\s+(\S+)", body[plus:])
            if layers:
                wiring[name] = set(layers)
    return {"die": die_box, "rows": rows, "components": components, "pins": pins, "nets": nets, "wiring": wiring}


def set_core(design, sites):
    rows = design["rows"]
    for row in rows:
        if row[0] not in sites:
            raise ReadError(f"no LEF for site {row[0]}")
    design["core"] = (min(row[1] for row in rows), min(row[2] for row in rows),
                      max(row[1] + row[3] for row in rows), max(row[2] + row[4] + sites[row[0]] for row in rows))


def box_of(component, masters):
    master = masters.get(component["master"])
    if master is None:
        raise ReadError(f"no LEF for master {component['master']}")
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def shortened(problems, limit=20):
    if len(problems) <= limit:
        return problems
    return problems[:limit] + [f"and {len(problems) - limit} more"]


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def is_macro(master):
    return master is not None and master["class"] == "BLOCK"


def is_filler(name, master):
    return master["subclass"] == "SPACER" or re.match(r"(FILLER|DECAP)", name) is not None


def twin_area(name, masters):
    match = re.match(r"SDF([HL])(x\d+)_(ASAP7_75t_\w+)$", name)
    if not match:
        return None
    edge, drive, suffix = match.groups()
    for candidate in (f"DFF{edge}QN{drive}_{suffix}", f"DFF{edge}Q{drive}_{suffix}"):
        if candidate in masters:
            return masters[candidate]["width"] * masters[candidate]["height"]
    return None


# checks

def check_utilization(floorplan, masters, target=UTILIZATION):
    if floorplan is None:
        return False, ["no floorplan DEF given, so utilization at the floorplan was not measured"]
    core = floorplan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    macros = 0.0
    for component in floorplan["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise ReadError(f"no LEF for master {component['master']}")
        if is_macro(master):
            macros += master["width"] * master["height"]
        elif master["class"] == "CORE" and not is_filler(component["master"], master):
            area = twin_area(component["master"], masters)
            cells += area if area is not None else master["width"] * master["height"]
    utilization = (cells + macros) / core_area
    ok = abs(utilization - target) <= UTILIZATION_TOLERANCE
    return ok, [f"{utilization * 100:.1f}% of the outline's core (cells {cells:.0f} um2, macros {macros:.0f} um2, core {core_area:.0f} um2), "
                f"target {target * 100:.1f} +- {UTILIZATION_TOLERANCE * 100:.1f}%"]


def frozen_outline(path):
    if path is None:
        die = (0.0, 0.0, FROZEN_CORE_WIDTH + 2 * MARGIN, FROZEN_CORE_HEIGHT + 2 * MARGIN)
        core = (MARGIN, MARGIN, MARGIN + FROZEN_CORE_WIDTH, MARGIN + FROZEN_CORE_HEIGHT)
        return die, core
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReadError(f"outline {path}: {error}")
    boxes = {}
    for name in ("DIE_AREA", "CORE_AREA"):
        match = re.search(rf"^\s*export\s+{name}\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", text, re.M)
        if not match:
            raise ReadError(f"outline {path}: no {name}")
        boxes[name] = tuple(float(value) for value in match.groups())
    return boxes["DIE_AREA"], boxes["CORE_AREA"]


def slot_frozen_outline(slot):
    width, height, die_width, die_height = slot_outline(*slot)
    return (0.0, 0.0, die_width, die_height), (MARGIN, MARGIN, MARGIN + width, MARGIN + height)


def check_slot(design, slot):
    x0, y0, x1, y1 = design["die"]
    ok = x0 >= -OUTLINE_TOLERANCE_UM and y0 >= -OUTLINE_TOLERANCE_UM and \
        x1 <= slot[0] + OUTLINE_TOLERANCE_UM and y1 <= slot[1] + OUTLINE_TOLERANCE_UM
    return ok, [f"die {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} in a slot of {slot[0]:.3f} x {slot[1]:.3f} um"]


def check_outline(design, outline):
    die, core = outline
    found = list(design["die"]) + list(design["core"])
    ok = all(abs(a - b) <= OUTLINE_TOLERANCE_UM for a, b in zip(found, list(die) + list(core)))
    width, height = found[2] - found[0], found[3] - found[1]
    return ok, [f"die {width:.3f} x {height:.3f} um ({width * height:.0f} um2), core {found[4]:.3f} {found[5]:.3f} "
                f"{found[6]:.3f} {found[7]:.3f}; wanted die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
                f"core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}"]


def check_aspect(design, slot=None):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    if slot:
        return height > width, [f"die {width:.2f} x {height:.2f} um, width to height {ratio:.3f}, taller than wide"]
    ok = height > width and abs(ratio - ASPECT) <= ASPECT_TOLERANCE
    return ok, [f"die {width:.2f} x {height:.2f} um, width to height {ratio:.3f}, target {ASPECT:.3f} +- {ASPECT_TOLERANCE}"]


def macro_boxes(design, masters):
    boxes = {}
    for name, component in design["components"].items():
        if is_macro(masters.get(component["master"])):
            boxes[name] = box_of(component, masters)
    return boxes


def check_orientation(design, masters):
    problems = []
    count = 0
    for name, component in sorted(design["components"].items()):
        if not is_macro(masters.get(component["master"])):
            continue
        count += 1
        if not component["placed"]:
            problems.append(f"{name} is not placed")
        elif component["orient"] not in MACRO_ORIENTS:
            problems.append(f"{name} is {component['orient']}, not R0 (N) or MY (FN)")
    if count == 0:
        problems.append("no macro in the DEF")
    return not problems, problems or [f"{count} macros, all R0 or MY"]


def check_channels(design, masters):
    core = design["core"]
    boxes = macro_boxes(design, masters)
    problems = []
    names = sorted(boxes)
    for index, name in enumerate(names):
        box = boxes[name]
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            problems.append(f"{name} is not inside the core")
        for other in names[index + 1:]:
            if overlap(box[0], box[2], boxes[other][0], boxes[other][2]) > 1e-6 and \
                    overlap(box[1], box[3], boxes[other][1], boxes[other][3]) > 1e-6:
                problems.append(f"{name} overlaps {other}")

        # nearest facing macro or core edge on each side
        gaps = {"west": box[0] - core[0], "east": core[2] - box[2], "south": box[1] - core[1], "north": core[3] - box[3]}
        for other in names:
            if other == name:
                continue
            facing = boxes[other]
            if overlap(box[1], box[3], facing[1], facing[3]) > ABUTTED_UM:
                if facing[2] <= box[0] + 1e-6:
                    gaps["west"] = min(gaps["west"], box[0] - facing[2])
                if facing[0] >= box[2] - 1e-6:
                    gaps["east"] = min(gaps["east"], facing[0] - box[2])
            if overlap(box[0], box[2], facing[0], facing[2]) > ABUTTED_UM:
                if facing[3] <= box[1] + 1e-6:
                    gaps["south"] = min(gaps["south"], box[1] - facing[3])
                if facing[1] >= box[3] - 1e-6:
                    gaps["north"] = min(gaps["north"], facing[1] - box[3])
        for side, gap in gaps.items():
            if ABUTTED_UM < gap < CHANNEL_MIN_UM - 1e-6:
                problems.append(f"{name}: {gap:.2f} um channel on the {side} side")
    return not problems, shortened(problems) or [f"{len(boxes)} macros; every channel 0 or at least {CHANNEL_MIN_UM:.0f} um"]


def check_keepouts(design, masters):
    boxes = {}
    for name, component in design["components"].items():
        if is_macro(masters.get(component["master"])):
            left, bottom, right, top = component["halo"]
            box = box_of(component, masters)
            boxes[name] = (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)
    problems = []
    for name, component in sorted(design["components"].items()):
        master = masters.get(component["master"])
        if master is None:
            raise ReadError(f"no LEF for master {component['master']}")
        if is_macro(master) or master["class"] != "CORE" or not component["placed"]:
            continue
        box = box_of(component, masters)
        for macro, keepout in boxes.items():
            if overlap(box[0], box[2], keepout[0], keepout[2]) > 1e-6 and overlap(box[1], box[3], keepout[1], keepout[3]) > 1e-6:
                problems.append(f"{name} lies in the keep-out of {macro}")
    return not problems, shortened(problems) or ["no standard cell in a macro or its halo"]


def pin_side(pin, die):
    x0, y0, x1, y1 = die
    distances = {"W": pin["x"] - x0, "E": x1 - pin["x"], "S": pin["y"] - y0, "N": y1 - pin["y"]}
    return min(distances, key=distances.get)


def signal_pins(design):
    for name, pin in sorted(design["pins"].items()):
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        yield name, pin


def check_pin_sides(design):
    problems = []
    count = 0
    for name, pin in signal_pins(design):
        count += 1
        if pin["x"] is None:
            problems.append(f"{name} is not placed")
            continue
        wanted = [side for pattern, side in PIN_SIDES if re.match(pattern, name)]
        side = pin_side(pin, design["die"])
        if not wanted:
            problems.append(f"{name} has no side rule")
        elif side != wanted[0]:
            problems.append(f"{name} is on the {side} edge, not {wanted[0]}")
    return not problems, shortened(problems) or [f"{count} pins on their sides"]


def check_pin_layers(design, masters, layers):
    problems = []
    core = design["core"]
    boxes = macro_boxes(design, masters)
    for name, pin in signal_pins(design):
        if pin["x"] is None or pin["layer"] is None:
            problems.append(f"{name} has no placed shape")
            continue
        side = pin_side(pin, design["die"])
        if pin["layer"] not in SIDE_LAYERS[side]:
            problems.append(f"{name} on the {side} edge is on {pin['layer']}, not {' or '.join(sorted(SIDE_LAYERS[side]))}")
            continue

        # a pin in front of a macro that is flush with its edge must pass over it
        for macro, box in boxes.items():
            if side in ("W", "E"):
                flush = (box[0] - core[0] if side == "W" else core[2] - box[2]) <= ABUTTED_UM
                beside = box[1] <= pin["y"] <= box[3]
            else:
                flush = (box[1] - core[1] if side == "S" else core[3] - box[3]) <= ABUTTED_UM
                beside = box[0] <= pin["x"] <= box[2]
            if not (flush and beside):
                continue
            blocked = masters[design["components"][macro]["master"]]["layers"]
            if any(layers.index(layer) >= layers.index(pin["layer"]) for layer in blocked if layer in layers):
                problems.append(f"{name} on {pin['layer']} is blocked by {macro}")
    return not problems, shortened(problems) or ["pins on M4 or M6 at the west and east, M5 or M7 at the north and south"]


def make_value(config, name):
    printer = "print-%:\n\t@echo '$($*)'\n"
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as handle:
        handle.write(printer)
        printer_file = handle.name
    try:
        result = subprocess.run(["make", "-s", "--no-print-directory", "-f", str(config), "-f", printer_file, f"print-{name}"],
                                capture_output=True, text=True, timeout=60)
    finally:
        os.unlink(printer_file)
    if result.returncode != 0:
        raise ReadError(f"settings {config}: {result.stderr.strip()[:200]}")
    return result.stdout.strip()


def check_routing_layers(design, config, layers):
    problems = []
    top = layers.index(TOP_SIGNAL_LAYER)
    highest = make_value(config, "MAX_ROUTING_LAYER")
    lowest = make_value(config, "MIN_ROUTING_LAYER")
    if highest not in layers:
        problems.append(f"MAX_ROUTING_LAYER is '{highest}', not a routing layer")
    elif layers.index(highest) > top:
        problems.append(f"MAX_ROUTING_LAYER is {highest}, above {TOP_SIGNAL_LAYER}")
    if lowest not in layers:
        problems.append(f"MIN_ROUTING_LAYER is '{lowest}', not a routing layer")
    routed = 0
    for net, used in sorted(design["wiring"].items()):
        routed += 1
        above = [layer for layer in used if layer in layers and layers.index(layer) > top]
        if above:
            problems.append(f"signal net {net} is routed on {', '.join(sorted(above))}")
    detail = f"settings {lowest} to {highest}; {routed} routed signal nets in the DEF"
    return not problems, shortened(problems) or [detail]


def check_hooks(config):
    problems = []
    for variable, script in HOOKS.items():
        value = make_value(config, variable)
        if not value:
            problems.append(f"{variable} is not set")
            continue
        hook = Path(value)
        if hook.name == script:
            continue
        try:
            text = hook.read_text()
        except OSError as error:
            problems.append(f"{variable}: {error}")
            continue
        if script not in text:
            problems.append(f"{variable} ({hook.name}) does not run {script}")
    return not problems, problems or ["the flow swaps the flops after the floorplan and stitches after global placement"]


# scan

def sync_instances(sources):
    names = set()
    files = []
    for source in map(Path, sources):
        files += sorted(source.glob("*.sv")) + sorted(source.glob("*.v")) if source.is_dir() else [source]
    if not files:
        raise ReadError(f"no RTL in {' '.join(sources)}")
    for path in files:
        try:
            text = path.read_text()
        except OSError as error:
            raise ReadError(f"RTL {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for module in SYNC_MODULES:
            for match in re.finditer(rf"\b{module}\b", text):
                if re.search(r"\bmodule\s*$", text[max(0, match.start() - 16):match.start()]):
                    continue
                rest = text[match.end():].lstrip()
                if rest.startswith("#"):
                    depth = 0
                    for index, char in enumerate(rest):
                        if char == "(":
                            depth += 1
                        elif char == ")":
                            depth -= 1
                            if depth == 0:
                                break
                    rest = rest[index + 1:].lstrip()
                found = re.match(r"([A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(", rest)
                if found:
                    names.add(found.group(1))
    return names


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = defaultdict(dict)
        self.port_net = {}
        for net, connections in design["nets"].items():
            for comp, pin in connections:
                if comp == "PIN":
                    self.port_net[pin] = net
                else:
                    self.pin_net[comp][pin] = net

    def master(self, comp):
        return self.design["components"][comp]["master"]

    def direction(self, comp, pin):
        master = self.masters.get(self.master(comp))
        if master is None:
            raise ReadError(f"no LEF for master {self.master(comp)}")
        return master["pins"].get(pin, "INOUT")

    def driver(self, net):
        for comp, pin in self.design["nets"].get(net, []):
            if comp == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif self.direction(comp, pin) == "OUTPUT":
                return (comp, pin)
        return None

    def loads(self, net):
        for comp, pin in self.design["nets"].get(net, []):
            if comp == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    yield ("PIN", pin)
            elif self.direction(comp, pin) == "INPUT":
                yield (comp, pin)

    def clock_root(self, net):
        inversions = 0
        for _ in range(64):
            driver = self.driver(net)
            if driver is None:
                return None
            comp, pin = driver
            if comp == "PIN":
                return pin, inversions
            master = self.master(comp)
            if master.startswith("ICG"):
                net = self.pin_net[comp].get("CLK")
            elif re.match(r"(BUF|HB|CKBUF)", master):
                net = self.pin_net[comp].get("A")
            elif re.match(r"(INV|CKINV)", master):
                net = self.pin_net[comp].get("A")
                inversions += 1
            else:
                return None
            if net is None:
                return None
        return None

    def reach(self, net, parity=0):
        found = []
        stack = [(net, parity)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for comp, pin in self.loads(net):
                if comp == "PIN":
                    found.append(("PIN", pin, parity))
                    continue
                master = self.master(comp)
                if re.match(r"SDF[HL]", master) and pin == "SI":
                    found.append((comp, pin, parity))
                elif re.match(r"(BUF|HB|INV)", master) and pin == "A" and "Y" in self.pin_net[comp]:
                    stack.append((self.pin_net[comp]["Y"], parity ^ (1 if master.startswith("INV") else 0)))
        return found


def trace_chains(netlist):
    chains = {}
    problems = []
    width = len([name for name in netlist.design["pins"] if re.match(r"scan_in\[\d+\]$", name)])
    for index in range(width):
        port = f"scan_in[{index}]"
        net = netlist.port_net.get(port)
        if net is None:
            problems.append(f"{port} is not connected")
            continue
        flops = []
        seen = set()
        while True:
            targets = [target for target in netlist.reach(net) if target[0] != "PIN" or target[1].startswith("scan_out")]
            if len(targets) != 1:
                where = flops[-1] if flops else port
                problems.append(f"chain {index}: {where} feeds {len(targets)} scan inputs or outputs")
                break
            comp, pin, _ = targets[0]
            if comp == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on {pin}")
                else:
                    chains[index] = flops
                break
            if comp in seen:
                problems.append(f"chain {index} loops at {comp}")
                break
            seen.add(comp)
            flops.append(comp)
            net = netlist.pin_net[comp].get("QN")
            if net is None:
                problems.append(f"chain {index}: {comp} has no QN net")
                break
    return chains, width, problems


def check_scan(design, masters, rtl_dir, chain_list):
    netlist = Netlist(design, masters)
    results = []
    chains, width, problems = trace_chains(netlist)
    planned = sum(count for _, count in CHAIN_PLAN)
    if width != planned:
        problems.append(f"{width} scan_in ports, {planned} planned")
    results.append(("scan chains", not problems and len(chains) == planned,
                    problems or [f"{len(chains)} chains from scan_in to scan_out"]))

    # clocks
    clock_of = {}
    edge_of = {}
    untraced = []
    flops = [name for name, component in design["components"].items() if re.match(r"(SDF|DFF)", component["master"])]
    for name in flops:
        net = netlist.pin_net[name].get("CLK")
        root = netlist.clock_root(net) if net else None
        if root is None:
            untraced.append(name)
            continue
        clock_of[name] = root[0]
        falling = netlist.master(name).startswith(("SDFL", "DFFL"))
        edge_of[name] = "fall" if falling != (root[1] % 2 == 1) else "rise"
    problems = [f"no clock port found for {name}" for name in untraced[:10]]
    planned_clock = []
    for clock, count in CHAIN_PLAN:
        planned_clock += [clock] * count
    for index, chain in sorted(chains.items()):
        clocks = sorted({clock_of.get(name, "?") for name in chain})
        if len(clocks) != 1:
            problems.append(f"chain {index} crosses clocks {', '.join(clocks)}")
        elif index < len(planned_clock) and clocks[0] != planned_clock[index]:
            problems.append(f"chain {index} is on {clocks[0]}, planned on {planned_clock[index]}")
    results.append(("chain clocks", not problems, problems or ["each chain on one clock, as planned"]))

    lengths = defaultdict(list)
    for index, chain in chains.items():
        lengths[clock_of.get(chain[0], "?") if chain else "?"].append(len(chain))
    problems = []
    detail = []
    for clock, values in sorted(lengths.items()):
        detail.append(f"{clock}: {len(values)} chains of {min(values)} to {max(values)} flops")
        if max(values) - min(values) > 1:
            problems.append(f"{clock} chains range from {min(values)} to {max(values)} flops")
    results.append(("chain balance", not problems, problems + detail))

    problems = []
    for index, chain in sorted(chains.items()):
        edges = [edge_of.get(name, "rise") for name in chain]
        if "rise" in edges and "fall" in edges[edges.index("rise"):]:
            problems.append(f"chain {index} has a falling-edge flop behind a rising-edge one")
    results.append(("chain edges", not problems, problems or ["falling-edge flops, if any, lead their chains"]))

    # synchronizers stay out, every other flop is in
    sync_names = sync_instances(rtl_dir)
    pattern = re.compile(r"(^|[./])(" + "|".join(re.escape(name) for name in sorted(sync_names)) + r")(\[\d+\])*[./]") \
        if sync_names else None
    in_chain = {name for chain in chains.values() for name in chain}
    problems = []
    sync_flops = [name for name in flops if pattern and pattern.search(name)]
    for instance in sorted(sync_names):
        if not any(re.search(rf"(^|[./]){re.escape(instance)}(\[\d+\])*[./]", name) for name in sync_flops):
            problems.append(f"no flop found for the synchronizer instance {instance}")
    for name in sync_flops:
        if name in in_chain:
            problems.append(f"synchronizer flop {name} is in a chain")
        elif re.match(r"SDF", netlist.master(name)):
            problems.append(f"synchronizer flop {name} is a scan flop")
    results.append(("synchronizers", not problems,
                    problems or [f"{len(sync_flops)} synchronizer flops outside the chains"]))

    problems = []
    for name in sorted(flops):
        if name in in_chain or (pattern and pattern.search(name)):
            continue
        if re.match(r"SDF", netlist.master(name)):
            problems.append(f"scan flop {name} is on no chain")
        else:
            problems.append(f"{name} ({netlist.master(name)}) is not a scan flop")
    results.append(("full scan", not problems,
                    shortened(problems) or [f"{len(in_chain)} flops in chains, every flop outside the synchronizers"]))

    # every SE below scan_en, in a tree
    problems = []
    net = netlist.port_net.get("scan_en")
    reached = {}
    widest = 0
    levels = 0
    if net is None:
        problems.append("scan_en is not connected")
    else:
        frontier = [(net, 0, 0)]
        while frontier:
            net, parity, depth = frontier.pop()
            loads = list(netlist.loads(net))
            widest = max(widest, len(loads))
            levels = max(levels, depth)
            for comp, pin in loads:
                master = netlist.master(comp) if comp != "PIN" else ""
                if re.match(r"(BUF|HB|INV)", master) and pin == "A" and "Y" in netlist.pin_net[comp]:
                    frontier.append((netlist.pin_net[comp]["Y"], parity ^ master.startswith("INV"), depth + 1))
                elif pin == "SE":
                    reached[comp] = parity
    scan_flops = [name for name in flops if re.match(r"SDF", netlist.master(name))]
    gates = [name for name, component in design["components"].items() if component["master"].startswith("ICG")]
    for name in scan_flops + gates:
        if name not in reached:
            problems.append(f"SE of {name} is not driven from scan_en")
        elif reached[name]:
            problems.append(f"SE of {name} is inverted from scan_en")
    if widest > SCAN_EN_FANOUT:
        problems.append(f"a scan_en net drives {widest} loads, more than {SCAN_EN_FANOUT}")
    if scan_flops and levels == 0:
        problems.append("scan_en has no buffer tree")
    results.append(("scan enable", not problems, shortened(problems) or
                    [f"{len(scan_flops)} scan flops and {len(gates)} clock gates on scan_en, "
                     f"{levels} buffer levels, at most {widest} loads a net"]))

    if chain_list is not None:
        problems = []
        listed = read_chain_list(chain_list)
        for index in sorted(set(listed) | set(chains)):
            if listed.get(index) != chains.get(index):
                problems.append(f"chain {index} differs between the list and the DEF")
        results.append(("chain list", not problems, problems or [f"{len(listed)} chains as listed"]))
    return results


def read_chain_list(path):
    chains = {}
    current = None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReadError(f"chain list {path}: {error}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 4:
            current = chains.setdefault(int(words[1]), [])
        elif current is not None and len(words) == 2:
            current.append(plain(words[0]))
        else:
            raise ReadError(f"chain list {path}: cannot read '{line.strip()}'")
    return chains


def default_lefs(designs, extra):
    lefs = [LEF_DIR / "asap7_tech_1x_201209.lef"] + sorted(LEF_DIR.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    masters = {component["master"] for design in designs for component in design["components"].values()}
    lefs += [LEF_DIR / f"{master}.lef" for master in sorted(masters) if (LEF_DIR / f"{master}.lef").exists()]
    return lefs + [Path(path) for path in extra or []]


SPARE_MIX = {"INV": 2, "NAND2": 2, "NOR2": 2, "AND2": 1, "OR2": 1, "AO21": 1, "OA21": 1, "XOR2": 1, "BUF": 1,
             "TIELO": 1}
SPARE_CELLS = (10, 14)
SPARE_REACH_MARGIN_UM = 2.5


def spare_kind(master):
    match = re.match(r"(INV|NAND2|NOR2|AND2|OR2|AO21|OA21|XOR2|BUF|TIELO)x", master)
    return match.group(1) if match else None


def read_eco_plan(path):
    used = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReadError(f"ECO plan {path}: {error}")
    for line in lines:
        words = line.split()
        if words and words[0] == "connect":
            if len(words) != 4:
                raise ReadError(f"{path}: cannot read '{line}'")
            used[(words[1], words[2])] = words[3]
    return used


def check_spares(design, masters, config, pitch, reach, used=None):
    """Spare clusters: mix, fixed places, tied inputs, open outputs, one at least in
    each channel, none in a tag channel's mouth, and the worst routed reach."""
    sys.path.insert(0, str(ROOT / "flow"))
    import spare_grid

    clusters = {}
    for name, component in design["components"].items():
        match = re.match(r"spare_c(\d+)_", name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append((name, component))
    problems = []
    if not clusters:
        return [("spare cells", False, ["no spare cluster in the DEF"])]

    pins_on = {}
    for net, connections in design["nets"].items():
        for comp, pin in connections:
            pins_on[(comp, pin)] = net
    centres = {}
    for number, cells in sorted(clusters.items()):
        count = {}
        boxes = []
        for name, component in cells:
            kind = spare_kind(component["master"])
            if kind is None:
                problems.append(f"{name}: {component['master']} is not a spare kind")
                continue
            count[kind] = count.get(kind, 0) + 1
            if component["status"] != "FIXED":
                problems.append(f"{name} is not fixed")
            boxes.append(box_of(component, masters))
            master = masters.get(component["master"])
            for pin, direction in master.get("pins", {}).items():
                net = pins_on.get((name, pin))
                if used and (name, pin) in used:
                    if net != used[(name, pin)]:
                        problems.append(f"{name}/{pin} is on {net}, not the ECO's {used[(name, pin)]}")
                    continue
                if direction == "INPUT" and net != f"spare_c{number:02d}_tie":
                    problems.append(f"{name}/{pin} is on {net}, not the cluster's tie net")
                if direction == "OUTPUT" and kind != "TIELO" and net is not None:
                    problems.append(f"{name}/{pin} drives {net}")
        if not SPARE_CELLS[0] <= len(cells) - count.get("TIELO", 0) <= SPARE_CELLS[1]:
            problems.append(f"cluster {number}: {len(cells)} cells")
        for kind, least in SPARE_MIX.items():
            if count.get(kind, 0) < least:
                problems.append(f"cluster {number}: {count.get(kind, 0)} {kind}, fewer than {least}")
        if boxes:
            centres[number] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                               (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)

    halo = (float(make_value(config, "MACRO_ROWS_HALO_X")), float(make_value(config, "MACRO_ROWS_HALO_Y")))
    macros = [{"name": name, "master": design["components"][name]["master"], "box": box}
              for name, box in sorted(macro_boxes(design, masters).items())]
    plan = spare_grid.Floorplan(design["core"], macros, halo, pitch)
    listing = [f"cluster {number:2d} at ({x:6.1f}, {y:6.1f}) um, {len(clusters[number])} cells"
               for number, (x, y) in sorted(centres.items())]
    channel_results = []
    for channel in plan.channels:
        inside = [number for number, centre in centres.items() if Floorplan_within(channel["box"], centre)]
        box = ", ".join(f"{value:.1f}" for value in channel["box"])
        channel_results.append(f"{channel['kind']} channel ({box}): clusters {inside}")
        if not inside:
            problems.append(f"{channel['kind']} channel ({box}) has no cluster")
    for box in plan.keep_outs():
        for number, centre in centres.items():
            if Floorplan_within(box, centre):
                problems.append(f"cluster {number} lies in a tag channel's mouth")
    worst, where = plan.worst(list(centres.values()))
    if worst > reach + SPARE_REACH_MARGIN_UM:
        problems.append(f"a row at ({where[0]:.1f}, {where[1]:.1f}) um is {worst:.1f} um of route from a cluster")
    taken = sorted({name for name, _ in used}) if used else []
    summary = (f"{len(centres)} clusters of {min(len(c) for c in clusters.values())} to "
               f"{max(len(c) for c in clusters.values())} cells; worst reach {worst:.1f} um "
               f"at ({where[0]:.1f}, {where[1]:.1f}) um, bound {reach + SPARE_REACH_MARGIN_UM:.1f}"
               + (f"; used by the ECO: {', '.join(name for name in taken if name.startswith('spare_'))}" if taken else ""))
    if problems:
        return [("spare cells", False, [shortened(problems)[0]] + shortened(problems)[1:] + channel_results)]
    return [("spare cells", True, [summary] + channel_results + listing)]


def Floorplan_within(box, point):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def main():
    parser = argparse.ArgumentParser(description="Holds the placed design and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF at the floorplan, for utilization")
    parser.add_argument("--config", default=str(ROOT / "flow" / "config.mk"), help="the flow's settings")
    parser.add_argument("--lef", action="append", help="LEF beside the kit's and the macros'")
    parser.add_argument("--rtl", nargs="+", default=[str(ROOT / "rtl")],
                        help="RTL folders or files, for the synchronizer instances")
    parser.add_argument("--chains", help="chain list of the stitch step, compared with the DEF")
    parser.add_argument("--outline", help="make include with the frozen DIE_AREA and CORE_AREA; default the outline in flow/floorplan.py")
    parser.add_argument("--slot", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="a level laid out in a slot of the chip: the die within it, the outline that floorplan.py derives from it")
    parser.add_argument("--eco-plan", help="the plan of a metal-only ECO, whose spare pins leave the tie nets")
    parser.add_argument("--spares", nargs=2, type=float, metavar=("PITCH", "REACH"),
                        help="a level with spare-cell clusters: their grid's pitch and the reach from any row, in um")
    args = parser.parse_args()

    results = []
    try:
        design = read_def(args.def_file)
        floorplan = read_def(args.floorplan_def) if args.floorplan_def else None
        lefs = default_lefs([design] + ([floorplan] if floorplan else []), args.lef)
        masters, layers, sites = read_lefs(lefs)
        for layout in [design] + ([floorplan] if floorplan else []):
            set_core(layout, sites)
        if TOP_SIGNAL_LAYER not in layers:
            raise ReadError(f"no layer {TOP_SIGNAL_LAYER}")
        if not Path(args.config).is_file():
            raise ReadError(f"no settings file {args.config}")

        if args.slot:
            results.append(("slot", *check_slot(design, args.slot)))
            outline = frozen_outline(args.outline) if args.outline else slot_frozen_outline(args.slot)
        else:
            outline = frozen_outline(args.outline)
        results.append(("outline", *check_outline(design, outline)))
        results.append(("starting utilization", *check_utilization(
            floorplan, masters, SLOT_UTILIZATION if args.slot else UTILIZATION)))
        results.append(("aspect", *check_aspect(design, args.slot)))
        results.append(("macro orientation", *check_orientation(design, masters)))
        results.append(("macro channels", *check_channels(design, masters)))
        results.append(("macro keep-outs", *check_keepouts(design, masters)))
        results.append(("pin sides", *check_pin_sides(design)))
        results.append(("pin layers", *check_pin_layers(design, masters, layers)))
        results.append(("routing layers", *check_routing_layers(design, args.config, layers)))
        results.append(("scan hooks", *check_hooks(args.config)))
        results += check_scan(design, masters, args.rtl, args.chains)
        if args.spares:
            used = read_eco_plan(args.eco_plan) if args.eco_plan else None
            results += check_spares(design, masters, args.config, *args.spares, used=used)
    except ReadError as error:
        for name, ok, details in results:
            print(f"{'pass' if ok else 'FAIL'}  {name}: {details[0]}")
        print(f"FAIL  not checked: {error}")
        return 2

    for name, ok, details in results:
        print(f"{'pass' if ok else 'FAIL'}  {name}: {details[0]}")
        for line in details[1:]:
            print(f"      {line}")
    failed = [name for name, ok, _ in results if not ok]
    print(f"{len(results) - len(failed)} of {len(results)} targets met" + (f"; missed: {', '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
