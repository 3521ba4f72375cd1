#!/usr/bin/env python3
"""Activity of a chip netlist in the bench's workload and idle windows."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tests", "netlist"))

from sim_models import ModelError, liberty_cell_models, memory_models, tool_command  # noqa: E402

# Bench run and the figures that bound its window
WINDOWS = {
    "workload": ("+test=workload", "power_from_ns", "power_to_ns"),
    "idle": ("+test=idle", "idle_from_ns", "idle_to_ns"),
}


class RunError(Exception):
    pass


def progress(message):
    print(f"run_activity: {message}", flush=True)


def bench_settings():
    with open(os.path.join(ROOT, "design.json"), encoding="utf-8") as handle:
        design = json.load(handle)
    bench = design.get("bench") or {}
    if not bench.get("top") or not bench.get("files"):
        raise RunError("design.json names no bench")
    period = design["clocks"][0]["period_ns"]
    return bench, period


def build(args, bench):
    obj = os.path.join(args.build, "obj")
    bench_files = [os.path.join(ROOT, path) for path in bench["files"]]
    includes = [os.path.join(ROOT, path) for path in bench.get("inc", [])]
    models = liberty_cell_models(os.path.join(args.build, "models"), args.cell_models) + memory_models()
    command = args.verilate + [
        "--cc", "--exe", "--build", "--timing", "--timescale", "1ns/1ps", "-j", str(args.threads),
        "--trace-vcd", "--trace-underscore",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
        "--top-module", bench["top"], "--prefix", "Vbench", "-Mdir", obj, "-o", "bench",
    ]
    command += [f"-I{path}" for path in includes]
    command += [os.path.join(HERE, "activity_main.cpp"), args.netlist] + models + bench_files
    log = os.path.join(args.build, "build.log")
    progress(f"building the bench on {args.netlist} for the two-state simulator, log in {log}")
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, check=False, cwd=ROOT)
    if result.returncode != 0:
        raise RunError(f"the build stopped with exit code {result.returncode}, see {log}")
    progress(f"built in {time.time() - started:.0f} s")
    return os.path.join(obj, "bench")


def run(binary, name, plusargs, log):
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run([binary] + plusargs, stdout=handle, stderr=subprocess.STDOUT, check=False, cwd=ROOT)
    with open(log, encoding="utf-8", errors="replace") as handle:
        lines = handle.read().splitlines()
    figures = {}
    for line in lines:
        found = re.match(r"FIGURE (\w+) (\S+)", line)
        if found:
            figures[found.group(1)] = float(found.group(2))
    if result.returncode != 0 or not lines or "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        raise RunError(f"{name} did not pass (exit code {result.returncode}), see {log}")
    return figures, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist of the chip")
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "8")))
    parser.add_argument("--verilate", default=os.environ.get("VERILATE"), help="two-state simulator command")
    parser.add_argument("--cell-models", default=os.environ.get("CELL_MODELS"), help="cell model writer command")
    args = parser.parse_args()
    started = time.time()
    if not os.path.isfile(args.netlist):
        progress(f"FAIL no netlist {args.netlist}")
        return 2
    args.netlist = os.path.abspath(args.netlist)
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)

    try:
        args.verilate = shlex.split(args.verilate) if args.verilate else tool_command("VERILATE")
        args.cell_models = shlex.split(args.cell_models) if args.cell_models else tool_command("CELL_MODELS")
        bench, period = bench_settings()
        binary = build(args, bench)
        windows = {}
        for name, (test, first, last) in WINDOWS.items():
            plusargs = [test, f"+period_ns={period}", "+verilator+seed+1"]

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
            traced = plusargs + [f"+activity_file={dump}", f"+activity_from_ns={window[0]}", f"+activity_to_ns={window[1]}"]
            again, seconds = run(binary, f"{name} with the dump", traced, os.path.join(args.build, f"{name}.dump.log"))
            if (again.get(first), again.get(last)) != window:
                raise RunError(f"the {name} run with the dump moved its window to {again.get(first)} to {again.get(last)} ns")
            if not os.path.isfile(dump) or os.path.getsize(dump) == 0:
                raise RunError(f"the {name} run wrote no dump {dump}")
            size = os.path.getsize(dump) / 1e6
            progress(f"{name}: {window[1] - window[0]:.1f} ns dumped to {dump} ({size:.0f} MB) in {seconds:.1f} s")
            windows[name] = {"vcd": dump, "from_ns": window[0], "to_ns": window[1]}
    except (RunError, ModelError, OSError, KeyError, ValueError) as error:
        progress(f"FAIL {error}")
        return 1

    # One line a window: name, start and end in ns, dump
    with open(os.path.join(args.build, "windows.txt"), "w", encoding="utf-8") as handle:
        for name, window in windows.items():
            handle.write(f"{name} {window['from_ns']} {window['to_ns']} {window['vcd']}\n")
    progress(f"done in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
