#!/usr/bin/env python3
# Functional patch of a routed netlist

import argparse
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


class PatchError(Exception):
    pass


# Liberty cells: pin directions and output functions

def parse_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text, re.M):
            name = match.group(1)
            body = block_after(text, match.end() - 1)
            pins = {}
            sequential = bool(re.search(r'^\s*(ff|latch|statetable)\s*\(', body, re.M))
            for pin in re.finditer(r'^\s*pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body, re.M):
                pin_body = block_after(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            for bus in re.finditer(r'^\s*bus\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body, re.M):
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', block_after(body, bus.end() - 1))
                pins.setdefault(bus.group(1), (direction.group(1) if direction else "input", None))
            cells.setdefault(name, {"pins": pins, "sequential": sequential})
    return cells


def block_after(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    raise PatchError("unbalanced braces in Liberty")


# Boolean functions of Liberty, evaluated on bit masks

def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[!*+^()']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() == "+":
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while peek() == "*" or (peek() is not None and peek() not in "+^)'"):
            if peek() == "*":
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", [parse_unary()])
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise PatchError(f"cannot read function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", [node])
        return node

    tree = parse_or()
    if position != len(tokens):
        raise PatchError(f"cannot read function {text}")
    return tree


def evaluate(tree, values):
    kind, content = tree
    if kind == "pin":
        return values[content]
    if kind == "const":
        return MASK if content else 0
    parts = [evaluate(node, values) for node in content]
    if kind == "not":
        return MASK ^ parts[0]
    result = parts[0]
    for part in parts[1:]:
        if kind == "and":
            result &= part
        elif kind == "or":
            result |= part
        else:
            result ^= part
    return result


def function_inputs(tree, found):
    kind, content = tree
    if kind == "pin":
        found.add(content)
    elif kind != "const":
        for node in content:
            function_inputs(node, found)
    return found


# Flat gate-level Verilog

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.instances = {}
        self.ports = set()
        text = Path(path).read_text()
        body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S).group(1)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                for name in re.findall(NAME, statement.split(None, 1)[1].split("]")[-1]):
                    self.ports.add(clean(name))
                continue
            if head in ("wire", "assign", "supply0", "supply1"):
                if head == "assign":
                    raise PatchError(f"{path}: assign statements are not handled: {statement[:80]}")
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise PatchError(f"{path}: cannot read statement {statement[:80]}")
            cell, instance, connections = match.groups()
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", connections):
                value = value.strip()
                if value.startswith("{"):
                    nets = re.findall(NAME + r"|\d+'b[01]", value[1:-1])
                    for bit, net in enumerate(reversed(nets)):
                        if "'" not in net:
                            pins[f"{pin}[{bit}]"] = clean(net)
                elif value and "'" not in value:
                    pins[pin] = clean(value)
            self.instances[clean(instance)] = (cell, pins)
        self.index(cells)

    def index(self, cells):
        self.driver = {}
        self.sinks = defaultdict(list)
        for instance, (cell, pins) in self.instances.items():
            info = cells.get(cell)
            for pin, net in pins.items():
                direction = info["pins"].get(pin.split("[")[0], info["pins"].get(pin, ("input", None)))[0] if info else "input"
                if direction == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.sinks[net].append((instance, pin))


# Signatures of every net that the cut's sources decide

def combinational(cells, cell):
    info = cells.get(cell)
    return bool(info) and not info["sequential"] and any(
        direction == "output" and function for direction, function in info["pins"].values())


def simulate(netlist, cells, sources, forced=None):
    """Bit-mask values of every net computable from the source nets, in topological order."""
    values = dict(sources)
    forced = forced or {}
    pending = defaultdict(int)
    waiting = defaultdict(list)
    ready = []
    compiled = {}
    for instance, (cell, pins) in netlist.instances.items():
        if not combinational(cells, cell):
            continue
        inputs = [net for pin, net in pins.items() if cells[cell]["pins"].get(pin, ("input",))[0] == "input"]
        unknown = [net for net in set(inputs) if net not in values]
        pending[instance] = len(unknown)
        for net in unknown:
            waiting[net].append(instance)
        if not unknown:
            ready.append(instance)
    while ready:
        instance = ready.pop()
        cell, pins = netlist.instances[instance]
        pin_values = {pin: values.get(net, 0) for pin, net in pins.items()}
        for pin, (direction, function) in cells[cell]["pins"].items():
            if direction != "output" or not function or pin not in pins:
                continue
            net = pins[pin]
            if net in forced:
                value = forced[net](values)
                if value is None:
                    continue
            else:
                key = (cell, pin)
                if key not in compiled:
                    compiled[key] = compile_function(function)
                value = evaluate(compiled[key], pin_values)
            values[net] = value
            for waiter in waiting.pop(net, []):
                pending[waiter] -= 1
                if pending[waiter] == 0:
                    ready.append(waiter)
    return values


def cone(netlist, cells, net, stop):
    """Combinational cells that drive net, back to the nets in stop."""
    found = []
    seen = set()
    todo = [net]
    while todo:
        current = todo.pop()
        if current in stop or current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if not driver:
            continue
        instance, _ = driver
        cell, pins = netlist.instances[instance]
        if not combinational(cells, cell):
            continue
        if instance not in found:
            found.append(instance)
        for pin, input_net in pins.items():
            if cells[cell]["pins"].get(pin, ("input",))[0] == "input":
                todo.append(input_net)
    return found


def sequential_outputs(netlist, cells):
    """Nets driven by registers, macros, pads and ties, and input ports: the sources of any cone."""
    sources = set()
    for net, (instance, _) in netlist.driver.items():
        cell = netlist.instances[instance][0]
        if not combinational(cells, cell) or not cells[cell]["pins"] or cell.startswith("sg13g2_tie"):
            sources.add(net)
    return sources | netlist.ports


def main():
    parser = argparse.ArgumentParser(description="functional patch of a routed netlist, cut at named nets")
    parser.add_argument("--old", required=True, help="netlist of the routed design")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files")
    parser.add_argument("--cut", required=True, help="JSON description of the cut")
    parser.add_argument("--out", required=True, help="folder for the edit script and the report")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cell and net names")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    cells = parse_liberty(args.lib)
    cut = json.loads(Path(args.cut).read_text())
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    print(f"eco_patch: {len(old.instances)} instances in {args.old}, {len(new.instances)} in {args.new}")

    # Find the selected net of the cut in both netlists by its function
    select = cut["select"]
    index_nets = [select["index"] % bit for bit in range(8)]
    select_sources = index_nets + [select["this"], select["last"]]
    for net in select_sources:
        for netlist in (old, new):
            if net not in netlist.driver:
                raise PatchError(f"source net {net} has no driver in {netlist.path}")
    exhaustive = {}
    width = len(select_sources)
    for position, net in enumerate(select_sources):
        exhaustive[net] = sum(1 << pattern for pattern in range(1 << width) if pattern >> position & 1)
    full = (1 << (1 << width)) - 1

    def selected(zero_index):
        value = 0
        for pattern in range(1 << width):
            index = pattern & 0xFF
            this = pattern >> 8 & 1
            last = pattern >> 9 & 1
            if (this if index == zero_index else last):
                value |= 1 << pattern
        return value

    def find_select(netlist, zero_index, label):
        global MASK
        saved = MASK
        MASK = full
        try:
            values = simulate(netlist, cells, exhaustive)
        finally:
            MASK = saved
        target = selected(zero_index)
        found = []
        for net, value in values.items():
            if net in exhaustive:
                continue
            if value == target:
                found.append((net, False))
            elif value == full ^ target:
                found.append((net, True))
        if not found:
            raise PatchError(f"no net of {netlist.path} selects {select['this']} at index {zero_index}")
        for net, inverted in found:
            print(f"eco_patch: {label} select net {net}{' (inverted)' if inverted else ''}, "
                  f"driven by {netlist.driver[net][0]} ({netlist.instances[netlist.driver[net][0]][0]})")
        return found

    old_selects = find_select(old, select["old_index"], "release")
    new_selects = find_select(new, select["new_index"], "patched")

    # The release's select nets that feed logic outside their own cone are the cut
    old_cut = []
    for net, inverted in old_selects:
        partners = [candidate for candidate, candidate_inverted in new_selects if candidate_inverted == inverted]
        if not partners:
            raise PatchError(f"the patched netlist has no select net of the polarity of {net}")
        old_cut.append((net, partners[0]))

    # Random values on every source of the patched cones
    registers = cut["registers"]
    targets = []
    for register in registers:
        for netlist in (old, new):
            if register not in netlist.instances:
                raise PatchError(f"register {register} is missing from {netlist.path}")
        targets.append((register, new.instances[register][1]["D"]))
    new_sources = sequential_outputs(new, cells)
    new_cells = []
    for net in [partner for _, partner in old_cut] + [net for _, net in targets]:
        for instance in cone(new, cells, net, new_sources):
            if instance not in new_cells:
                new_cells.append(instance)
    boundary = set()
    for instance in new_cells:
        cell, pins = new.instances[instance]
        for pin, net in pins.items():
            if cells[cell]["pins"].get(pin, ("input",))[0] == "input" and net in new_sources:
                boundary.add(net)
    missing = sorted(net for net in boundary if net not in old.driver and net not in old.ports)
    if missing:
        raise PatchError(f"cone sources missing from the release netlist: {missing[:10]}")
    # Counters are drawn mostly from the values that the cut is about, so that rare compares
    # are seen; the equivalence proof of the patched netlist settles every match made here.
    generator = random.Random(1)
    old_sources = sequential_outputs(old, cells)
    randoms = {net: generator.getrandbits(PATTERNS) for net in sorted(old_sources | boundary)}
    for focus in cut.get("focus", []):
        bits = [focus["vector"] % bit for bit in range(focus["width"])]
        words = [0] * len(bits)
        for pattern in range(PATTERNS):
            if generator.random() < 0.75:
                value = generator.choice(focus["values"])
            else:
                value = generator.getrandbits(len(bits))
            for bit in range(len(bits)):
                if value >> bit & 1:
                    words[bit] |= 1 << pattern
        for bit, net in enumerate(bits):
            if net in randoms:
                randoms[net] = words[bit]

    # Values of the release after the cut, and of the patched cones
    new_values = simulate(new, cells, randoms)
    forced = {old_net: (lambda values, value=new_values[partner]: value) for old_net, partner in old_cut}
    old_values = simulate(old, cells, randoms, forced)
    by_value = {}
    for net, value in old_values.items():
        by_value.setdefault(value, net)

    # Copy the patched cones, reusing the release's nets that carry the same function
    net_map = {}
    copies = []
    new_nets = []

    def provide(net):
        if net in net_map:
            return net_map[net]
        if net in boundary or net in new_sources:
            net_map[net] = net
            return net
        value = new_values.get(net)
        if value is not None and value in by_value and by_value[value] not in replaced:
            net_map[net] = by_value[value]
            return net_map[net]
        instance, _ = new.driver[net]
        cell, pins = new.instances[instance]
        name = f"{args.prefix}net_{len(new_nets)}"
        new_nets.append(name)
        net_map[net] = name
        connections = {}
        for pin, pin_net in pins.items():
            if cells[cell]["pins"][pin][0] == "output":
                connections[pin] = name if pin_net == net else None
            else:
                connections[pin] = provide(pin_net)
        copies.append((f"{args.prefix}cell_{len(copies)}", cell, connections, instance))
        return name

    replaced = set(net for net, _ in old_cut) | set(old.instances[register][1]["D"] for register in registers)
    replaced_drivers = set(old.driver[net][0] for net in replaced)
    cut_drivers = {}
    for old_net, partner in old_cut:
        net_map[partner] = old_net
        instance, _ = new.driver[partner]
        cell, pins = new.instances[instance]
        connections = {pin: (old_net if pin_net == partner else None) if cells[cell]["pins"][pin][0] == "output"
                       else provide(pin_net) for pin, pin_net in pins.items()}
        copies.append((f"{args.prefix}cell_{len(copies)}", cell, connections, instance))
        cut_drivers[old_net] = copies[-1][0]
    d_nets = {register: provide(net) for register, net in targets}

    # Keep the released nets within the fanout limit
    # A released net that the new cells push over the limit gets a buffer, which takes the new
    # readers and as many released scan or data inputs of registers as the limit needs. Those
    # inputs have the slack of a whole register-to-register path, so the buffer costs nothing there.
    max_fanout = cut.get("max_fanout", 8)
    new_readers = defaultdict(list)
    for position, (copy_name, cell, connections, _) in enumerate(copies):
        for pin, net in connections.items():
            if net and cells[cell]["pins"][pin][0] == "input":
                new_readers[net].append((position, pin))
    buffers = []
    moved_inputs = []
    for net in sorted(new_readers):
        if net.startswith(args.prefix):
            continue
        released = [entry for entry in old.sinks.get(net, []) if entry[0] not in replaced_drivers]
        if len(released) + len(new_readers[net]) <= max_fanout:
            continue
        register_inputs = sorted((entry for entry in released
                                  if not combinational(cells, old.instances[entry[0]][0]) and entry[1] in ("SCD", "D")),
                                 key=lambda entry: (entry[1] != "SCD", entry[0]))
        excess = len(released) + 1 - max_fanout
        if excess > len(register_inputs):
            raise PatchError(f"{net} would drive {len(released) + len(new_readers[net])} inputs and has "
                             f"too few register inputs to move behind a buffer")
        buffered = f"{args.prefix}net_{len(new_nets)}"
        new_nets.append(buffered)
        buffer_name = f"{args.prefix}cell_{len(copies)}"
        copies.append((buffer_name, cut.get("buffer", "sg13g2_buf_1"), {"A": net, "X": buffered}, None))
        buffers.append(buffer_name)
        for position, pin in new_readers[net]:
            copies[position][2][pin] = buffered
        for instance, pin in register_inputs[:excess]:
            moved_inputs.append((instance, pin, net, buffered))
        print(f"eco_patch: {net} would drive {len(released) + len(new_readers[net])} inputs, so {buffer_name} takes "
              f"the new readers and {', '.join(f'{i}/{p}' for i, p, source, _ in moved_inputs if source == net)}")

    # Cells of the release that nothing reads any more
    sinks = {net: list(entries) for net, entries in old.sinks.items()}
    removed = []
    dropped = []
    for old_net, _ in old_cut:
        dropped.append(old.driver[old_net])
    for register in registers:
        old_d = old.instances[register][1]["D"]
        sinks[old_d] = [entry for entry in sinks[old_d] if entry != (register, "D")]
    for register in registers:
        sinks.setdefault(d_nets[register], []).append((register, "D"))
    for instance, pin, net, buffered in moved_inputs:
        sinks[net] = [entry for entry in sinks[net] if entry != (instance, pin)]
        sinks.setdefault(buffered, []).append((instance, pin))
    for copy_name, cell, connections, _ in copies:
        for pin, net in connections.items():
            if net and cells[cell]["pins"][pin][0] == "input":
                sinks.setdefault(net, []).append((copy_name, pin))
    dead = set(instance for instance, _ in dropped)
    changed = True
    while changed:
        changed = False
        for instance, (cell, pins) in old.instances.items():
            if instance in dead or not combinational(cells, cell):
                continue
            outputs = [net for pin, net in pins.items() if cells[cell]["pins"].get(pin, ("input",))[0] == "output"]
            if not outputs or any(net in old.ports for net in outputs):
                continue
            readers = [entry for net in outputs for entry in sinks.get(net, [])
                       if entry[0] not in dead and not old.instances.get(entry[0], ("",))[0].startswith("sg13g2_antenna")]
            if outputs[0] in cut_drivers:
                continue
            if not readers:
                dead.add(instance)
                changed = True
    for instance in sorted(dead):
        removed.append(instance)
    diodes = []
    for instance in removed:
        cell, pins = old.instances[instance]
        for pin, net in pins.items():
            if cells[cell]["pins"].get(pin, ("input",))[0] == "output":
                for reader, _ in sinks.get(net, []):
                    if old.instances.get(reader, ("",))[0].startswith("sg13g2_antenna") and reader not in diodes:
                        diodes.append(reader)
    removed += diodes

    # Nets whose pins change
    touched = set(old_net for old_net, _ in old_cut) | set(new_nets)
    for register in registers:
        touched.add(old.instances[register][1]["D"])
        touched.add(d_nets[register])
    for instance in removed:
        touched.update(old.instances[instance][1].values())
    for _, cell, connections, _ in copies:
        touched.update(net for net in connections.values() if net)
    touched -= {"VDD", "VSS"}
    released_d = {(register, "D") for register in registers}
    dangling = sorted(net for net in touched if net not in new_nets and net not in old.ports and
                      all(entry[0] in dead or entry[0] in diodes or entry in released_d
                          for entry in old.sinks.get(net, [])) and
                      (net not in old.driver or old.driver[net][0] in dead) and
                      not any(net in connections.values() for _, _, connections, _ in copies) and
                      net not in d_nets.values())

    # Edit script
    lines = ["# Edits of the functional patch, written by flow/eco_patch.py", "set block [ord::get_db_block]",
             "proc eco_net {name} {", "  set net [$::block findNet $name]",
             "  if {$net eq \"NULL\"} { error \"eco: no net $name\" }", "  return $net", "}",
             "proc eco_inst {name} {", "  set inst [$::block findInst $name]",
             "  if {$inst eq \"NULL\"} { error \"eco: no instance $name\" }", "  return $inst", "}"]
    for name in new_nets:
        lines.append(f"odb::dbNet_create $block {{{name}}}")
    for instance in removed:
        lines.append(f"odb::dbInst_destroy [eco_inst {{{instance}}}]")
    for copy_name, cell, connections, _ in copies:
        lines.append(f"set inst [odb::dbInst_create $block [[ord::get_db] findMaster {cell}] {{{copy_name}}}]")
        for pin, net in connections.items():
            if net:
                lines.append(f"[$inst findITerm {pin}] connect [eco_net {{{net}}}]")
    for register in registers:
        lines.append(f"set iterm [[eco_inst {{{register}}}] findITerm D]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [eco_net {{{d_nets[register]}}}]")
    for instance, pin, net, buffered in moved_inputs:
        lines.append(f"set iterm [[eco_inst {{{instance}}}] findITerm {pin}]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [eco_net {{{buffered}}}]")
    for net in dangling:
        lines.append(f"odb::dbNet_destroy [eco_net {{{net}}}]")
    (out / "edits.tcl").write_text("\n".join(lines) + "\n")

    # Report
    def count(names, netlist_cells):
        tally = defaultdict(int)
        for cell in netlist_cells:
            tally[cell] += 1
        return dict(sorted(tally.items()))

    report = {
        "cut_nets": [{"release": old_net, "release_driver": old.driver[old_net][0], "patched": partner,
                      "patched_driver": cut_drivers[old_net]} for old_net, partner in old_cut],
        "registers": {register: {"release_d": old.instances[register][1]["D"], "patched_d": d_nets[register]}
                      for register in registers},
        "cells_added": [{"name": name, "cell": cell, "from": source} for name, cell, _, source in copies],
        "cells_removed": [{"name": instance, "cell": old.instances[instance][0]} for instance in removed],
        "buffers": buffers,
        "inputs_moved": [{"instance": instance, "pin": pin, "from": net, "to": buffered}
                         for instance, pin, net, buffered in moved_inputs],
        "nets_created": new_nets,
        "nets_destroyed": dangling,
        "nets_reused": sorted(set(net for source, net in net_map.items() if net != source and not net.startswith(args.prefix)
                                  and net not in cut_drivers)),
        "nets_touched": sorted(touched - set(dangling)),
    }
    (out / "patch.json").write_text(json.dumps(report, indent=1) + "\n")
    (out / "touched_nets.txt").write_text("\n".join(report["nets_touched"]) + "\n")
    (out / "new_cells.txt").write_text("\n".join(name for name, _, _, _ in copies) + "\n")
    print(f"eco_patch: cut at {', '.join(old_net for old_net, _ in old_cut)} and the D inputs of "
          f"{len(registers)} registers")
    print(f"eco_patch: {len(copies)} cells added {count(None, [c for _, c, _, _ in copies])}")
    print(f"eco_patch: {len(removed)} cells removed {count(None, [old.instances[i][0] for i in removed])}")
    print(f"eco_patch: {len(new_nets)} nets created, {len(dangling)} destroyed, "
          f"{len(report['nets_reused'])} release nets reused, {len(report['nets_touched'])} nets touched")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco_patch: FAIL {error}")
        sys.exit(1)
