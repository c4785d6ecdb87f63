#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from scan_shift_sim import kit_models  # noqa: E402

DESIGNS = ["build/eco1/design.json", "build/8533/design.json"]
KIT_CELL = re.compile(r"\b(\w+_ASAP7_75t_\w+)\b")
FAILURE = re.compile(r"BENCH FAIL|%Error|%Fatal|assertion failed", re.IGNORECASE)
CONTROL = "control"


class FaultError(Exception):
    pass


def load_design(path):
    if not path.is_file():
        raise FaultError(f"no design file {path}")
    design = json.loads(path.read_text())
    bench = design.get("bench") or {}
    clocks = design.get("clocks") or []
    if not clocks or not float(clocks[0].get("period_ns") or 0) > 0:
        raise FaultError(f"{path}: the first clock has no period")
    if not bench.get("top") or not bench.get("files") or not bench.get("plusargs"):
        raise FaultError(f"{path}: the bench has no top, files or plusargs")
    return design


def design_label(path, design):
    return f"{path.parent.name}/{float(design['clocks'][0]['period_ns']):g} ns"


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# the design file names the patched copy, so each of its files under that copy
# is taken from the scratch copy instead
def copy_files(design, source, scratch):
    files = []
    moved = 0
    for name in [*design["files"], *design["bench"]["files"]]:
        path = (ROOT / name).resolve()
        if path.is_relative_to(source):
            path = scratch / path.relative_to(source)
            moved += 1
        if not path.is_file():
            raise FaultError(f"no source file {path}")
        files.append(path)
    if not moved:
        raise FaultError(f"the design file names no file of {source}")
    return files


def make_copy(name, patch, source, work):
    scratch = work / name / "src"
    shutil.rmtree(work / name, ignore_errors=True)
    shutil.copytree(source, scratch)
    if patch is not None:
        with patch.open("rb") as text:
            result = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", str(scratch)],
                                    stdin=text, capture_output=True, text=True)
        if result.returncode != 0:
            raise FaultError(f"{patch.name} does not apply: {(result.stdout + result.stderr).strip()}")
    return scratch


def build(copy, design_path, design, scratch, args):
    obj = scratch.parent / design_path.parent.name
    rtl = copy_files(design, args.source, scratch)
    cells = set()
    for path in rtl:
        cells.update(KIT_CELL.findall(path.read_text()))
    obj.mkdir(parents=True, exist_ok=True)
    models = kit_models(cells, obj) if cells else []

    # the kit's models set `timescale 1ns/10ps, which carries on into the RTL
    # and bench listed after them, so it is removed and every file takes the
    # design file's timescale
    for model in models:
        model.write_text(re.sub(r"^\s*`timescale\b.*$", "", model.read_text(), flags=re.MULTILINE))

    macros = sorted((ROOT / "models").glob("*.sv"))
    file_list = obj / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in [*models, *macros, *rtl]))

    timescale = design["bench"].get("timescale") or "1ns/1ps"
    command = [str(args.simulator), "build", str(obj / "obj"), design["bench"]["top"], timescale, str(file_list)]
    log = obj / "build.log"
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=args.build_timeout)
    except subprocess.TimeoutExpired:
        raise FaultError(f"{copy}, {design_label(design_path, design)}: no build within {args.build_timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise FaultError(f"{copy}, {design_label(design_path, design)}: build failed, log {log}")
    return obj


def judge(code, lines):
    # the simulator's own closing notes start with "- "
    bench_lines = [line for line in lines if line.strip() and not line.startswith("- ")]
    failures = [line.strip() for line in lines if FAILURE.search(line)]
    if not bench_lines:
        return "error", "no output from the bench"
    if code == 0 and bench_lines[-1].strip() == "BENCH PASS" and not failures:
        return "pass", ""
    if failures:
        return "fail", failures[0]
    if code < 0:
        return "error", f"crashed on signal {-code}"
    if code != 0:
        return "fail", f"exit {code}, last line: {bench_lines[-1].strip()}"
    return "fail", f"last line: {bench_lines[-1].strip()}"


def run(obj, plusargs, period, timeout, simulator):
    command = [str(simulator), "run", str(obj / "obj"), *plusargs.split(), f"+period_ns={period:.10g}"]
    log = obj / f"{run_name(plusargs)}.log"
    process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        log.write_bytes(output)
        return "timeout", f"no end within {timeout:g} s"
    log.write_bytes(output)
    try:
        lines = output.decode().splitlines()
    except UnicodeDecodeError:
        return "error", f"unreadable output, log {log}"
    return judge(process.returncode, lines)


def shorten(text, width):
    return text if len(text) <= width else text[:width - 3] + "..."


def print_table(rows):
    header = ("copy", "design", "verdict", "failing runs, first one first", "first failure line")
    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(4)]
    for row in [header, *rows]:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[4])


def main():
    parser = argparse.ArgumentParser(
        description="Planted faults of a patched copy of the RTL: the bench must fail each at every clock period.")
    parser.add_argument("designs", nargs="*", default=DESIGNS, help="design files, each with its clock period")
    parser.add_argument("--source", default="build/eco1/src", help="patched copy that make eco-src writes")
    parser.add_argument("--faults", default="tests/faults/eco1", help="folder of fault patches")
    parser.add_argument("--work", default="build/bench_faults")
    parser.add_argument("--simulator", default=str(ROOT / "tools" / "bench_sim.sh"))
    parser.add_argument("--timeout", type=float, help="seconds for one run (default: the bench's seconds)")
    parser.add_argument("--build-timeout", type=float, default=900)
    parser.add_argument("--jobs", type=int, default=4, help="runs at a time")
    args = parser.parse_args()
    args.source = (ROOT / args.source).resolve()
    started = time.monotonic()

    try:
        if not args.source.is_dir():
            raise FaultError(f"no patched copy {args.source} (make eco-src or compact-eco-src)")
        patches = sorted((ROOT / args.faults).glob("*.patch"))
        if not patches:
            raise FaultError(f"no fault patches in {args.faults}")
        designs = {}
        for name in args.designs:
            path = (ROOT / name).resolve()
            designs[path] = load_design(path)
        folders = [path.parent.name for path in designs]
        if len(set(folders)) != len(folders):
            raise FaultError("each design file must lie in a folder of its own name")
        work = (ROOT / args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        copies = [(CONTROL, None)] + [(patch.stem, patch) for patch in patches]

        # builds, one at a time
        builds = {}
        for copy, patch in copies:
            scratch = make_copy(copy, patch, args.source, work)
            for path, design in designs.items():
                builds[copy, path] = build(copy, path, design, scratch, args)
    except (FaultError, OSError, ValueError, KeyError, TypeError) as error:
        print(f"bench faults: not run: {error}", file=sys.stderr)
        return 1

    # runs, four at a time; the control's come first
    results = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for copy, _ in copies:
            for path, design in designs.items():
                period = float(design["clocks"][0]["period_ns"])
                timeout = args.timeout or float(design["bench"].get("seconds") or 40)
                for plusargs in design["bench"]["plusargs"]:
                    results[copy, path, plusargs] = pool.submit(run, builds[copy, path], plusargs, period, timeout,
                                                                args.simulator)
            if copy == CONTROL:
                control = {key: future.result() for key, future in results.items()}
                broken = [(key, verdict) for key, verdict in control.items() if verdict[0] != "pass"]
                if broken:
                    for (_, path, plusargs), (state, line) in broken:
                        label = design_label(path, designs[path])
                        print(f"bench faults: control, {label}, {run_name(plusargs)}: {state}: {line}")
                    print("bench faults: the bench fails the unmodified copy, so it can show no fault")
                    return 1
        results = {key: future.result() for key, future in results.items()}

    rows = []
    missed = 0
    errors = 0
    for copy, _ in copies:
        for path, design in designs.items():
            label = design_label(path, design)
            verdicts = [(plusargs, *results[copy, path, plusargs]) for plusargs in design["bench"]["plusargs"]]
            failing = [item for item in verdicts if item[1] in ("fail", "timeout")]
            broken = [item for item in verdicts if item[1] == "error"]
            errors += len(broken)
            if copy == CONTROL:
                rows.append((copy, label, f"{len(verdicts)} of {len(verdicts)} pass", "", ""))
            elif failing:
                names = " ".join(run_name(plusargs) for plusargs, _, _ in failing)
                rows.append((copy, label, "caught", names, shorten(failing[0][2], 110)))
            else:
                missed += 1
                rows.append((copy, label, "NOT CAUGHT", "", ""))
            for plusargs, _, line in broken:
                print(f"bench faults: {copy}, {label}, {run_name(plusargs)}: not judged: {line}")

    print_table(rows)
    faults = len(copies) - 1
    print(f"bench faults: {faults * len(designs) - missed} of {faults * len(designs)} caught, "
          f"{len(results)} runs in {time.monotonic() - started:.0f} s, logs in {args.work}")
    return 1 if missed or errors else 0


if __name__ == "__main__":
    sys.exit(main())
