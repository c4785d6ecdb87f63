#!/usr/bin/env python3

import argparse
import json
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from reset_xsim import KIT_CELL, bench_timescale, macro_models, main_period  # noqa: E402
from scan_shift_sim import SimError, kit_models  # noqa: E402

DUT_MODULE = "gully_stag"


def test_plusargs(design, test):
    for entry in design["bench"]["plusargs"]:
        words = shlex.split(entry)
        if f"+test={test}" in words:
            return words
    raise SimError(f"the design's bench has no run +test={test}")


def file_list(design, work):
    rtl = [ROOT / name for name in design["files"]]
    bench = [ROOT / name for name in design["bench"]["files"]]
    missing = [str(path) for path in rtl + bench if not path.exists()]
    if missing:
        raise SimError(f"files not found: {', '.join(missing)}")
    cells = set()
    for path in rtl:
        cells.update(KIT_CELL.findall(path.read_text()))
    models = kit_models(cells, work) if cells else []
    listing = work / "bench.f"
    listing.write_text("\n".join(str(path) for path in [*models, *macro_models(), *rtl, *bench]) + "\n")
    return listing


def simulate(label, listing, plusargs, timescale, seed, work, args):
    status = work / f"{label}.status"
    log = work / f"{label}.log"
    status.unlink(missing_ok=True)
    command = [str(args.simulator), "--status", str(status), "--timescale", timescale, "--threads",
               str(args.threads)]
    if seed is not None:
        command += ["--random-start", DUT_MODULE, str(seed)]
    command += [str(listing), "gully_stag_tb", *plusargs]
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        log.write_text(f"no end within {args.timeout} s\n")
        return [f"no end within {args.timeout} s"], log
    except OSError as error:
        log.write_text(f"the simulator could not be started: {error}\n")
        return [f"the simulator could not be started: {error}"], log
    output = result.stdout + result.stderr
    log.write_text(output)

    reasons = []
    if result.returncode != 0:
        reasons.append(f"the simulator ended with {result.returncode}")
    ended = status.read_text().split() if status.exists() else []
    if "finish" not in ended:
        reasons.append("the run did not reach its end")
    failures = [line.strip() for line in output.splitlines() if line.startswith("BENCH FAIL")]
    reasons += failures[:6]
    if not failures and "BENCH PASS" not in output:
        reasons.append("no pass line from the testbench")
    return reasons, log


def main():
    parser = argparse.ArgumentParser(
        description="The testbench from start states that are not all zeros: one unknown, and random ones.")
    parser.add_argument("design", nargs="?", default=str(ROOT / "design.json"))
    parser.add_argument("--test", default="idle")
    parser.add_argument("--seeds", type=int, default=8, help="random starts, drawn from seeds 1 to N")
    parser.add_argument("--work", default=None)
    parser.add_argument("--simulator", default=str(ROOT / "tools" / "sim_run.sh"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    design_path = Path(args.design).resolve()
    name = design_path.parent.name if design_path.parent != ROOT else "base"
    work = Path(args.work).resolve() if args.work else ROOT / "build" / "bench_start" / name
    try:
        design = json.loads(design_path.read_text())
        if design.get("top") != DUT_MODULE:
            raise SimError(f"the design's top is {design.get('top')}, the testbench instantiates {DUT_MODULE}")
        timescale = bench_timescale(design)
        plusargs = test_plusargs(design, args.test) + [f"+period_ns={main_period(design):.10g}"]
        work.mkdir(parents=True, exist_ok=True)
        listing = file_list(design, work)
    except (SimError, OSError, KeyError, TypeError, ValueError) as error:
        print(f"bench start: FAIL, {error}")
        return 1

    starts = [("unknown", None)] + [(f"random{seed}", seed) for seed in range(1, args.seeds + 1)]
    failed = 0
    for label, seed in starts:
        reasons, log = simulate(label, listing, plusargs, timescale, seed, work, args)
        what = "unknown start" if seed is None else f"random start, seed {seed}"
        if reasons:
            failed += 1
            print(f"bench start: {what}, {' '.join(plusargs)}: FAIL ({log})")
            for reason in reasons:
                print(f"  {reason}")
        else:
            print(f"bench start: {what}, {' '.join(plusargs)}: pass")
    verdict = "FAIL" if failed else "PASS"
    print(f"bench start {verdict}: {args.design}, {len(starts) - failed} of {len(starts)} starts passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
