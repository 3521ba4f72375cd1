#!/usr/bin/env python3
"""Spare flip-flops of the derivative against their islands."""

import argparse
import importlib.util
import math
import re
import shutil
import statistics
import sys
from pathlib import Path

sys.dont_write_bytecode = True
CHECK = Path(__file__).resolve().parents[2] / "sp" / "check_spares.py"
spec = importlib.util.spec_from_file_location("check_spares", CHECK)
spares = importlib.util.module_from_spec(spec)
spec.loader.exec_module(spares)

# Largest distance of a flip-flop's centre from its island's centre, in um
REACH = 100.0


def progress(message):
    print(f"spare_reach: {message}", flush=True)


def centre(layout, sizes, name):
    master, location, status = layout.components[name]
    if location is None:
        return None
    width, height = sizes[master]
    if location[2] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return layout.microns(location[0]) + width / 2, layout.microns(location[1]) + height / 2


def check(def_file, folder, lef, reach):
    problems = []

    def fail(message):
        problems.append(message)
        progress(f"FAIL {message}")

    try:
        islands = spares.read_islands(Path(folder) / "islands.tsv")
        cells = spares.read_cells(Path(folder) / "cells.tsv")
        sizes = spares.read_sizes(lef)
        layout = spares.Layout(def_file)
    except spares.Unreadable as error:
        fail(str(error))
        progress(f"FAIL {len(problems)} problems")
        return 1

    # Counts of the tables and the layout
    roles = {role: sum(1 for cell in cells.values() if cell["role"] == role) for role in spares.ROLES}
    placed = sum(1 for name in cells if name in layout.components)
    flop_islands = sorted(name for name, island in islands.items() if island["flop"])
    progress(f"{len(islands)} islands, {len(flop_islands)} of them with a flip-flop; {len(cells)} spare cells in "
             f"cells.tsv (" + ", ".join(f"{role} {count}" for role, count in roles.items()) + f"), {placed} in {def_file}")
    if placed != len(cells):
        fail(f"{len(cells) - placed} of the {len(cells)} spare cells of cells.tsv are not in the layout")
    in_layout = sorted(name for name in layout.components if re.fullmatch(r"spare_\w+_dff", name))
    if len(in_layout) != roles["flop"]:
        fail(f"the layout holds {len(in_layout)} spare flip-flops, cells.tsv {roles['flop']}")

    # Each island with a flip-flop has exactly one, within reach of the island's centre
    distances = {}
    for island_name in flop_islands:
        island = islands[island_name]
        flops = [name for name, cell in cells.items() if cell["role"] == "flop" and cell["island"] == island_name]
        if len(flops) != 1:
            fail(f"island {island_name} has a flip-flop in islands.tsv and {len(flops)} in cells.tsv")
            continue
        name = flops[0]
        if name not in layout.components:
            continue
        place = centre(layout, sizes, name)
        if place is None:
            fail(f"{name} is not placed")
            continue
        distance = math.hypot(place[0] - island["x"], place[1] - island["y"])
        distances[name] = (island_name, distance)
        progress(f"{name}  island {island_name}  {distance:6.1f} um")
        if distance > reach:
            fail(f"{name} lies {distance:.1f} um from island {island_name}, over {reach:g} um")
    stray = sorted(name for name, cell in cells.items() if cell["role"] == "flop" and cell["island"] not in flop_islands)
    for name in stray:
        fail(f"{name} stands in island {cells[name]['island']}, which islands.tsv gives no flip-flop")

    if problems:
        progress(f"FAIL {len(problems)} problems")
        return 1
    if not distances:
        progress("FAIL no spare flip-flop to measure")
        return 1
    worst = max(distances, key=lambda name: distances[name][1])
    progress(f"PASS {len(distances)} spare flip-flops within {reach:g} um of their islands, the farthest {worst} at "
             f"{distances[worst][1]:.1f} um from {distances[worst][0]}, median "
             f"{statistics.median(value[1] for value in distances.values()):.1f} um")
    return 0


# Copies that the check must refuse, each for one reason
def make_bad(def_file, folder, lef, output, reach):
    islands = spares.read_islands(Path(folder) / "islands.tsv")
    cells = spares.read_cells(Path(folder) / "cells.tsv")
    flops = sorted(name for name, cell in cells.items() if cell["role"] == "flop")
    if not flops:
        progress("FAIL the good tables hold no spare flip-flop")
        return 1
    output = Path(output)
    if output.exists():
        shutil.rmtree(output)

    # A flip-flop moved away from its island by one and a half times the reach
    name = flops[0]
    text = Path(def_file).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    statement = re.compile(rf"(- {re.escape(name)} \S+ \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))")
    match = statement.search(text)
    if not match:
        progress(f"FAIL no placed {name} in {def_file}")
        return 1
    island = islands[cells[name]["island"]]
    x = int(round((island["x"] + 1.5 * reach) * units))
    y = int(round(island["y"] * units))
    far = output / "far_flop"
    far.mkdir(parents=True)
    (far / "spares.def").write_text(text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}" + text[match.end():])
    for table in ("islands.tsv", "cells.tsv"):
        shutil.copy(Path(folder) / table, far / table)
    (far / "reason.txt").write_text(f"{name} lies .* from island {cells[name]['island']}, over {reach:g} um\n")

    # A flip-flop left out of the cell table
    name = flops[-1]
    missing = output / "missing_flop"
    missing.mkdir(parents=True)
    (missing / "spares.def").symlink_to(Path(def_file).resolve())
    shutil.copy(Path(folder) / "islands.tsv", missing / "islands.tsv")
    lines = (Path(folder) / "cells.tsv").read_text().splitlines(keepends=True)
    kept = [line for line in lines if line.split("\t")[1:2] != [name]]
    (missing / "cells.tsv").write_text("".join(kept))
    (missing / "reason.txt").write_text(f"island {cells[name]['island']} has a flip-flop in islands.tsv and 0 in cells.tsv\n")

    (output / "cases.txt").write_text("far_flop\nmissing_flop\n")
    progress(f"wrote far_flop and missing_flop in {output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--spares", required=True, help="folder with islands.tsv and cells.tsv")
    parser.add_argument("--lef", default=str(spares.DEFAULT_LEF), help="cell LEF for the flip-flop sizes")
    parser.add_argument("--reach", type=float, default=REACH, help="largest distance from the island, um")
    parser.add_argument("--make-bad", metavar="OUT", help="write copies that must fail into OUT instead of checking")
    args = parser.parse_args()
    if args.make_bad:
        return make_bad(args.def_file, args.spares, args.lef, args.make_bad, args.reach)
    return check(args.def_file, args.spares, args.lef, args.reach)


if __name__ == "__main__":
    sys.exit(main())
