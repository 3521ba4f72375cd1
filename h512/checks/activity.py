#!/usr/bin/env python3
"""Workload and idle activity of the derivative's netlist at the harmonic numbers of its bench."""

import argparse
import json
import os
import shlex
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tests", "power"))

from run_activity import RunError, build, run  # noqa: E402
from sim_models import ModelError, tool_command  # noqa: E402

# Window of each run, as the bench prints it
WINDOWS = {
    "workload": ("power_from_ns", "power_to_ns"),
    "idle": ("idle_from_ns", "idle_to_ns"),
}


def progress(message):
    print(f"activity: {message}", flush=True)


# Bench, core clock period and the plusargs of each window's run
def bench_settings(path):
    with open(path, encoding="utf-8") as handle:
        design = json.load(handle)
    bench = design.get("bench") or {}
    if not bench.get("top") or not bench.get("files"):
        raise RunError(f"{path} names no bench")
    period = design["clocks"][0]["period_ns"]
    runs = [shlex.split(entry) for entry in bench.get("plusargs", [])]
    plusargs = {}
    for name in WINDOWS:
        found = [words for words in runs if f"+test={name}" in words]
        if len(found) != 1:
            raise RunError(f"{path} has {len(found)} {name} runs in bench.plusargs, expected one")
        plusargs[name] = found[0]
    return bench, period, plusargs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist of the chip")
    parser.add_argument("--design", required=True, help="design.json of the copy whose bench runs")
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--verilate", default=os.environ.get("VERILATE"), help="two-state simulator command")
    parser.add_argument("--cell-models", default=os.environ.get("CELL_MODELS"), help="cell model writer command")
    args = parser.parse_args()
    started = time.time()
    for path in (args.netlist, args.design):
        if not os.path.isfile(path):
            progress(f"FAIL no file {path}")
            return 2
    args.netlist = os.path.abspath(args.netlist)
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)
    listing = os.path.join(args.build, "windows.txt")
    if os.path.exists(listing):
        os.remove(listing)

    try:
        args.verilate = shlex.split(args.verilate) if args.verilate else tool_command("VERILATE")
        args.cell_models = shlex.split(args.cell_models) if args.cell_models else tool_command("CELL_MODELS")
        bench, period, runs = bench_settings(args.design)
        binary = build(args, bench)
        windows = {}
        for name, (first, last) in WINDOWS.items():
            plusargs = runs[name] + [f"+period_ns={period}", "+verilator+seed+1"]
            progress(f"{name}: {' '.join(plusargs)}")

            # Find the window in a plain run
            figures, seconds = run(binary, name, plusargs, os.path.join(args.build, f"{name}.log"))
            if first not in figures or last not in figures:
                raise RunError(f"the {name} run prints no FIGURE {first} and {last}")
            window = (figures[first], figures[last])
            progress(f"{name}: bench passed in {seconds:.1f} s, window {window[0]:.1f} to {window[1]:.1f} ns")

            # Dump that window in a second run
            dump = os.path.join(args.build, f"{name}.vcd")
            if os.path.exists(dump):
                os.remove(dump)
            traced = plusargs + [f"+activity_file={dump}", f"+activity_from_ns={window[0]}",
                                 f"+activity_to_ns={window[1]}"]
            again, seconds = run(binary, f"{name} with the dump", traced, os.path.join(args.build, f"{name}.dump.log"))
            if (again.get(first), again.get(last)) != window:
                raise RunError(f"the {name} run with the dump moved its window to {again.get(first)} to "
                               f"{again.get(last)} ns")
            if not os.path.isfile(dump) or os.path.getsize(dump) == 0:
                raise RunError(f"the {name} run wrote no dump {dump}")
            progress(f"{name}: {window[1] - window[0]:.1f} ns dumped to {dump} "
                     f"({os.path.getsize(dump) / 1e6:.0f} MB) in {seconds:.1f} s")
            windows[name] = (window, dump)
    except (RunError, ModelError, OSError, KeyError, ValueError) as error:
        progress(f"FAIL {error}")
        return 1

    # One line a window: name, start and end in ns, dump
    with open(listing, "w", encoding="utf-8") as handle:
        for name, (window, dump) in windows.items():
            handle.write(f"{name} {window[0]} {window[1]} {dump}\n")
    progress(f"done in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
