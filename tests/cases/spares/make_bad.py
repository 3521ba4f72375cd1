#!/usr/bin/env python3
"""Spare-cell layouts and tables that the spare check must refuse."""

import argparse
import importlib.util
import math
import os
import re
import shutil
import sys
from pathlib import Path

sys.dont_write_bytecode = True
CHECK = Path(__file__).resolve().parents[3] / "sp" / "check_spares.py"
spec = importlib.util.spec_from_file_location("check_spares", CHECK)
check = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check)


class Variant:
    """Edits of one case: components replaced or dropped, pins moved between nets, tables replaced."""

    def __init__(self):
        self.components = {}
        self.removed_pins = set()
        self.added_pins = {}
        self.tables = {}
        self.used = ""

    def move_pin(self, instance, pin, net):
        self.removed_pins.add((instance, pin))
        self.added_pins.setdefault(net, []).append((instance, pin))

    def changes_def(self):
        return bool(self.components or self.removed_pins or self.added_pins)


class Good:
    """The good layout and tables, with what the cases pick from them."""

    def __init__(self, def_file, spares, lef):
        self.def_file = Path(def_file).resolve()
        self.spares = Path(spares).resolve()
        self.islands = check.read_islands(self.spares / "islands.tsv")
        self.cells = check.read_cells(self.spares / "cells.tsv")
        self.reach, self.neighbours, gates = check.read_settings(check.SETTINGS)
        self.order = [check.branch_name(gate) for gate in gates]
        self.hubs = {f"u_core.{gate}.u_cell": check.branch_name(gate) for gate in gates}
        self.layout = check.Layout(self.def_file)
        self.registers, _ = check.core_registers(self.layout, check.read_sizes(lef), self.hubs, self.cells)
        names = sorted(self.islands)
        self.island = names[len(names) // 2]
        self.flops = [name for name, cell in self.cells.items() if cell["role"] == "flop"]
        if not self.flops or not self.registers:
            raise ValueError("the good layout has no spare flip-flop or no core register")

    def cell(self, kind, island=None):
        name = f"spare_{island or self.island}_{kind}"
        if name not in self.cells or name not in self.layout.components:
            raise ValueError(f"no spare {name} in the good tables and layout")
        return name, self.cells[name]

    # Find the output net of the core register nearest an island, which an ECO would take
    def functional_net(self, island):
        centre = self.islands[island]
        for register in sorted(self.registers, key=lambda item: math.hypot(item[1] - centre["x"], item[2] - centre["y"])):
            net = self.layout.pins.get(register[0], {}).get("Q")
            if net:
                return net
        raise ValueError(f"no register output near island {island}")

    def place(self, name, cell, shift):
        x, y, orient = self.layout.components[name][1]
        units = self.layout.units
        return (f"({cell['x']:.2f}, {cell['y']:.2f}) {cell['orient']} in cells.tsv, "
                f"({(x + shift) / units:.2f}, {y / units:.2f}) {check.TABLE_ORIENTS[orient]} in the layout")


def shift_component(good, variant, name, shift):
    def move(match):
        return f"( {int(match.group(1)) + shift} {match.group(2)} )"
    variant.components[name] = lambda line: re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", move, line, count=1)


# Each case changes the good layout or tables in one respect and names the failure it must give
def moved_one_site(good, variant):
    name, cell = good.cell("nand2_0")
    shift_component(good, variant, name, good.layout.site)
    return f"{name} moved: {good.place(name, cell, good.layout.site)}"


def resized(good, variant):
    name, cell = good.cell("inv_0")
    larger = re.sub(r"_1$", "_2", cell["master"])
    variant.components[name] = lambda line: line.replace(f" {cell['master']} ", f" {larger} ", 1)
    return f"{name} resized: {cell['master']} in cells.tsv, {larger} in the layout"


def removed(good, variant):
    name, cell = good.cell("xor2_0")
    variant.components[name] = None
    for pin in good.layout.pins.get(name, {}):
        variant.removed_pins.add((name, pin))
    return f"{name} ({cell['master']}, island {cell['island']}) removed"


def input_off_tie(good, variant):
    name, cell = good.cell("nand2_1")
    tie = cell["connections"]["A"]
    net = good.functional_net(cell["island"])
    variant.move_pin(name, "A", net)
    return f"{name} connections differ from cells.tsv: A={tie} became A={net}"


def flop_input_off_tie(good, variant):
    name = good.flops[0]
    cell = good.cells[name]
    tie = cell["connections"]["D"]
    net = good.functional_net(cell["island"])
    variant.move_pin(name, "D", net)
    return f"{name} D left its tie net: {tie} in cells.tsv, {net} in the layout"


def flop_other_branch(good, variant):
    """A flip-flop among always-on logic moved below the correlator's gate, the hazard of the ungated branch."""
    by_branch = {good.islands[good.cells[name]["island"]]["branch"]: name for name in reversed(good.flops)}
    own = "aon" if "aon" in by_branch else good.islands[good.cells[good.flops[0]]["island"]]["branch"]
    other = "corr" if own != "corr" else "ctl"
    name = by_branch[own]
    island = good.islands[good.cells[name]["island"]]
    hub = next(gate for gate, branch in good.hubs.items() if branch == other)
    variant.move_pin(name, "CLK", good.layout.pins[hub]["GCLK"])
    votes = check.nearest_votes(good.registers, island["x"], island["y"], good.neighbours)
    return (f"{name} is clocked below {other}, islands.tsv gives {own} and its {good.neighbours} nearest "
            f"registers {check.vote_text(votes, good.order)}")


def flop_unclocked(good, variant):
    name = good.flops[-1]
    net = good.functional_net(good.cells[name]["island"])
    variant.move_pin(name, "CLK", net)
    return f"{name} clock reaches no hub gate: net {net} has no buffer, inverter or clock gate driving it"


def island_out_of_reach(good, variant):
    """The island without a flip-flop whose loss leaves the worst register farthest out."""
    worst = None
    for island, row in good.islands.items():
        if row["flop"]:
            continue
        rest = {name: value for name, value in good.islands.items() if name != island}
        problem, register, distance = check.reach_problem(good.registers, rest, good.reach)
        if problem and (worst is None or distance > worst[2]):
            worst = (island, problem, distance)
    if worst is None:
        raise ValueError("no island without a flip-flop leaves a register out of reach")
    lines = (good.spares / "islands.tsv").read_text().splitlines()
    variant.tables["islands.tsv"] = "\n".join(line for line in lines if line.split("\t")[0] != worst[0]) + "\n"
    return worst[1]


def empty_islands(good, variant):
    variant.tables["islands.tsv"] = "\t".join(check.ISLAND_COLUMNS) + "\n"
    return "islands.tsv holds no islands"


def used_and_moved(good, variant):
    """A spare that an ECO uses may leave its tie nets, but never its place."""
    name, cell = good.cell("nor2_0")
    variant.move_pin(name, "A", good.functional_net(cell["island"]))
    shift_component(good, variant, name, -good.layout.site)
    variant.used = name
    return f"{name} moved: {good.place(name, cell, -good.layout.site)}"


CASES = (moved_one_site, resized, removed, input_off_tie, flop_input_off_tie, flop_other_branch,
         flop_unclocked, island_out_of_reach, empty_islands, used_and_moved)


def write_def(good, variant, path):
    """Copy the good DEF with the case's edits, streamed, and require every edit to land once."""
    pending_components = set(variant.components)
    pending_removals = set(variant.removed_pins)
    pending_additions = set(variant.added_pins)
    tokens = {pin: re.compile(r"\(\s*" + re.escape(pin[0]) + r"\s+" + re.escape(pin[1]) + r"\s*\) ?")
              for pin in variant.removed_pins}
    section = None
    with open(good.def_file, encoding="utf-8", errors="replace") as source, open(path, "w", encoding="utf-8") as out:
        for line in source:
            if line.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif line.startswith("NETS "):
                section = "NETS"
            elif line.startswith("END "):
                section = None
            words = line.split(None, 2)
            if section == "COMPONENTS" and len(words) > 1 and words[0] == "-" and words[1] in pending_components:
                if not line.rstrip().endswith(";"):
                    raise ValueError(f"component {words[1]} spans more than one line")
                edit = variant.components[words[1]]
                pending_components.discard(words[1])
                if edit is None:
                    continue
                line = edit(line)
            elif section == "NETS":
                for pin in list(pending_removals):
                    if pin[0] in line and tokens[pin].search(line):
                        line = tokens[pin].sub("", line, count=1)
                        pending_removals.discard(pin)
                if len(words) > 1 and words[0] == "-" and words[1] in pending_additions:
                    added = " ".join(f"( {instance} {pin} )" for instance, pin in variant.added_pins[words[1]])
                    line = line.replace(f"- {words[1]}", f"- {words[1]} {added}", 1)
                    pending_additions.discard(words[1])
            out.write(line)
    if pending_components or pending_removals or pending_additions:
        raise ValueError(f"edits that found no line: {sorted(pending_components)} {sorted(pending_removals)} "
                         f"{sorted(pending_additions)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="good layout")
    parser.add_argument("spares", help="folder of the good islands.tsv and cells.tsv")
    parser.add_argument("output", help="folder for the bad cases")
    parser.add_argument("--lef", default=str(check.DEFAULT_LEF), help="cell LEF for the register sizes")
    args = parser.parse_args()
    try:
        good = Good(args.def_file, args.spares, args.lef)
        os.makedirs(args.output, exist_ok=True)
        names = []
        for case in CASES:
            variant = Variant()
            reason = case(good, variant)
            folder = Path(args.output) / case.__name__
            if folder.is_dir():
                shutil.rmtree(folder)
            folder.mkdir()

            # Write the changed files and link the others
            if variant.changes_def():
                write_def(good, variant, folder / "spares.def")
            else:
                os.symlink(good.def_file, folder / "spares.def")
            for table in ("islands.tsv", "cells.tsv"):
                if table in variant.tables:
                    (folder / table).write_text(variant.tables[table])
                else:
                    os.symlink(good.spares / table, folder / table)
            (folder / "reason.txt").write_text(reason + "\n")
            if variant.used:
                (folder / "used.txt").write_text(variant.used + "\n")
            names.append(case.__name__)
            print(f"make_bad: {case.__name__}: must fail on {reason}")
        (Path(args.output) / "cases.txt").write_text("\n".join(names) + "\n")
    except (check.Unreadable, OSError, KeyError, ValueError, StopIteration) as error:
        print(f"make_bad: cannot write the cases: {error}")
        return 2
    print(f"make_bad: wrote {len(names)} cases in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
