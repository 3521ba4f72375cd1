#!/usr/bin/env python3
# Spare cells of the base by name

import argparse
import math
import os
import re
import sys
import time
from pathlib import Path

SETTINGS = Path(__file__).resolve().parent / "settings.tcl"
DEFAULT_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
ISLAND_COLUMNS = ("island", "x_um", "y_um", "reason", "flop", "branch", "neighbour_branches", "control_registers")
CELL_COLUMNS = ("island", "name", "master", "role", "x_um", "y_um", "orient", "connections")
ROLES = ("logic", "tie", "diode", "flop")
TIE_PINS = ("D", "RESET_B")

# Orientations as the tables name them, against the DEF names
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
TABLE_ORIENTS = {value: key for key, value in ORIENTS.items()}


class Unreadable(Exception):
    pass


def is_clock_gate(master):
    return re.match(r"sg13g2_\w*lgcp_", master) is not None


# Name the input through which a tree cell takes its clock, and the output that drives it on
def tree_pins(master):
    if master.startswith("sg13g2_buf_"):
        return "A", "X"
    if master.startswith("sg13g2_inv_"):
        return "A", "Y"
    if is_clock_gate(master):
        return "CLK", "GCLK"
    return None


def read_settings(path):
    values = {}
    try:
        text = path.read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        values[match.group(1)] = match.group(2).strip("{}").split()
    try:
        reach = float(values["spare_reach"][0])
        neighbours = int(values["spare_flop_neighbours"][0])
        gates = values["spare_branch_gates"]
    except (KeyError, IndexError, ValueError):
        raise Unreadable(f"{path} does not set spare_reach, spare_flop_neighbours and spare_branch_gates")
    if reach <= 0 or neighbours <= 0 or not gates:
        raise Unreadable(f"{path} sets no usable reach, neighbour count or branch gates")
    return reach, neighbours, gates


def read_table(path, columns):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path.name}: {error.strerror}")
    if not lines:
        raise Unreadable(f"{path.name} is empty")
    header = lines[0].split("\t")
    missing = [column for column in columns if column not in header]
    if missing:
        raise Unreadable(f"{path.name} has no column {', '.join(missing)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Unreadable(f"{path.name} line {number} has {len(fields)} fields, not {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows


def read_islands(path):
    islands = {}
    for row in read_table(path, ISLAND_COLUMNS):
        name = row["island"]
        try:
            x, y, flop = float(row["x_um"]), float(row["y_um"]), int(row["flop"])
        except ValueError:
            raise Unreadable(f"islands.tsv island {name} has an unreadable centre or flop count")
        if name in islands:
            raise Unreadable(f"islands.tsv lists island {name} twice")
        if flop not in (0, 1) or (flop and not row["branch"]):
            raise Unreadable(f"islands.tsv island {name} has flop {flop} and branch '{row['branch']}'")
        islands[name] = {"x": x, "y": y, "flop": flop, "branch": row["branch"],
                         "neighbours": row["neighbour_branches"], "reason": row["reason"]}
    if not islands:
        raise Unreadable("islands.tsv holds no islands")
    return islands


def read_cells(path):
    cells = {}
    for row in read_table(path, CELL_COLUMNS):
        name = row["name"]
        try:
            x, y = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            raise Unreadable(f"cells.tsv cell {name} has an unreadable place")
        if name in cells:
            raise Unreadable(f"cells.tsv lists {name} twice")
        if row["role"] not in ROLES or row["orient"] not in ORIENTS or not row["master"]:
            raise Unreadable(f"cells.tsv cell {name} has role '{row['role']}', orient '{row['orient']}' "
                             f"and master '{row['master']}'")
        connections = {}
        for item in filter(None, row["connections"].split(";")):
            pin, equals, net = item.partition("=")
            if not equals or not pin or not net:
                raise Unreadable(f"cells.tsv cell {name} has the connection '{item}'")
            connections[pin] = net
        cells[name] = {"island": row["island"], "master": row["master"], "role": row["role"], "x": x, "y": y,
                       "orient": row["orient"], "connections": connections}
    if not cells:
        raise Unreadable("cells.tsv holds no cells")
    return cells


def read_sizes(path):
    sizes = {}
    master = None
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
    except OSError as error:
        raise Unreadable(f"cannot read the cell LEF {path}: {error.strerror}")
    if not sizes:
        raise Unreadable(f"the cell LEF {path} gives no cell sizes")
    return sizes


class Layout:
    """Components and net connections of a DEF, streamed, without the wiring."""

    def __init__(self, path):
        self.units = None
        self.components = {}
        self.pins = {}
        self.drivers = {}
        self.site = None
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                self.read(handle)
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        if self.units is None or not self.components or not self.pins:
            raise Unreadable(f"{path} has no units, no components or no nets")

    def read(self, handle):
        section = None
        statement = []
        net = None
        wiring = False
        ended = set()
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(line.split()[3])
                elif line.startswith("ROW ") and self.site is None:
                    words = line.split()
                    if "STEP" in words:
                        self.site = int(words[words.index("STEP") + 1])
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif line.startswith("NETS "):
                    section = "NETS"
                continue
            if line.startswith("END "):
                ended.add(section)
                section = None
                continue

            # Gather each component statement up to its semicolon
            if section == "COMPONENTS":
                statement.append(line)
                if line.rstrip().endswith(";"):
                    self.component(" ".join(statement))
                    statement = []
                continue

            # Take the connections of a net, and skip its wiring
            stripped = line.strip()
            if stripped.startswith("- "):
                words = stripped.split(None, 2)
                net = words[1]
                wiring = False
                text = words[2] if len(words) > 2 else ""
            elif wiring or net is None:
                continue
            else:
                text = stripped
            if "+" in text:
                text = text[:text.index("+")]
                wiring = True
            elif text.endswith(";"):
                text = text[:-1]
                wiring = True
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                if instance != "PIN":
                    self.connect(instance, pin, net)
        if ended != {"COMPONENTS", "NETS"}:
            raise Unreadable("the DEF ends before its COMPONENTS and NETS sections close")

    def component(self, text):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
        if not match:
            raise Unreadable(f"unparsed component statement: {text.strip()[:80]}")
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
        location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
        self.components[match.group(1)] = (match.group(2), location, place.group(1) if place else "UNPLACED")

    def connect(self, instance, pin, net):
        self.pins.setdefault(instance, {})[pin] = net
        component = self.components.get(instance)
        if component:
            pins = tree_pins(component[0])
            if pins and pins[1] == pin:
                self.drivers[net] = instance

    def microns(self, value):
        return value / self.units

    # Walk a clock pin up through buffers, inverters and clock gates to a hub gate
    def hub(self, instance, hubs):
        net = self.pins.get(instance, {}).get("CLK")
        if net is None:
            return None, "CLK is not connected"
        depth = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return None, f"net {net} has no buffer, inverter or clock gate driving it"
            if driver in hubs:
                return hubs[driver], depth
            input_pin = tree_pins(self.components[driver][0])[0]
            net = self.pins.get(driver, {}).get(input_pin)
            if net is None:
                return None, f"{driver} {input_pin} is not connected"
            depth += 1
        return None, f"the walk loops at net {net}"


def branch_name(gate):
    return gate[len("u_gate_"):] if gate.startswith("u_gate_") else gate


def vote_text(votes, order):
    ranked = sorted(votes.items(), key=lambda item: (-item[1], order.index(item[0])))
    return ",".join(f"{branch}:{count}" for branch, count in ranked)


def core_registers(layout, sizes, hubs, spares):
    registers = []
    missing = set()
    off_core = 0
    for name, pins in layout.pins.items():
        if "CLK" not in pins or name in spares or name not in layout.components:
            continue
        master, location, status = layout.components[name]
        if is_clock_gate(master):
            continue
        branch, depth = layout.hub(name, hubs)
        if branch is None:
            off_core += 1
            continue
        if master not in sizes or location is None:
            missing.add(master if master not in sizes else f"{name} unplaced")
            continue
        width, height = sizes[master]
        x, y = layout.microns(location[0]), layout.microns(location[1])
        if location[2] in ("W", "E", "FW", "FE"):
            width, height = height, width
        registers.append((name, x + width / 2, y + height / 2, branch))
    if missing:
        raise Unreadable(f"no size or place for the registers of {', '.join(sorted(missing))}")
    return registers, off_core


def nearest_votes(registers, x, y, count):
    nearest = sorted(registers, key=lambda register: math.hypot(register[1] - x, register[2] - y))[:count]
    votes = {}
    for register in nearest:
        votes[register[3]] = votes.get(register[3], 0) + 1
    return votes


def reach_problem(registers, islands, reach):
    worst, worst_distance, outside = None, 0.0, 0
    centres = [(island["x"], island["y"]) for island in islands.values()]
    for name, x, y, branch in registers:
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
        if distance > reach:
            outside += 1
        if distance > worst_distance:
            worst, worst_distance = name, distance
    problem = None
    if outside:
        problem = (f"{outside} registers farther than {reach:g} um from every island centre, "
                   f"the worst {worst} at {worst_distance:.1f} um")
    return problem, worst, worst_distance


def check_cell(name, cell, layout, used):
    """Problems of one spare's master, place and ties, each with its kind for the table."""
    component = layout.components.get(name)
    if component is None:
        return [("removed", f"{name} ({cell['master']}, island {cell['island']}) removed")]
    problems = []
    master, location, status = component
    if master != cell["master"]:
        problems.append(("resized", f"{name} resized: {cell['master']} in cells.tsv, {master} in the layout"))
    table_place = f"({cell['x']:.2f}, {cell['y']:.2f}) {cell['orient']} in cells.tsv"
    if location is None:
        problems.append(("moved", f"{name} moved: {table_place}, unplaced in the layout"))
    else:
        x, y = layout.microns(location[0]), layout.microns(location[1])
        if abs(x - cell["x"]) > 0.006 or abs(y - cell["y"]) > 0.006 or ORIENTS[cell["orient"]] != location[2]:
            orient = TABLE_ORIENTS.get(location[2], location[2])
            problems.append(("moved", f"{name} moved: {table_place}, ({x:.2f}, {y:.2f}) {orient} in the layout"))
    if name in used:
        return problems
    connected = layout.pins.get(name, {})
    if cell["role"] == "flop":
        for pin in TIE_PINS:
            want, got = cell["connections"].get(pin), connected.get(pin, "-")
            if want is None:
                problems.append(("untied", f"{name} has no {pin} tie net in cells.tsv"))
            elif got != want:
                problems.append(("untied", f"{name} {pin} left its tie net: {want} in cells.tsv, {got} in the layout"))
    else:
        pins = sorted(set(cell["connections"]) | set(connected))
        changes = [f"{pin}={cell['connections'].get(pin, '-')} became {pin}={connected.get(pin, '-')}"
                   for pin in pins if cell["connections"].get(pin) != connected.get(pin)]
        if changes:
            problems.append(("rewired", f"{name} connections differ from cells.tsv: {', '.join(changes)}"))
    return problems


def main():
    parser = argparse.ArgumentParser(description="spare cells of the base by name, with the trees of the flip-flops")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--spares", required=True, help="folder with islands.tsv and cells.tsv")
    parser.add_argument("--used", default="", help="spares that an ECO has connected, by name")
    parser.add_argument("--report", help="spare table to write")
    parser.add_argument("--lef", default=str(DEFAULT_LEF), help="cell LEF for the register sizes")
    args = parser.parse_args()
    start = time.monotonic()
    problems = []

    def fail(message):
        problems.append(message)
        print(f"check_spares: FAIL {message}")

    def stop():
        print(f"check_spares: FAIL {len(problems)} problems")
        return 1

    # Read the settings, tables and layout
    try:
        reach, neighbour_count, gates = read_settings(SETTINGS)
        islands = read_islands(Path(args.spares) / "islands.tsv")
        cells = read_cells(Path(args.spares) / "cells.tsv")
        sizes = read_sizes(args.lef)
        print(f"check_spares: {len(islands)} islands and {len(cells)} cells in {args.spares}")
        layout = Layout(args.def_file)
    except Unreadable as error:
        fail(str(error))
        return stop()
    print(f"check_spares: read {len(layout.components)} components and the connections of "
          f"{len(layout.pins)} of them from {args.def_file} in {time.monotonic() - start:.1f} s")
    used = set(filter(None, args.used.split(",")))
    for name in sorted(used - set(cells)):
        fail(f"--used names {name}, which is no spare cell")

    # Find the hub gates and the core registers
    hubs = {f"u_core.{gate}.u_cell": branch_name(gate) for gate in gates}
    order = [branch_name(gate) for gate in gates]
    absent = [name for name in hubs if name not in layout.components]
    if absent:
        fail(f"hub gates missing from the layout: {', '.join(absent)}")
        return stop()
    try:
        registers, off_core = core_registers(layout, sizes, hubs, cells)
    except Unreadable as error:
        fail(str(error))
        return stop()
    if not registers:
        fail("no register of the layout is clocked from a hub gate")
        return stop()
    print(f"check_spares: {len(registers)} core registers, {off_core} other sequential cells with a CLK pin")

    # Check every spare by name
    rows = []
    for name, cell in cells.items():
        cell_problems = check_cell(name, cell, layout, used)
        for kind, problem in cell_problems:
            fail(problem)
        state = ",".join(dict.fromkeys(kind for kind, problem in cell_problems)) or ("used" if name in used else "ok")
        component = layout.components.get(name)
        location = component[1] if component else None
        row = [cell["island"], name, component[0] if component else "-", cell["role"],
               f"{layout.microns(location[0]):.2f}" if location else "-",
               f"{layout.microns(location[1]):.2f}" if location else "-",
               TABLE_ORIENTS.get(location[2], location[2]) if location else "-", state, "-", "-", "-", "-"]

        # Check a flip-flop's tree against the table and its neighbours
        if cell["role"] == "flop" and component:
            island = islands.get(cell["island"])
            hub, depth = layout.hub(name, hubs)
            if island is None:
                fail(f"{name} stands in island {cell['island']}, which islands.tsv does not list")
            elif hub is None:
                fail(f"{name} clock reaches no hub gate: {depth}")
                row[8] = "none"
            else:
                votes = nearest_votes(registers, island["x"], island["y"], neighbour_count)
                if hub != island["branch"] or votes.get(hub, 0) < max(votes.values()):
                    fail(f"{name} is clocked below {hub}, islands.tsv gives {island['branch']} and its "
                         f"{neighbour_count} nearest registers {vote_text(votes, order)}")
                row[8:12] = [hub, str(depth), island["branch"], vote_text(votes, order)]
        rows.append(row)
    for island_name, island in islands.items():
        if island["flop"] and not any(cell["role"] == "flop" and cell["island"] == island_name
                                      for cell in cells.values()):
            fail(f"island {island_name} has a flip-flop in islands.tsv and none in cells.tsv")

    # Check the reach of the islands
    problem, worst, worst_distance = reach_problem(registers, islands, reach)
    if problem:
        fail(problem)

    # Write the spare table
    if args.report:
        header = ["island", "name", "master", "role", "x_um", "y_um", "orient", "state", "clock_hub", "clock_depth",
                  "islands_branch", "nearest_branches"]
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join("\t".join(row) for row in [header] + rows) + "\n")
        print(f"check_spares: wrote {args.report}")
    elapsed = time.monotonic() - start
    if problems:
        print(f"check_spares: checked in {elapsed:.1f} s")
        return stop()

    # Sum up
    masters = {}
    branches = {}
    for row in rows:
        masters[row[2]] = masters.get(row[2], 0) + 1
        if row[3] == "flop":
            branches[row[8]] = branches.get(row[8], 0) + 1
    print(f"check_spares: PASS {len(islands)} islands, {len(cells)} spare cells as placed"
          f"{', ' + str(len(used)) + ' of them used' if used else ''}: "
          + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    print(f"check_spares: PASS {sum(branches.values())} flip-flops on their neighbours' branches: "
          + ", ".join(f"{branch} {branches[branch]}" for branch in order if branch in branches))
    print(f"check_spares: PASS {len(registers)} core registers within {reach:g} um of an island, the worst "
          f"{worst} at {worst_distance:.1f} um, checked in {elapsed:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
