#!/usr/bin/env python3
"""Plans a metal-only ECO: compares each register's next-state function in the routed
base netlist with the patched synthesized netlist, writes each change as the old input
ORed with a product of two existing nets, and takes the spare cells for it from the
nearest cluster. Writes the plan that flow/eco_spare.tcl applies, and a record."""
import argparse
import gzip
import random
import re
import sys
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1
KEEP_PREFIX = "u_csr.u_selects."


class StopEco(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            sequential = bool(re.search(r"^\s*(ff|latch|clock_gating_integrated_cell)\b", body, re.M))
            pins = {}
            marks = [(m.start(), m.group(1)) for m in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body, re.M)]
            for number, (at, pin) in enumerate(marks):
                stop = marks[number + 1][0] if number + 1 < len(marks) else len(body)
                part = body[at:stop]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", part)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", part)
                pins[pin] = (direction.group(1) if direction else "", function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return [part.strip() for part in parts]


def constant_bits(text):
    match = re.match(r"(\d+)'([bhd])([0-9a-fA-FxzXZ_]+)$", text)
    if not match:
        return None
    width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
    value = int(digits, {"b": 2, "h": 16, "d": 10}[base]) if not re.search("[xzXZ]", digits) else 0
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]


def read_modules(path):
    text = Path(path).read_text()
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\S+?)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.S | re.M):
        name, header, body = match.group(1), match.group(2), match.group(3)
        widths, ports = {}, [plain(port) for port in header.split(",") if port.strip()]
        directions = {}
        instances, assigns = [], []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
            if declaration:
                for net in declaration.group(4).split(","):
                    net = plain(net)
                    if declaration.group(2):
                        widths[net] = (int(declaration.group(2)), int(declaration.group(3)))
                    if declaration.group(1) != "wire":
                        directions[net] = declaration.group(1)
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                assigns.append((left.strip(), right.strip()))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                raise StopEco(f"{path}: cannot read '{statement[:80]}'")
            pins = {pin: connection.strip() for pin, connection in
                    re.findall(r"\.(\w+)\(\s*((?:\\\S+\s|[^()])*?)\s*\)\s*(?=,|$)", instance.group(3), re.S)}
            instances.append((instance.group(1), plain(instance.group(2)), pins))
        modules[name] = {"ports": ports, "widths": widths, "directions": directions,
                         "instances": instances, "assigns": assigns}
    return modules


def bits_of(connection, widths):
    connection = connection.strip()
    if not connection:
        return []
    if connection.startswith("{"):
        bits = []
        for part in split_top(connection[1:-1]):
            bits += bits_of(part, widths)
        return bits
    constant = constant_bits(connection)
    if constant:
        return constant
    name = plain(connection)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read_netlist(path):
    modules = read_modules(path)
    readers = {cell for module in modules.values() for cell, _, _ in module["instances"]}
    tops = [name for name in modules if name not in readers]
    if len(tops) != 1:
        raise StopEco(f"{path}: {len(tops)} top modules")
    instances, assigns = {}, []

    def expand(module_name, prefix, netmap):
        module = modules[module_name]

        def net(local):
            if local.startswith("1'b"):
                return local
            return netmap.get(local, prefix + local)

        for left, right in module["assigns"]:
            for target, source in zip(bits_of(left, module["widths"]), bits_of(right, module["widths"])):
                assigns.append((net(target), net(source)))
        for cell, name, pins in module["instances"]:
            if cell in modules:
                child = modules[cell]
                childmap = {}
                for port, connection in pins.items():
                    outer = bits_of(connection, module["widths"])
                    inner = bits_of(port, child["widths"])
                    for inner_bit, outer_bit in zip(inner, outer):
                        childmap[inner_bit] = net(outer_bit)
                expand(cell, f"{prefix}{name}/", childmap)
            else:
                instances[prefix + name] = {"cell": cell, "pins": {pin: net(plain(c)) for pin, c in pins.items()
                                                                    if c.strip()}}

    expand(tops[0], "", {})
    top = modules[tops[0]]
    inputs = set()
    for port, direction in top["directions"].items():
        if direction == "input":
            inputs.update(bits_of(port, top["widths"]))
    return instances, assigns, inputs


def compile_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ").strip()
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    if expression.strip() in ("0", "1"):
        value = MASK if expression.strip() == "1" else 0
        return [], lambda values: value
    code = compile(expression, function, "eval")
    return names, lambda values: eval(code, {}, values) & MASK


class Netlist:
    def __init__(self, path, library):
        self.instances, assigns, self.inputs = read_netlist(path)
        self.library = library
        self.driver = {}
        self.alias = dict(assigns)
        for name, inst in self.instances.items():
            cell = library.get(inst["cell"])
            for pin, net in inst["pins"].items():
                direction = cell["pins"].get(pin, ("", None))[0] if cell else ("output" if pin in ("Q", "QN", "Y") else "")
                if direction == "output" and net:
                    self.driver[net] = (name, pin)
        self.values = {}

    def registers(self):
        return sorted(name for name, inst in self.instances.items()
                      if inst["cell"] in self.library and self.library[inst["cell"]]["sequential"]
                      and "D" in inst["pins"])

    def value(self, net, leaves):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = MASK
                stack.pop()
                continue
            if current in self.alias:
                source = self.alias[current]
                if source not in self.values:
                    stack.append(source)
                    continue
                self.values[current] = self.values[source]
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = leaves(("net", current))
                stack.pop()
                continue
            name, pin = self.driver[current]
            inst = self.instances[name]
            cell = self.library.get(inst["cell"])
            if cell is None or cell["sequential"]:
                function = cell["pins"][pin][1] if cell else None
                state = leaves(("state", name))
                if function in ("IQN", "!IQ"):
                    self.values[current] = ~state & MASK
                elif function in ("IQ", "!IQN"):
                    self.values[current] = state
                else:
                    self.values[current] = leaves(("pin", name, pin))
                stack.pop()
                continue
            function = cell["pins"][pin][1]
            if function is None:
                raise StopEco(f"{inst['cell']}/{pin} has no function")
            compiled = cell.setdefault("compiled", {})
            if pin not in compiled:
                compiled[pin] = compile_function(function)
            names, evaluate = compiled[pin]
            missing = [inst["pins"].get(input_pin) for input_pin in names
                       if inst["pins"].get(input_pin) not in self.values]
            if None in missing:
                raise StopEco(f"{name}: an input of {pin} is not connected")
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = evaluate({input_pin: self.values[inst["pins"][input_pin]] for input_pin in names})
            stack.pop()
        return self.values[net]

    def support(self, net):
        """Registers and ports that the net's cone reads."""
        seen, found, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.alias:
                stack.append(self.alias[current])
                continue
            if current not in self.driver:
                found.add(("net", current))
                continue
            name, pin = self.driver[current]
            cell = self.library.get(self.instances[name]["cell"])
            if cell is None or cell["sequential"]:
                found.add(("state", name))
                continue
            if current.startswith(KEEP_PREFIX):
                found.add(("kept", current))
            names, _ = compile_function(cell["pins"][pin][1])
            stack.extend(self.instances[name]["pins"][input_pin] for input_pin in names)
        return found


def read_def_places(path):
    text = Path(path).read_text()
    scale = float(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    places = {}
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text[start:end]):
        places[plain(match.group(1).replace("\\", ""))] = (match.group(2), int(match.group(3)) / scale,
                                                           int(match.group(4)) / scale)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed netlist of the base")
    parser.add_argument("--base-def", required=True, help="routed DEF of the base, for the spares' places")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--record", required=True)
    args = parser.parse_args()
    record = []

    try:
        used = set()
        for path in (args.base, args.patched):
            used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", Path(path).read_text(), re.M))
        library = read_liberty(args.liberty, used)
        unknown = sorted(cell for cell in used if cell not in library)
        if unknown:
            raise StopEco(f"no Liberty function for {', '.join(unknown[:5])}")
        base = Netlist(args.base, library)
        patched = Netlist(args.patched, library)

        generator = random.Random(20261224)
        drawn = {}

        def leaves(key):
            if key not in drawn:
                drawn[key] = generator.getrandbits(WIDTH)
            return drawn[key]

        # changed registers
        base_registers = set(base.registers())
        changed = []
        compared = 0
        for name in patched.registers():
            if name not in base_registers:
                raise StopEco(f"register {name} of the patched netlist is not in the base")
            new = patched.value(patched.instances[name]["pins"]["D"], leaves)
            old = base.value(base.instances[name]["pins"]["D"], leaves)
            compared += 1
            if new != old:
                changed.append(name)
        record.append(f"registers compared: {compared}; changed: {len(changed)}")
        for name in changed:
            record.append(f"changed register: {name}")
        if not changed:
            raise StopEco("no register changed")

        signatures = {}
        for net in sorted(base.driver):
            signatures.setdefault(base.value(net, leaves), []).append(net)

        places = read_def_places(args.base_def)
        spares = {}
        for name, (master, x, y) in places.items():
            match = re.match(r"spare_c(\d+)_\d+_", name)
            if match:
                spares.setdefault(int(match.group(1)), []).append((name, master, x, y))

        plan = [f"# generated by scripts/eco_spare_plan.py from {args.base} and {args.patched}"]
        touched = set()
        taken = set()
        for name in changed:
            inst = patched.instances[name]
            new = patched.value(inst["pins"]["D"], leaves)
            old_net = base.instances[name]["pins"]["D"]
            old = base.value(old_net, leaves)
            if old & ~new & MASK:
                raise StopEco(f"{name}: the new function clears bits of the old one, which this ECO does not build")
            support = patched.support(inst["pins"]["D"])
            literals = []
            for kind, *key in sorted(support):
                if kind == "kept":
                    literals.append(("net", key[0], patched.value(key[0], leaves)))
                elif kind == "state":
                    state = leaves(("state", key[0]))
                    literals.append(("state", key[0], state))
                    literals.append(("state_inverted", key[0], ~state & MASK))
            found = None
            for first in range(len(literals)):
                for second in range(first + 1, len(literals)):
                    product = literals[first][2] & literals[second][2]
                    if product and (old | product) == new:
                        found = (literals[first], literals[second])
                        break
                if found:
                    break
            if found is None:
                raise StopEco(f"{name}: no product of two nets of the cone makes the change")

            # each literal as a net of the base, or as an inverter on one
            inputs = []
            for kind, key, signature in found:
                nets = signatures.get(signature)
                if nets:
                    chosen = sorted(nets, key=lambda net: (not net.startswith(KEEP_PREFIX), len(net), net))[0]
                    inputs.append((chosen, None))
                    continue
                inverted = signatures.get(~signature & MASK)
                if not inverted:
                    raise StopEco(f"{name}: the net for {kind} {key} is absent from the base")
                inputs.append((sorted(inverted, key=lambda net: (len(net), net))[0], "invert"))
            needed = ["AO21"] + ["INV" for _, invert in inputs if invert]

            # nearest cluster with the cells free
            points = [places[name][1:]] + [places[base.driver[net][0]][1:] for net, _ in inputs
                                             if net in base.driver and base.driver[net][0] in places]
            if old_net in base.driver and base.driver[old_net][0] in places:
                points.append(places[base.driver[old_net][0]][1:])
            centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            best = None
            for cluster, cells in sorted(spares.items()):
                picked = []
                for kind in needed:
                    options = [cell for cell in cells if cell[0] not in taken and cell[0] not in picked
                               and re.match(kind + r"x", cell[1])]
                    if not options:
                        break
                    picked.append(options[0][0])
                if len(picked) < len(needed):
                    continue
                x = sum(cell[2] for cell in cells) / len(cells)
                y = sum(cell[3] for cell in cells) / len(cells)
                distance = abs(x - centre[0]) + abs(y - centre[1])
                if best is None or distance < best[0]:
                    best = (distance, cluster, picked)
            if best is None:
                raise StopEco(f"{name}: no cluster has {', '.join(needed)} free")
            distance, cluster, picked = best
            taken.update(picked)
            gate = picked[0]
            safe = re.sub(r"\W+", "_", name).strip("_")
            output = f"eco_{safe}_next"
            plan.append(f"net_create {output}")
            inverters = iter(picked[1:])
            for (net, invert), pin in zip(inputs, ("A1", "A2")):
                if invert:
                    inverter = next(inverters)
                    inverted_net = f"eco_{safe}_{pin.lower()}"
                    plan.append(f"net_create {inverted_net}")
                    plan.append(f"connect {inverter} A {net}")
                    plan.append(f"connect {inverter} Y {inverted_net}")
                    touched.update([net, inverted_net])
                    net = inverted_net
                plan.append(f"connect {gate} {pin} {net}")
                touched.add(net)
            plan.append(f"connect {gate} B {old_net}")
            plan.append(f"connect {gate} Y {output}")
            plan.append(f"connect {name} D {output}")
            touched.update([old_net, output, f"spare_c{cluster:02d}_tie"])
            record.append(f"{name}: next state = old input {old_net} OR ({found[0][0]} {found[0][1]} AND "
                          f"{found[1][0]} {found[1][1]}), checked on {WIDTH} random states")
            record.append(f"  nets tapped: {', '.join(net for net, _ in inputs)} and {old_net}")
            record.append(f"  spares: {', '.join(picked)} of cluster {cluster}, {distance:.1f} um from the pins' centre "
                          f"({centre[0]:.1f}, {centre[1]:.1f})")
        for net in sorted(touched):
            plan.append(f"touched {net}")
        record.append(f"nets to route again: {len(touched)} ({', '.join(sorted(touched))})")
    except (StopEco, OSError, ValueError, KeyError) as error:
        print(f"eco_spare_plan: stopped: {error}")
        Path(args.record).write_text("\n".join(record + [f"stopped: {error}"]) + "\n")
        return 1

    Path(args.plan).write_text("\n".join(plan) + "\n")
    Path(args.record).write_text("\n".join(record) + "\n")
    print("\n".join(record))
    return 0


if __name__ == "__main__":
    sys.exit(main())
