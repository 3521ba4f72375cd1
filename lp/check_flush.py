#!/usr/bin/env python3
"""Valid tags after a flush, in the bench's resets run and under random flushes on the RTL of 1.2."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, ".."))
sys.path.insert(0, os.path.join(ROOT, "tests", "netlist"))

from sim_models import ModelError, kit_cell_models, memory_models, simulator_command  # noqa: E402

CHECKER = os.path.join(HERE, "flush_check.sv")
UNIT_BENCH = os.path.join(HERE, "flush_unit_tb.sv")
UNIT_STAGES = ("correlation", "divider", "fit")
STAGES = ("deconvolution", "correlation", "divider", "fit", "accumulators")

# Mutants that hold a valid tag open through a flush: file, line as written, line as mutated
MUTANTS = {
    "correlation_out": ("correlator.sv", "out_valid <= merge_valid & ~flush;", "out_valid <= merge_valid;"),
    "fit_diff": ("peak_fit.sv", "diff_valid <= product_valid & ~flush;", "diff_valid <= product_valid;"),
}


def progress(text):
    print(f"check_flush: {text}", flush=True)


def fail(text):
    print(f"check_flush: FAIL {text}", flush=True)
    sys.exit(1)


def mutate(rtl, name, build):
    """Copy of the RTL list with one mutant written into its file."""
    file_name, original, mutated = MUTANTS[name]
    folder = os.path.join(build, "mutant")
    os.makedirs(folder, exist_ok=True)
    copied = []
    for path in rtl:
        if os.path.basename(path) == file_name:
            text = open(path, encoding="utf-8").read()
            if text.count(original) != 1:
                fail(f"{path} holds '{original}' {text.count(original)} times, not once")
            path = os.path.join(folder, file_name)
            with open(path, "w", encoding="utf-8") as handle:
                handle.write(text.replace(original, mutated))
            progress(f"mutant {name}: '{original}' made '{mutated}' in {path}")
        copied.append(path)
    return copied


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("--build", required=True)
    parser.add_argument("--mutant", choices=sorted(MUTANTS), help="run a copy with this mutant, which must fail")
    args = parser.parse_args()

    try:
        design = json.load(open(args.design, encoding="utf-8"))
        rtl = [os.path.join(ROOT, path) for path in design["files"]]
        bench = design["bench"]
        plusargs = [entry for entry in bench["plusargs"] if entry.startswith("+test=resets ")]
        models = kit_cell_models() + memory_models()
        command = simulator_command()
    except (OSError, ValueError, KeyError, ModelError) as error:
        fail(f"cannot read the design or the tools: {error}")
    if len(plusargs) != 1:
        fail(f"{args.design} has no single resets run")
    os.makedirs(args.build, exist_ok=True)
    if args.mutant:
        rtl = mutate(rtl, args.mutant, args.build)

    # Run the resets run with the checker bound into the stages
    includes = [arg for path in bench.get("inc", []) for arg in ("-I", os.path.join(ROOT, path))]
    chip = run(command, models + rtl + [os.path.join(ROOT, path) for path in bench["files"]] + [CHECKER],
               [*includes, "--top", bench["top"], *plusargs[0].split()], os.path.join(args.build, "chip"),
               "the bench's resets run")

    # Run random flushes into the correlator and the fit, so that flushes meet buckets in every stage
    unit = run(command, models + rtl + [CHECKER, UNIT_BENCH], ["--top", "lp_flush_unit_tb"],
               os.path.join(args.build, "unit"), "random flushes")

    # Judge both
    failures = []
    for name, (code, text, log), stages, done in (
            ("resets run", chip, STAGES, "BENCH PASS"), ("random flushes", unit, UNIT_STAGES, "flush_unit:")):
        errors = re.findall(r"flush_check: .*set in the cycle after a flush", text)
        counts = dict(re.findall(r"flush_check: (\w+): (\d+) flush cycles", text))
        for line in sorted(set(errors))[:5]:
            progress(f"{name}: {line}")
        progress(f"{name}: " + ", ".join(f"{stage} {counts.get(stage, 'no')}" for stage in stages) + " flush cycles")
        if errors:
            failures.append(f"{name}: {len(errors)} cycles with valid tags set after a flush")
        elif code != 0 or done not in text:
            failures.append(f"{name} did not end as it must (exit code {code}), see {log}")
        missing = [stage for stage in stages if int(counts.get(stage, 0)) == 0]
        if missing:
            failures.append(f"{name}: no flush cycle seen in {', '.join(missing)}")
    if failures:
        fail("; ".join(failures))
    progress("PASS every valid tag clear after every flush")


def run(command, files, options, build, name):
    os.makedirs(build, exist_ok=True)
    listing = os.path.join(build, "sim.f")
    with open(listing, "w", encoding="utf-8") as handle:
        handle.write("\n".join(files) + "\n")
    log = os.path.join(build, "sim.log")
    progress(f"{name}, log in {log}")
    started = time.time()
    with open(log, "w", encoding="utf-8") as handle:
        code = subprocess.run(command + ["-f", listing, *options, "-nospecify", "+define+FUNCTIONAL"], cwd=ROOT,
                              stdout=handle, stderr=subprocess.STDOUT, check=False).returncode
    progress(f"{name}: simulator exit code {code} after {time.time() - started:.0f} s")
    return code, open(log, encoding="utf-8", errors="replace").read(), log


if __name__ == "__main__":
    main()
