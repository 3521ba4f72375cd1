#!/usr/bin/env python3
"""Known chip outputs after reset, in four states and in two."""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tests", "netlist"))

from sim_models import ModelError, kit_cell_models, liberty_cell_models, memory_models, simulator_command, tool_command  # noqa: E402

TOP = "xcheck_tb"
BENCH = os.path.join(HERE, "xcheck_tb.sv")


def progress(message):
    print(f"run_xcheck: {message}", flush=True)


def design_files():
    with open(os.path.join(ROOT, "design.json"), encoding="utf-8") as handle:
        return [os.path.join(ROOT, path) for path in json.load(handle)["files"]]


def listed_files(path):
    with open(path, encoding="utf-8") as handle:
        files = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    missing = [name for name in files if not os.path.isfile(name)]
    if not files or missing:
        raise ModelError(f"{path} lists no files or missing ones: {', '.join(missing[:3])}")
    return files


def verdict(name, log, code, started, shown="xcheck:"):
    with open(log, encoding="utf-8", errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if shown in line:
            print(f"  {line}", flush=True)
    passed = code == 0 and "XCHECK PASS" in lines and "XCHECK FAIL" not in lines
    progress(f"{name} {'passed' if passed else 'FAILED'} in {time.time() - started:.1f} s (exit code {code}), log in {log}")
    return passed


# Four-state run in the simulator
def run_simulator(name, files, args):
    listing = os.path.join(args.build, f"{name}.f")
    with open(listing, "w", encoding="utf-8") as handle:
        handle.write("\n".join(files + [BENCH]) + "\n")
    log = os.path.join(args.build, f"{name}.sim.log")
    command = simulator_command() + ["-f", listing, "--top", TOP, "--seed", str(args.seed), "-nospecify", "+define+FUNCTIONAL"]
    progress(f"{name} in the simulator: {' '.join(command)}")
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, check=False)
    return verdict(f"{name} in the simulator", log, result.returncode, started)


# Two-state runs of the same bench, from a zero start and from random starts
# These see no unknowns, but a random start finds registers that the bench or the design never clears.
def run_two_state(name, files, args):
    obj = os.path.join(args.build, f"{name}.obj")
    command = args.verilate + [
        "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.threads),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL",
        "--top-module", TOP, "-Mdir", obj, "-o", TOP, BENCH,
    ] + files
    log = os.path.join(args.build, f"{name}.build.log")
    progress(f"{name}: building for the two-state simulator, log in {log}")
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, check=False)
    if result.returncode != 0:
        progress(f"{name}: the build FAILED with exit code {result.returncode}, see {log}")
        return [f"{name} build for two states"]
    progress(f"{name}: built in {time.time() - started:.1f} s")

    failed = []
    starts = [("zero start", [f"+verilator+seed+{args.seed}"], "two_state", "xcheck:")]
    for seed in range(1, args.random_starts + 1):
        starts.append((f"random start {seed}", [f"+verilator+seed+{seed}", "+verilator+rand+reset+2"], f"random{seed}", "xcheck: FAIL"))
    for label, plusargs, suffix, shown in starts:
        log = os.path.join(args.build, f"{name}.{suffix}.log")
        started = time.time()
        with open(log, "w") as handle:
            result = subprocess.run([os.path.join(obj, TOP)] + plusargs, stdout=handle, stderr=subprocess.STDOUT, check=False)
        if not verdict(f"{name} in two states, {label}", log, result.returncode, started, shown):
            failed.append(f"{name} in two states, {label}")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--rtl", action="store_true", help="check the RTL that design.json lists")
    parser.add_argument("--rtl-list", help="check the RTL files of this list instead")
    parser.add_argument("--netlist", action="append", default=[], help="check this netlist too")
    parser.add_argument("--two-state-too", action="store_true", help="also run the RTL in the two-state simulator")
    parser.add_argument("--random-starts", type=int, default=8, help="two-state runs from a random start, seeds 1 to N")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "8")))
    parser.add_argument("--verilate", default=os.environ.get("VERILATE"), help="two-state simulator command")
    parser.add_argument("--cell-models", default=os.environ.get("CELL_MODELS"), help="cell model writer command")
    args = parser.parse_args()
    if not (args.rtl or args.rtl_list or args.netlist):
        parser.error("give --rtl, --rtl-list or --netlist")
    os.makedirs(args.build, exist_ok=True)
    started = time.time()

    try:
        runs = []
        if args.rtl or args.rtl_list:
            rtl = listed_files(args.rtl_list) if args.rtl_list else design_files()
            runs.append(("rtl", rtl))
        for index, path in enumerate(args.netlist):
            if not os.path.isfile(path):
                raise ModelError(f"no netlist {path}")
            runs.append((f"netlist{index}" if len(args.netlist) > 1 else "netlist", [path]))
        kit = kit_cell_models() + memory_models()
        two_state = []
        if args.two_state_too:
            args.verilate = shlex.split(args.verilate) if args.verilate else tool_command("VERILATE")
            writer = shlex.split(args.cell_models) if args.cell_models else tool_command("CELL_MODELS")
            two_state = liberty_cell_models(os.path.join(args.build, "models"), writer) + memory_models()
        simulator_command()
    except (ModelError, OSError) as error:
        progress(f"FAIL {error}")
        return 2

    failed = []
    for name, files in runs:
        if not run_simulator(name, files + kit, args):
            failed.append(f"{name} in the simulator")
        if args.two_state_too and name == "rtl":
            failed += run_two_state(name, files + two_state, args)
    if failed:
        progress(f"FAILED: {', '.join(failed)} ({time.time() - started:.0f} s)")
        return 1
    progress(f"all runs passed in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
