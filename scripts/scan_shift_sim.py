#!/usr/bin/env python3

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
STDCELL_MODELS = PLATFORM / "verilog" / "stdcell"
KIT_SUFFIX = "_ASAP7_75t_R"
PERIOD_NS = 10.0


class SimError(Exception):
    pass


def parse_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            if len(words) != 4:
                raise SimError(f"{path}:{number}: expected 'chain INDEX CLOCK LENGTH'")
            current = {"index": int(words[1]), "clock": words[2], "length": int(words[3]), "flops": []}
            if current["index"] in chains:
                raise SimError(f"{path}:{number}: chain {current['index']} listed twice")
            chains[current["index"]] = current
        elif current is not None and len(words) == 2 and words[1] in ("rise", "fall"):
            current["flops"].append((words[0].replace("\\", ""), words[1]))
        else:
            raise SimError(f"{path}:{number}: cannot read '{line.strip()}'")
    for chain in chains.values():
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            raise SimError(f"chain {chain['index']}: length {chain['length']} but {len(chain['flops'])} flops listed")
    if not chains:
        raise SimError(f"{path}: no chain")
    return chains


def def_to_verilog(def_file, lef_files, work):
    script = work / "def_to_verilog.tcl"
    netlist = work / "netlist.v"
    lines = [f"read_lef {lef}" for lef in lef_files]
    lines += [f"read_def {def_file}", f"write_verilog {netlist}"]
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["openroad", "-exit", "-no_init", str(script)],
                            capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not netlist.exists():
        raise SimError("netlist could not be written from the DEF:\n" + result.stdout[-2000:] + result.stderr[-2000:])
    return netlist


def default_lefs(def_file):
    lef_dir = PLATFORM / "lef"
    lefs = [lef_dir / "asap7_tech_1x_201209.lef"]
    lefs += sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    masters = set()
    in_components = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("-"):
                words = line.split()
                if len(words) >= 3:
                    masters.add(words[2])
    lefs += [lef_dir / f"{master}.lef" for master in sorted(masters) if (lef_dir / f"{master}.lef").exists()]
    return lefs


def read_top(netlist, top):
    text = Path(netlist).read_text()
    modules = {}
    for found in re.finditer(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
        modules[found.group(1)] = found.group(2)
    if top is None:
        used = {name for body in modules.values() for name in re.findall(r"^\s*(\S+)\s+\S+\s*\(", body, re.M)}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise SimError(f"{netlist}: cannot tell the top among {len(tops)} modules, name it")
        top = tops[0]
    if top not in modules:
        raise SimError(f"{netlist}: no module {top}")
    body = modules[top]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body, re.M):
        size = 1
        if width:
            high, low = (int(value) for value in re.findall(r"\d+", width))
            size = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, size)
    instances = set()
    for found in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            instances.add(found.group(2).replace("\\", ""))
    masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", body, re.M))
    return top, ports, instances, masters


def kit_models(masters, work):
    suffixes = sorted({re.sub(r"^.*(_ASAP7_75t_\w+)$", r"\1", master) for master in masters})
    model_dir = work / "models"
    model_dir.mkdir(exist_ok=True)
    files = []
    for suffix in suffixes:
        for source in sorted(STDCELL_MODELS.glob("asap7sc7p5t_*.v")) + [STDCELL_MODELS / "empty.v"]:
            text = source.read_text()
            text = text.replace(KIT_SUFFIX, suffix)

            # flop outputs change a little after the edge, so that a gated or
            # buffered clock cannot see a neighbour's new value in the same step
            text = re.sub(r"\bbuf \((QN?),", r"buf #(0.02) (\1,", text)
            target = model_dir / f"{source.stem}{suffix}.v"
            target.write_text(text)
            files.append(target)
    return files


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def write_testbench(path, top, ports, chains, seed, cycles_extra, snapshots):
    rng = random.Random(seed)
    clocks = sorted({chain["clock"] for chain in chains.values()})
    for clock in clocks:
        if clock not in ports or ports[clock][0] != "input":
            raise SimError(f"chain clock {clock} is not an input of {top}")
    for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in ports:
            raise SimError(f"{top} has no port {name}")
    width = ports["scan_in"][1]
    for index in chains:
        if index >= width:
            raise SimError(f"chain {index} has no scan_in bit")

    # a falling-edge flop at the head of a chain takes its bit half a cycle early
    latency = {}
    falling = {}
    for index, chain in chains.items():
        falling[index] = any(edge == "fall" for _, edge in chain["flops"])
        latency[index] = chain["length"] - (1 if falling[index] else 0)
    cycles = max(latency.values()) + cycles_extra
    first_snapshot = cycles - snapshots

    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for name, (direction, size) in sorted(ports.items()):
        kind = "wire" if direction == "output" else "logic"
        vector = f"[{size - 1}:0] " if size > 1 else ""
        lines.append(f"  {kind} {vector}{name};")
    lines.append("")
    for name, (direction, size) in sorted(ports.items()):
        if direction != "input" or name in clocks or name == "scan_in":
            continue
        value = "1'b1" if name in ("scan_en", "test_mode", "rst_n", "rst_cfg_n") else "'0"
        lines.append(f"  assign {name} = {value};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(ports))
    lines += [f"  {top} dut (", connections, "  );", ""]

    # the bit each flop holds at a snapshot follows from its place in the list
    for index, chain in sorted(chains.items()):
        length = chain["length"]
        bits = [rng.randint(0, 1) for _ in range(cycles)]
        pattern = "".join(str(bit) for bit in reversed(bits))
        lines.append(f"  localparam bit [{cycles - 1}:0] PATTERN_{index} = {cycles}'b{pattern};")
        states = []
        for cycle in range(first_snapshot, cycles):
            state = [bits[cycle - place - (0 if falling[index] else 1)] ^ ((place + 1) % 2) for place in range(length)]
            states.append(f"{length}'b" + "".join(str(bit) for bit in reversed(state)))
        lines.append(f"  localparam bit [{snapshots - 1}:0][{length - 1}:0] STATE_{index} = {{{', '.join(reversed(states))}}};")
        lines.append(f"  wire [{length - 1}:0] state_{index};")
        for place, (name, _) in enumerate(chain["flops"]):
            lines.append(f"  assign state_{index}[{place}] = dut.{verilog_name(name)}.QN;")
        for counter in ("mismatches", "unknown", "checked", "misplaced"):
            lines.append(f"  int {counter}_{index} = 0;")
        lines.append("")

    for number, clock in enumerate(clocks):
        on_clock = [index for index, chain in sorted(chains.items()) if chain["clock"] == clock]
        offset = 1.0 + number * PERIOD_NS / 4
        lines += [f"  bit done_{clock} = 1'b0;", "", "  initial begin", f"    {clock} = 1'b0;"]
        for index in on_clock:
            lines.append(f"    scan_in[{index}] = 1'b0;")
        lines += [f"    #{offset};", f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin", f"      {clock} = 1'b1;",
                  f"      #{PERIOD_NS / 4};"]
        for index in on_clock:
            lines.append(f"      scan_in[{index}] = PATTERN_{index}[cycle];")
        lines += [f"      #{PERIOD_NS / 4};", f"      {clock} = 1'b0;", f"      #{PERIOD_NS * 0.4};"]
        for index in on_clock:
            invert = chains[index]["length"] % 2
            lines += [
                f"      if (cycle >= {latency[index]}) begin",
                f"        checked_{index}++;",
                f"        if ($isunknown(scan_out[{index}]))",
                f"          unknown_{index}++;",
                f"        else if (scan_out[{index}] !== (PATTERN_{index}[cycle - {latency[index]}] ^ 1'b{invert}))",
                f"          mismatches_{index}++;",
                "      end",
                f"      if (cycle >= {first_snapshot} && state_{index} !== STATE_{index}[cycle - {first_snapshot}])",
                f"        misplaced_{index}++;",
            ]
        lines += [f"      #{PERIOD_NS * 0.1};", "    end", f"    done_{clock} = 1'b1;", "  end", ""]

    # the remaining scan_in bits stay low
    for index in range(width):
        if index not in chains:
            lines.append(f"  initial scan_in[{index}] = 1'b0;")
    lines += ["", "  initial begin", "    wait (" + " && ".join(f"done_{clock}" for clock in clocks) + ");"]
    for index, chain in sorted(chains.items()):
        lines.append(
            f'    $display("SCAN chain {index} clock {chain["clock"]} length {chain["length"]} '
            f'latency {latency[index]} checked %0d mismatches %0d unknown %0d misplaced %0d", '
            f"checked_{index}, mismatches_{index}, unknown_{index}, misplaced_{index});")
    failed = " || ".join(f"mismatches_{index} != 0 || unknown_{index} != 0 || misplaced_{index} != 0"
                         for index in sorted(chains))
    lines += [f"    if ({failed})", '      $error("SCAN FAIL");', "    else", '      $display("SCAN PASS");',
              "    $finish;", "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))
    return cycles


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a placed or routed netlist.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="Verilog netlist of the layout")
    source.add_argument("--def", dest="def_file", help="DEF of the layout, written out as Verilog first")
    parser.add_argument("--lef", action="append", help="LEF for reading the DEF (default: the kit's and the macros')")
    parser.add_argument("--chains", required=True, help="chain list written by the stitch step")
    parser.add_argument("--top", help="top module (default: the netlist's first)")
    parser.add_argument("--macro-models", nargs="*", help="models of the macros (default: models/ of the project)")
    parser.add_argument("--work", default=str(ROOT / "build" / "dft" / "shift_sim"))
    parser.add_argument("--simulator", default=str(ROOT / "tools" / "gate_sim.sh"),
                        help="command that takes a file list and a top module")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra-cycles", type=int, default=128, help="cycles shifted beyond the longest chain")
    parser.add_argument("--snapshots", type=int, default=16, help="cycles at which every flop's state is compared")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    try:
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        chains = parse_chains(args.chains)

        if args.def_file:
            lefs = args.lef or default_lefs(args.def_file)
            netlist = def_to_verilog(Path(args.def_file).resolve(), lefs, work)
        else:
            netlist = Path(args.netlist).resolve()
        top, ports, instances, masters = read_top(netlist, args.top)

        missing = [name for chain in chains.values() for name, _ in chain["flops"] if name not in instances]
        if missing:
            raise SimError(f"{len(missing)} listed flops are not in the netlist, first {missing[0]}")
        if "scan_out" not in ports:
            raise SimError(f"{top} has no port scan_out")
        unlisted = [index for index in range(ports["scan_out"][1]) if index not in chains]
        if unlisted:
            raise SimError(f"scan_out bits without a listed chain: {unlisted}")

        models = kit_models(masters, work)
        macro_models = args.macro_models
        if macro_models is None:
            macro_models = sorted(str(path) for path in (ROOT / "models").glob("*.sv")) + \
                sorted(str(path) for path in (ROOT / "models").glob("*.v"))
        macro_models = [Path(path).resolve() for path in macro_models]
        testbench = work / "scan_shift_tb.sv"
        cycles = write_testbench(testbench, top, ports, chains, args.seed, args.extra_cycles, args.snapshots)
        file_list = work / "files.f"
        file_list.write_text("\n".join(str(path) for path in [*models, *macro_models, netlist, testbench]) + "\n")

        command = [args.simulator, str(file_list), "scan_shift_tb", str(args.seed)]
        print(f"shifting {cycles} cycles through {len(chains)} chains of {top}")
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=args.timeout)
        log = work / "shift_sim.log"
        log.write_text(result.stdout + result.stderr)
    except (SimError, OSError, subprocess.TimeoutExpired) as error:
        print(f"scan shift: not simulated: {error}", file=sys.stderr)
        return 2

    seen = {}
    pattern = (r"SCAN chain (\d+) clock (\S+) length (\d+) latency (\d+) checked (\d+) mismatches (\d+) "
               r"unknown (\d+) misplaced (\d+)")
    for match in re.finditer(pattern, result.stdout):
        index, checked, mismatches, unknown, misplaced = (int(match.group(n)) for n in (1, 5, 6, 7, 8))
        seen[index] = (checked, mismatches, unknown, misplaced)
        print(match.group(0))
    failures = []
    for index in sorted(chains):
        if index not in seen:
            failures.append(f"chain {index} was not simulated")
        elif seen[index][0] == 0:
            failures.append(f"chain {index}: nothing compared")
        elif any(seen[index][1:]):
            failures.append(f"chain {index}: {seen[index][1]} mismatches, {seen[index][2]} unknown, "
                            f"{seen[index][3]} snapshots with flops not where the list puts them")
    if result.returncode != 0:
        failures.append(f"the simulator ended with {result.returncode}, log {log}")
    if "SCAN PASS" not in result.stdout:
        failures.append("no pass line from the testbench")
    for failure in failures:
        print(f"scan shift: {failure}", file=sys.stderr)
    if failures:
        return 1
    print(f"scan shift: {len(chains)} chains pass, log {log}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
