#!/usr/bin/env python3
"""Clock reports with leaf gates that the clock check of release 1.2 must refuse."""

import importlib.util
import os
import sys

sys.dont_write_bytecode = True
RELEASED = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "clock", "make_bad.py")
spec = importlib.util.spec_from_file_location("released_make_bad", RELEASED)
released = importlib.util.module_from_spec(spec)
spec.loader.exec_module(released)

BRANCH_GATES = ("u_gate_fe", "u_gate_corr", "u_gate_acc", "u_gate_ctl", "u_gate_aon")


def leaf_of(report, gate):
    return next(branch for branch in report["core"]["leaf_gates"]["branches"] if branch["gate"] == gate)


def first_gated(report):
    """First branch with leaf gates, which every case that needs one uses."""
    for gate in BRANCH_GATES:
        if leaf_of(report, gate)["leaf_gates"]:
            return gate
    raise ValueError("the good reports hold no leaf gates")


# Each case changes a copy of the good reports in one respect and names the failure it must give
def stop_at_gates(reports):
    """The slow report as a walk through buffers and inverters alone would give it."""
    report, text = reports["slow"]
    core = report["core"]
    gate = first_gated(report)
    first = leaf_of(report, gate)
    for branch in core["branches"]:
        leaf = leaf_of(report, branch["gate"])
        if not leaf["leaf_gates"]:
            continue
        branch["registers"] = leaf["ungated_registers"] + leaf["leaf_gates"]
        branch["register_sinks"]["pins"] = branch["register_sinks"]["timed"] = branch["registers"]
        branch["sinks"]["pins"] = branch["sinks"]["timed"] = branch["registers"] + branch["macro_pins"]
        for times in (branch["sinks"], branch["register_sinks"]):
            for key in ("min_ns", "mean_ns", "max_ns", "skew_ns"):
                times[key] = leaf["clock_pins"][key]
    sinks = core["sinks"]
    sinks["pins"] = sinks["timed"] = sum(branch["sinks"]["pins"] for branch in core["branches"])
    sinks["min_ns"] = min(branch["sinks"]["min_ns"] for branch in core["branches"])
    sinks["max_ns"] = max(branch["sinks"]["max_ns"] for branch in core["branches"])
    sinks["skew_ns"] = sinks["max_ns"] - sinks["min_ns"]
    text = released.set_figure(text, "slow", "insertion_ns", sinks["max_ns"])
    reports["slow"] = (report, released.set_figure(text, "slow", "skew_ns", sinks["skew_ns"]))
    return (f"corner slow: behind {gate} the report counts {first['ungated_registers'] + first['leaf_gates']} "
            f"registers and the netlist {first['netlist_registers']}, so the walk must go through its "
            f"{first['leaf_gates']} leaf gates")


def released_walk(reports):
    report, text = reports["slow"]
    del report["core"]["leaf_gates"]
    return "corner slow: no leaf gate figures (core.leaf_gates)"


def gates_among_sinks(reports):
    report, text = reports["slow"]
    gate = first_gated(report)
    branch = next(branch for branch in report["core"]["branches"] if branch["gate"] == gate)
    gates = leaf_of(report, gate)["leaf_gates"]
    for times in (branch["sinks"], report["core"]["sinks"]):
        times["pins"] += gates
        times["timed"] += gates
    return (f"corner slow: behind {gate} the report holds {branch['sinks']['pins']} sinks for "
            f"{branch['registers']} registers and {branch['macro_pins']} macro clock pins")


def untimed_gates(reports):
    report, text = reports["slow"]
    gate = first_gated(report)
    pins = leaf_of(report, gate)["clock_pins"]
    pins["timed"] = pins["pins"] - 1
    return f"corner slow: behind {gate} 1 of {pins['pins']} leaf gate clock pins have no arrival"


def gate_on_dco(reports):
    report, text = reports["slow"]
    report["core"]["leaf_gates"]["outside_core"]["dco"] = 2
    return "corner slow: 2 leaf gates on the dco tree"


def registers_lost(reports):
    report, text = reports["slow"]
    gate = first_gated(report)
    leaf = leaf_of(report, gate)
    leaf["gated_registers"] -= 1
    return (f"corner slow: behind {gate} {leaf['gated_registers']} registers behind leaf gates and "
            f"{leaf['ungated_registers']} without")


def insertion_over(reports):
    """Every core sink later, with the latest at 3.45 ns, in a window of 0.25 ns.

    The released case moves the sinks and keeps their spread, which takes the judged skew over
    its limit as well once the good reports leave less than a tenth of the move to spare."""
    report, text = reports["slow"]
    core = report["core"]
    released.shift_core(core, 3.45 - core["sinks"]["max_ns"])
    low = 3.2
    sets = [core["sinks"]] + [times for branch in core["branches"] for times in (branch["sinks"], branch["register_sinks"])]
    for times in sets:
        for key in ("min_ns", "mean_ns"):
            times[key] = max(times[key], low)
        times["skew_ns"] = times["max_ns"] - times["min_ns"]
    for branch in core["branches"]:
        for pin in branch["macro_clock_pins"]:
            pin["arrival_ns"] = max(pin["arrival_ns"], low)
    text = released.set_figure(text, "slow", "insertion_ns", 3.45)
    reports["slow"] = (report, released.set_figure(text, "slow", "skew_ns", core["sinks"]["skew_ns"]))
    return "core insertion at slow is over 3.5 ns"


CASES = (stop_at_gates, released_walk, gates_among_sinks, untimed_gates, gate_on_dco, registers_lost) + tuple(
    insertion_over if case.__name__ == "insertion_over" else case for case in released.CASES)


if __name__ == "__main__":
    released.CASES = CASES
    sys.exit(released.main())
