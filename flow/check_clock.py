#!/usr/bin/env python3
"""Clock targets of the chip."""

import argparse
import json
import math
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")
JUDGED = "slow"
REGIONAL_GATES = ("u_gate_fe", "u_gate_corr", "u_gate_acc", "u_gate_ctl")
BRANCH_GATES = REGIONAL_GATES + ("u_gate_aon",)
MACROS = 7
TOLERANCE = 0.002

# On-chip variation taken on the judged arrivals, as sign-off times the paths
OCV = 0.05

# Specification targets at the slow corner, in ns
TARGETS = (
    ("core insertion", 3.5),
    ("core skew", 0.6),
    ("regional gate spread", 0.15),
    ("dco capture skew", 0.5),
)


class Unreadable(Exception):
    pass


class Missing(Exception):
    pass


def progress(message):
    print(f"check_clock: {message}", flush=True)


def number(data, path):
    """Figure at a dotted path of the report, which must be a finite number."""
    value = data
    for key in path.split("."):
        if not isinstance(value, dict) or key not in value:
            raise Missing(f"no figure {path}")
        value = value[key]
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Missing(f"figure {path} is {json.dumps(value)}, not a number")
    return float(value)


def read_corner(folder, corner):
    """JSON and text reports of one corner."""
    reports = {}
    for suffix in ("json", "txt"):
        name = f"clock_{corner}.{suffix}"
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            raise Unreadable(f"no report {name}")
        try:
            with open(path, encoding="utf-8") as handle:
                reports[suffix] = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise Unreadable(f"cannot read {name}: {error}") from error
        if not reports[suffix].strip():
            raise Unreadable(f"{name} is empty")
    try:
        report = json.loads(reports["json"])
    except json.JSONDecodeError as error:
        raise Unreadable(f"cannot parse clock_{corner}.json: {error}") from error
    if not isinstance(report, dict):
        raise Unreadable(f"clock_{corner}.json holds no object")
    return report, reports["txt"]


def sink_set(data, path, name):
    """Earliest and latest of a set of sinks, each of which must have an arrival."""
    pins = number(data, path + ".pins")
    timed = number(data, path + ".timed")
    if pins < 1:
        raise Missing(f"{name}: no sinks found")
    if timed != pins:
        raise Missing(f"{name}: {int(pins - timed)} of {int(pins)} sinks have no arrival")
    low = number(data, path + ".min_ns")
    high = number(data, path + ".max_ns")
    skew = number(data, path + ".skew_ns")
    if abs(high - low - skew) > TOLERANCE:
        raise Missing(f"{name}: skew {skew:.3f} ns is not latest {high:.3f} less earliest {low:.3f} ns")
    return low, high


def corner_figures(report, text, corner):
    """The four judged figures of one corner, after the report has been checked for completeness."""
    if report.get("corner") != corner:
        raise Missing(f"clock_{corner}.json holds corner {report.get('corner')}")
    if report.get("extracted") is not True:
        raise Missing(f"wires are not extracted ({report.get('wires', 'no wire note')})")
    if not text.startswith(f"Clock report, corner {corner},"):
        raise Missing(f"clock_{corner}.txt does not begin as the report of corner {corner}")

    # Every core sink, behind the five gates
    low, high = sink_set(report, "core.sinks", "core")
    branches = {}
    for branch in report["core"].get("branches") or []:
        if isinstance(branch, dict) and "gate" in branch:
            branches[branch["gate"]] = branch
    for gate in BRANCH_GATES:
        if gate not in branches:
            raise Missing(f"no figures of the branch behind {gate}")
    registers = sum(number(branches[gate], "registers") for gate in BRANCH_GATES)
    behind_mux = number(report, "core.registers_behind_mux")
    if registers != behind_mux:
        raise Missing(f"{int(behind_mux)} registers hang on the core clock, {int(registers)} of them behind the five gates")
    pins = sum(number(branches[gate], "sinks.pins") for gate in BRANCH_GATES)
    if pins != number(report, "core.sinks.pins"):
        raise Missing(f"the five branches hold {int(pins)} sinks, the core {int(number(report, 'core.sinks.pins'))}")

    # Seven macros with their clock pins among the core sinks
    macro_times = {}
    for gate in BRANCH_GATES:
        for entry in branches[gate].get("macro_clock_pins") or []:
            macro_times[entry.get("pin")] = number(entry, "arrival_ns")
    macros = report["core"].get("macros")
    if not isinstance(macros, list):
        raise Missing("no figure core.macros")
    if len(macros) != MACROS:
        raise Missing(f"{len(macros)} macros in the design, the chip has {MACROS}")
    for macro in macros:
        pins = macro.get("clock_pins") or []
        if not pins or any(pin not in macro_times for pin in pins):
            raise Missing(f"macro {macro.get('instance')} has no clock pin on the core tree")
        for pin in pins:
            if not low - TOLERANCE <= macro_times[pin] <= high + TOLERANCE:
                raise Missing(f"macro clock pin {pin} at {macro_times[pin]:.3f} ns lies outside the core sinks")

    # Regional gates
    gate_times = [number(branches[gate], "clock_ns") for gate in REGIONAL_GATES]

    # Capture registers
    capture_low, capture_high = sink_set(report, "dco.capture", "dco capture")

    nominal = {
        "core insertion": high,
        "core skew": high - low,
    }

    # Judge the latest arrival late and the earliest early
    late = 1.0 + OCV
    early = 1.0 - OCV
    figures = {
        "core insertion": high * late,
        "core skew": high * late - low * early,
        "regional gate spread": max(gate_times) * late - min(gate_times) * early,
        "dco capture skew": capture_high * late - capture_low * early,
    }

    # Text beside the JSON, from the same run
    for key, name in (("insertion_ns", "core insertion"), ("skew_ns", "core skew")):
        match = re.search(rf"^figure {corner} {key} (\S+)$", text, re.M)
        if not match:
            raise Missing(f"clock_{corner}.txt has no figure {key}")
        try:
            written = float(match.group(1))
        except ValueError as error:
            raise Missing(f"clock_{corner}.txt gives {key} as {match.group(1)}") from error
        if abs(written - nominal[name]) > TOLERANCE:
            raise Missing(f"clock_{corner}.txt gives {key} {written:.3f}, the JSON {nominal[name]:.3f}: not one run")
    return figures


def judge(folder):
    """Figures of every corner, the verdict of each target, and every failure."""
    failures = []
    figures = {}
    for corner in CORNERS:
        progress(f"reading corner {corner} from {folder}")
        try:
            report, text = read_corner(folder, corner)
            figures[corner] = corner_figures(report, text, corner)
        except (Unreadable, Missing) as error:
            failures.append(f"corner {corner}: {error}")
            print(f"check_clock: FAIL corner {corner}: {error}", flush=True)
    rows = []
    for name, limit in TARGETS:
        values = {corner: figures.get(corner, {}).get(name) for corner in CORNERS}
        judged = values[JUDGED]
        passed = judged is not None and judged <= limit
        rows.append({"target": name, "limit": limit, "values": values, "passed": passed})
        if judged is not None and not passed:
            failures.append(f"{name} at {JUDGED} is over {limit} ns: {judged:.3f} ns")
            print(f"check_clock: FAIL {name} at {JUDGED} is over {limit} ns: {judged:.3f} ns", flush=True)
    return rows, failures


def show(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the clock reports clock_CORNER.json and .txt")
    args = parser.parse_args()

    rows, failures = judge(args.folder)
    progress(f"arrivals with {OCV:.0%} on-chip variation: the latest late, the earliest early")
    progress(f"{'target':<22} {'limit':>6} {'slow':>8} {'typ':>8} {'fast':>8}")
    for row in rows:
        values = row["values"]
        digits = 4 if row["target"] == "regional gate spread" else 3
        verdict = "PASS" if row["passed"] else "FAIL"
        progress(f"{row['target']:<22} {row['limit']:>6.2f} {show(values['slow'], digits):>8} "
                 f"{show(values['typ'], digits):>8} {show(values['fast'], digits):>8}  {verdict}")
    if failures:
        progress(f"FAIL {len(failures)} problems in {args.folder}")
        return 1
    progress(f"PASS {args.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
