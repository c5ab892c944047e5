#!/usr/bin/env python3
import argparse
import hashlib
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_scan import cell_models  # noqa: E402

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
ROUND_TRIP_LIMIT = 9


def masters(path):
    """Cell and module names that a netlist instantiates, with the names of pinless instances."""
    used, with_pins, pinless = set(), set(), set()
    text = Path(path).read_text()
    for match in INSTANCE.finditer(text):
        master = match.group(1)
        if master in KEYWORDS:
            continue
        used.add(master)
        closing = text.find(";", match.end())
        if text[match.end():closing].strip(" \t\n()"):
            with_pins.add(master)
        else:
            pinless.add(master)
    return used, pinless - with_pins


def run(command, log, seconds):
    """Runs a command into a log. Returns the exit status, or None after the time limit."""
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            return None


def judge(log, status, test):
    """Verdict of one bench run, from its exit status and the bench's own lines."""
    lines = [line for line in log.read_text(errors="replace").splitlines()
             if line.strip() and not line.startswith("- ")]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    figure = None
    for line in lines:
        match = re.match(r"FIGURE round_trip_cycles (\d+)", line)
        if match:
            figure = int(match.group(1))
    problems = []
    if status is None:
        problems.append("time limit reached")
    elif status != 0:
        problems.append(f"exit status {status}")
    if failures:
        problems.append(failures[0])
    if not lines or lines[-1] != "BENCH PASS":
        problems.append(f"last line: {lines[-1] if lines else 'none'}")
    if test == "roundtrip":
        if figure is None:
            problems.append("no round trip figure")
        elif figure > ROUND_TRIP_LIMIT:
            problems.append(f"round trip {figure} cycles above the limit of {ROUND_TRIP_LIMIT}")
    return problems, figure


def main():
    parser = argparse.ArgumentParser(description="Testbench runs on the top's netlist with the lane's netlist in "
                                                 "every lane instance.")
    parser.add_argument("--top-netlist", default="", help="netlist of the top, the lanes as instances")
    parser.add_argument("--lane-netlist", default="", help="netlist of the lane partition")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the standard cells")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog models of the memories and clock gate")
    parser.add_argument("--bench", nargs="+", required=True, help="testbench sources")
    parser.add_argument("--bench-top", default="spmv_tb")
    parser.add_argument("--build", required=True, help="build command, which takes the file list last")
    parser.add_argument("--binary", required=True, help="the program that the build leaves, relative to --work")
    parser.add_argument("--run-options", default="", help="options of every run, ahead of the test's")
    parser.add_argument("--tests", nargs="+", default=["+test=roundtrip"], help="plusargs of each run")
    parser.add_argument("--build-seconds", type=float, default=3600)
    parser.add_argument("--run-seconds", type=float, default=900)
    parser.add_argument("--work", required=True, help="folder for the models, the build and the logs")
    args = parser.parse_args()

    # INPUTS
    for role, path in (("top", args.top_netlist), ("lane", args.lane_netlist)):
        if not path or not Path(path).is_file():
            print(f"FAIL: the {role} netlist is missing ({path or 'no stage has one'})")
            print("0 passed, 1 failed")
            return 1
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Copy the netlists first, because the back end may rewrite them during a long build.
    (work / "netlists").mkdir(exist_ok=True)
    netlists = []
    for role, path in (("lane", args.lane_netlist), ("top", args.top_netlist)):
        source = Path(path).resolve()
        copy = work / "netlists" / f"{role}.v"
        shutil.copyfile(source, copy)
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(source.stat().st_mtime))
        digest = hashlib.sha256(copy.read_bytes()).hexdigest()[:12]
        print(f"{role} netlist {path} ({stamp}, sha256 {digest})")
        netlists.append(copy)

    # CELL MODELS
    used, pinless = set(), set()
    defined = set()
    for path in netlists:
        cells, empty = masters(path)
        used |= cells
        pinless |= empty
        defined |= set(MODULE.findall(path.read_text()))
    for path in args.models:
        defined |= set(MODULE.findall(Path(path).read_text()))
    if "spmv_lane" not in defined:
        print(f"FAIL: {args.lane_netlist} has no module spmv_lane")
        print("0 passed, 1 failed")
        return 1
    modelled = cell_models(args.liberty, used, defined, work / "cells.v")

    # Fillers and decaps have no function, so they take empty modules when a netlist keeps them.
    with open(work / "cells.v", "a") as out:
        for master in sorted(pinless - modelled - defined):
            out.write(f"\nmodule {master};\nendmodule\n")
            modelled.add(master)
    unknown = sorted(used - modelled - defined)
    if unknown:
        print(f"FAIL: {len(unknown)} cells have no model, first {', '.join(unknown[:3])}")
        print("0 passed, 1 failed")
        return 1

    # BUILD
    file_list = work / "files.f"
    file_list.write_text("\n".join([str(Path(p).resolve()) for p in args.models] + [str(work / "cells.v")]
                                   + [str(p) for p in netlists]
                                   + [str(Path(p).resolve()) for p in args.bench]) + "\n")
    start = time.time()
    status = run(shlex.split(args.build) + ["--top-module", args.bench_top, "-f", str(file_list)],
                 work / "build.log", args.build_seconds)
    build_seconds = time.time() - start
    binary = work / args.binary
    if status != 0 or not binary.is_file():
        reason = "time limit reached" if status is None else f"exit status {status}"
        errors = [line for line in (work / "build.log").read_text(errors="replace").splitlines()
                  if line.startswith("%Error")]
        print(f"FAIL build {reason} after {build_seconds:.0f} s, see {args.work}/build.log")
        if errors:
            print(errors[0])
        print("0 passed, 1 failed")
        return 1
    print(f"built in {build_seconds:.0f} s")

    # RUNS
    passed = failed = 0
    for test in args.tests:
        name = re.sub(r"^\+", "", test).replace(" +", ",")
        log = work / f"{name}.log"
        start = time.time()
        status = run([str(binary)] + shlex.split(args.run_options) + shlex.split(test), log, args.run_seconds)
        seconds = time.time() - start
        problems, figure = judge(log, status, test.split()[0].split("=")[-1])
        if figure is not None:
            print(f"FIGURE round_trip_cycles {figure}")
        verdict = "FAIL" if problems else "PASS"
        detail = f"  {'; '.join(problems)}" if problems else ""
        print(f"{verdict} {name:<28} {seconds:7.1f} s{detail}")
        passed += not problems
        failed += bool(problems)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
