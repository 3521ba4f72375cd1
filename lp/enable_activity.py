#!/usr/bin/env python3
"""Workload activity of a chip netlist on the bench of a patched copy."""

import argparse
import hashlib
import json
import os
import shlex
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, ".."))
sys.path.insert(0, os.path.join(ROOT, "tests", "power"))

from run_activity import RunError, build, run  # noqa: E402
from sim_models import ModelError, tool_command  # noqa: E402

FIRST = "power_from_ns"
LAST = "power_to_ns"
RATE = "bucket_rate_mhz"


def progress(message):
    print(f"enable_activity: {message}", flush=True)


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


# Bench, core clock period and workload plusargs of a design description
def bench_settings(path):
    with open(path, encoding="utf-8") as handle:
        design = json.load(handle)
    bench = design.get("bench") or {}
    if not bench.get("top") or not bench.get("files"):
        raise RunError(f"{path} names no bench")
    period = design["clocks"][0]["period_ns"]
    runs = [shlex.split(entry) for entry in bench.get("plusargs", [])]
    workload = [words for words in runs if "+test=workload" in words]
    if len(workload) != 1:
        raise RunError(f"{path} has {len(workload)} workload runs in bench.plusargs, expected one")
    return bench, period, workload[0]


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
    windows = os.path.join(args.build, "windows.txt")
    source = os.path.join(args.build, "source.json")
    for stale in (windows, source):
        if os.path.exists(stale):
            os.remove(stale)

    try:
        args.verilate = shlex.split(args.verilate) if args.verilate else tool_command("VERILATE")
        args.cell_models = shlex.split(args.cell_models) if args.cell_models else tool_command("CELL_MODELS")
        bench, period, workload = bench_settings(args.design)
        progress(f"bench {bench['files'][0]}, runs with {' '.join(workload)}")
        binary = build(args, bench)
        plusargs = workload + [f"+period_ns={period}", "+verilator+seed+1"]

        # Find the window in a plain run
        figures, seconds = run(binary, "workload", plusargs, os.path.join(args.build, "workload.log"))
        if FIRST not in figures or LAST not in figures or RATE not in figures:
            raise RunError(f"the workload run prints no FIGURE {FIRST}, {LAST} and {RATE}")
        window = (figures[FIRST], figures[LAST])
        progress(f"workload: bench passed in {seconds:.1f} s, window {window[0]:.1f} to {window[1]:.1f} ns, "
                 f"{figures[RATE]:.3f} buckets per us")

        # Dump that window in a second run
        dump = os.path.join(args.build, "workload.vcd")
        if os.path.exists(dump):
            os.remove(dump)
        traced = plusargs + [f"+activity_file={dump}", f"+activity_from_ns={window[0]}", f"+activity_to_ns={window[1]}"]
        again, seconds = run(binary, "workload with the dump", traced, os.path.join(args.build, "workload.dump.log"))
        if (again.get(FIRST), again.get(LAST)) != window:
            raise RunError(f"the run with the dump moved its window to {again.get(FIRST)} to {again.get(LAST)} ns")
        if not os.path.isfile(dump) or os.path.getsize(dump) == 0:
            raise RunError(f"the workload run wrote no dump {dump}")
        progress(f"workload: {window[1] - window[0]:.1f} ns dumped to {dump} "
                 f"({os.path.getsize(dump) / 1e6:.0f} MB) in {seconds:.1f} s")
    except (RunError, ModelError, OSError, KeyError, ValueError) as error:
        progress(f"FAIL {error}")
        return 1

    # Window in the format of the power runs, and what was simulated
    with open(windows, "w", encoding="utf-8") as handle:
        handle.write(f"workload {window[0]} {window[1]} {dump}\n")
    record = {
        "netlist": args.netlist,
        "netlist_sha256": digest(args.netlist),
        "design": os.path.abspath(args.design),
        "plusargs": plusargs,
        "core_period_ns": period,
        "figures": again,
    }
    with open(source, "w", encoding="utf-8") as handle:
        json.dump(record, handle, indent=2)
        handle.write("\n")
    progress(f"done in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
