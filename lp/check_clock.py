#!/usr/bin/env python3
"""Clock targets of the chip with leaf clock gates."""

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

import check_clock  # noqa: E402

from check_clock import BRANCH_GATES, Missing, number  # noqa: E402

OTHER_TREES = ("dco", "sclk", "str_launch")
released_figures = check_clock.corner_figures


def leaf_branches(report):
    """Leaf gate figures of each of the five branches."""
    core = report.get("core")
    leaf = core.get("leaf_gates") if isinstance(core, dict) else None
    if not isinstance(leaf, dict):
        raise Missing("no leaf gate figures (core.leaf_gates): the report does not walk through leaf gates")
    branches = {}
    for branch in leaf.get("branches") or []:
        if isinstance(branch, dict) and "gate" in branch:
            branches[branch["gate"]] = branch
    for gate in BRANCH_GATES:
        if gate not in branches:
            raise Missing(f"no leaf gate figures of the branch behind {gate}")
    return leaf, branches


def check_leaf_gates(report, corner):
    """Registers of each branch against the netlist, and the leaf gates apart from them, as summary lines."""
    leaf, leaf_by_gate = leaf_branches(report)
    lines = []
    branches = {branch.get("gate"): branch for branch in report["core"].get("branches") or [] if isinstance(branch, dict)}
    for gate in BRANCH_GATES:
        if gate not in branches:
            raise Missing(f"no figures of the branch behind {gate}")
        branch = branches[gate]
        figures = leaf_by_gate[gate]
        gates = number(figures, "leaf_gates")
        walked = number(branch, "registers")
        netlist = number(figures, "netlist_registers")

        # Registers of the walk against those traced up from every register
        if walked != netlist:
            hint = f", so the walk must go through its {int(gates)} leaf gates" if gates else ""
            raise Missing(f"behind {gate} the report counts {int(walked)} registers and the netlist "
                          f"{int(netlist)}{hint}")
        gated = number(figures, "gated_registers")
        ungated = number(figures, "ungated_registers")
        if gated + ungated != walked:
            raise Missing(f"behind {gate} {int(gated)} registers behind leaf gates and {int(ungated)} without "
                          f"do not make the {int(walked)} registers of the branch")

        # Sinks are registers and macro clock pins, never gate pins
        sinks = number(branch, "sinks.pins")
        macros = number(branch, "macro_pins")
        if sinks != walked + macros:
            raise Missing(f"behind {gate} the report holds {int(sinks)} sinks for {int(walked)} registers and "
                          f"{int(macros)} macro clock pins")

        # Leaf gate clock pins, each with an arrival
        pins = number(figures, "clock_pins.pins")
        timed = number(figures, "clock_pins.timed")
        if pins != gates:
            raise Missing(f"behind {gate} {int(gates)} leaf gates have {int(pins)} clock pins")
        if timed != pins:
            raise Missing(f"behind {gate} {int(pins - timed)} of {int(pins)} leaf gate clock pins have no arrival")
        if gates:
            lines.append(f"corner {corner} {gate}: {int(gates)} leaf gates, clock pins "
                         f"{number(figures, 'clock_pins.min_ns'):.3f} to {number(figures, 'clock_pins.max_ns'):.3f} ns, "
                         f"gate delay {number(figures, 'delay_ns.mean'):.3f} ns (at most "
                         f"{number(figures, 'delay_ns.max'):.3f}), {int(gated)} of {int(netlist)} registers behind them")
        else:
            lines.append(f"corner {corner} {gate}: no leaf gates, {int(netlist)} registers")

    # Leaf gates only below the regional gates of the core clock
    outside = leaf.get("outside_core")
    if not isinstance(outside, dict):
        raise Missing("no figure core.leaf_gates.outside_core")
    for tree in OTHER_TREES:
        count = number(outside, tree)
        if count:
            raise Missing(f"{int(count)} leaf gates on the {tree} tree, where gates belong below the regional gates")
    return lines


def corner_figures(report, text, corner):
    """Leaf gate checks of one corner, then the released checks and the four judged figures."""
    for line in check_leaf_gates(report, corner):
        check_clock.progress(line)
    return released_figures(report, text, corner)


def judge(folder):
    """Figures, verdicts and failures as flow/check_clock.py gives them, with the leaf gate checks."""
    check_clock.corner_figures = corner_figures
    return check_clock.judge(folder)


def main():
    check_clock.corner_figures = corner_figures
    return check_clock.main()


if __name__ == "__main__":
    sys.exit(main())
