#!/usr/bin/env python3
"""Four-state check of the chip outputs after reset."""

import argparse
import json
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tests", "netlist"))

from sim_models import ModelError, kit_cell_models, liberty_cell_models, memory_models, simulator_command  # noqa: E402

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


def verdict(name, log, code, started):
    with open(log, encoding="utf-8", errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if "xcheck:" in line:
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


# Two-state run in Verilator, which sees no unknowns but runs the same bench
def run_verilator(name, files, args):
    obj = os.path.join(args.build, f"{name}.obj")
    command = [
        args.verilator, "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.threads),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL",
        "--top-module", TOP, "-Mdir", obj, "-o", TOP, BENCH,
    ] + files
    log = os.path.join(args.build, f"{name}.vl.log")
    progress(f"{name} in Verilator")
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, check=False)
        if result.returncode == 0:
            result = subprocess.run([os.path.join(obj, TOP), f"+verilator+seed+{args.seed}"], stdout=handle,
                                    stderr=subprocess.STDOUT, check=False)
    return verdict(f"{name} in Verilator", log, result.returncode, started)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--rtl", action="store_true", help="check the RTL that design.json lists")
    parser.add_argument("--rtl-list", help="check the RTL files of this list instead")
    parser.add_argument("--netlist", action="append", default=[], help="check this netlist too")
    parser.add_argument("--verilator-too", action="store_true", help="also run the RTL in Verilator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "8")))
    parser.add_argument("--verilator", default=os.environ.get("VERILATOR", "verilator"))
    parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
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
        two_state = liberty_cell_models(os.path.join(args.build, "models"), args.yosys) + memory_models() if args.verilator_too else []
        simulator_command()
    except (ModelError, OSError) as error:
        progress(f"FAIL {error}")
        return 2

    failed = []
    for name, files in runs:
        if not run_simulator(name, files + kit, args):
            failed.append(f"{name} in the simulator")
        if args.verilator_too and name == "rtl" and not run_verilator(name, files + two_state, args):
            failed.append(f"{name} in Verilator")
    if failed:
        progress(f"FAILED: {', '.join(failed)} ({time.time() - started:.0f} s)")
        return 1
    progress(f"all runs passed in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
