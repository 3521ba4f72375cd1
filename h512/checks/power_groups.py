#!/usr/bin/env python3
"""Power of release 2.0 and the derivative in the groups that the derivative's power goal counts."""

import argparse
import importlib.util
import json
import math
import os
import re
import sys

sys.dont_write_bytecode = True
TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "power_table.py")
spec = importlib.util.spec_from_file_location("power_table", TABLE)
power_table = importlib.util.module_from_spec(spec)
spec.loader.exec_module(power_table)

RULES = """
Every instance goes to one group, but for the registers that both chips hold and the other data
logic, whose switching power (the wires and pins of the nets they drive) goes to the group of the
data nets. The clock tree holds the clock buffers, the regional and leaf gates and the clock muxes.
A memory half is a macro named u_*_low or u_*_high; the macros of release 2.0 hold buckets 0 to 255
and sit with the low halves. Hold cells are the delay cells and the buffers that hold repair names
holdN. Registers are matched by name without the suffix of the mapped flip-flop.
"""

GROUPS = ("clock tree", "memories, buckets 0 to 255", "memories, buckets 256 to 511", "hold cells", "registers added",
          "registers removed", "registers of both, internal and leakage", "data nets, switching",
          "other logic, internal and leakage", "pads", "fill and tap")
HOLD_CELL = re.compile(r"^sg13g2_dlygate\w*$")
HOLD_NAME = re.compile(r"^hold\d+$")
HALF = re.compile(r"\.u_\w+_(low|high)\.u_macro$")


def progress(message):
    print(f"power_groups: {message}", flush=True)


def keys(detail):
    return {power_table.MAPPED_SUFFIX.sub("", name) for name, kind in detail["kinds"].items() if kind == "register"}


def groups(detail, partner_keys, halves):
    rows = {group: [0, 0.0] for group in GROUPS}

    def add(group, watts, count=True):
        rows[group][0] += 1 if count else 0
        rows[group][1] += 1e3 * watts

    for name, kind in detail["kinds"].items():
        cell, internal, switching, leakage, total = detail["report"][name]
        if kind in ("clock buffer", "gate", "clock mux"):
            add("clock tree", total)
        elif kind == "macro":
            half = HALF.search(name)
            if halves and not half:
                raise power_table.Failure(f"macro {name} is no memory half")
            if not halves and half:
                raise power_table.Failure(f"macro {name} is a memory half, in the chip given as release 2.0")
            add("memories, buckets 256 to 511" if half and half.group(1) == "high" else "memories, buckets 0 to 255",
                total)
        elif HOLD_CELL.match(cell) or (kind == "data buffer" and HOLD_NAME.match(name)):
            add("hold cells", total)
        elif kind == "register" and power_table.MAPPED_SUFFIX.sub("", name) not in partner_keys:
            add("registers added" if halves else "registers removed", total)
        elif kind == "register":
            add("registers of both, internal and leakage", internal + leakage)
            add("data nets, switching", switching, count=False)
        elif kind in ("data buffer", "logic"):
            add("other logic, internal and leakage", internal + leakage)
            add("data nets, switching", switching, count=False)
        elif kind == "pad":
            add("pads", total)
        elif kind == "fill":
            add("fill and tap", total)
        else:
            raise power_table.Failure(f"instance {name} of kind {kind} has no group")

    # The groups must close on the report
    report_mw = 1e3 * sum(row[4] for row in detail["report"].values())
    total_mw = sum(row[1] for row in rows.values())
    if not math.isclose(total_mw, report_mw, rel_tol=1e-6, abs_tol=1e-9):
        raise power_table.Failure(f"the groups sum to {total_mw:.6f} mW, the report to {report_mw:.6f} mW")
    return rows, report_mw


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=RULES, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("before", nargs=2, metavar=("REPORT", "NETLIST"), help="release 2.0: power/instances.tsv and netlist")
    parser.add_argument("after", nargs=2, metavar=("REPORT", "NETLIST"), help="the derivative: the same")
    parser.add_argument("--before-figures", help="report.json of release 2.0 (default: beside its power folder)")
    parser.add_argument("--after-figures", help="report.json of the derivative")
    parser.add_argument("--title", default="Power by group", help="title of the table")
    parser.add_argument("--out", required=True, help="folder for power_groups.txt and power_groups.json")
    args = parser.parse_args()

    try:
        before_detail, before = power_table.analyse(args.before[0], args.before[1],
                                                    args.before_figures or power_table.figures_beside(args.before[0]), None)
        after_detail, after = power_table.analyse(args.after[0], args.after[1],
                                                  args.after_figures or power_table.figures_beside(args.after[0]), None)
        before_keys, after_keys = keys(before_detail), keys(after_detail)
        old, old_mw = groups(before_detail, after_keys, halves=False)
        new, new_mw = groups(after_detail, before_keys, halves=True)
    except power_table.Failure as error:
        progress(f"FAIL {error}")
        return 1

    rows = [[group, old[group][0], new[group][0], f"{old[group][1]:.3f}", f"{new[group][1]:.3f}",
             f"{new[group][1] - old[group][1]:+.3f}"] for group in GROUPS]
    rows.append(["total", sum(row[0] for row in old.values()), sum(row[0] for row in new.values()),
                 f"{old_mw:.3f}", f"{new_mw:.3f}", f"{new_mw - old_mw:+.3f}"])
    notes = (f"Release 2.0: {args.before[0]}, {before['power_mw']:.3f} mW. "
             f"Derivative: {args.after[0]}, {after['power_mw']:.3f} mW.",)
    headers = ["group", "instances 2.0", "instances 3.0", "mW 2.0", "mW 3.0", "difference mW"]
    text = power_table.text_table(args.title, headers, rows, notes)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "power_groups.txt"), "w", encoding="utf-8") as handle:
        handle.write(text)
    with open(os.path.join(args.out, "power_groups.rst"), "w", encoding="utf-8") as handle:
        handle.write(power_table.rst_table(args.title, headers, rows, notes))
    with open(os.path.join(args.out, "power_groups.json"), "w", encoding="utf-8") as handle:
        json.dump({"title": args.title, "before": {"report": args.before[0], "mw": old_mw, "groups": old},
                   "after": {"report": args.after[0], "mw": new_mw, "groups": new}}, handle, indent=1)
        handle.write("\n")
    print()
    print(text)
    progress(f"wrote power_groups.txt, .rst and .json in {args.out}")
    progress("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
