#!/usr/bin/env python3
# Power reports that the power table must refuse

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "flow", "power_table.py")


def first_register(lines):
    return next(number for number, line in enumerate(lines) if "\tsg13g2_sdfrbpq_1\t" in line)


# Each case changes a copy of the good inputs in one respect and names the failure it must give
def truncated(lines, figures):
    middle = len(lines) // 2
    cut = lines[middle][:len(lines[middle]) // 3]
    # A third of the line may end inside its first field or after it, by the length of its name
    fields = len(cut.split("\t"))
    text = "\n".join(lines[:middle] + [cut])
    return text, figures, f"line {middle + 1}: {fields} fields, not 6"


def cut_at_line(lines, figures):
    return "\n".join(lines[:3 * len(lines) // 4]) + "\n", figures, "instances of the netlist are not in the report"


def foreign_instance(lines, figures):
    lines = lines + ["u_core.u_spare.extra$_DFF_P_\tsg13g2_sdfrbpq_1\t0.0\t0.0\t0.0\t0.0"]
    return "\n".join(lines) + "\n", figures, "instances of the report are not in the netlist"


def bad_number(lines, figures):
    lines = list(lines)
    number = first_register(lines)
    words = lines[number].split("\t")
    lines[number] = "\t".join(words[:5] + ["n/a"])
    return "\n".join(lines) + "\n", figures, "could not convert"


def row_total(lines, figures):
    lines = list(lines)
    number = first_register(lines)
    words = lines[number].split("\t")
    lines[number] = "\t".join(words[:5] + [repr(2 * float(words[5]))])
    return "\n".join(lines) + "\n", figures, "total_w is not the sum"


def wrong_cell(lines, figures):
    lines = list(lines)
    number = first_register(lines)
    lines[number] = lines[number].replace("\tsg13g2_sdfrbpq_1\t", "\tsg13g2_sdfrbpq_2\t")
    return "\n".join(lines) + "\n", figures, "in the report and sg13g2_sdfrbpq_1 in the netlist"


def off_total(lines, figures):
    figures = json.loads(json.dumps(figures))
    figures["figures"]["power_mw"] *= 1.01
    return "\n".join(lines) + "\n", figures, "sign-off gives power_mw"


def empty(lines, figures):
    return "", figures, "is empty"


def negative_switching(lines, figures):
    lines = list(lines)
    number = first_register(lines)
    words = lines[number].split("\t")
    internal, leakage = float(words[2]), float(words[4])
    lines[number] = "\t".join(words[:3] + ["-1e-06", words[4], repr(internal - 1e-06 + leakage)])
    return "\n".join(lines) + "\n", figures, "switching_w or leakage_w is negative"


CASES = (truncated, cut_at_line, foreign_instance, bad_number, row_total, wrong_cell, off_total, empty,
         negative_switching)

GATE = re.compile(r"sg13g2_slgcp_1\s+\\?(\S+)\s*\(([^;]*)\);")


def orphan_leaf_buffer(lines, text):
    """Adds a leaf buffer on a gated clock that drives nothing, on a leaf gate where the netlist has one."""
    gates = GATE.findall(text)
    gates.sort(key=lambda gate: gate[0].startswith("u_core.u_gate_"))
    if not gates:
        return None
    clock = re.search(r"\.GCLK\(\s*(\S+?)\s*\)", gates[0][1]).group(1)
    number = 1 + max([int(each) for each in re.findall(r"\bleaf_buffer_(\d+)\b", text)] + [0])
    name = f"leaf_buffer_{number}"
    cell = f" sg13g2_buf_2 {name} (.A({clock} ),\n    .X(leaf_orphan_{number}));\n"
    end = text.rindex("endmodule")
    lines = lines + [f"{name}\tsg13g2_buf_2\t0.0\t0.0\t0.0\t0.0"]
    return "\n".join(lines) + "\n", text[:end] + cell + text[end:], gates[0][0], "drive no register"


def main():
    parser = argparse.ArgumentParser(description="Writes bad copies of a sign-off power report and requires "
                                                 "flow/power_table.py to fail on each.")
    parser.add_argument("run", help="sign-off run folder with power/instances.tsv and report.json")
    parser.add_argument("netlist", help="final netlist of the same chip")
    parser.add_argument("output", help="folder for the bad cases")
    args = parser.parse_args()
    try:
        with open(os.path.join(args.run, "power", "instances.tsv"), encoding="utf-8") as handle:
            lines = handle.read().splitlines()
        with open(os.path.join(args.run, "report.json"), encoding="utf-8") as handle:
            figures = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        print(f"power_table bad cases: cannot read the good inputs: {error}")
        return 2

    failures = 0
    for case in CASES:
        folder = os.path.join(args.output, case.__name__)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        os.makedirs(os.path.join(folder, "power"))
        report, case_figures, reason = case(lines, figures)
        with open(os.path.join(folder, "power", "instances.tsv"), "w", encoding="utf-8") as handle:
            handle.write(report)
        with open(os.path.join(folder, "report.json"), "w", encoding="utf-8") as handle:
            json.dump(case_figures, handle)

        # Run the table on the case and keep its log
        run = subprocess.run([sys.executable, SCRIPT, os.path.join(folder, "power", "instances.tsv"), args.netlist],
                             capture_output=True, text=True)
        with open(os.path.join(folder, "log.txt"), "w", encoding="utf-8") as handle:
            handle.write(run.stdout + run.stderr)
        verdict = [line for line in run.stdout.splitlines() if line.startswith("power_table: FAIL")]
        if run.returncode == 0:
            print(f"power_table bad cases: {case.__name__} passed, see {folder}/log.txt")
            failures += 1
        elif not verdict or reason not in verdict[0]:
            print(f"power_table bad cases: {case.__name__} did not fail on '{reason}', see {folder}/log.txt")
            failures += 1
        else:
            print(f"power_table bad cases: {case.__name__} fails as it must: {verdict[0]}")

    # Compare the good chip with a copy that has a leaf buffer driving no register
    try:
        with open(args.netlist, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        print(f"power_table bad cases: cannot read the netlist: {error}")
        return 2
    orphan = orphan_leaf_buffer(lines, text)
    folder = os.path.join(args.output, "orphan_leaf_buffer")
    if orphan is None:
        print("power_table bad cases: orphan_leaf_buffer cannot run, the netlist has no clock gate")
        failures += 1
    else:
        report, netlist, gate, reason = orphan
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        os.makedirs(os.path.join(folder, "power"))
        for name, content in (("power/instances.tsv", report), ("bbm_chip.v", netlist),
                              ("report.json", json.dumps(figures))):
            with open(os.path.join(folder, name), "w", encoding="utf-8") as handle:
                handle.write(content)
        print(f"power_table bad cases: orphan_leaf_buffer hangs a leaf buffer on the clock of {gate}", flush=True)
        run = subprocess.run([sys.executable, SCRIPT, os.path.join(args.run, "power", "instances.tsv"), args.netlist,
                              "--after", os.path.join(folder, "power", "instances.tsv"),
                              os.path.join(folder, "bbm_chip.v")], capture_output=True, text=True)
        with open(os.path.join(folder, "log.txt"), "w", encoding="utf-8") as handle:
            handle.write(run.stdout + run.stderr)
        verdict = [line for line in run.stdout.splitlines() if line.startswith("power_table: FAIL")]
        if run.returncode == 0 or not verdict or reason not in verdict[0]:
            print(f"power_table bad cases: orphan_leaf_buffer did not fail on '{reason}', see {folder}/log.txt")
            failures += 1
        else:
            print(f"power_table bad cases: orphan_leaf_buffer fails as it must: {verdict[0]}")

    # Check netlists that are cut short or not there
    try:
        short = os.path.join(args.output, "truncated_netlist.v")
        with open(short, "w", encoding="utf-8") as handle:
            handle.write(text[:len(text) // 2])
    except OSError as error:
        print(f"power_table bad cases: cannot write a short netlist: {error}")
        return 2
    for case, netlist, reason in (("truncated_netlist", short, "ends before endmodule"),
                                  ("missing_netlist", os.path.join(args.output, "no_such_netlist.v"), "no netlist")):
        run = subprocess.run([sys.executable, SCRIPT, os.path.join(args.run, "power", "instances.tsv"), netlist],
                             capture_output=True, text=True)
        verdict = [line for line in run.stdout.splitlines() if line.startswith("power_table: FAIL")]
        if run.returncode == 0 or not verdict or reason not in verdict[0]:
            print(f"power_table bad cases: {case} did not fail on '{reason}'")
            failures += 1
        else:
            print(f"power_table bad cases: {case} fails as it must: {verdict[0]}")

    total = len(CASES) + 3
    if failures:
        print(f"power_table bad cases: FAIL {failures} of {total} cases")
        return 1
    print(f"power_table bad cases: all {total} cases fail as they must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
