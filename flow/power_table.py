#!/usr/bin/env python3
# Power tables by instance

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

RULES = """
Groups: every instance of the report goes to exactly one group. Registers are the
cells with a flip-flop or latch in their Liberty view (scan flops and scan lockup
latches), macros are RM_IHPSG13_*, pads are the pad ring (sg13g2_IOPad*, bondpads,
pad fillers and corners). Clock nets are found forward from the clock pads (the pads
whose input buffers reach a clock mux through buffers and inverters only) and from
the outputs of the clock muxes, through buffers, inverters, clock gate clock pins
and clock mux data pins. Every buffer or inverter that is driven from a clock net
is a clock buffer. Other buffers, inverters and delay cells are data buffers.
Clock gates (sg13g2_slgcp_1) are regional (u_core.u_gate_*.u_cell) or leaf. The
clock muxes count as other logic. Core fill, decap and tap cells, which the
netlist may leave out, are a group of their own.

Clock domain of a register or macro: its clock pin is traced back through buffers,
inverters and leaf gates to the first regional gate (core/aon, core/fe, core/corr,
core/ctl, core/acc), or else to a clock mux (core for the ungated core branch, dco,
sclk, str_launch), or else to a clock pad (tck alone).

Unit: the second level of the register name (u_core.u_deconv.*), with
u_peak_fit.u_divider apart from u_peak_fit. A logic cell with a flat name goes
to the unit of the registers and macros whose data inputs it reaches (through
logic only, scan and reset pins left out), failing that to the unit of the
registers that feed it, or else to unattributed logic. Macros take the unit of
their own name.

Register classes, in order of precedence:
  dco domain                           FIFO storage (dco)
  sclk domain                          SPI (sclk)
  str_launch domain                    stream launch (str_launch)
  tck domain                           test clock only
  core, unit peak_fit, divider, deconv, correlator or accumulator
                                       per-bucket datapath
  core, other unit, with an enable     held with enable
  core, other unit, no enable          free-running control
A register has an enable when synthesis mapped it from an enabled flip-flop
($_DFFE_ in its name) or when it sits behind a leaf gate.

Estimate: switching_w of a register is the power of its output net, so a register
with switching_w of 0 never toggled in the window, and its internal_w is taken
as the clock-pin power of one register in its domain (mean over those registers).
Only core registers can get leaf gates. A per-bucket register saves at most a
quarter of its clock-pin power (one cycle in four carries no bucket), a held
register at most all of it. Each leaf gate serves 8 registers and costs the mean
internal_w of the regional gates in the report.

Measures (two chips only): the registers of one class with the leaf gates and leaf
buffers (leaf_buffer_N) that clock them, so that the cost of a leaf gate is set
against the power it saves.
  Enables on the datapath stages       per-bucket datapath
  Gates on registers that hold         held with enable
  Clock tree above the gates           clock buffers other than leaf buffers, regional gates
  Everything else                      the rest of the chip
A leaf gate goes with the class held by most of the registers behind it (a tie goes
to the class that comes first in the table Registers by class), a leaf buffer with
the class held by most of the registers it drives.
Registers are matched between the chips by name without the suffix of the mapped
flip-flop ($_DFF_P_, $_DFFE_PP_), and a matched register takes its class in the
second chip in both. The estimate of a measure uses the first report alone: the
registers of the class that the second netlist places behind leaf gates, times the
core clock-pin power per register and the saving share above, less the leaf gates
of the class times the mean internal_w of the regional gates. For held registers
it is an upper bound.

A negative internal_w is accepted, because the kit's antenna diode has a negative
rise power in its Liberty view.

The script fails, with a line starting "power_table: FAIL", on an input that is
missing or cannot be parsed, on an instance of the report that the netlist does
not hold (fill, decap and tap cells aside) or the reverse, on a cell that differs
between them, on a negative switching_w or leakage_w, on a report whose sum is more
than 0.1% off sign-off's power_mw in report.json, on any table that does not add up
to the report within 0.1%, on a leaf buffer that drives no register, and on measures
that do not hold every instance once or do not add up to the report exactly.
"""

FIELDS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001

FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$|tap", re.I)
PAD = re.compile(r"^(sg13g2_IOPad|bondpad|sg13g2_Filler|sg13g2_Corner)")
MACRO = re.compile(r"^RM_IHPSG13_")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
REGIONAL_GATE = re.compile(r"^u_core\.u_gate_(\w+)\.u_cell$")
LEAF_BUFFER = re.compile(r"^leaf_buffer_\d+$")
MAPPED_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
CLOCK_MUX = re.compile(r"^u_core\.u_(\w+)_clock_mux\.u_cell$")
MUX_DOMAINS = {"core": "core", "dco": "dco", "sclk": "sclk", "launch": "str_launch"}
PAD_DOMAINS = {"tck": "tck"}

DATAPATH_UNITS = ("u_peak_fit", "u_peak_fit.u_divider", "u_deconv", "u_correlator", "u_accumulator")
SPLIT_UNITS = ("u_peak_fit.u_divider",)
CORE_DOMAINS = ("core", "core/aon", "core/fe", "core/corr", "core/ctl", "core/acc")
DOMAIN_ORDER = CORE_DOMAINS + ("dco", "sclk", "str_launch", "tck")

GROUPS = ("registers", "macros", "pads", "clock buffers", "clock gates, regional", "clock gates, leaf",
          "data buffers", "other logic", "fill and tap")
CLASSES = ("per-bucket datapath", "held with enable", "free-running control", "FIFO storage (dco)",
           "SPI (sclk)", "stream launch (str_launch)", "test clock only")
DOMAIN_CLASSES = {"dco": "FIFO storage (dco)", "sclk": "SPI (sclk)", "str_launch": "stream launch (str_launch)",
                  "tck": "test clock only"}
BUCKET_SHARE = {"per-bucket datapath": 0.25, "held with enable": 1.0}
REGISTERS_PER_GATE = 8
MEASURES = ("Enables on the datapath stages", "Gates on registers that hold", "Clock tree above the gates",
            "Everything else")
MEASURE_CLASSES = {"per-bucket datapath": MEASURES[0], "held with enable": MEASURES[1]}


class Failure(Exception):
    pass


def progress(message):
    print(f"power_table: {message}", flush=True)


def read_text(path, what):
    if not os.path.isfile(path):
        raise Failure(f"no {what} {path}")
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {what} {path}: {error}") from error
    if not text.strip():
        raise Failure(f"{what} {path} is empty")
    return text


# Report by instance

def read_report(path):
    lines = read_text(path, "power report").splitlines()
    if lines[0].split("\t") != FIELDS:
        raise Failure(f"{path}: header is not {' '.join(FIELDS)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        words = line.split("\t")
        if len(words) != len(FIELDS):
            raise Failure(f"{path} line {number}: {len(words)} fields, not {len(FIELDS)}")
        try:
            values = [float(word) for word in words[2:]]
        except ValueError as error:
            raise Failure(f"{path} line {number}: {error}") from error
        internal, switching, leakage, total = values
        if not all(math.isfinite(value) for value in values):
            raise Failure(f"{path} line {number}: power is not a finite number")

        # Allow a negative internal_w, because the kit's antenna diode has a negative rise power
        if switching < 0 or leakage < 0:
            raise Failure(f"{path} line {number}: switching_w or leakage_w is negative")
        if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
            raise Failure(f"{path} line {number}: total_w is not the sum of internal, switching and leakage")
        if words[0] in rows:
            raise Failure(f"{path} line {number}: instance {words[0]} given twice")
        rows[words[0]] = (words[1], internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path} has no instances")
    return rows


def read_figures(path):
    try:
        figures = json.loads(read_text(path, "sign-off report"))["figures"]
        values = {}
        for key in ("power_mw", "clock_power_mw"):
            value = figures[key]
            values[key] = float(value["value"] if isinstance(value, dict) else value)
        return values
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise Failure(f"{path}: no figure {error}") from error


# Liberty views: pin directions, clock pins and cell kinds

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{|(\})|(\w+)\s*:\s*"?([^;"\n]*?)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", read_text(path, "Liberty file"), flags=re.S)
        stack = []
        cell = None
        pins = []
        for match in LIBERTY_TOKEN.finditer(text):
            kind, name, close, key, value = match.groups()
            if kind:
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name.strip('"'), {"pins": {}, "sequential": False, "gate": False})
                elif kind in ("pin", "bus") and len(stack) == 3 and cell is not None:
                    pins = [pin.strip().strip('"') for pin in name.split(",")]
                    for pin in pins:
                        cell["pins"][pin] = {"direction": None, "clock": False}
                elif kind in ("ff", "latch", "ff_bank", "latch_bank") and len(stack) == 3 and cell is not None:
                    cell["sequential"] = True
            elif close:
                if stack:
                    stack.pop()
            elif cell is not None and len(stack) == 3 and stack[-1] in ("pin", "bus"):
                for pin in pins:
                    if key == "direction":
                        cell["pins"][pin]["direction"] = value.strip()
                    elif key == "clock" and value.strip() == "true":
                        cell["pins"][pin]["clock"] = True
            elif cell is not None and len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell["gate"] = True
        if stack:
            raise Failure(f"Liberty file {path} ends inside a group")
    return cells


def default_liberty(netlist_cells):
    root = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    paths = [os.path.join(root, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
             os.path.join(root, "sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib")]
    for cell in sorted(set(netlist_cells)):
        if MACRO.match(cell):
            paths.append(os.path.join(root, "sg13g2_sram", "lib", f"{cell}_typ_1p20V_25C.lib"))
    return paths


# Structural Verilog

VERILOG_TOKEN = re.compile(r"\s*(?:\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|//[^\n]*|/\*.*?\*/|(\S))", re.S)


def tokens(text):
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            break
        position = match.end()
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        elif symbol is not None:
            yield ("symbol", symbol)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.connections = {}
        self.ports = {}
        self.widths = {}
        text = read_text(path, "netlist")
        try:
            self.parse(text)
        except (ValueError, TypeError, IndexError) as error:
            raise Failure(f"{path}: cannot parse ({error})") from error

    def parse(self, text):
        self.stream = list(tokens(text))
        self.index = 0
        if self.take() != ("name", "module"):
            raise Failure(f"{self.path}: no module")
        self.take()
        while self.take() != ("symbol", ";"):
            pass
        while True:
            token = self.take()
            if token == ("name", "endmodule"):
                break
            if token[0] != "name":
                raise Failure(f"{self.path}: unexpected {token[1]!r} near token {self.index}")
            if token[1] in ("input", "output", "inout", "wire"):
                self.declaration(token[1])
            elif token[1] == "assign":
                raise Failure(f"{self.path}: assign statements are not read")
            else:
                self.instance(token[1])
        del self.stream
        if not self.cells:
            raise Failure(f"{self.path}: no instances")

    def take(self):
        if self.index >= len(self.stream):
            raise Failure(f"{self.path}: ends before endmodule")
        token = self.stream[self.index]
        self.index += 1
        return token

    def peek(self):
        return self.stream[self.index] if self.index < len(self.stream) else None

    def expect(self, symbol):
        token = self.take()
        if token != ("symbol", symbol):
            raise Failure(f"{self.path}: expected {symbol!r}, found {token[1]!r} near token {self.index}")

    def declaration(self, kind):
        width = None
        if self.peek() == ("symbol", "["):
            self.take()
            high = int(self.take()[1])
            self.expect(":")
            low = int(self.take()[1])
            self.expect("]")
            width = (high, low)
        while True:
            token = self.take()
            if token[0] != "name":
                raise Failure(f"{self.path}: bad {kind} declaration near token {self.index}")
            if width:
                self.widths[token[1]] = width
            if kind != "wire":
                self.ports[token[1]] = kind
            token = self.take()
            if token == ("symbol", ";"):
                return
            if token != ("symbol", ","):
                raise Failure(f"{self.path}: bad {kind} declaration near token {self.index}")

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        token = self.take()
        if token == ("symbol", "{"):
            nets = []
            while True:
                nets += self.expression()
                token = self.take()
                if token == ("symbol", "}"):
                    return nets
                if token != ("symbol", ","):
                    raise Failure(f"{self.path}: bad concatenation near token {self.index}")
        if token[0] == "constant":
            return [None]
        if token[0] != "name":
            raise Failure(f"{self.path}: bad connection {token[1]!r} near token {self.index}")
        if self.peek() == ("symbol", "["):
            self.take()
            bit = self.take()[1]
            self.expect("]")
            return [f"{token[1]}[{bit}]"]
        return self.bits(token[1])

    def instance(self, cell):
        token = self.take()
        if token[0] != "name":
            raise Failure(f"{self.path}: instance of {cell} without a name near token {self.index}")
        name = token[1]
        if name in self.cells:
            raise Failure(f"{self.path}: instance {name} given twice")
        self.expect("(")
        pins = []
        while self.peek() != ("symbol", ")"):
            self.expect(".")
            pin = self.take()[1]
            self.expect("(")
            nets = [] if self.peek() == ("symbol", ")") else self.expression()
            self.expect(")")
            pins.append((pin, nets))
            if self.peek() == ("symbol", ","):
                self.take()
        self.expect(")")
        self.expect(";")
        self.cells[name] = cell
        self.connections[name] = pins

    def connect(self, liberty):
        """Driver and loads of each net, by the pin directions of the Liberty views."""
        self.liberty = liberty
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for port, kind in self.ports.items():
            for net in self.bits(port):
                if kind == "input":
                    self.driver[net] = ("port", port)
        missing = sorted({cell for cell in self.cells.values()
                          if cell not in liberty and not PAD.match(cell) and not FILL.search(cell)})
        if missing:
            raise Failure(f"no Liberty view of {', '.join(missing)}")
        for name, pins in self.connections.items():
            view = liberty.get(self.cells[name])
            if view is None:
                continue
            for pin, nets in pins:
                entry = view["pins"].get(pin)
                if entry is None:
                    raise Failure(f"{self.path}: {self.cells[name]} {name} has no pin {pin} in its Liberty view")
                for net in nets:
                    if net is None:
                        continue
                    if entry["direction"] == "output":
                        self.driver[net] = (name, pin)
                        self.outputs[name].append(net)
                    elif entry["direction"] == "input":
                        self.loads[net].append((name, pin))
                        self.inputs[name].append((pin, net))

    def pin_net(self, name, pin):
        for each, nets in self.connections[name]:
            if each == pin and nets:
                return nets[0]
        return None

    def clock_pins(self, name):
        view = self.liberty.get(self.cells[name])
        return [pin for pin, net in self.inputs[name] if view["pins"][pin]["clock"]]


# Instance kinds

def kind_of(cell, name, liberty):
    if FILL.search(cell):
        return "fill"
    if PAD.match(cell):
        return "pad"
    if MACRO.match(cell):
        return "macro"
    view = liberty.get(cell, {})
    if view.get("gate"):
        return "gate"
    if view.get("sequential"):
        return "register"
    if BUFFER.match(cell):
        return "buffer"
    if CLOCK_MUX.match(name):
        return "clock mux"
    return "logic"


# Clock nets and domains

def clock_nets(netlist, kinds):
    muxes = [name for name, kind in kinds.items() if kind == "clock mux"]
    if not muxes:
        raise Failure(f"{netlist.path}: no clock mux (u_core.u_*_clock_mux.u_cell)")
    roots = set()
    for mux in muxes:
        for pin, net in netlist.inputs[mux]:
            if pin == "S":
                continue
            while net in netlist.driver:
                name, pin = netlist.driver[net]
                if name == "port" or kinds.get(name) != "buffer":
                    break
                net = netlist.inputs[name][0][1]
            source = netlist.driver.get(net, ("", ""))[0]
            if kinds.get(source) == "pad":
                roots.add(net)
        roots.update(netlist.outputs[mux])
    nets = set()
    pending = list(roots)
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for name, pin in netlist.loads.get(net, ()):
            kind = kinds[name]
            if kind == "buffer" or (kind == "gate" and pin == "CLK") or (kind == "clock mux" and pin != "S"):
                pending.extend(netlist.outputs[name])
    return nets


def tracer(netlist, kinds):
    """Domain and nearest leaf gate of a clock net, traced back to its gate, mux or pad."""
    known = {}

    def trace(net):
        path = []
        result = None
        while result is None:
            if net in known:
                result = known[net]
                break
            path.append(net)
            name, pin = netlist.driver.get(net, (None, None))
            if name is None:
                result = ("undriven", None)
            elif name == "port":
                result = (PAD_DOMAINS.get(pin, pin), None)
            elif kinds[name] in ("buffer", "clock buffer", "data buffer"):
                net = netlist.inputs[name][0][1]
            elif kinds[name] == "gate":
                region = REGIONAL_GATE.match(name)
                if region:
                    result = ("core/" + region.group(1), None)
                else:
                    domain, leaf = trace(netlist.pin_net(name, "CLK"))
                    result = (domain, leaf or name)
            elif kinds[name] == "clock mux":
                result = (MUX_DOMAINS.get(CLOCK_MUX.match(name).group(1), name), None)
            elif kinds[name] == "pad":
                port = next((nets[0] for pin, nets in netlist.connections[name] if pin == "pad" and nets), name)
                result = (PAD_DOMAINS.get(port, port), None)
            else:
                result = (f"from {netlist.cells[name]}", None)
        for each in path:
            known[each] = result
        return result

    return trace


# Units

def unit_of(name):
    if not name.startswith("u_core."):
        return "scan lockup" if name.startswith("scan_lockup") else None
    parts = re.split(r"[.$]", name)
    if len(parts) < 3:
        return None
    unit = parts[1]
    for split in SPLIT_UNITS:
        if name.startswith("u_core." + split + "."):
            return split
    return unit


def attribute_logic(netlist, kinds, sequential_units):
    """Unit of each logic cell by the registers and macros it feeds, else by those that feed it."""
    logic = {name for name, kind in kinds.items() if kind in ("logic", "data buffer")}
    fanout = defaultdict(set)
    fanin = defaultdict(set)
    for name, unit in sequential_units.items():
        view = netlist.liberty[netlist.cells[name]]
        if kinds[name] == "register":
            starts = [net for pin, net in netlist.inputs[name] if pin == "D"]
        else:
            starts = [net for pin, net in netlist.inputs[name] if not view["pins"][pin]["clock"]]
        pending = list(starts)
        while pending:
            driver = netlist.driver.get(pending.pop(), ("port", ""))[0]
            if driver in logic and unit not in fanout[driver]:
                fanout[driver].add(unit)
                pending.extend(net for pin, net in netlist.inputs[driver])
        pending = list(netlist.outputs[name])
        while pending:
            for load, pin in netlist.loads.get(pending.pop(), ()):
                if load in logic and unit not in fanin[load]:
                    fanin[load].add(unit)
                    pending.extend(netlist.outputs[load])
    known = set(sequential_units.values())
    units = {}
    for name in logic:
        named = unit_of(name)
        if named in known:
            units[name] = named
        elif len(fanout[name]) == 1:
            units[name] = next(iter(fanout[name]))
        elif len(fanin[name]) == 1:
            units[name] = next(iter(fanin[name]))
    return units


# Tables of one chip

def classify(name, unit, domain, enabled):
    if domain in DOMAIN_CLASSES:
        return DOMAIN_CLASSES[domain]
    if domain not in CORE_DOMAINS:
        raise Failure(f"register {name} is clocked from {domain}, which has no class")
    if unit in DATAPATH_UNITS:
        return "per-bucket datapath"
    return "held with enable" if enabled else "free-running control"


def mw(value):
    return value * 1e3


def analyse(report_path, netlist_path, figures_path, liberty_paths):
    progress(f"reading {report_path}")
    report = read_report(report_path)
    figures = read_figures(figures_path)
    figure = figures["power_mw"]
    progress(f"reading {netlist_path}")
    netlist = Netlist(netlist_path)
    liberty = read_liberty(liberty_paths or default_liberty(netlist.cells.values()))
    netlist.connect(liberty)

    # Match the report to the netlist
    missing = sorted(name for name in netlist.cells if name not in report)
    if missing:
        raise Failure(f"{len(missing)} instances of the netlist are not in the report, first {missing[0]}")
    extra = sorted(name for name, row in report.items() if name not in netlist.cells and not FILL.search(row[0]))
    if extra:
        raise Failure(f"{len(extra)} instances of the report are not in the netlist, first {extra[0]}")
    for name, cell in netlist.cells.items():
        if report[name][0] != cell:
            raise Failure(f"instance {name} is {report[name][0]} in the report and {cell} in the netlist")
    report_mw = mw(sum(row[4] for row in report.values()))
    if abs(report_mw - figure) > TOLERANCE * figure:
        raise Failure(f"the report sums to {report_mw:.3f} mW, sign-off gives power_mw {figure:.3f}")
    progress(f"{len(netlist.cells)} instances in the netlist, {len(report)} in the report, {report_mw:.3f} mW")

    # Sort instances into kinds and find the clock nets
    kinds = {name: kind_of(row[0], name, liberty) for name, row in report.items()}
    clocks = clock_nets(netlist, kinds)
    for name, kind in kinds.items():
        if kind == "buffer":
            kinds[name] = "clock buffer" if netlist.inputs[name][0][1] in clocks else "data buffer"
    trace = tracer(netlist, kinds)
    clock_mw = mw(sum(report[name][4] for name, kind in kinds.items() if kind in ("clock buffer", "gate", "clock mux")))
    progress(f"clock buffers, gates and muxes take {clock_mw:.3f} mW, sign-off's clock_power_mw is "
             f"{figures['clock_power_mw']:.3f}")

    # Groups
    group_of = {"register": "registers", "macro": "macros", "pad": "pads", "clock buffer": "clock buffers",
                "data buffer": "data buffers", "logic": "other logic", "clock mux": "other logic", "fill": "fill and tap"}
    groups = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    for name, kind in kinds.items():
        if kind == "gate":
            group = "clock gates, regional" if REGIONAL_GATE.match(name) else "clock gates, leaf"
        else:
            group = group_of[kind]
        row = groups[group]
        row[0] += 1
        for column in range(1, 5):
            row[column] += mw(report[name][column])

    # Registers: unit, domain, leaf gate, enable and class
    registers = {}
    for name, kind in kinds.items():
        if kind not in ("register", "macro"):
            continue
        pins = netlist.clock_pins(name)
        if not pins:
            raise Failure(f"{kind} {name} has no clock pin")
        domain, leaf = trace(netlist.pin_net(name, pins[0]))
        if kind == "macro":
            registers[name] = {"kind": kind, "unit": unit_of(name), "domain": domain}
            continue
        if domain not in DOMAIN_ORDER:
            raise Failure(f"register {name} is clocked from {domain}")
        unit = unit_of(name) or "top"
        enabled = "$_DFFE_" in name or "$_SDFFE_" in name or leaf is not None
        registers[name] = {"kind": kind, "unit": unit, "domain": domain, "leaf": leaf, "enabled": enabled,
                           "class": classify(name, unit, domain, enabled)}
    flops = {name: entry for name, entry in registers.items() if entry["kind"] == "register"}
    progress(f"{len(flops)} registers, {sum(1 for entry in flops.values() if entry['leaf'])} behind leaf gates, "
             f"{sum(1 for entry in flops.values() if entry['enabled'])} with an enable")

    # Units, with logic attributed where it is cheap
    sequential_units = {name: entry["unit"] for name, entry in registers.items() if entry["unit"]}
    logic_units = attribute_logic(netlist, kinds, sequential_units)
    units = defaultdict(lambda: {"registers": 0, "register_mw": 0.0, "logic_cells": 0, "logic_mw": 0.0,
                                 "macro_mw": 0.0, "total_mw": 0.0})
    for name, kind in kinds.items():
        power = mw(report[name][4])
        if kind == "register":
            row = units[flops[name]["unit"]]
            row["registers"] += 1
            row["register_mw"] += power
        elif kind == "macro":
            row = units[registers[name]["unit"] or "unattributed logic"]
            row["macro_mw"] += power
        elif kind in ("logic", "data buffer", "clock mux"):
            row = units[logic_units.get(name, "unattributed logic")]
            row["logic_cells"] += 1
            row["logic_mw"] += power
        else:
            row = units[{"pad": "pads", "fill": "fill and tap"}.get(kind, "clock buffers and gates")]
            row["logic_cells"] += 1
            row["logic_mw"] += power
        row["total_mw"] += power
    order = [unit for unit in DATAPATH_UNITS if unit in units]
    order += sorted(unit for unit in units if unit not in order and unit not in
                    ("unattributed logic", "clock buffers and gates", "pads", "fill and tap"))
    order += [unit for unit in ("unattributed logic", "clock buffers and gates", "pads", "fill and tap") if unit in units]
    unit_rows = [dict(unit=unit, **units[unit]) for unit in order]

    # Domains, with the clock tree that feeds each
    domains = defaultdict(lambda: {"registers": 0, "register_mw": 0.0, "macros": 0, "clock_cells": 0,
                                   "clock_mw": 0.0, "leaf_gates": 0})
    for name, entry in registers.items():
        row = domains[entry["domain"]]
        if entry["kind"] == "macro":
            row["macros"] += 1
        else:
            row["registers"] += 1
            row["register_mw"] += mw(report[name][4])
    for name, kind in kinds.items():
        if kind in ("clock buffer", "gate", "clock mux"):
            domain, leaf = trace(netlist.outputs[name][0]) if netlist.outputs[name] else ("undriven", None)
            row = domains[domain]
            row["clock_cells"] += 1
            row["clock_mw"] += mw(report[name][4])
            if kind == "gate" and not REGIONAL_GATE.match(name):
                row["leaf_gates"] += 1
    order = [domain for domain in DOMAIN_ORDER if domain in domains]
    order += sorted(domain for domain in domains if domain not in order)
    domain_rows = [dict(domain=domain, **domains[domain]) for domain in order]

    # Clock-pin power per register from the registers that never toggled
    idle = defaultdict(list)
    for name, entry in flops.items():
        internal, switching = report[name][1], report[name][2]
        if switching == 0 and internal > 0:
            idle[entry["domain"]].append(internal)
    core_idle = [value for domain in CORE_DOMAINS for value in idle.get(domain, ())]
    if not core_idle:
        raise Failure("no core register with a quiet output to measure the clock-pin power")
    clock_pin = {domain: sum(idle[domain]) / len(idle[domain]) for domain in DOMAIN_ORDER if idle.get(domain)}
    core_pin = sum(core_idle) / len(core_idle)
    regfile = [report[name][1] for name, entry in flops.items() if entry["unit"] == "u_regfile"]
    gates = [report[name][1] for name in kinds if REGIONAL_GATE.match(name)]
    if not gates:
        raise Failure("no regional gate in the report to measure a gate's own power")
    gate_w = sum(gates) / len(gates)

    # Classes, with the estimated gain of leaf gates
    classes = {name: {"registers": 0, "enabled": 0, "leaf_gated": 0, "internal_mw": 0.0, "total_mw": 0.0,
                      "clock_pin_mw": 0.0, "ungated": 0, "ungated_clock_pin_mw": 0.0} for name in CLASSES}
    for name, entry in flops.items():
        row = classes[entry["class"]]
        pin = clock_pin.get(entry["domain"], core_pin if entry["domain"] in CORE_DOMAINS else 0.0)
        row["registers"] += 1
        row["enabled"] += entry["enabled"]
        row["internal_mw"] += mw(report[name][1])
        row["total_mw"] += mw(report[name][4])
        row["clock_pin_mw"] += mw(pin)
        if entry["leaf"]:
            row["leaf_gated"] += 1
        else:
            row["ungated"] += 1
            row["ungated_clock_pin_mw"] += mw(pin)
    class_rows = []
    for name in CLASSES:
        row = classes[name]
        share = BUCKET_SHARE.get(name, 0.0)
        leaf_gates = math.ceil(row["ungated"] / REGISTERS_PER_GATE) if share else 0
        row["uw_per_register"] = 1e3 * row["total_mw"] / row["registers"] if row["registers"] else 0.0
        row["clock_pin_uw"] = 1e3 * row["clock_pin_mw"] / row["registers"] if row["registers"] else 0.0
        row["saving_share"] = share
        row["new_leaf_gates"] = leaf_gates
        row["gate_cost_mw"] = mw(leaf_gates * gate_w)
        row["net_gain_mw"] = share * row["ungated_clock_pin_mw"] - row["gate_cost_mw"]
        class_rows.append(dict(class_=name, **row))

    # Totals must close on the report
    total = sum(row[4] for row in groups.values())
    checks = {"groups": total, "units": sum(row["total_mw"] for row in unit_rows)}
    register_mw = groups["registers"][4]
    checks_registers = {"classes": sum(row["total_mw"] for row in class_rows),
                        "domains": sum(row["register_mw"] for row in domain_rows)}
    for table, value in checks.items():
        if abs(value - report_mw) > TOLERANCE * report_mw:
            raise Failure(f"table by {table} sums to {value:.3f} mW, the report to {report_mw:.3f} mW")
    for table, value in checks_registers.items():
        if abs(value - register_mw) > TOLERANCE * register_mw:
            raise Failure(f"table by {table} sums to {value:.3f} mW of registers, the groups give {register_mw:.3f} mW")

    # Registers behind each leaf gate and leaf buffer
    def clocked_registers(name):
        found = []
        pending = list(netlist.outputs[name])
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in netlist.loads.get(net, ()):
                if kinds[load] == "register" and liberty[netlist.cells[load]]["pins"][pin]["clock"]:
                    found.append(load)
                elif kinds[load] in ("clock buffer", "data buffer"):
                    pending.extend(netlist.outputs[load])
        return found

    leaf_gates = {name: clocked_registers(name) for name, kind in kinds.items()
                  if kind == "gate" and not REGIONAL_GATE.match(name)}
    leaf_buffers = {name: clocked_registers(name) for name, kind in kinds.items()
                    if LEAF_BUFFER.match(name) and kind in ("clock buffer", "data buffer")}
    detail = {"report": report, "kinds": kinds, "classes": {name: entry["class"] for name, entry in flops.items()},
              "leaf": {name: entry["leaf"] for name, entry in flops.items()}, "leaf_gates": leaf_gates,
              "leaf_buffers": leaf_buffers}

    return detail, {
        "report": report_path,
        "netlist": netlist_path,
        "power_mw": figure,
        "clock_power_mw": figures["clock_power_mw"],
        "clock_cells_mw": clock_mw,
        "report_mw": report_mw,
        "groups": [dict(group=group, instances=row[0], internal_mw=row[1], switching_mw=row[2], leakage_mw=row[3],
                        total_mw=row[4], share_pct=100 * row[4] / report_mw) for group, row in groups.items()],
        "units": unit_rows,
        "classes": class_rows,
        "domains": domain_rows,
        "estimate": {
            "clock_pin_uw": {domain: 1e6 * value for domain, value in clock_pin.items()},
            "clock_pin_registers": {domain: len(idle[domain]) for domain in clock_pin},
            "core_clock_pin_uw": 1e6 * core_pin,
            "regfile_internal_uw": 1e6 * sum(regfile) / len(regfile) if regfile else None,
            "regional_gate_internal_uw": 1e6 * gate_w,
            "registers_per_leaf_gate": REGISTERS_PER_GATE,
            "net_gain_mw": sum(row["net_gain_mw"] for row in class_rows),
        },
    }


# Text and reStructuredText

def text_table(title, headers, rows, notes=()):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    lines = [title, ""]
    for number, row in enumerate(cells):
        words = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(words).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    for note in notes:
        lines += ["", note]
    return "\n".join(lines) + "\n"


def rst_table(title, headers, rows, notes=()):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    for note in notes:
        lines += ["", note]
    return "\n".join(lines) + "\n"


def layouts(result):
    """Title, headers and rows of each table of one chip."""
    tables = []
    rows = [[row["group"], row["instances"], f"{row['internal_mw']:.3f}", f"{row['switching_mw']:.3f}",
             f"{row['leakage_mw']:.3f}", f"{row['total_mw']:.3f}", f"{row['share_pct']:.1f}"] for row in result["groups"]]
    rows.append(["total", sum(row["instances"] for row in result["groups"]), "", "", "",
                 f"{result['report_mw']:.3f}", "100.0"])
    tables.append(("Power by group", ["group", "instances", "internal mW", "switching mW", "leakage mW", "total mW", "%"], rows))

    rows = [[row["unit"], row["registers"], f"{row['register_mw']:.3f}", row["logic_cells"], f"{row['logic_mw']:.3f}",
             f"{row['macro_mw']:.3f}", f"{row['total_mw']:.3f}"] for row in result["units"]]
    tables.append(("Power by unit", ["unit", "registers", "register mW", "other cells", "other mW", "macro mW", "total mW"], rows))

    rows = [[row["class_"], row["registers"], row["enabled"], row["leaf_gated"], f"{row['total_mw']:.3f}",
             f"{row['uw_per_register']:.2f}", f"{row['clock_pin_uw']:.2f}", f"{row['clock_pin_mw']:.3f}"]
            for row in result["classes"]]
    tables.append(("Registers by class", ["class", "registers", "enabled", "leaf-gated", "total mW", "uW each",
                                          "clock pin uW", "clock pin mW"], rows))

    rows = [[row["domain"], row["registers"], f"{row['register_mw']:.3f}", row["macros"], row["clock_cells"],
             f"{row['clock_mw']:.3f}", row["leaf_gates"]] for row in result["domains"]]
    tables.append(("Registers and clock tree by domain", ["domain", "registers", "register mW", "macros",
                                                          "clock cells", "clock mW", "leaf gates"], rows))

    rows = [[row["class_"], row["ungated"], f"{row['ungated_clock_pin_mw']:.3f}", f"{row['saving_share']:.2f}",
             row["new_leaf_gates"], f"{row['gate_cost_mw']:.3f}", f"{row['net_gain_mw']:.3f}"]
            for row in result["classes"] if row["saving_share"]]
    estimate = result["estimate"]
    rows.append(["total", "", "", "", "", "", f"{estimate['net_gain_mw']:.3f}"])
    tables.append(("Estimated gain of leaf gates", ["class", "ungated", "clock pin mW", "saving at most",
                                                    "leaf gates", "gate cost mW", "net gain mW"], rows))

    rows = [[domain, estimate["clock_pin_registers"][domain], f"{value:.3f}"]
            for domain, value in estimate["clock_pin_uw"].items()]
    rows.append(["core, all regions", sum(estimate["clock_pin_registers"].get(domain, 0) for domain in CORE_DOMAINS),
                 f"{estimate['core_clock_pin_uw']:.3f}"])
    if estimate["regfile_internal_uw"] is not None:
        rows.append(["u_regfile, internal", "", f"{estimate['regfile_internal_uw']:.3f}"])
    rows.append(["regional gate, internal", "", f"{estimate['regional_gate_internal_uw']:.3f}"])
    tables.append(("Clock-pin power per register (registers with a quiet output)", ["domain", "registers", "uW"], rows))
    return tables


def compare_layouts(before, after):
    """Each table of two chips side by side, matched by row name."""
    tables = []
    specs = (("Power by group", "groups", "group", "instances", "total_mw"),
             ("Power by unit", "units", "unit", "registers", "total_mw"),
             ("Registers by class", "classes", "class_", "registers", "total_mw"),
             ("Registers by domain", "domains", "domain", "registers", "register_mw"))
    for title, key, label, count, power in specs:
        old = {row[label]: row for row in before[key]}
        new = {row[label]: row for row in after[key]}
        names = list(old) + [name for name in new if name not in old]
        rows = []
        for name in names:
            first = old.get(name, {count: 0, power: 0.0})
            second = new.get(name, {count: 0, power: 0.0})
            rows.append([name, first[count], second[count], f"{first[power]:.3f}", f"{second[power]:.3f}",
                         f"{second[power] - first[power]:+.3f}"])
        if key == "groups":
            rows.append(["total", "", "", f"{before['report_mw']:.3f}", f"{after['report_mw']:.3f}",
                         f"{after['report_mw'] - before['report_mw']:+.3f}"])
        tables.append((title, [label.rstrip("_"), f"{count} before", f"{count} after", "mW before", "mW after",
                               "difference mW"], rows))
    return tables


def difference(before, after):
    result = {}
    for key, label, power in (("groups", "group", "total_mw"), ("units", "unit", "total_mw"),
                              ("classes", "class_", "total_mw"), ("domains", "domain", "register_mw")):
        old = {row[label]: row[power] for row in before[key]}
        new = {row[label]: row[power] for row in after[key]}
        result[key] = {name: new.get(name, 0.0) - old.get(name, 0.0) for name in list(old) + [n for n in new if n not in old]}
    result["total_mw"] = after["report_mw"] - before["report_mw"]
    return result


# Measures: each register class with the leaf gates and buffers that serve it

MEASURE_NOTES = (
    "A leaf gate is counted with the class of the majority of the registers behind it (ties go to the "
    "class that comes first in Registers by class), a leaf buffer with that of most of the registers it drives. "
    "Registers are matched by name without the suffix of the mapped flip-flop, and a matched register "
    "takes its class in the after chip in both columns, so that a register that gains a leaf gate is "
    "compared with itself.",
    "Clock tree above the gates holds the clock buffers other than leaf buffers and the regional gates. "
    "Everything else holds macros, pads, data buffers, clock muxes, other logic, the other register "
    "classes with their leaf gates and buffers, and leaf gates with no register behind them.",
)


def split_measures(detail, register_class, netlist):
    """Power and counts of each measure in one chip."""
    orphans = sorted(name for name, registers in detail["leaf_buffers"].items() if not registers)
    if orphans:
        raise Failure(f"{len(orphans)} leaf buffers in {netlist} drive no register, first {orphans[0]}")

    def majority(registers):
        counts = defaultdict(int)
        for name in registers:
            counts[register_class[name]] += 1
        return max(CLASSES, key=lambda name: counts[name]) if counts else None

    gate_class = {name: majority(registers) for name, registers in detail["leaf_gates"].items()}
    buffer_class = {name: majority(registers) for name, registers in detail["leaf_buffers"].items()}
    rows = {measure: {"instances": 0, "mw": 0.0, "registers": 0, "leaf_gates": 0, "leaf_buffers": 0,
                      "register_mw": 0.0, "leaf_gate_mw": 0.0, "leaf_buffer_mw": 0.0} for measure in MEASURES}
    for name, row in detail["report"].items():
        kind = detail["kinds"][name]
        part = None
        if kind == "register":
            measure = MEASURE_CLASSES.get(register_class[name], MEASURES[3])
            part = "register"
        elif name in gate_class:
            measure = MEASURE_CLASSES.get(gate_class[name], MEASURES[3])
            part = "leaf_gate"
        elif name in buffer_class:
            measure = MEASURE_CLASSES.get(buffer_class[name], MEASURES[3])
            part = "leaf_buffer"
        elif kind == "clock buffer" or (kind == "gate" and REGIONAL_GATE.match(name)):
            measure = MEASURES[2]
        else:
            measure = MEASURES[3]
        rows[measure]["instances"] += 1
        rows[measure]["mw"] += mw(row[4])
        if part:
            rows[measure][part + "s"] += 1
            rows[measure][part + "_mw"] += mw(row[4])

    # Check that the measures close on the report
    instances = sum(row["instances"] for row in rows.values())
    total = sum(row["mw"] for row in rows.values())
    report_mw = mw(sum(row[4] for row in detail["report"].values()))
    if instances != len(detail["report"]) or not math.isclose(total, report_mw, rel_tol=1e-9, abs_tol=1e-9):
        raise Failure(f"measures of {netlist} hold {instances} instances and {total:.6f} mW, "
                      f"the report {len(detail['report'])} and {report_mw:.6f} mW")
    return rows, gate_class


def register_keys(names):
    """Register names without the suffix of the mapped flip-flop, where that leaves them unique."""
    keys = defaultdict(list)
    for name in names:
        keys[MAPPED_SUFFIX.sub("", name)].append(name)
    return {key: names[0] for key, names in keys.items() if len(names) == 1}


def measures(before, after, before_detail, after_detail):
    """Measures of both chips, with the gain of each estimated from the first report alone."""

    # Match registers by name without the mapped cell suffix, because an added enable renames them
    after_classes = after_detail["classes"]
    after_keys = register_keys(after_classes)
    match = {name: after_keys[key] for key, name in register_keys(before_detail["classes"]).items()
             if key in after_keys}
    before_classes = {name: after_classes[match[name]] if name in match else class_
                      for name, class_ in before_detail["classes"].items()}
    moved = [name for name, class_ in before_detail["classes"].items() if before_classes[name] != class_]

    old, _ = split_measures(before_detail, before_classes, before["netlist"])
    new, gate_class = split_measures(after_detail, after_classes, after["netlist"])
    progress(f"measures: {len(match)} registers matched by name, {len(moved)} of them change class, "
             f"{sum(row['leaf_gates'] for row in new.values())} leaf gates and "
             f"{sum(row['leaf_buffers'] for row in new.values())} leaf buffers placed by the registers they clock")

    # Estimate the saving of leaf gates from the first report
    pin_mw = before["estimate"]["core_clock_pin_uw"] * 1e-3
    gate_mw = before["estimate"]["regional_gate_internal_uw"] * 1e-3
    parts = ("register", "leaf_gate", "leaf_buffer")
    rows = []
    for measure in MEASURES:
        first, second = old[measure], new[measure]
        classes = [class_ for class_, each in MEASURE_CLASSES.items() if each == measure]
        row = {"measure": measure, "classes": classes, "before_mw": first["mw"], "after_mw": second["mw"],
               "difference_mw": second["mw"] - first["mw"], "before_instances": first["instances"],
               "after_instances": second["instances"], "registers": second["registers"],
               "leaf_gates": second["leaf_gates"], "leaf_buffers": second["leaf_buffers"],
               "parts_mw": {"before": {part: first[part + "_mw"] for part in parts},
                            "after": {part: second[part + "_mw"] for part in parts}},
               "estimate": None}
        if classes:
            share = BUCKET_SHARE[classes[0]]
            gated = sum(1 for name, each in before_detail["classes"].items()
                        if each == classes[0] and name in match and after_detail["leaf"][match[name]])
            gates = sum(1 for each in gate_class.values() if each == classes[0])
            bound = "expected"
            if share == 1:
                bound = "upper bound, as every held register is taken to save all of its clock-pin power"
            row["estimate"] = {"registers_gated": gated, "clock_pin_uw": 1e3 * pin_mw, "saving_share": share,
                               "leaf_gates": gates, "gate_internal_uw": 1e3 * gate_mw,
                               "saving_mw": gated * pin_mw * share - gates * gate_mw,
                               "measured_saving_mw": -row["difference_mw"], "bound": bound}
        rows.append(row)
    return {"rows": rows, "before_mw": before["report_mw"], "after_mw": after["report_mw"],
            "registers_matched": len(match), "registers_changing_class": len(moved), "notes": list(MEASURE_NOTES)}


def measure_layout(result):
    rows = [[row["measure"], f"{row['before_mw']:.3f}", f"{row['after_mw']:.3f}", f"{row['difference_mw']:+.3f}",
             row["registers"], row["leaf_gates"], row["leaf_buffers"]] for row in result["rows"]]
    rows.append(["total", f"{result['before_mw']:.3f}", f"{result['after_mw']:.3f}",
                 f"{result['after_mw'] - result['before_mw']:+.3f}", sum(row["registers"] for row in result["rows"]),
                 sum(row["leaf_gates"] for row in result["rows"]), sum(row["leaf_buffers"] for row in result["rows"])])
    return ("Measures", ["measure", "mW before", "mW after", "difference mW", "registers after", "leaf gates after",
                         "leaf buffers after"], rows, result["notes"])


def figures_beside(report_path):
    return os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(report_path))), "report.json")


def main():
    parser = argparse.ArgumentParser(
        description="Power of a chip by group, unit, register class and clock domain, from sign-off's "
                    "power report by instance and the final netlist.",
        epilog=RULES, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report", help="power/instances.tsv of a sign-off run")
    parser.add_argument("netlist", help="final netlist of the same chip")
    parser.add_argument("--after", nargs=2, metavar=("REPORT", "NETLIST"),
                        help="second chip: the tables then give both and the difference per row")
    parser.add_argument("--figures", help="sign-off report.json of the first chip (default: beside its power folder)")
    parser.add_argument("--after-figures", help="sign-off report.json of the second chip")
    parser.add_argument("--liberty", action="append", help="Liberty file for pin directions (default: the kit's typical views)")
    parser.add_argument("--out", help="folder for power_table.txt, power_table.rst and power_table.json")
    args = parser.parse_args()

    try:
        before_detail, before = analyse(args.report, args.netlist, args.figures or figures_beside(args.report),
                                        args.liberty)
        if args.after:
            after_detail, after = analyse(args.after[0], args.after[1],
                                          args.after_figures or figures_beside(args.after[0]), args.liberty)
            tables = compare_layouts(before, after)
            result = {"before": before, "after": after, "difference": difference(before, after)}
            result["measures"] = measures(before, after, before_detail, after_detail)
            tables.append(measure_layout(result["measures"]))
        else:
            tables = layouts(before)
            result = before
        text = "\n".join(text_table(*table) for table in tables)
        rst = "\n".join(rst_table(*table) for table in tables)
        if args.out:
            os.makedirs(args.out, exist_ok=True)
            for suffix, content in (("txt", text), ("rst", rst), ("json", json.dumps(result, indent=1) + "\n")):
                with open(os.path.join(args.out, f"power_table.{suffix}"), "w", encoding="utf-8") as handle:
                    handle.write(content)
    except Failure as error:
        print(f"power_table: FAIL {error}", flush=True)
        return 1
    except OSError as error:
        print(f"power_table: FAIL cannot write the tables: {error}", flush=True)
        return 1
    print()
    print(text)
    if args.out:
        progress(f"wrote power_table.txt, .rst and .json in {args.out}")
    progress("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
