#!/usr/bin/env python3
"""Bad copies of the markers case, which the chip testbench must refuse."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, os.path.join(ROOT, "tests", "netlist"))

from sim_models import ModelError, liberty_cell_models, memory_models, tool_command  # noqa: E402

# Case, what it changes, and the failed check that the bench must print
BAD_CASES = (
    ("flag", "header bit 6 of the restarted period cleared", "CHECK FAIL markers period 2"),
    ("bank", "the restarted period in the other bank", "CHECK FAIL markers period 2"),
    ("missing", "no markers_turns.hex", "CHECK FAIL reference data"),
    ("empty", "markers_periods.hex empty", "CHECK FAIL reference data"),
)


def progress(text):
    print(f"bad_markers: {text}", flush=True)


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def write_words(path, digits, words):
    with open(path, "w", newline="\n") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


# Copy the good case and change one thing
def write_case(folder, name):
    os.makedirs(folder, exist_ok=True)
    for file in os.listdir(CASES):
        if file.startswith("markers_") or file == "cases.txt":
            shutil.copy(os.path.join(CASES, file), os.path.join(folder, file))
    periods = os.path.join(folder, "markers_periods.hex")
    words = read_words(periods)
    restarted = [index for index, word in enumerate(words) if word >> 22 & 1]
    if not restarted:
        raise RuntimeError("the markers case has no restarted period")
    if name == "flag":
        words[restarted[0]] &= ~(1 << 22)
        write_words(periods, 10, words)
    elif name == "bank":
        words[restarted[0]] ^= 1 << 20
        write_words(periods, 10, words)
    elif name == "missing":
        os.remove(os.path.join(folder, "markers_turns.hex"))
    elif name == "empty":
        open(periods, "w").close()


def build_bench(build, threads):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    files = liberty_cell_models(os.path.join(build, "models")) + memory_models()
    files += [os.path.join(ROOT, path) for path in design["files"] + design["bench"]["files"]]
    obj = os.path.join(build, "obj")
    command = tool_command("VERILATE") + ["--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-O1",
               "--top-module", design["bench"]["top"], "-Mdir", obj, "-o", "bench",
               "-I" + os.path.join(ROOT, "tb")] + files
    log = os.path.join(build, "build.log")
    progress(f"building the bench, log in {log}")
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, check=False)
    if result.returncode != 0:
        raise RuntimeError(f"the bench did not build, see {log}")
    return os.path.join(obj, "bench")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    try:
        bench = build_bench(build, args.threads)
    except (ModelError, OSError, RuntimeError) as error:
        progress(f"FAIL {error}")
        return 2

    # Every bad copy must end in BENCH FAIL with its own check
    wrong = []
    for name, change, expected in BAD_CASES:
        folder = os.path.join(build, "cases", name)
        write_case(folder, name)
        log = os.path.join(build, f"{name}.log")
        started = time.time()
        with open(log, "w") as handle:
            result = subprocess.run([bench, "+verilator+seed+1", "+test=markers", f"+cases={folder}", "+period_ns=7.505"],
                                    cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, check=False)
        lines = open(log, errors="replace").read().splitlines()
        refused = "BENCH FAIL" in lines and "BENCH PASS" not in lines
        found = [line for line in lines if expected in line]
        if refused and found:
            progress(f"{name} ({change}) fails as it must in {time.time() - started:.1f} s: {found[0].strip()}")
        else:
            progress(f"{name} ({change}) was not refused with '{expected}' (exit code {result.returncode}), see {log}")
            wrong.append(name)
    if wrong:
        progress(f"FAILED: {', '.join(wrong)}")
        return 1
    progress(f"all {len(BAD_CASES)} bad copies refused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
