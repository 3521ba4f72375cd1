#!/usr/bin/env python3
"""Scan shift simulation of a chip netlist."""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "netlist"))

import scan_chains  # noqa: E402
from netlist import NetlistError  # noqa: E402
from sim_models import ModelError, kit_cell_models, liberty_cell_models, memory_models, simulator_command, tool_command  # noqa: E402

CHAINS = 3
TOP = "scan_shift_tb"


def progress(message):
    print(f"run_scan: {message}", flush=True)


# Chain table from the netlist, checked against the placement report and a reference table
def chain_table(args):
    failures = []
    started = time.time()
    _, results = scan_chains.trace_all(args.netlist, CHAINS)
    progress(f"traced {CHAINS} chains in {args.netlist} in {time.time() - started:.1f} s")
    for result in results:
        if "error" in result:
            failures.append(result["error"])
            progress(f"FAIL {result['error']}")
        else:
            progress(
                "chain {chain}: {flops} flops ({falling_flops} on the falling tck edge), {lockup_latches} lockup latches, "
                "latency {latency} cycles, first {first}, last {last}".format(**result)
            )

    if args.report:
        stated = scan_chains.read_report(args.report)
        for result in results:
            if "error" in result:
                continue
            expected = stated.get(result["chain"])
            if expected is None:
                failures.append(f"chain {result['chain']} is not in {args.report}")
                progress(f"FAIL {failures[-1]}")
            elif expected != (result["flops"], result["lockup_latches"]):
                failures.append(
                    f"chain {result['chain']} has {result['flops']} flops and {result['lockup_latches']} latches, "
                    f"{args.report} states {expected[0]} and {expected[1]}"
                )
                progress(f"FAIL {failures[-1]}")
            else:
                progress(f"chain {result['chain']}: {expected[0]} flops and {expected[1]} latches as the scan report states")

    # A reference table stands in for chains that the trace cannot follow
    if args.expect:
        with open(args.expect, encoding="utf-8") as handle:
            reference = {entry["chain"]: entry for entry in json.load(handle)}
        for index, result in enumerate(results):
            known = reference.get(result["chain"])
            if known is None or "latency" not in known:
                continue
            if "error" in result:
                progress(f"chain {result['chain']}: simulated with the latency {known['latency']} of {args.expect}")
                results[index] = dict(known, error=result["error"])
            elif result["latency"] != known["latency"]:
                failures.append(f"chain {result['chain']} has latency {result['latency']}, {args.expect} gives {known['latency']}")
                progress(f"FAIL {failures[-1]}")
    return results, failures


def build(args, models):
    obj = os.path.join(args.build, "obj")
    command = args.verilate + [
        "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.threads),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
        "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", TOP, "-Mdir", obj, "-o", TOP,
        os.path.join(HERE, "scan_shift_tb.sv"), args.netlist,
    ] + models
    log = os.path.join(args.build, "build.log")
    progress(f"building the netlist and bench for the two-state simulator, log in {log}")
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, check=False)
    if result.returncode != 0:
        progress(f"FAIL the build stopped with exit code {result.returncode}, see {log}")
        return None
    progress(f"built in {time.time() - started:.0f} s")
    return os.path.join(obj, TOP)


def bench_plusargs(args, results):
    plusargs = [f"+margin={args.margin}", f"+seed={args.seed}"]
    for result in results:
        plusargs.append(f"+latency{result['chain']}={result['latency']}")
        plusargs.append(f"+inverted{result['chain']}={result['inverted']}")
    return plusargs


def shift(name, command, log):
    progress(f"shifting in {name}, log in {log}")
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, check=False)
    with open(log, encoding="utf-8", errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("scan: chain") or "FAIL" in line:
            print(line, flush=True)
    passed = result.returncode == 0 and "SCAN PASS" in lines and "SCAN FAIL" not in lines
    progress(f"shift in {name} {'passed' if passed else 'FAILED'} in {time.time() - started:.1f} s (exit code {result.returncode})")
    return passed


# Two-state run from a random start state
def simulate(args, binary, results):
    plusargs = bench_plusargs(args, results) + [f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"]
    return shift("two states", [binary] + plusargs, os.path.join(args.build, "sim.log"))


# Four-state run with the kit's cell models, from an unknown start state
def simulate_four_state(args, results):
    try:
        command = simulator_command()
    except ModelError as error:
        progress(f"FAIL {error}")
        return False
    listing = os.path.join(args.build, "four_state.f")
    with open(listing, "w", encoding="utf-8") as handle:
        handle.write("\n".join([args.netlist] + kit_cell_models() + memory_models() + [os.path.join(HERE, "scan_shift_tb.sv")]) + "\n")
    command += ["-f", listing, "--top", TOP, "--seed", str(args.seed), "-nospecify", "+define+FUNCTIONAL"]
    return shift("the simulator", command + bench_plusargs(args, results), os.path.join(args.build, "four_state.log"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist with the chains stitched")
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--report", help="placement log with the scan script's chain lengths")
    parser.add_argument("--expect", help="chain table of a good netlist, for chains that the trace cannot follow")
    parser.add_argument("--table", help="write the chain table here")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--simulator-too", action="store_true", help="also shift in the four-state simulator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "8")))
    parser.add_argument("--verilate", default=os.environ.get("VERILATE"), help="two-state simulator command")
    parser.add_argument("--cell-models", default=os.environ.get("CELL_MODELS"), help="cell model writer command")
    args = parser.parse_args()
    started = time.time()
    if not os.path.isfile(args.netlist):
        progress(f"FAIL no netlist {args.netlist}")
        return 2
    os.makedirs(args.build, exist_ok=True)

    try:
        args.verilate = shlex.split(args.verilate) if args.verilate else tool_command("VERILATE")
        args.cell_models = shlex.split(args.cell_models) if args.cell_models else tool_command("CELL_MODELS")
        results, failures = chain_table(args)
        models = liberty_cell_models(os.path.join(args.build, "models"), args.cell_models) + memory_models()
    except (NetlistError, scan_chains.ChainError, ModelError, OSError, ValueError) as error:
        progress(f"FAIL {error}")
        return 2
    if args.table:
        with open(args.table, "w", encoding="utf-8") as handle:
            json.dump(results, handle, indent=2)
    unknown = [result["chain"] for result in results if "latency" not in result]
    if unknown:
        progress(f"FAIL no latency for chain {', '.join(map(str, unknown))}, nothing to simulate against")
        return 1

    binary = build(args, models)
    if binary is None:
        return 2
    passed = simulate(args, binary, results)
    if args.simulator_too:
        passed = simulate_four_state(args, results) and passed
    verdict = "passed" if passed and not failures else "FAILED"
    progress(f"scan shift {verdict} in {time.time() - started:.0f} s")
    return 0 if verdict == "passed" else 1


if __name__ == "__main__":
    sys.exit(main())
