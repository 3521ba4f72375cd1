#!/usr/bin/env python3
"""Clock reports that the clock check must refuse."""

import argparse
import json
import os
import re
import shutil
import sys

CORNERS = ("slow", "typ", "fast")


def load(folder, corner):
    with open(os.path.join(folder, f"clock_{corner}.json"), encoding="utf-8") as handle:
        report = json.load(handle)
    with open(os.path.join(folder, f"clock_{corner}.txt"), encoding="utf-8") as handle:
        text = handle.read()
    return report, text


def set_figure(text, corner, key, value):
    """Text report with one of its figure lines changed."""
    line = re.compile(rf"^figure {corner} {key} .*$", re.M)
    if not line.search(text):
        raise KeyError(f"figure {key} in clock_{corner}.txt")
    return line.sub(f"figure {corner} {key} {value:.3f}", text)


def shift_core(core, delta):
    """Move every core sink arrival by delta."""
    sets = [core["sinks"]]
    for branch in core["branches"]:
        sets += [branch["sinks"], branch["register_sinks"]]
        for pin in branch["macro_clock_pins"]:
            pin["arrival_ns"] += delta
    for times in sets:
        for key in ("min_ns", "mean_ns", "max_ns"):
            times[key] += delta


# Each case changes a copy of the good reports in one respect and names the failure it must give
def skew_over(reports):
    report, text = reports["slow"]
    sinks = report["core"]["sinks"]
    sinks["min_ns"] = sinks["max_ns"] - 0.65
    sinks["skew_ns"] = 0.65
    reports["slow"] = (report, set_figure(text, "slow", "skew_ns", 0.65))
    return "core skew at slow is over 0.6 ns"


def insertion_over(reports):
    report, text = reports["slow"]
    shift_core(report["core"], 3.6 - report["core"]["sinks"]["max_ns"])
    reports["slow"] = (report, set_figure(text, "slow", "insertion_ns", 3.6))
    return "core insertion at slow is over 3.5 ns"


def gate_spread(reports):
    report, text = reports["slow"]
    branch = next(branch for branch in report["core"]["branches"] if branch["gate"] == "u_gate_acc")
    others = [branch["clock_ns"] for branch in report["core"]["branches"] if branch["gate"] not in ("u_gate_acc", "u_gate_aon")]
    branch["clock_ns"] = min(others) + 0.2
    return "regional gate spread at slow is over 0.15 ns"


def dco_skew(reports):
    report, text = reports["slow"]
    capture = report["dco"]["capture"]
    capture["max_ns"] = capture["min_ns"] + 0.55
    capture["skew_ns"] = 0.55
    return "dco capture skew at slow is over 0.5 ns"


def corner_missing(reports):
    del reports["typ"]
    return "corner typ: no report clock_typ.json"


def truncated(reports):
    report, text = reports["fast"]
    whole = json.dumps(report, indent=1)
    reports["fast"] = (whole[:len(whole) // 2], text)
    return "corner fast: cannot parse clock_fast.json"


def empty(reports):
    report, text = reports["slow"]
    reports["slow"] = ("", text)
    return "corner slow: clock_slow.json is empty"


def figure_missing(reports):
    report, text = reports["slow"]
    del report["dco"]["capture"]
    return "corner slow: no figure dco.capture.pins"


def macro_off_tree(reports):
    report, text = reports["slow"]
    macro = report["core"]["macros"][0]
    for branch in report["core"]["branches"]:
        branch["macro_clock_pins"] = [pin for pin in branch["macro_clock_pins"] if pin["pin"] not in macro["clock_pins"]]
    return f"corner slow: macro {macro['instance']} has no clock pin on the core tree"


def estimated(reports):
    report, text = reports["slow"]
    report["extracted"] = False
    report["wires"] = "estimated from the placement"
    return "corner slow: wires are not extracted (estimated from the placement)"


def untimed_sinks(reports):
    report, text = reports["slow"]
    sinks = report["core"]["sinks"]
    sinks["timed"] = sinks["pins"] - 3
    return f"corner slow: core: 3 of {sinks['pins']} sinks have no arrival"


def stray_registers(reports):
    report, text = reports["slow"]
    report["core"]["registers_behind_mux"] += 5
    count = report["core"]["registers_behind_mux"]
    return f"corner slow: {count} registers hang on the core clock, {count - 5} of them behind the five gates"


def stale_text(reports):
    report, text = reports["slow"]
    reports["slow"] = (report, set_figure(text, "slow", "insertion_ns", report["core"]["sinks"]["max_ns"] + 0.1))
    return "corner slow: clock_slow.txt gives insertion_ns"


def wrong_corner(reports):
    reports["fast"] = (reports["typ"][0], reports["fast"][1])
    return "corner fast: clock_fast.json holds corner typ"


CASES = (skew_over, insertion_over, gate_spread, dco_skew, corner_missing, truncated, empty, figure_missing,
         macro_off_tree, estimated, untimed_sinks, stray_registers, stale_text, wrong_corner)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("good", help="folder of good clock reports")
    parser.add_argument("output", help="folder for the bad cases")
    args = parser.parse_args()
    try:
        os.makedirs(args.output, exist_ok=True)
        names = []
        for case in CASES:
            reports = {corner: load(args.good, corner) for corner in CORNERS}
            reason = case(reports)
            folder = os.path.join(args.output, case.__name__)
            if os.path.isdir(folder):
                shutil.rmtree(folder)
            os.makedirs(folder)
            for corner, (report, text) in reports.items():
                with open(os.path.join(folder, f"clock_{corner}.json"), "w", encoding="utf-8") as handle:
                    handle.write(report if isinstance(report, str) else json.dumps(report, indent=1))
                with open(os.path.join(folder, f"clock_{corner}.txt"), "w", encoding="utf-8") as handle:
                    handle.write(text)
            with open(os.path.join(folder, "reason.txt"), "w", encoding="utf-8") as handle:
                handle.write(reason + "\n")
            names.append(case.__name__)
            print(f"make_bad: {case.__name__}: must fail on {reason}")
        with open(os.path.join(args.output, "cases.txt"), "w", encoding="utf-8") as handle:
            handle.write("\n".join(names) + "\n")
    except (OSError, KeyError, ValueError, StopIteration, IndexError) as error:
        print(f"make_bad: cannot write the cases: {error!r}")
        return 2
    print(f"make_bad: wrote {len(names)} cases in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
