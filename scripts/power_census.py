#!/usr/bin/env python3

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from concurrent.futures import ProcessPoolExecutor, ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from power_ratios import PowerError, lef_files, liberty_files, main_period, run_tcl  # noqa: E402
from power_report import UNITS, attribute  # noqa: E402
from scan_shift_sim import read_top  # noqa: E402

UNIT_GATES = ("u_gate_tag", "u_gate_snoop", "u_gate_victim", "u_gate_tracker", "u_gate_recall", "u_gate_csr")
CLOCK_PORTS = ("clk", "clk_cfg")
UNGATED = "clk ungated"
BUFFER_SIZES = ("BUFx8", "BUFx12f", "BUFx16f", "BUFx24")
SMALLEST_BUFFER = "BUFx8"
MACRO_CLOCK = "macro_clock_"
REPEATER = re.compile(r"(BUF|INV|HB)")
GATE = re.compile(r"ICG")
SEQUENTIAL = re.compile(r"(ASYNC_DFF|DFF|DHL|DLL|ICG|SDF)")
HOLD_NAME = re.compile(r"(hold|port_hold)_?\d")
SIGNOFF_WINDOW = "recall_signoff"
DUMP_SCOPE = ("gully_stag_tb", "dut")
HANDOFF_WINDOWS = ("full_load_recall", "full_load", "snoop_only", "idle")
GROUPS = ("clock", "sequential", "combinational")

# a flop counts as clocked idle when its data and output stay put in every cycle
IDLE_TOGGLES = 0.001
IDLE_CLOCKS = 0.99

# the most by which the census's groups may differ from the power report's
GROUP_TOLERANCE = 0.01


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def master_kind(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def is_unit_gate(name):
    return name.split(".")[0] in UNIT_GATES


# layout

def read_lef_pins(paths):
    outputs = defaultdict(set)
    for path in paths:
        if not Path(path).exists():
            raise PowerError(f"no LEF {path}")
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    if not outputs:
        raise PowerError("the LEF files name no output pins")
    return outputs


def route_length(body, units):
    length = 0
    for piece in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", body)[1:]:
        piece = re.sub(r"RECT\s*\([^)]*\)", "", piece)
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece)
        x = y = None
        for point_x, point_y in points:
            next_x = x if point_x == "*" else int(point_x)
            next_y = y if point_y == "*" else int(point_y)
            if x is not None:
                length += abs(next_x - x) + abs(next_y - y)
            x, y = next_x, next_y
    return length / units


def read_def(path):
    path = Path(path)
    if not path.exists():
        raise PowerError(f"no DEF {path}")
    text = path.read_text()
    found = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not found:
        raise PowerError(f"{path}: no UNITS DISTANCE MICRONS")
    units = int(found.group(1))
    sections = {}
    for section in ("COMPONENTS", "NETS"):
        found = re.search(rf"^{section}\s+(\d+)\s*;(.*?)^END {section}", text, re.M | re.S)
        if not found:
            raise PowerError(f"{path}: no {section} section")
        sections[section] = (int(found.group(1)), found.group(2))

    components = {}
    count, body = sections["COMPONENTS"]
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M):
        components[plain(name)] = master
    if len(components) != count:
        raise PowerError(f"{path}: {len(components)} components read, the section says {count}")

    nets = {}
    count, body = sections["NETS"]
    for name, net_body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", body, re.M | re.S):
        head, _, rest = net_body.partition("+")
        pins = [(plain(inst) if inst != "PIN" else "PIN", pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for inst, _ in pins:
            if inst != "PIN" and inst not in components:
                raise PowerError(f"{path}: net {name} reaches {inst}, which is not a component")
        nets[plain(name)] = {"pins": pins, "route": rest}
    if len(nets) != count:
        raise PowerError(f"{path}: {len(nets)} nets read, the section says {count}")
    return {"components": components, "nets": nets, "units": units}


def connect(layout, outputs):
    components = layout["components"]
    loads = defaultdict(list)
    driven = defaultdict(list)
    reads = defaultdict(list)
    ports = {}
    for net, item in layout["nets"].items():
        for inst, pin in item["pins"]:
            if inst == "PIN":
                ports[pin] = net
                continue
            master = components[inst]
            if pin in outputs.get(master, ()):
                driven[inst].append(net)
            else:
                loads[net].append((inst, pin))
                reads[inst].append((pin, net))
    unknown = sorted({components[inst] for inst in reads if components[inst] not in outputs})
    if unknown:
        raise PowerError(f"no LEF names the outputs of {', '.join(unknown[:3])}")
    signal = set(driven) | set(reads)
    return {"loads": loads, "driven": driven, "reads": reads, "ports": ports, "signal": signal}


# clock tree

def walk_tree(layout, links):
    components = layout["components"]
    cells = {}
    sinks = {}
    nets = {}
    for port in CLOCK_PORTS:
        net = links["ports"].get(port)
        if net is None:
            raise PowerError(f"no net on clock port {port}")
        root_part = UNGATED if port == "clk" else port
        nets[net] = root_part
        stack = [(net, root_part, None, 0, 0)]
        while stack:
            net, part, parent, level, gates = stack.pop()
            for inst, pin in links["loads"][net]:
                master = master_kind(components[inst])
                unit_gate = GATE.match(master) and is_unit_gate(inst) and pin == "CLK"
                if REPEATER.match(master) or (GATE.match(master) and pin == "CLK"):
                    if inst in cells:
                        raise PowerError(f"clock cell {inst} is reached twice")
                    if unit_gate:
                        cell_part = inst.split(".")[0]
                    elif inst.startswith(MACRO_CLOCK) and not part.endswith("macro clocks"):
                        cell_part = f"{part} macro clocks"
                    else:
                        cell_part = part
                    is_gate = bool(GATE.match(master))
                    cells[inst] = {"master": master, "part": cell_part, "parent": parent,
                                   "level": level + (0 if is_gate else 1),
                                   "gates": gates + (1 if is_gate and not unit_gate else 0),
                                   "gate": is_gate, "children": [], "sinks": []}
                    if parent:
                        cells[parent]["children"].append(inst)
                    for out in links["driven"][inst]:
                        nets[out] = cell_part
                        stack.append((out, cell_part, inst, cells[inst]["level"], cells[inst]["gates"]))
                else:
                    sinks[(inst, pin)] = {"master": master, "part": part, "driver": parent, "level": level,
                                          "gates": gates}
                    if parent:
                        cells[parent]["sinks"].append((inst, pin))
    if not sinks:
        raise PowerError("the clock ports reach no sink")
    missing = [gate for gate in UNIT_GATES if gate not in {cell["part"] for cell in cells.values()}]
    if missing:
        raise PowerError(f"no unit gate {missing[0]} on the tree of clk")
    return cells, sinks, nets


def sinks_below(cells):
    below = {}

    def count(name):
        if name not in below:
            cell = cells[name]
            below[name] = len(cell["sinks"]) + sum(count(child) for child in cell["children"])
        return below[name]

    sys.setrecursionlimit(max(10000, sys.getrecursionlimit()))
    for name in cells:
        count(name)
    return below


def part_order(parts):
    order = [UNGATED, *UNIT_GATES]
    order += [f"{part} macro clocks" for part in [UNGATED, *UNIT_GATES]]
    order += list(CLOCK_PORTS[1:])
    return [part for part in order if part in parts] + sorted(part for part in parts if part not in order)


def tree_census(layout, cells, sinks, nets, arrivals, powers):
    units = layout["units"]
    parts = part_order(set(cell["part"] for cell in cells.values()) | {UNGATED})
    wire = defaultdict(float)
    for net, owner in nets.items():
        wire[owner] += route_length(layout["nets"][net]["route"], units)
    sets = [(part, {part}) for part in parts]
    sets.append(("clk, all parts", {part for part in parts if part not in CLOCK_PORTS[1:]}))
    rows = []
    for label, chosen in sets:
        members = [name for name, cell in cells.items() if cell["part"] in chosen]
        repeaters = [name for name in members if not cells[name]["gate"]]
        gates = [name for name in members if cells[name]["gate"]]
        part_sinks = [pin for pin, sink in sinks.items() if sink["part"] in chosen]
        sizes = Counter(cells[name]["master"] for name in repeaters)
        leaves = [name for name in repeaters if cells[name]["sinks"]]
        per_leaf = [len(cells[name]["sinks"]) for name in leaves]
        levels = [sinks[pin]["level"] for pin in part_sinks]
        row = {
            "part": label,
            "gates": len(gates),
            "buffers": len(repeaters),
            **{size: sizes.get(size, 0) for size in BUFFER_SIZES},
            "other_buffers": sum(count for size, count in sizes.items() if size not in BUFFER_SIZES),
            "levels": f"{min(levels)}-{max(levels)}" if levels else "",
            "wire_um": round(sum(wire[part] for part in chosen), 1),
            "sinks": len(part_sinks),
            "registers": sum(1 for pin in part_sinks if SEQUENTIAL.match(sinks[pin]["master"])),
            "leaf_buffers": len(leaves),
            "sinks_per_leaf": round(sum(per_leaf) / len(per_leaf), 1) if per_leaf else "",
            "leaf_range": f"{min(per_leaf)}-{max(per_leaf)}" if per_leaf else "",
        }
        for corner, table in arrivals.items():
            times = [table[pin] for pin in part_sinks if pin in table]
            if part_sinks and len(times) != len(part_sinks):
                raise PowerError(f"{corner}: {len(part_sinks) - len(times)} clock sinks of {label} have no arrival")
            row[f"insertion_{corner}_ps"] = f"{min(times):.0f}-{max(times):.0f}" if times else ""
            row[f"skew_{corner}_ps"] = round(max(times) - min(times), 1) if times else ""
        for window, power in powers.items():
            row[f"{window}_mw"] = round(1000.0 * sum(power[name]["total"] for name in members), 4)
        rows.append(row)
    return rows


def gate_leaves(cells):
    shapes = Counter()
    for name, cell in cells.items():
        if not cell["gate"] or is_unit_gate(name):
            continue
        if cell["sinks"] or len(cell["children"]) != 1:
            shapes[("other", len(cell["children"]), len(cell["sinks"]))] += 1
            continue
        child = cells[cell["children"][0]]
        if child["children"]:
            shapes[("other", 1, 0)] += 1
            continue
        shapes[(child["master"], 1, len(child["sinks"]))] += 1
    rows = []
    for (master, buffers, count), gates in sorted(shapes.items(), key=lambda item: (-item[1], item[0])):
        rows.append({"below_gate": master, "buffers": buffers, "sinks": count, "gates": gates})
    return rows


def clock_cells(cells, windows):
    rows = defaultdict(lambda: defaultdict(float))
    for name, cell in cells.items():
        if cell["gate"]:
            role = "unit gate" if is_unit_gate(name) else "synthesis gate"
        elif name.startswith(MACRO_CLOCK):
            role = "macro clock"
        else:
            role = "leaf" if cell["sinks"] else "inner"
        row = rows[(cell["master"], role)]
        row["cells"] += 1
        for window, item in windows.items():
            power = item["power"][name]
            row[f"{window}_mw"] += 1000.0 * power["total"]
            row[f"{window}_internal_mw"] += 1000.0 * power["internal"]
    result = []
    for (master, role), values in sorted(rows.items(), key=lambda item: (item[0][1], item[0][0])):
        result.append({"master": master, "role": role, "cells": int(values["cells"]),
                       **{key: round(value, 4) for key, value in values.items() if key != "cells"}})
    return result


# power and activity

def read_instance_power(path):
    path = Path(path)
    if not path.exists():
        raise PowerError(f"no instance power {path}")
    table = {}
    if path.suffix == ".json":
        try:
            items = json.loads(path.read_text())
        except ValueError as error:
            raise PowerError(f"{path} cannot be read: {error}")
        for item in items:
            try:
                table[plain(item["name"])] = {key: float(item[key]) for key in ("internal", "switching", "leakage", "total")}
            except (KeyError, TypeError, ValueError):
                raise PowerError(f"{path}: an item without power: {str(item)[:80]}")
    else:
        lines = path.read_text().splitlines()
        if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise PowerError(f"{path}: not an instance table (instance, cell, internal_w, switching_w, leakage_w, total_w)")
        for number, line in enumerate(lines[1:], 2):
            words = line.split("\t")
            try:
                internal, switching, leakage, total = (float(word) for word in words[2:])
            except ValueError:
                raise PowerError(f"{path} line {number} is not read: {line[:80]}")
            table[plain(words[0])] = {"internal": internal, "switching": switching, "leakage": leakage, "total": total}
    if not table:
        raise PowerError(f"{path} has no instances")
    return table


def read_activity(path):
    path = Path(path)
    if not path.exists():
        raise PowerError(f"no activity {path}")
    table = {}
    tcl = path.suffix == ".tcl"
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if tcl:
            if not line.startswith('set "::so::activity('):
                continue
            found = pattern.fullmatch(line)
            if not found:
                raise PowerError(f"{path} line {number} is not read: {line[:80]}")
            name, rate, duty = re.sub(r"\\(.)", r"\1", found.group(1)), found.group(2), found.group(3)
            inst, _, pin = name.rpartition(".")
        else:
            words = line.split("\t")
            if len(words) != 4 or "/" not in words[0]:
                raise PowerError(f"{path} line {number} is not read: {line[:80]}")
            name, rate, duty = words[0], words[1], words[2]
            inst, _, pin = name.rpartition("/")
        try:
            table[(plain(inst), pin)] = (float(rate), float(duty))
        except ValueError:
            raise PowerError(f"{path} line {number} is not read: {line[:80]}")
    if not table:
        raise PowerError(f"{path} gives no pin activity")
    return table


def read_arrivals(path):
    path = Path(path)
    if not path.exists():
        raise PowerError(f"no arrivals {path}")
    table = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        try:
            inst, _, pin = words[0].rpartition("/")
            if len(words) != 2 or not inst:
                raise ValueError
            table[(plain(inst), pin)] = float(words[1])
        except ValueError:
            raise PowerError(f"{path} line {number} is not read: {line[:80]}")
    if not table:
        raise PowerError(f"{path} gives no arrival")
    return table


def signoff_groups(path):
    if not Path(path).exists():
        raise PowerError(f"no sign-off report {path}")
    figures = json.loads(Path(path).read_text()).get("figures", {})
    names = {"clock": "clock_power_mw", "sequential": "sequential_power_mw", "combinational": "combinational_power_mw"}
    missing = [name for name in names.values() if name not in figures]
    if missing:
        raise PowerError(f"{path}: no {missing[0]} among the figures")
    return {group: float(figures[name]) for group, name in names.items()}


def timer_groups(path):
    if not Path(path).exists():
        raise PowerError(f"no power groups {path}")
    found = json.loads(Path(path).read_text())
    names = {"clock": "Clock", "sequential": "Sequential", "combinational": "Combinational"}
    try:
        return {group: 1000.0 * float(found[name]["total"]) for group, name in names.items()}
    except (KeyError, TypeError, ValueError):
        raise PowerError(f"{path}: no Clock, Sequential and Combinational totals")


def check_power(window, power, components, signal):
    missing = sorted(name for name in signal if name not in power)
    if missing:
        raise PowerError(f"{window}: {len(missing)} cells without power, such as {missing[0]}")
    unknown = sorted(name for name in power if name not in components)
    if unknown:
        raise PowerError(f"{window}: {len(unknown)} powered instances are not in the layout, such as {unknown[0]}")


def classify_groups(components, signal, cells, macros):
    groups = {}
    for name in signal:
        master = components[name]
        if name in cells:
            groups[name] = "clock"
        elif master in macros:
            groups[name] = "macro"
        elif SEQUENTIAL.match(master):
            groups[name] = "sequential"
        else:
            groups[name] = "combinational"
    return groups


def group_sums(power, groups):
    sums = dict.fromkeys([*GROUPS, "macro"], 0.0)
    for name, group in groups.items():
        sums[group] += 1000.0 * power[name]["total"]
    sums["cells"] = sum(sums[group] for group in GROUPS)
    return sums


def check_groups(window, sums, reference):
    for group in GROUPS:
        expected = reference[group]
        if abs(sums[group] - expected) > GROUP_TOLERANCE * max(expected, 1e-3):
            raise PowerError(f"{window}: the {group} cells add up to {sums[group]:.3f} mW, the power report gives "
                             f"{expected:.3f} mW")


# register banks

def bank_name(name):
    return re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "", name))


def word_name(name):
    # a register array's word is its name less the last index; a vector is
    # taken whole, as one load enable serves it
    base = re.sub(r"\$.*$", "", name)
    if len(re.findall(r"\[\d+\]", base)) < 2:
        return bank_name(name)
    return base[:base.rindex("[")]


def output_pin(pins):
    for pin in ("QN", "Q"):
        if pin in pins:
            return pin
    return None


def find_flops(components, outputs, sinks):
    flops = {}
    for (inst, pin), sink in sinks.items():
        master = components[inst]
        if pin == "CLK" and SEQUENTIAL.match(master) and not GATE.match(master):
            flops[inst] = {"master": master, "out": output_pin(outputs.get(master, ())), "bank": bank_name(inst),
                           "word": word_name(inst), "part": sink["part"], "gated": sink["gates"] > 0}
    return flops


def flop_energy(window, flops, activity, power, frequency):
    energies = defaultdict(list)
    for name, flop in flops.items():
        clock = activity.get((name, "CLK"), (0.0, 0.0))[0] / (2 * frequency)
        data = activity.get((name, "D"), (0.0, 0.0))[0] / frequency
        toggles = activity.get((name, flop["out"]), (0.0, 0.0))[0] / frequency
        if clock >= IDLE_CLOCKS and data <= IDLE_TOGGLES and toggles <= IDLE_TOGGLES:
            used = power[name]["total"] - power[name]["leakage"]
            energies[flop["master"]].append(used / (clock * frequency))
    if not energies:
        raise PowerError(f"{window}: no flop is clocked in every cycle while it holds, so the clock energy of a "
                         "flop cannot be measured")
    return {master: sum(values) / len(values) for master, values in energies.items()}, \
        {master: len(values) for master, values in energies.items()}


def leaf_share(cells, sinks, power):
    # a flop's share of the cells up to its synthesis gate, or of its own
    # driver alone where no synthesis gate lies above it
    below = sinks_below(cells)
    shares = {}
    for pin, sink in sinks.items():
        name = sink["driver"]
        total = 0.0
        while name and not (cells[name]["gate"] and is_unit_gate(name)):
            total += power[name]["total"] / below[name]
            if not sink["gates"] or cells[name]["gate"]:
                break
            name = cells[name]["parent"]
        shares[pin] = total
    return shares


def bank_table(flops, cells, sinks, owner, windows, scans, frequency):
    banks = defaultdict(list)
    for name, flop in flops.items():
        banks[flop["bank"]].append(name)
    rows = {bank: {"bank": bank, "unit": owner.get(members[0], ""), "flops": len(members),
                   "words": len({flops[name]["word"] for name in members}),
                   "part": "/".join(sorted({flops[name]["part"] for name in members})),
                   "behind_gate": sum(1 for name in members if flops[name]["gated"])}
            for bank, members in banks.items()}
    energies = {}
    for window, item in windows.items():
        power, activity = item["power"], item["activity"]
        energy, counted = flop_energy(window, flops, activity, power, frequency)
        fallback = sum(energy.values()) / len(energy)
        energies[window] = {"fj_per_edge": {master: round(1e15 * value, 3) for master, value in energy.items()},
                            "flops_measured": counted}
        shares = leaf_share(cells, sinks, power)
        scan = scans[item["dump_from"]]
        for bank, members in banks.items():
            words = defaultdict(lambda: {"clock": 0.0, "clock_mw": 0.0, "flops": 0})
            clocks, data, toggles, flop_mw = [], [], [], 0.0
            for name in members:
                flop = flops[name]
                if (name, "CLK") not in activity:
                    raise PowerError(f"{window}: no activity on the clock pin of {name}")
                clock = activity[(name, "CLK")][0] / (2 * frequency)
                clocks.append(clock)
                data.append(activity.get((name, "D"), (0.0, 0.0))[0] / frequency)
                toggles.append(activity.get((name, flop["out"]), (0.0, 0.0))[0] / frequency)
                flop_mw += 1000.0 * power[name]["total"]
                word = words[flop["word"]]
                word["flops"] += 1
                word["clock"] += clock
                word["clock_mw"] += 1000.0 * (energy.get(flop["master"], fallback) * clock * frequency
                                              + shares[(name, "CLK")])
            clock_mw = wasted = changed = 0.0
            for label, word in words.items():
                word_clock = word["clock"] / word["flops"]
                word_changed = scan["changed"][label] / scan["cycles"]
                clock_mw += word["clock_mw"]
                changed += word_changed * word["flops"]
                if word_clock > 0:
                    wasted += word["clock_mw"] * max(0.0, word_clock - word_changed) / word_clock
            rows[bank].update({
                f"{window}_clock": round(sum(clocks) / len(clocks), 4),
                f"{window}_d": round(sum(data) / len(data), 4),
                f"{window}_q": round(sum(toggles) / len(toggles), 4),
                f"{window}_changed": round(changed / len(members), 4),
                f"{window}_flop_mw": round(flop_mw, 4),
                f"{window}_clock_mw": round(clock_mw, 4),
                f"{window}_wasted_mw": round(wasted, 4),
            })
    return list(rows.values()), energies


# combinational logic

def logic_cells(layout, links):
    cells = {}
    for name in links["signal"]:
        cells[name] = {"master": layout["components"][name], "out": links["driven"].get(name, []),
                       "in": [net for _, net in links["reads"].get(name, [])]}
    return cells


def combinational_table(groups, owner, windows):
    rows = defaultdict(lambda: {"cells": 0})
    for name, group in groups.items():
        if group != "combinational":
            continue
        label = owner.get(name, "unattributed synthesis cells")
        rows[label]["cells"] += 1
        for window, item in windows.items():
            rows[label][f"{window}_mw"] = rows[label].get(f"{window}_mw", 0.0) + 1000.0 * item["power"][name]["total"]
    order = [label for label, _ in UNITS]
    result = []
    for label in sorted(rows, key=lambda item: (item not in order, order.index(item) if item in order else 0, item)):
        row = {"unit": label, **rows[label]}
        result.append({key: round(value, 4) if isinstance(value, float) else value for key, value in row.items()})
    return result


def destinations(layout, links, groups, flops):
    # the register banks that take each logic cell's result by their data
    # pins; ports, macros, gate enables, resets and other clocks count as a
    # use in every cycle
    port_nets = set(links["ports"].values())
    reached = {}
    state = {}

    def visit(name):
        if name in reached:
            return reached[name]
        if state.get(name) == "open":
            raise PowerError(f"a loop of logic runs through {name}")
        state[name] = "open"
        found = {"banks": set(), "scan": False, "live": False}
        for net in links["driven"].get(name, []):
            if net in port_nets:
                found["live"] = True
            for load, pin in links["loads"][net]:
                flop = flops.get(load)
                if groups.get(load) == "combinational":
                    below = visit(load)
                    found["banks"] |= below["banks"]
                    found["scan"] |= below["scan"]
                    found["live"] |= below["live"]
                elif flop and flop["part"] not in CLOCK_PORTS[1:] and pin == "D":
                    found["banks"].add(flop["bank"])
                elif flop and pin in ("SI", "SE"):
                    found["scan"] = True
                else:
                    found["live"] = True
        state[name] = "done"
        reached[name] = found
        return found

    sys.setrecursionlimit(max(100000, sys.getrecursionlimit()))
    for name, group in groups.items():
        if group == "combinational":
            visit(name)
    return reached


def scan_dump(path, period_ps, scope, flop_banks, watched):
    # counts, cycle by cycle, the cycles in which each bank is clocked and in
    # which it changes, and for each watched cell the toggles whose result no
    # bank takes at the next edge
    path = Path(path)
    if not path.exists():
        raise PowerError(f"no dump {path}")
    bank_names = sorted({bank for bank, _, _ in flop_banks.values()})
    bank_index = {bank: index for index, bank in enumerate(bank_names)}
    word_names = sorted({word for _, word, _ in flop_banks.values()})
    word_index = {word: index for index, word in enumerate(word_names)}
    cell_names = sorted(watched)
    cell_index = {name: index for index, name in enumerate(cell_names)}
    actions = defaultdict(list)
    clock_ids = set()
    with open(path, "rb") as reader:
        scopes = []
        for line in reader:
            if line.startswith(b"$scope"):
                scopes.append(line.split()[2].decode())
            elif line.startswith(b"$upscope"):
                scopes.pop()
            elif line.startswith(b"$var"):
                words = line.split()
                ident, pin = words[3], words[4].decode()
                if tuple(scopes) == scope and pin == "clk":
                    clock_ids.add(ident)
                elif len(scopes) == len(scope) + 1 and tuple(scopes[:-1]) == scope:
                    inst = plain(scopes[-1])
                    flop = flop_banks.get(inst)
                    if flop and pin == flop[2]:
                        actions[ident].append((0, word_index[flop[1]]))
                    elif flop and pin == "CLK":
                        actions[ident].append((1, bank_index[flop[0]]))
                    if inst in watched and pin in watched[inst][1]:
                        actions[ident].append((2, cell_index[inst]))
            elif line.startswith(b"$enddefinitions"):
                break
        else:
            raise PowerError(f"{path} has no header")
        if not clock_ids:
            raise PowerError(f"{path}: no clk in scope {'.'.join(scope)}")
        seen = {index for entries in actions.values() for kind, index in entries if kind == 1}
        missing = [bank for bank in bank_names if bank_index[bank] not in seen]
        if missing:
            raise PowerError(f"{path}: the clock pins of bank {missing[0]} are not in the dump")
        body = reader.tell()

        # first rising edge of clk after the values at the start
        first = None
        time = None
        started = False
        for line in reader:
            if not started:
                started = line.startswith(b"$end")
            elif line[:1] == b"#":
                time = int(line[1:])
            elif line[:1] == b"1" and line[1:].strip() in clock_ids and time is not None:
                first = time
                break
        if first is None:
            raise PowerError(f"{path}: clk never rises")
        reader.seek(body)

        changed = [0] * len(word_names)
        last_change = [-1] * len(word_names)
        clocked = [set() for _ in bank_names]
        toggles = [0] * len(cell_names)
        unused = [0] * len(cell_names)
        pending = defaultdict(Counter)
        dests = [tuple(bank_index[bank] for bank in watched[name][0]) for name in cell_names]

        def resolve(before):
            for cycle in sorted(cycle for cycle in pending if cycle < before):
                for cell, count in pending.pop(cycle).items():
                    if not any(cycle + 1 in clocked[bank] for bank in dests[cell]):
                        unused[cell] += count

        cycle = 0
        started = False
        for line in reader:
            first_char = line[:1]
            if first_char == b"#":
                time = int(line[1:])
                cycle = 0 if time < first else (time - first) // period_ps + 1
                # changes at an edge belong to the cycle that it starts
                resolve(cycle if time > first + (cycle - 1) * period_ps else cycle - 1)
                continue
            if not started:
                if line.startswith(b"$end"):
                    started = True
                continue
            if first_char not in b"01xzXZ" or len(line) < 3:
                continue
            ident = line[1:].strip()
            if ident in clock_ids and first_char == b"1" and time > first and (time - first) % period_ps:
                raise PowerError(f"{path}: clk rises at {time} ps, off the {period_ps} ps grid from {first} ps")
            for kind, index in actions.get(ident, ()):
                if kind == 0:
                    if last_change[index] != cycle:
                        last_change[index] = cycle
                        changed[index] += 1
                elif kind == 1:
                    if first_char == b"1":
                        clocked[index].add(cycle)
                else:
                    toggles[index] += 1
                    pending[cycle][index] += 1
        end = time
    cycles = 0 if end is None or end < first else (end - first) // period_ps + 1
    if cycles < 1:
        raise PowerError(f"{path}: no whole cycle")

    # toggles of the last cycle meet their edge past the dump, so they count as used
    resolve(cycles)
    return {"cycles": cycles,
            "clocked": {bank: len(clocked[index]) for bank, index in bank_index.items()},
            "changed": {word: changed[index] for word, index in word_index.items()},
            "toggles": {name: toggles[index] for name, index in cell_index.items()},
            "unused": {name: unused[index] for name, index in cell_index.items()}}


def datapath_table(reached, banks, windows, scans, wide):
    by_bank = {row["bank"]: row for row in banks}
    rows = defaultdict(lambda: defaultdict(float))
    for window, item in windows.items():
        power = item["power"]
        scan = scans[item["dump_from"]]
        for name, found in reached.items():
            if found["live"] or not (found["banks"] or found["scan"]):
                continue
            dynamic = 1000.0 * (power[name]["internal"] + power[name]["switching"])
            if found["banks"]:
                key = max(found["banks"], key=lambda bank: (by_bank[bank]["flops"], bank))
                toggles = scan["toggles"].get(name, 0)
                share = scan["unused"].get(name, 0) / toggles if toggles else 0.0
            else:
                key, share = "scan paths", 1.0
            rows[key][f"{window}_cone_mw"] += 1000.0 * power[name]["total"]
            rows[key][f"{window}_unused_mw"] += dynamic * share
            if window == next(iter(windows)):
                rows[key]["cells"] += 1
    result = []
    first = next(iter(windows))
    for key, values in rows.items():
        flops_count = by_bank[key]["flops"] if key in by_bank else 0
        if key in by_bank and flops_count < wide:
            continue
        row = {"destination": key, "flops": flops_count, "cells": int(values["cells"])}
        for window in windows:
            row[f"{window}_capture"] = by_bank[key][f"{window}_clock"] if key in by_bank else 0.0
            row[f"{window}_cone_mw"] = round(values[f"{window}_cone_mw"], 4)
            row[f"{window}_unused_mw"] = round(values[f"{window}_unused_mw"], 4)
        result.append(row)
    return sorted(result, key=lambda row: -row[f"{first}_unused_mw"])


def hold_table(layout, links, groups, windows):
    components = layout["components"]
    port_nets = set(links["ports"].values())
    holds = [name for name in groups if master_kind(components[name]).startswith("HB") or HOLD_NAME.match(name)]

    def feeds(name, seen):
        kinds = set()
        for net in links["driven"].get(name, []):
            if net in port_nets:
                kinds.add("output port")
            for load, pin in links["loads"][net]:
                master = master_kind(components[load])
                if load in seen:
                    continue
                if groups.get(load) == "combinational" and REPEATER.match(master):
                    seen.add(load)
                    kinds |= feeds(load, seen)
                elif groups.get(load) == "sequential" and pin == "SI":
                    kinds.add("scan input")
                elif groups.get(load) == "sequential" and pin == "D":
                    kinds.add("register data")
                elif groups.get(load) == "macro":
                    kinds.add("macro")
                else:
                    kinds.add("logic")
        return kinds

    rows = defaultdict(lambda: defaultdict(float))
    for name in holds:
        kinds = feeds(name, {name})
        key = (master_kind(components[name]), " and ".join(sorted(kinds)) or "nothing")
        rows[key]["cells"] += 1
        for window, item in windows.items():
            rows[key][f"{window}_mw"] += 1000.0 * item["power"][name]["total"]
    result = []
    for (master, feeds_to), values in sorted(rows.items(), key=lambda item: (-item[1]["cells"], item[0])):
        row = {"master": master, "feeds": feeds_to, "cells": int(values["cells"])}
        row.update({key: round(value, 4) for key, value in values.items() if key != "cells"})
        result.append(row)
    return result


# levers

def internal_energy(cells, names, windows):
    # internal energy of a buffer for each toggle of its output, by master,
    # over every window, so that a master idle in one window is still priced
    energy = defaultdict(float)
    toggles = defaultdict(float)
    for item in windows.values():
        for name in names:
            rate = item["activity"].get((name, "Y"), (0.0, 0.0))[0]
            if rate > 0:
                energy[cells[name]["master"]] += item["power"][name]["internal"]
                toggles[cells[name]["master"]] += rate
    return {master: energy[master] / toggles[master] for master in energy}


def lever_table(cells, links, groups, banks, datapaths, holds, windows):
    gates = {name for name, cell in cells.items() if cell["gate"] and not is_unit_gate(name)}
    below_gates = [name for name, cell in cells.items() if not cell["gate"] and cell["parent"] in gates]
    inner = [name for name, cell in cells.items() if not cell["gate"] and not cell["sinks"]
             and not name.startswith(MACRO_CLOCK) and cell["parent"] not in gates]
    enables = set()
    for name in gates:
        enables |= {net for pin, net in links["reads"][name] if pin == "ENA"}
    merged = len(gates) - len(enables)
    energy = internal_energy(cells, [name for name, cell in cells.items() if not cell["gate"]
                                     and not name.startswith(MACRO_CLOCK)], windows)
    if SMALLEST_BUFFER not in energy:
        raise PowerError(f"no {SMALLEST_BUFFER} of the tree toggles, so a smaller buffer cannot be priced")
    rows = {}
    for window, item in windows.items():
        power = item["power"]

        def resized(names):
            small = energy[SMALLEST_BUFFER]
            return sum(1000.0 * power[name]["internal"] * max(0.0, 1.0 - small / energy[cells[name]["master"]])
                       for name in names if cells[name]["master"] in energy)

        gate_mw = sum(1000.0 * power[name]["total"] for name in gates)
        values = {
            "leaf buffers below synthesis gates, as " + SMALLEST_BUFFER: (
                len(below_gates), sum(1000.0 * power[name]["total"] for name in below_gates),
                resized(below_gates)),
            "upper tree buffers, as " + SMALLEST_BUFFER: (
                len(inner), sum(1000.0 * power[name]["total"] for name in inner), resized(inner)),
            "synthesis gates that share an enable, merged": (
                merged, gate_mw, gate_mw * merged / len(gates) if gates else 0.0),
            "register banks clocked while they hold, gated by word": (
                sum(1 for row in banks if row[f"{window}_wasted_mw"] > 0),
                sum(row[f"{window}_clock_mw"] for row in banks), sum(row[f"{window}_wasted_mw"] for row in banks)),
            "logic whose result no bank takes, held by its registers": (
                sum(row["cells"] for row in datapaths if row["destination"] != "scan paths"),
                sum(row[f"{window}_cone_mw"] for row in datapaths if row["destination"] != "scan paths"),
                sum(row[f"{window}_unused_mw"] for row in datapaths if row["destination"] != "scan paths")),
            "logic on scan inputs, toggling in functional mode": (
                sum(row["cells"] for row in datapaths if row["destination"] == "scan paths"),
                sum(row[f"{window}_cone_mw"] for row in datapaths if row["destination"] == "scan paths"),
                sum(row[f"{window}_unused_mw"] for row in datapaths if row["destination"] == "scan paths")),
            "hold cells, all removed": (
                sum(row["cells"] for row in holds), sum(row[f"{window}_mw"] for row in holds),
                sum(row[f"{window}_mw"] for row in holds)),
            "leakage of every standard cell (a swap to a higher Vt, not a saving)": (
                sum(1 for name, group in groups.items() if group in GROUPS),
                sum(1000.0 * power[name]["leakage"] for name, group in groups.items() if group in GROUPS), 0.0),
        }
        for lever, (count, now, saving) in values.items():
            row = rows.setdefault(lever, {"lever": lever, "cells": count})
            row[f"{window}_now_mw"] = round(now, 4)
            row[f"{window}_saving_mw"] = round(saving, 4)
    return list(rows.values())


# the goal

def goal_table(signoff_report, handoff_report, limits_path):
    limits = tomllib.loads(Path(limits_path).read_text())
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "cell_power_mw"]
    if len(goals) != 1 or "max" not in goals[0]:
        raise PowerError(f"{limits_path}: no single cell_power_mw goal with a max")
    goal = float(goals[0]["max"])
    rows = []
    if signoff_report:
        groups = signoff_groups(signoff_report)
        rows.append(("sign-off", SIGNOFF_WINDOW, *(groups[group] for group in GROUPS)))
    if handoff_report:
        report = json.loads(Path(handoff_report).read_text())
        if not report.get("loads"):
            raise PowerError(f"{handoff_report}: no loads")
        for entry in report["loads"].values():
            for window, result in entry["windows"].items():
                groups = result["groups_mw"]
                rows.append(("hand-off", window, groups["clock network"], groups["registers"], groups["combinational"]))
    table = []
    for measure, window, clock, registers, logic in rows:
        cells = clock + registers + logic
        row = {"measure": measure, "window": window, "clock_mw": round(clock, 3), "registers_mw": round(registers, 3),
               "combinational_mw": round(logic, 3), "cells_mw": round(cells, 3)}
        if window in (SIGNOFF_WINDOW, "full_load_recall"):
            row.update(goal_mw=goal, cut_mw=round(cells - goal, 3), cut_pct=round(100.0 * (cells - goal) / cells, 1))
        table.append(row)
    if not table:
        raise PowerError("neither a sign-off report nor a hand-off report was given")
    return table


# measurement sessions

def session_head(libraries, macros, netlist, sdc):
    lines = [f"read_lef {lef}" for lef in lef_files(macros)]
    lines += [f"read_liberty {library}" for library in libraries]
    lines += [f"read_verilog {netlist}", "link_design gully_stag", f"read_sdc {sdc}"]
    return lines


def slow_libraries(typical):
    slow = []
    for library in typical:
        if "_TT_" not in library.name:
            slow.append(library)
            continue
        found = sorted(library.parent.glob(re.sub(r"_TT_nldm_\d+", "_SS_nldm_*", library.name)))
        if len(found) != 1:
            raise PowerError(f"expected one slow library beside {library.name}, found {len(found)}")
        slow.append(found[0])
    return slow


def arrival_script(libraries, macros, netlist, spef, sdc, target):
    lines = session_head(libraries, macros, netlist, sdc)
    lines += [
        f"read_spef {spef}",
        "set_propagated_clock [all_clocks]",
        f"set out [open {target} w]",
        "foreach pin [get_pins -hierarchical *] {",
        "  if {[get_property $pin direction] ne \"input\"} continue",
        "  if {![llength [get_property $pin clocks]]} continue",
        "  puts $out \"[get_full_name $pin]\\t[get_property $pin arrival_max_rise]\"",
        "}",
        "close $out",
        "puts \"SCRIPT DONE\"",
    ]
    return "\n".join(lines) + "\n"


def activity_script(libraries, macros, netlist, sdc, vcd, target):
    lines = session_head(libraries, macros, netlist, sdc)
    lines += [
        f"read_vcd -scope gully_stag_tb/dut {vcd}",
        f"set out [open {target} w]",
        "foreach pin [get_pins -hierarchical *] {",
        "  lassign [get_property $pin activity] rate duty origin",
        "  puts $out \"[get_full_name $pin]\\t$rate\\t$duty\\t$origin\"",
        "}",
        "close $out",
        "puts \"SCRIPT DONE\"",
    ]
    return "\n".join(lines) + "\n"


def measure(args, design, work, windows, timing):
    netlist = Path(args.netlist).resolve()
    spef = Path(args.spef).resolve()
    for path in (netlist, spef):
        if not path.exists():
            raise PowerError(f"no {path}")
    sdc = Path(args.sdc).resolve()
    macros = design["macros"]
    _, _, _, masters = read_top(netlist, "gully_stag")
    typical = liberty_files(masters, macros)
    jobs = []
    corners = {"typical": typical, "slow": slow_libraries(typical)} if timing else {}
    for corner, libraries in corners.items():
        target = work / f"arrivals_{corner}.tsv"
        jobs.append((work / f"arrivals_{corner}.tcl", arrival_script(libraries, macros, netlist, spef, sdc, target),
                     target))
    for window, vcd in windows.items():
        target = work / f"{window}.activity.tsv"
        jobs.append((work / f"activity_{window}.tcl", activity_script(typical, macros, netlist, sdc, Path(vcd).resolve(), target),
                     target))

    def run(job):
        script, text, target = job
        target.unlink(missing_ok=True)
        script.write_text(text)
        run_tcl(args, script, script.with_suffix(".log"), work)
        if not target.exists() or target.stat().st_size == 0:
            raise PowerError(f"{script.name} wrote no {target.name}")
        return target

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(run, jobs))
    arrivals = {corner: work / f"arrivals_{corner}.tsv" for corner in corners}
    activities = {window: work / f"{window}.activity.tsv" for window in windows}
    return arrivals, activities


# output

def write_csv(path, rows):
    if not rows:
        path.write_text("")
        return
    keys = list(rows[0])
    for row in rows[1:]:
        keys += [key for key in row if key not in keys]
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=keys)
        writer.writeheader()
        writer.writerows(rows)


def text_table(rows, columns, limit=None):
    shown = rows[:limit] if limit else rows
    cells = [[str(row.get(column, "")) for column in columns] for row in shown]
    widths = [max(len(column), *(len(line[index]) for line in cells)) for index, column in enumerate(columns)]
    lines = ["  ".join(column.ljust(width) for column, width in zip(columns, widths))]
    lines += ["  ".join(value.ljust(width) for value, width in zip(line, widths)) for line in cells]
    if limit and len(rows) > limit:
        lines.append(f"({len(rows) - limit} more rows in the CSV)")
    return lines


def parse_pairs(items, what):
    pairs = {}
    for item in items:
        name, _, path = item.partition("=")
        if not name or not path:
            raise PowerError(f"{what} takes NAME=FILE, not {item}")
        pairs[name] = Path(path)
    return pairs


def main():
    parser = argparse.ArgumentParser(
        description="Census of the standard-cell power of a routed block: the clock tree by unit gate, the register "
                    "banks by clock and data activity, logic by unit, hold cells, and the power goal.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", help="LEF files for pin directions; by default the kit's and the macros'")
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "gully_stag.func.sdc"))
    parser.add_argument("--power-work", help="work folder of the power report: each window's instances and dump, "
                                             "its netlist and parasitics")
    parser.add_argument("--handoff-report", help="power_report.json of the hand-off power report")
    parser.add_argument("--signoff", help="sign-off output folder of the block (power, activity, report.json)")
    parser.add_argument("--limits", required=True, help="limits file with the cell_power_mw goal")
    parser.add_argument("--power", action="append", default=[], metavar="WINDOW=FILE",
                        help="instance power of a window, in place of those found")
    parser.add_argument("--activity", action="append", default=[], metavar="WINDOW=FILE",
                        help="pin activity of a window, in place of a timer session on its dump")
    parser.add_argument("--dump", action="append", default=[], metavar="WINDOW=FILE",
                        help="value dump of a window, for the cycles in which banks are clocked and change")
    parser.add_argument("--changes-from", default="full_load_recall",
                        help="window whose dump lends its cycle counts to a window without one")
    parser.add_argument("--arrivals", action="append", default=[], metavar="CORNER=FILE",
                        help="clock arrivals at a corner, in place of a timer session")
    parser.add_argument("--netlist", help="netlist of the timer sessions; default the power report's")
    parser.add_argument("--spef", help="parasitics of the timer sessions; default the power report's")
    parser.add_argument("--work", default=str(ROOT / "build" / "lp_census" / "census_work"))
    parser.add_argument("--out", default=str(ROOT / "build" / "lp_census" / "census"))
    parser.add_argument("--wide", type=int, default=16, help="fewest flops of a bank whose logic is listed")
    parser.add_argument("--top", type=int, default=12, help="rows of each table in the text report")
    parser.add_argument("--tcl-runner", default=str(ROOT / "tools" / "run_tcl.sh"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    try:
        out = Path(args.out).resolve()
        out.mkdir(parents=True, exist_ok=True)
        (out / "census.json").unlink(missing_ok=True)
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        design = json.loads(Path(args.design).read_text())
        macros = design["macros"]
        period_ns = main_period(design)

        # layout and its clock tree
        layout = read_def(args.def_file)
        outputs = read_lef_pins(args.lef or lef_files(macros))
        links = connect(layout, outputs)
        cells, sinks, nets = walk_tree(layout, links)
        groups = classify_groups(layout["components"], links["signal"], cells, set(macros))

        # each window's instance power, activity and dump
        power_files, activity_files, dumps, references = {}, {}, {}, {}
        if args.signoff:
            signoff = Path(args.signoff)
            power_files[SIGNOFF_WINDOW] = signoff / "power" / "instances.tsv"
            activity_files[SIGNOFF_WINDOW] = signoff / "activity" / "activity.tcl"
            references[SIGNOFF_WINDOW] = signoff_groups(signoff / "report.json")
        if args.power_work:
            power_work = Path(args.power_work)
            if args.handoff_report and Path(args.handoff_report).stat().st_mtime < Path(args.def_file).stat().st_mtime:
                raise PowerError(f"{args.handoff_report} is older than {args.def_file}")
            for window in HANDOFF_WINDOWS:
                power_files[window] = power_work / f"{window}.instances.json"
                dumps[window] = power_work / f"{window}.vcd"
                references[window] = timer_groups(power_work / f"{window}.groups.json")
        power_files.update(parse_pairs(args.power, "--power"))
        activity_files.update(parse_pairs(args.activity, "--activity"))
        dumps.update(parse_pairs(args.dump, "--dump"))
        arrival_files = parse_pairs(args.arrivals, "--arrivals")
        if not power_files:
            raise PowerError("no window: give --power-work, --signoff or --power")
        borrowed = {}
        for window in power_files:
            source = window if window in dumps else args.changes_from
            if source not in dumps:
                raise PowerError(f"window {window} has no dump, and no window {args.changes_from} lends one")
            borrowed[window] = source

        # timer sessions for what was not given
        to_read = {window: dumps[window] for window in power_files if window not in activity_files}
        if to_read or not arrival_files:
            if not args.power_work and not (args.netlist and args.spef):
                raise PowerError("the timer sessions need --power-work or --netlist and --spef")
            args.netlist = args.netlist or str(Path(args.power_work) / "final.v")
            args.spef = args.spef or str(Path(args.power_work) / "final.spef")
            measured_arrivals, measured = measure(args, design, work, to_read, not arrival_files)
            activity_files.update(measured)
            arrival_files = arrival_files or measured_arrivals

        # read and check every window
        windows = {}
        sums = {}
        for window, path in power_files.items():
            power = read_instance_power(path)
            check_power(window, power, layout["components"], links["signal"])
            sums[window] = group_sums(power, groups)
            if window in references:
                check_groups(window, sums[window], references[window])
            windows[window] = {"power": power, "activity": read_activity(activity_files[window]),
                               "dump_from": borrowed[window]}
        arrivals = {corner: read_arrivals(path) for corner, path in arrival_files.items()}

        # cycle counts from the dumps
        frequency = 1e9 / period_ns
        flops = find_flops(layout["components"], outputs, sinks)
        reached = destinations(layout, links, groups, flops)
        flop_banks = {name: (flop["bank"], flop["word"], flop["out"]) for name, flop in flops.items()}
        watched = {name: (sorted(found["banks"]), sorted(outputs[layout["components"][name]]))
                   for name, found in reached.items() if found["banks"] and not found["live"]}
        sources = sorted(set(borrowed.values()))
        with ProcessPoolExecutor(max_workers=max(1, min(args.jobs, len(sources)))) as pool:
            futures = {source: pool.submit(scan_dump, dumps[source], round(1000 * period_ns), DUMP_SCOPE, flop_banks,
                                           watched) for source in sources}
            scans = {source: future.result() for source, future in futures.items()}

        # tables
        powers = {window: item["power"] for window, item in windows.items()}
        tree = tree_census(layout, cells, sinks, nets, arrivals, powers)
        leaves = gate_leaves(cells)
        owner, _ = attribute(logic_cells(layout, links))
        banks, energies = bank_table(flops, cells, sinks, owner, windows, scans, frequency)
        first = next(iter(windows))
        banks.sort(key=lambda row: -row[f"{first}_wasted_mw"])
        logic = combinational_table(groups, owner, windows)
        datapaths = datapath_table(reached, banks, windows, scans, args.wide)
        holds = hold_table(layout, links, groups, windows)
        clock_masters = clock_cells(cells, windows)
        levers = lever_table(cells, links, groups, banks, datapaths, holds, windows)
        goal = goal_table((Path(args.signoff) / "report.json") if args.signoff else None, args.handoff_report,
                          args.limits)
    except (PowerError, OSError, KeyError, ValueError) as error:
        print(f"power census: not made: {error}", file=sys.stderr)
        return 2

    # write
    tables = {"clock_tree": tree, "clock_cells": clock_masters, "gate_leaves": leaves, "banks": banks,
              "combinational": logic, "datapaths": datapaths, "hold_cells": holds, "levers": levers, "goal": goal}
    for name, rows in tables.items():
        write_csv(out / f"{name}.csv", rows)
    summary = {"windows": list(windows), "period_ns": period_ns, "groups_mw": sums, "flop_clock_energy": energies,
               "sources": {"def": str(Path(args.def_file).resolve()),
                           "power": {window: str(path) for window, path in power_files.items()},
                           "activity": {window: str(path) for window, path in activity_files.items()},
                           "arrivals": {corner: str(path) for corner, path in arrival_files.items()},
                           "dumps": {window: str(dumps[source]) for window, source in borrowed.items()}},
               "dump_cycles": {source: scan["cycles"] for source, scan in scans.items()},
               "tables": tables}
    (out / "census.json").write_text(json.dumps(summary, indent=2) + "\n")

    lines = [f"power census of {args.def_file}", f"windows: {', '.join(windows)} (first is the ranking's)", ""]
    lines.append("groups by window, mW")
    lines += text_table([{"window": window, **{key: round(value, 3) for key, value in values.items()}}
                         for window, values in sums.items()], ["window", *GROUPS, "cells", "macro"])
    corners = list(arrivals)
    tree_columns = ["part", "gates", "buffers", *BUFFER_SIZES, "levels", "wire_um", "sinks", "leaf_buffers",
                    "sinks_per_leaf", *[f"insertion_{corner}_ps" for corner in corners],
                    *[f"skew_{corner}_ps" for corner in corners], *[f"{window}_mw" for window in windows]]
    sections = [
        ("a. clock tree by unit gate (insertion: late arrival at the sinks, derates of the constraints)", tree,
         tree_columns, None),
        ("a. clock cells by size and role", clock_masters,
         ["master", "role", "cells", *[f"{window}_mw" for window in windows]], None),
        ("a. what each synthesis gate drives", leaves, ["below_gate", "buffers", "sinks", "gates"], args.top),
        ("b. register banks, ranked by clock power spent while they hold (per cycle: clock edges, D and Q toggles)",
         banks, ["bank", "flops", "part", *[f"{window}_{key}" for window in list(windows)[:2]
                                            for key in ("clock", "d", "q", "changed", "clock_mw", "wasted_mw")]],
         args.top),
        ("c. combinational power by unit", logic, ["unit", "cells", *[f"{window}_mw" for window in windows]], None),
        ("c. logic whose result is not taken, by the bank it feeds", datapaths,
         ["destination", "flops", "cells", *[f"{window}_{key}" for window in list(windows)[:2]
                                             for key in ("capture", "cone_mw", "unused_mw")]], args.top),
        ("c. hold cells", holds, ["master", "feeds", "cells", *[f"{window}_mw" for window in windows]], args.top),
        ("levers: power now and the most each could save, mW", levers,
         ["lever", "cells", *[f"{window}_{key}" for window in windows for key in ("now_mw", "saving_mw")]], None),
        ("d. standard-cell power against the goal", goal,
         ["measure", "window", "clock_mw", "registers_mw", "combinational_mw", "cells_mw", "goal_mw", "cut_mw",
          "cut_pct"], None),
    ]
    for title, rows, columns, limit in sections:
        lines += ["", title]
        lines += text_table(rows, columns, limit)
    (out / "census.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power census: tables in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
