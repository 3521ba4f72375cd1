#!/usr/bin/env python3
"""Floorplan check of the chip layout."""

import argparse
import math
import os
import re
import subprocess
import sys

try:
    import tomllib
except ImportError:
    tomllib = None

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
SIDES = ("west", "north", "east", "south")
TURNED = {"E", "W", "FE", "FW"}


class Unreadable(Exception):
    pass


def progress(message):
    print(f"check_floorplan: {message}", flush=True)


# Settings and tables from the flow's Tcl files

def tcl_values(script, names, env):
    """Source a Tcl file in tclsh and return the named variables."""
    body = "\n".join(
        [f"source {{{script}}}"]
        + ['puts [list %s [string map [list \\n " "] [set %s]]]' % (name, name) for name in names]
    )
    try:
        result = subprocess.run(
            ["tclsh"], input=body, capture_output=True, text=True, env=env, check=False
        )
    except OSError as error:
        raise Unreadable(f"cannot run tclsh for {script}: {error}") from error
    if result.returncode != 0:
        raise Unreadable(f"cannot read {script}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        words = tcl_list(line)
        if len(words) == 2:
            values[words[0]] = words[1]
    missing = [name for name in names if name not in values]
    if missing:
        raise Unreadable(f"{script} lacks {', '.join(missing)}")
    return values


def tcl_list(text):
    """Split a Tcl list into words, keeping braced groups whole."""
    words = []
    index = 0
    while index < len(text):
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            break
        if text[index] == "{":
            depth = 0
            start = index + 1
            while index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            words.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index].replace("\\", ""))
    return words


def braced_table(path, variable):
    """Read a table set in braces, such as the pad order, from a Tcl file."""
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}") from error
    match = re.search(r"set\s+" + variable + r"\s+\{(.*?)\n\}", text, re.S)
    if not match:
        raise Unreadable(f"{path} has no table {variable}")
    rows = []
    for line in match.group(1).splitlines():
        line = line.split("#")[0].strip()
        if line:
            rows.append(line.split())
    return rows


# LEF sizes and pins

def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path, encoding="utf-8", errors="replace").read()
        except OSError as error:
            raise Unreadable(f"cannot read LEF {path}: {error}") from error
        for match in re.finditer(r"^\s*SITE\s+(\S+)[ \t]*$(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                masters["site:" + match.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2))}
        for match in re.finditer(r"^\s*MACRO\s+(\S+)[ \t]*$(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([A-Z]+)(?:\s+([A-Z]+))?", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\S+", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            if size:
                masters[name] = {
                    "width": float(size.group(1)),
                    "height": float(size.group(2)),
                    "class": kind.group(1) if kind else "CORE",
                    "subclass": kind.group(2) if kind else None,
                    "pins": pins,
                }
        for match in re.finditer(r"^\s*LAYER\s+(\S+)[ \t]*$(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            kind = re.search(r"^\s*TYPE\s+(\w+)", match.group(2), re.M)
            if kind:
                masters["layer:" + match.group(1)] = kind.group(1)
        for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\b", text, re.S | re.M | re.I):
            masters["via:" + match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M))
    return masters


# DEF reading

def def_statements(text, section):
    match = re.search(r"^\s*" + section + r"\s+\d+\s*;(.*?)^\s*END\s+" + section, text, re.S | re.M)
    if not match:
        return None
    statements = []
    for chunk in match.group(1).split(";"):
        words = chunk.split()
        if words and words[0] == "-":
            statements.append(words[1:])
    return statements


def via_after(words, cursor, keywords):
    """Name of the via placed at the point that ends just before cursor, if any."""
    if cursor < len(words) and words[cursor] == "MASK":
        cursor += 2
    if cursor < len(words) and words[cursor] not in keywords and re.match(r"[A-Za-z_]", words[cursor]):
        return words[cursor]
    return None


WIRE_KEYWORDS = {"(", ")", "NEW", "+", ";", "RECT", "VIRTUAL", "MASK", "DO", "BY", "STEP", "SHAPE", "STYLE",
                 "TAPER", "TAPERRULE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", "POLYGON"}


def points(words):
    found = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            found.append((words[index + 1], words[index + 2]))
            index += 4
        else:
            index += 1
    return found


def read_def(path):
    try:
        text = open(path, encoding="utf-8", errors="replace").read()
    except OSError as error:
        raise Unreadable(f"cannot read DEF {path}: {error}") from error
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"{path} has no UNITS or no rectangular DIEAREA")
    scale = float(units.group(1))
    layout = {
        "die": tuple(int(value) / scale for value in die.groups()),
        "rows": [],
        "components": {},
        "pins": {},
        "blockages": [],
        "nets": {},
        "special": {},
        "special_connections": {},
        "special_use": {},
        "special_vias": {},
        "vias": {},
    }
    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = row.groups()
        layout["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y), int(step_x) / scale, int(step_y) / scale))

    for words in def_statements(text, "VIAS") or []:
        layers = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers.update(words[index + 1:index + 4])
            elif word in ("RECT", "POLYGON") and index + 1 < len(words):
                layers.add(words[index + 1])
        layout["vias"][words[0]] = layers

    components = def_statements(text, "COMPONENTS")
    if components is None:
        raise Unreadable(f"{path} has no COMPONENTS")
    for words in components:
        name, master = words[0], words[1]
        status, location, orient = "UNPLACED", None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                location = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                orient = words[index + 5]
        layout["components"][name] = {"master": master, "status": status, "location": location, "orient": orient}

    for words in def_statements(text, "PINS") or []:
        name = words[0]
        net = words[words.index("NET") + 1] if "NET" in words else name
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shapes = []
        placed = None
        index = 0
        while index < len(words):
            if words[index] == "LAYER":
                layer = words[index + 1]
                corners = points(words[index + 2:index + 12])[:2]
                shapes.append((layer, [(int(x) / scale, int(y) / scale) for x, y in corners]))
            if words[index] in ("PLACED", "FIXED", "FIRM", "COVER"):
                placed = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5])
            index += 1
        layout["pins"].setdefault(name, []).append({"net": net, "use": use, "shapes": shapes, "placed": placed})

    for words in def_statements(text, "BLOCKAGES") or []:
        kind = words[0]
        layer = words[1] if kind == "LAYER" else None
        except_pg = "EXCEPTPGNET" in words
        corners = [(int(x) / scale, int(y) / scale) for x, y in points(words)]
        for first in range(0, len(corners) - 1, 2):
            (x0, y0), (x1, y1) = corners[first], corners[first + 1]
            layout["blockages"].append({"kind": kind, "layer": layer, "except_pg": except_pg,
                                        "box": (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))})

    for words in def_statements(text, "NETS") or []:
        name = words[0]
        connections = []
        layers = set()
        wires = []
        vias = set()
        index = 1
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        while index < len(words):
            if words[index] in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and index + 1 < len(words):
                layer = words[index + 1]
                layers.add(layer)
                coordinates = []
                last = [0, 0]
                cursor = index + 2
                while cursor < len(words) and words[cursor] not in ("NEW", "+", ";"):
                    if words[cursor] == "(":
                        x = words[cursor + 1]
                        y = words[cursor + 2]
                        last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
                        coordinates.append((last[0] / scale, last[1] / scale))
                        cursor = words.index(")", cursor) + 1
                        via = via_after(words, cursor, WIRE_KEYWORDS)
                        if via:
                            vias.add(via)
                    elif words[cursor] in ("RECT", "VIRTUAL"):
                        cursor = words.index(")", cursor) + 1
                    else:
                        cursor += 1
                wires.append((layer, coordinates))
                index = cursor
            else:
                index += 1
        layout["nets"][name] = {"connections": connections, "layers": layers, "wires": wires, "vias": vias}

    for words in def_statements(text, "SPECIALNETS") or []:
        name = words[0]
        connections = []
        index = 1
        while index + 3 < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        layout["special_connections"][name] = connections
        layers = set()
        vias = set()
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                layers.add(words[index + 1])
            elif word in ("RECT", "POLYGON") and index > 0 and words[index - 1] == "+" and index + 1 < len(words):
                layers.add(words[index + 1])
            elif word == ")":
                via = via_after(words, index + 1, WIRE_KEYWORDS)
                if via:
                    vias.add(via)
        layout["special"][name] = layers
        layout["special_vias"][name] = vias
        layout["special_use"][name] = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    return layout


# Geometry helpers

def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


def component_box(component, master):
    x, y = component["location"]
    width, height = master["width"], master["height"]
    if component["orient"] in TURNED:
        width, height = height, width
    return (x, y, x + width, y + height)


def gap_between(a, b):
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])


class Checker:
    def __init__(self, layout, masters, settings, pad_table, macro_plan, limits):
        self.layout = layout
        self.masters = masters
        self.settings = settings
        self.pad_table = pad_table
        self.macro_plan = macro_plan
        self.limits = limits
        self.failures = []
        self.core = self.core_box()

    def fail(self, message):
        self.failures.append(message)
        print(f"check_floorplan: FAIL {message}", flush=True)

    def number(self, name):
        try:
            return float(self.settings[name])
        except (KeyError, ValueError) as error:
            raise Unreadable(f"setting {name} is missing or not a number") from error

    def master(self, name):
        component = self.layout["components"][name]
        if component["master"] not in self.masters:
            raise Unreadable(f"no LEF size for {component['master']} ({name})")
        return self.masters[component["master"]]

    def core_box(self):
        rows = [row for row in self.layout["rows"] if row[0] == self.settings["core_site"]]
        if not rows:
            raise Unreadable(f"the DEF has no rows of {self.settings['core_site']}")
        site = self.masters.get("site:" + self.settings["core_site"])
        if site is None:
            raise Unreadable(f"no LEF size for the site {self.settings['core_site']}")
        site = site["height"]
        x0 = min(row[1] for row in rows)
        y0 = min(row[2] for row in rows)
        x1 = max(row[1] + row[3] * row[5] for row in rows)
        y1 = max(row[2] + site for row in rows)
        return (x0, y0, x1, y1)

    def keepout_box(self):
        size = self.number("keepout_size")
        return (self.core[0], self.core[1], self.core[0] + size, self.core[1] + size)

    def placed_components(self, classes):
        for name, component in self.layout["components"].items():
            master = self.master(name)
            if master["class"] in classes:
                yield name, component, master

    # Utilization against the starting figure
    def check_utilization(self):
        cell_area = 0.0
        macro_area = 0.0
        for name, component, master in self.placed_components(("CORE", "BLOCK")):
            if master.get("subclass") == "SPACER":
                continue
            area = master["width"] * master["height"]
            if master["class"] == "BLOCK":
                macro_area += area
            else:
                cell_area += area
        keepout = self.number("keepout_size") ** 2
        core_area = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])
        utilization = 100.0 * (cell_area + macro_area) / (core_area - keepout)
        target = self.number("target_utilization")
        tolerance = self.number("utilization_tolerance")
        growth = self.number("utilization_growth") if self.placed() else 0.0
        progress(f"core {self.core[2] - self.core[0]:.2f} x {self.core[3] - self.core[1]:.2f} um, "
                 f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, utilization {utilization:.2f}% "
                 f"(target {target:.1f}%, allowed {target - tolerance:.1f}% to {target + tolerance + growth:.1f}%)")
        if not target - tolerance <= utilization <= target + tolerance + growth:
            self.fail(f"utilization {utilization:.2f}% is outside {target - tolerance:.1f}% to {target + tolerance + growth:.1f}%")
        width = self.core[2] - self.core[0]
        height = self.core[3] - self.core[1]
        if abs(width - height) > 2 * self.number("row_tolerance"):
            self.fail(f"core is {width:.2f} x {height:.2f} um, not square")

    def placed(self):
        for name, component, master in self.placed_components(("CORE",)):
            if component["status"] in ("PLACED", "FIXED", "FIRM"):
                return True
        return False

    # Keep-out at the core's south-west corner
    def check_keepout(self):
        box = self.keepout_box()
        progress(f"keep-out ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})")
        blockages = self.layout["blockages"]
        if not any(b["kind"] == "PLACEMENT" and covers(b["box"], box) for b in blockages):
            self.fail("no placement blockage covers the keep-out")
        for layer in tcl_list(self.settings["all_signal_layers"]):
            if not any(b["kind"] == "LAYER" and b["layer"] == layer and covers(b["box"], box) for b in blockages):
                self.fail(f"no routing blockage on {layer} covers the keep-out")
        for name, component, master in self.placed_components(("CORE", "BLOCK")):
            if component["location"] is None:
                continue
            if overlaps(component_box(component, master), box):
                self.fail(f"{name} ({component['master']}) lies in the keep-out")
        for name, net in self.layout["nets"].items():
            for layer, coordinates in net["wires"]:
                for x, y in coordinates:
                    if box[0] < x < box[2] and box[1] < y < box[3]:
                        self.fail(f"net {name} is wired in the keep-out on {layer}")
                        break

    # Pads on their sides and in their slots
    def ring_offset(self):
        return self.number("bond_pad_size") + self.number("seal_ring_allowance")

    def ring_box(self):
        die = self.layout["die"]
        offset = self.ring_offset()
        return (die[0] + offset, die[1] + offset, die[2] - offset, die[3] - offset)

    def pad_side(self, box):
        ring = self.ring_box()
        depth = self.number("pad_depth")
        candidates = []
        if abs(box[0] - ring[0]) < 1e-6 and box[2] <= ring[0] + depth + 1e-6:
            candidates.append("west")
        if abs(box[2] - ring[2]) < 1e-6 and box[0] >= ring[2] - depth - 1e-6:
            candidates.append("east")
        if abs(box[1] - ring[1]) < 1e-6 and box[3] <= ring[1] + depth + 1e-6:
            candidates.append("south")
        if abs(box[3] - ring[3]) < 1e-6 and box[1] >= ring[3] - depth - 1e-6:
            candidates.append("north")
        return candidates[0] if len(candidates) == 1 else None

    def bond_box(self, side, box):
        """Where the bond pad of a pad belongs: centred on its bond edge, outside it."""
        size = self.number("bond_pad_size")
        if side in ("west", "east"):
            y = (box[1] + box[3] - size) / 2
            x = box[0] - size if side == "west" else box[2]
            return (x, y, x + size, y + size)
        x = (box[0] + box[2] - size) / 2
        y = box[1] - size if side == "south" else box[3]
        return (x, y, x + size, y + size)

    def check_pads(self):
        die = self.layout["die"]
        corner = self.number("corner_size")
        offset = self.ring_offset()
        slots = int(self.number("slots_per_side"))
        pitch = (die[2] - die[0] - 2 * (offset + corner)) / slots
        pad_width = self.number("pad_width")
        progress(f"die {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um, pad rows {offset:.0f} um inside its edge, "
                 f"{slots} slots a side at {pitch:.2f} um")
        if abs((die[2] - die[0]) - (die[3] - die[1])) > 1e-6:
            self.fail(f"die is {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um, not square")
        if pitch < pad_width + self.number("pad_gap_min") - 1e-6:
            self.fail(f"slot pitch {pitch:.2f} um leaves no room for a filler between pads")
        bonds = {}
        for name, component in self.layout["components"].items():
            if component["master"] == self.settings["bond_pad_master"] and component["location"] is not None:
                bonds[name] = component_box(component, self.master(name))
        bond_of = {}
        used = {side: {} for side in SIDES}
        planned = set()
        for row in self.pad_table:
            if len(row) != 4:
                raise Unreadable(f"pad table row {' '.join(row)} does not have four fields")
            side, slot, name, master = row[0], int(row[1]), row[2], row[3]
            planned.add(name)
            if side not in used:
                self.fail(f"pad {name} has an unknown side {side}")
                continue
            if slot in used[side]:
                self.fail(f"{side} slot {slot} holds both {used[side][slot]} and {name}")
            used[side][slot] = name
            component = self.layout["components"].get(name)
            if component is None:
                self.fail(f"pad {name} is missing")
                continue
            if component["master"] != master:
                self.fail(f"pad {name} is {component['master']}, the table says {master}")
            if component["location"] is None:
                self.fail(f"pad {name} is not placed")
                continue
            box = component_box(component, self.master(name))
            actual = self.pad_side(box)
            if actual != side:
                self.fail(f"pad {name} is on the {actual or 'wrong'} side, the table says {side}")
                continue
            along = box[1] if side in ("west", "east") else box[0]
            actual_slot = int(math.floor((along - offset - corner) / pitch + 1e-6))
            if actual_slot != slot:
                self.fail(f"pad {name} sits in {side} slot {actual_slot}, the table says {slot}")
            self.check_bond_pad(name, side, box, bonds, bond_of)
        for side in SIDES:
            spare = slots - len(used[side])
            progress(f"{side}: {len(used[side])} pads, {spare} spare slots")
            if len(used[side]) > slots:
                self.fail(f"{side} side has {len(used[side])} pads for {slots} slots")
        for side in tcl_list(self.settings.get("spare_sides", "")):
            if slots - len(used[side]) < int(self.number("spare_slots_min")):
                self.fail(f"{side} side keeps fewer than {int(self.number('spare_slots_min'))} spare slots")

        # Every pad of the layout is planned, and neighbours never abut
        for side in SIDES:
            boxes = []
            for name, component, master in self.placed_components(("PAD",)):
                if component["location"] is None:
                    continue
                box = component_box(component, master)
                if "IOPad" in component["master"]:
                    if name not in planned:
                        self.fail(f"pad {name} is not in the pad table")
                    if self.pad_side(box) == side:
                        boxes.append((box, name))
            axis = 1 if side in ("west", "east") else 0
            boxes.sort(key=lambda item: item[0][axis])
            for (first, first_name), (second, second_name) in zip(boxes, boxes[1:]):
                gap = second[axis] - first[axis + 2]
                if gap < self.number("pad_gap_min") - 1e-6:
                    self.fail(f"pads {first_name} and {second_name} are {gap:.2f} um apart, no filler between")

        progress(f"{len(bond_of)} pads with their bond pads, {len(bonds)} bond pads")
        for name in sorted(set(bonds) - set(bond_of.values())):
            self.fail(f"bond pad {name} lies in front of no pad")

        # Ports sit on the bond pads of their pads
        pad_of = {bond: pad for pad, bond in bond_of.items()}
        for name, pins in self.layout["pins"].items():
            for pin in pins:
                if pin["use"] in ("POWER", "GROUND"):
                    continue
                if not pin["shapes"] or pin["placed"] is None:
                    self.fail(f"port {name} is not placed")
                    continue
                layer, corners = pin["shapes"][0]
                px, py, _ = pin["placed"]
                pin_box = (px + min(c[0] for c in corners), py + min(c[1] for c in corners),
                           px + max(c[0] for c in corners), py + max(c[1] for c in corners))
                bond = next((bond for bond, box in bonds.items() if covers(box, pin_box)), None)
                owner = pad_of.get(bond)
                if owner is None:
                    self.fail(f"port {name} lies on no bond pad of a pad")
                    continue
                connections = self.layout["special_connections"].get(pin["net"])
                if connections is None:
                    connections = self.layout["nets"].get(pin["net"], {}).get("connections", [])
                allowed = {("PIN", name), (owner, "pad"), (bond, "pad")}
                others = [(inst, p) for inst, p in connections if (inst, p) not in allowed and inst != "PIN"]
                if others:
                    self.fail(f"port {name} reaches {others[0][0]}/{others[0][1]} beside its pad")
                if (owner, "pad") not in connections:
                    self.fail(f"port {name} does not reach {owner}/pad")

    def check_bond_pad(self, name, side, box, bonds, bond_of):
        """One bond pad in front of each pad, on the pad's bond net, inside the seal ring allowance."""
        want = self.bond_box(side, box)
        found = [bond for bond, bond_box in bonds.items() if all(abs(a - b) < 1e-3 for a, b in zip(bond_box, want))]
        if len(found) != 1:
            self.fail(f"pad {name} has {len(found)} bond pads in front of it")
            return
        bond = found[0]
        bond_of[name] = bond
        die = self.layout["die"]
        allowance = self.number("seal_ring_allowance")
        inner = (die[0] + allowance, die[1] + allowance, die[2] - allowance, die[3] - allowance)
        if not covers(inner, want):
            self.fail(f"bond pad {bond} reaches into the seal ring allowance")
        nets = [net for net, connections in self.layout["special_connections"].items() if (bond, "pad") in connections]
        nets += [net for net, data in self.layout["nets"].items() if (bond, "pad") in data["connections"]]
        master = self.layout["components"][name]["master"]
        supply = tcl_list(self.settings["supply_pad_nets"])
        supply = dict(zip(supply[0::2], supply[1::2]))
        if master in supply:
            if nets != [supply[master]]:
                self.fail(f"bond pad {bond} of {name} is on {' '.join(nets) or 'no net'}, not {supply[master]}")
        elif len(nets) != 1 or (name, "pad") not in self.net_connections(nets[0]):
            self.fail(f"bond pad {bond} of {name} is not on the net of {name}/pad")

    def net_connections(self, net):
        if net in self.layout["special_connections"]:
            return self.layout["special_connections"][net]
        return self.layout["nets"].get(net, {}).get("connections", [])

    # Macros never turned, in the core, apart and out of the keep-out
    def check_macros(self):
        plan = {row[0]: (row[1], row[2]) for row in self.macro_plan}
        def_orient = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN"}
        allowed = {def_orient.get(o, o) for o in tcl_list(self.settings["macro_orientations"])}
        boxes = {}
        for name, component, master in self.placed_components(("BLOCK",)):
            if component["location"] is None or component["status"] not in ("FIXED", "FIRM", "PLACED"):
                self.fail(f"macro {name} is not placed")
                continue
            orient = component["orient"]
            if orient not in allowed:
                self.fail(f"macro {name} has orientation {orient}, turned by 90 degrees")
            role = next((r for r in plan if re.search(r"(^|[./])" + re.escape(r) + r"([./]|$)", name.replace("\\", ""))), None)
            if role is None:
                self.fail(f"macro {name} is not in the macro plan")
            else:
                want_master, want_orient = plan[role]
                if component["master"] != want_master:
                    self.fail(f"macro {role} is {component['master']}, the plan says {want_master}")
                if orient != def_orient.get(want_orient, want_orient):
                    self.fail(f"macro {role} has orientation {orient}, the plan says {def_orient.get(want_orient, want_orient)}")
            box = component_box(component, master)
            boxes[name] = box
            if not covers(self.core, box):
                self.fail(f"macro {name} leaves the core")
            if overlaps(box, self.keepout_box()):
                self.fail(f"macro {name} lies in the keep-out")
            progress(f"macro {name} {component['master']} {orient} at ({box[0]:.2f}, {box[1]:.2f})")
        minimum = self.number("macro_min_channel")
        names = sorted(boxes)
        for index, first in enumerate(names):
            for second in names[index + 1:]:
                gap = gap_between(boxes[first], boxes[second])
                if gap < minimum - 0.01:
                    self.fail(f"macros {first} and {second} are {gap:.2f} um apart, under {minimum:.0f} um")
        if len(boxes) != len(plan):
            self.fail(f"{len(boxes)} macros placed, the plan has {len(plan)}")

    # Scan chains once stitched
    def check_chains(self):
        components = self.layout["components"]
        nets = self.layout["nets"]
        pattern = glob_pattern(self.settings["scan_flop_pattern"])
        flops = {name for name, c in components.items() if re.fullmatch(pattern, c["master"])}
        pin_net = {}
        loads = {}
        for net_name, net in nets.items():
            for inst, pin in net["connections"]:
                pin_net[(inst, pin)] = net_name
                direction = self.pin_direction(inst, pin)
                if direction != "OUTPUT":
                    loads.setdefault(net_name, []).append((inst, pin))
        stitched = [name for name in flops if (name, "SCD") in pin_net]
        if not stitched:
            progress(f"{len(flops)} scan flops, chains not stitched yet")
            return
        progress(f"{len(flops)} scan flops, {len(stitched)} stitched")
        latch = self.settings["scan_lockup_latch"]
        seen = set()
        for chain in range(int(self.number("scan_chain_count"))):
            pad = self.settings["scan_in_pad_pattern"].replace("%d", str(chain))
            gate = self.settings["scan_out_gate_pattern"].replace("%d", str(chain))
            net = pin_net.get((pad, "p2c"))
            if net is None:
                self.fail(f"chain {chain}: {pad} drives nothing")
                continue
            order = []
            while True:
                next_cells = [(inst, pin) for inst, pin, _ in self.forward(net, pin_net, loads)
                              if (pin == "SCD" and inst in flops) or (pin == "D" and components.get(inst, {}).get("master") == latch) or (inst == gate and pin == "B")]
                if len(next_cells) != 1:
                    self.fail(f"chain {chain}: net {net} feeds {len(next_cells)} chain inputs after {len(order)} cells")
                    break
                inst, pin = next_cells[0]
                if inst == gate:
                    break
                if inst in seen:
                    self.fail(f"chain {chain}: {inst} is stitched twice")
                    break
                seen.add(inst)
                order.append(inst)
                net = pin_net.get((inst, "Q"))
                if net is None:
                    self.fail(f"chain {chain}: {inst} has no Q net")
                    break
            scan_cells = [inst for inst in order if inst in flops]
            progress(f"chain {chain}: {len(scan_cells)} flops, {len(order) - len(scan_cells)} lockup latches")
            if scan_cells and re.fullmatch(glob_pattern(self.settings["scan_first_stage_pattern"]), scan_cells[-1]):
                self.fail(f"chain {chain} ends on a synchronizer's first stage {scan_cells[-1]}")
            self.check_chain_domains(chain, order, flops, pin_net)
        missing = flops - seen
        if missing:
            self.fail(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
        self.check_scan_enable(flops, pin_net, loads)

    def forward(self, net, pin_net, loads, fanout=None):
        """Loads of a net, seen through buffers and inverters, with their polarity."""
        found = []
        frontier = [(net, False)]
        visited = set()
        while frontier:
            current, inverted = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            if fanout is not None and len(loads.get(current, [])) > fanout:
                self.fail(f"scan enable net {current} drives {len(loads[current])} pins, over {fanout}")
            for inst, pin in loads.get(current, []):
                master = self.layout["components"].get(inst, {}).get("master", "")
                if re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A" and (inst, "X") in pin_net:
                    frontier.append((pin_net[(inst, "X")], inverted))
                elif master.startswith("sg13g2_inv") and pin == "A" and (inst, "Y") in pin_net:
                    frontier.append((pin_net[(inst, "Y")], not inverted))
                else:
                    found.append((inst, pin, inverted))
        return found

    def pin_direction(self, inst, pin):
        if inst == "PIN":
            return "INPUT"
        component = self.layout["components"].get(inst)
        if component is None or component["master"] not in self.masters:
            return "INOUT"
        return self.masters[component["master"]]["pins"].get(pin, "INOUT")

    def clock_domain(self, inst, pin_net):
        """Root of a register's clock and whether the path to it inverts."""
        pairs = tcl_list(self.settings["clock_root_pads"])
        pads = dict(zip(pairs[0::2], pairs[1::2]))
        drivers = self.drivers()
        net = pin_net.get((inst, "CLK"))
        inverted = False
        for _ in range(64):
            if net is None or net not in drivers:
                return "none", inverted
            cell, _pin = drivers[net]
            if cell in pads:
                return pads[cell], inverted
            master = self.layout["components"][cell]["master"]
            if re.match(r"sg13g2_(buf|dlygate)", master):
                net = pin_net.get((cell, "A"))
            elif master.startswith("sg13g2_inv"):
                inverted = not inverted
                net = pin_net.get((cell, "A"))
            elif "lgcp" in master:
                net = pin_net.get((cell, "CLK"))
            elif master.startswith("sg13g2_mux2"):
                net = pin_net.get((cell, "A0"))
            else:
                return f"cell:{cell}", inverted
        return "loop", inverted

    def drivers(self):
        if not hasattr(self, "_drivers"):
            self._drivers = {}
            for net_name, net in self.layout["nets"].items():
                for inst, pin in net["connections"]:
                    if self.pin_direction(inst, pin) == "OUTPUT":
                        self._drivers[net_name] = (inst, pin)
        return self._drivers

    def check_chain_domains(self, chain, order, flops, pin_net):
        plan = tcl_list(self.settings["scan_domain_chains"])
        domains = dict(zip(plan[0::2], [tcl_list(d) for d in plan[1::2]]))
        allowed = domains.get(str(chain), [])
        planned = {d for values in domains.values() for d in values}
        previous = None
        previous_falling = False
        latch_between = False
        for inst in order:
            if inst not in flops:
                latch_between = True
                continue
            domain, falling = self.clock_domain(inst, pin_net)
            if domain not in allowed and (domain in planned or chain != 1):
                self.fail(f"chain {chain}: {inst} is clocked by {domain}, the chain takes {' '.join(allowed)}")
            if previous is not None and falling and not previous_falling:
                self.fail(f"chain {chain}: falling-edge {inst} follows a rising-edge flop")
            if previous is not None and domain != previous and not latch_between and not previous_falling:
                self.fail(f"chain {chain}: no lockup latch between {previous} and {domain} before {inst}")
            previous = domain
            previous_falling = falling
            latch_between = False

    def check_scan_enable(self, flops, pin_net, loads):
        pad = self.settings["scan_enable_pad"]
        root = pin_net.get((pad, "p2c"))
        if root is None:
            self.fail(f"{pad} drives nothing")
            return
        reached = set()
        fanout = int(self.number("scan_enable_fanout"))
        for inst, pin, inverted in self.forward(root, pin_net, loads, fanout):
            if pin == "SCE" and inst in flops:
                if inverted:
                    self.fail(f"scan enable reaches {inst} inverted")
                reached.add(inst)
        unreached = flops - reached
        progress(f"scan enable reaches {len(reached)} scan flops")
        if unreached:
            self.fail(f"scan enable misses {len(unreached)} scan flops, such as {sorted(unreached)[0]}")

    # Routing layers
    def check_layers(self):
        signal_layers = tcl_list(self.settings["all_signal_layers"])
        top = self.settings["signal_layer_top"]
        supply_top = self.settings["supply_layer_top"]
        low, high = self.settings["signal_layers"].split("-")
        progress(f"signal layers {low} to {high}, supply top {supply_top}")
        if self.limits:
            routing = self.limits.get("routing", {})
            if routing.get("top_layer") and routing["top_layer"] != top:
                self.fail(f"the limits allow signals up to {routing['top_layer']}, the settings say {top}")
            if routing.get("top_supply_layer") and routing["top_supply_layer"] != supply_top:
                self.fail(f"the limits put supplies up to {routing['top_supply_layer']}, the settings say {supply_top}")
        if low not in signal_layers or high not in signal_layers or top not in signal_layers:
            self.fail(f"signal layers {low}-{high} or top {top} leave {' '.join(signal_layers)}")
        elif signal_layers.index(high) > signal_layers.index(top):
            self.fail(f"signal layers reach {high}, above {top}")
        for name, net in self.layout["nets"].items():
            above = net["layers"] - set(signal_layers)
            if above:
                self.fail(f"net {name} is wired on {' '.join(sorted(above))}")
            for via in sorted(net["vias"]):
                above = self.via_metals(via) - set(signal_layers)
                if above:
                    self.fail(f"net {name} has a via {via} to {' '.join(sorted(above))}")
        for name, pins in self.layout["pins"].items():
            for pin in pins:
                if pin["use"] in ("POWER", "GROUND"):
                    continue
                for layer, _ in pin["shapes"]:
                    if layer not in signal_layers:
                        self.fail(f"port {name} has a pin on {layer}")
        routed = sum(1 for net in self.layout["nets"].values() if net["wires"])
        kinds = set().union(*(net["vias"] for net in self.layout["nets"].values()))
        progress(f"{routed} routed signal nets, {len(kinds)} kinds of via on them")
        for name, layers in self.layout["special"].items():
            metals = {layer for layer in layers if self.masters.get("layer:" + layer, "ROUTING") == "ROUTING"}
            for via in self.layout["special_vias"][name]:
                metals |= self.via_metals(via)
            if supply_top in metals and name not in ("VDD", "VSS"):
                self.fail(f"special net {name} uses {supply_top}")
            if self.layout["special_use"][name] not in ("POWER", "GROUND") and metals - set(signal_layers):
                self.fail(f"special signal net {name} is wired on {' '.join(sorted(metals - set(signal_layers)))}")

    def via_metals(self, via):
        """Routing layers that a via of the DEF or the LEF joins."""
        if via in self.layout["vias"]:
            layers = self.layout["vias"][via]
        elif "via:" + via in self.masters:
            layers = self.masters["via:" + via]
        else:
            raise Unreadable(f"via {via} is defined in neither the DEF nor the LEF")
        return {layer for layer in layers if self.masters.get("layer:" + layer) == "ROUTING"}


def glob_pattern(pattern):
    return "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)


def main():
    parser = argparse.ArgumentParser(description="Check the chip floorplan in a DEF file.")
    parser.add_argument("def_file", help="floorplan or placed DEF")
    parser.add_argument("--flow", default=FLOW_DIR, help="folder of the flow scripts")
    parser.add_argument("--limits", default=os.path.join(FLOW_DIR, "..", "signoff", "bbm_chip.limits.toml"))
    args = parser.parse_args()

    env = dict(os.environ)
    env.setdefault("PDK_ROOT", "/opt/pdk")
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    names = ["core_site", "target_utilization", "utilization_tolerance", "utilization_growth", "row_tolerance",
             "keepout_size", "pad_depth", "pad_width", "corner_size", "slots_per_side", "pad_gap_min",
             "bond_pad_master", "bond_pad_size", "seal_ring_allowance",
             "spare_sides", "spare_slots_min", "all_signal_layers", "signal_layers", "signal_layer_top",
             "supply_layer_top", "macro_orientations", "macro_min_channel", "scan_chain_count", "scan_flop_pattern",
             "scan_lockup_latch", "scan_first_stage_pattern", "scan_out_gate_pattern", "scan_in_pad_pattern",
             "scan_enable_pad", "scan_enable_fanout", "scan_domain_chains", "clock_root_pads", "tech_lef",
             "cell_lefs"]
    try:
        progress(f"reading settings from {args.flow}")
        settings = tcl_values(os.path.join(args.flow, "settings.tcl"), names, env)
        pad_table = braced_table(os.path.join(args.flow, "pads.tcl"), "pad_order")
        supply_table = braced_table(os.path.join(args.flow, "pads.tcl"), "supply_pad_nets")
        settings["supply_pad_nets"] = " ".join(word for row in supply_table for word in row)
        macro_plan = braced_table(os.path.join(args.flow, "macros.tcl"), "macro_plan")
        limits = None
        if os.path.exists(args.limits):
            if tomllib is None:
                raise Unreadable("this Python has no tomllib to read the limits")
            with open(args.limits, "rb") as handle:
                limits = tomllib.load(handle)
        progress("reading LEF views")
        masters = read_lef([settings["tech_lef"]] + tcl_list(settings["cell_lefs"]))
        progress(f"reading {args.def_file}")
        layout = read_def(args.def_file)
        progress(f"{len(layout['components'])} components, {len(layout['nets'])} nets, {len(layout['pins'])} ports")
        checker = Checker(layout, masters, settings, pad_table, macro_plan, limits)
        for step in (checker.check_utilization, checker.check_keepout, checker.check_pads,
                     checker.check_macros, checker.check_chains, checker.check_layers):
            progress(f"checking {step.__name__.replace('check_', '')}")
            step()
    except Unreadable as error:
        print(f"check_floorplan: FAIL cannot check: {error}", flush=True)
        return 1
    if checker.failures:
        print(f"check_floorplan: FAIL {len(checker.failures)} problems in {args.def_file}", flush=True)
        return 1
    print(f"check_floorplan: PASS {args.def_file}", flush=True)
    return 0


if __name__ == "__main__":
    # OpenROAD's Python reports SystemExit as an error, so leave through os._exit.
    status = main()
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)
