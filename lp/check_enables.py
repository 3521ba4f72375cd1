#!/usr/bin/env python3
"""Clock enables of the leaf gates against the buckets of the workload window."""

import argparse
import hashlib
import json
import os
import re
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, ".."))
sys.path.insert(0, os.path.join(ROOT, "tests", "netlist"))

from netlist import Netlist, NetlistError  # noqa: E402

CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
REGIONAL_GATE = re.compile(r"^u_core\.u_gate_\w+\.u_cell$")
CLOCK_BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
CORE_CLOCK = "core_clk"
IDLE_READ = "u_core.u_accumulator.idle1_valid"
BUCKET_READ = "u_core.u_accumulator.read_valid"

# Datapath units, in pipeline order
STAGES = [
    ("divider and fit", "u_core.u_peak_fit."),
    ("deconvolution", "u_core.u_deconv."),
    ("correlation", "u_core.u_correlator."),
    ("accumulators", "u_core.u_accumulator."),
]
CONTROL = "control and interfaces"

# Flows of datapath registers that are not one load a bucket, first match wins
FLOWS = [
    ("host", re.compile(r"\.host_")),
    ("drain", re.compile(r"^u_core\.u_accumulator\.(idle[12]_|stream_|ph_bank_select|ch_bank_select)")),
    ("bucket+idle", re.compile(r"^u_core\.u_accumulator\.(ph_read|ch_read)\[")),
]
VALID_TAG = re.compile(r"\.(\w+_)?valid(\[\d+\])?(\$|$)")


class CheckError(Exception):
    pass


def progress(message):
    print(f"check_enables: {message}", flush=True)


def classify(register):
    for stage, prefix in STAGES:
        if register.startswith(prefix):
            for flow, pattern in FLOWS:
                if pattern.search(register):
                    return stage, flow
            return stage, "bucket"
    return CONTROL, "other"


class Gate:
    def __init__(self, inst):
        self.name = inst.name
        self.clock_out = inst.pins.get("GCLK")
        self.registers = []
        self.clock_pins = []
        self.strays = []
        self.stage = None
        self.flow = None
        self.edges = None
        self.bound = None
        self.verdict = None
        self.code = None
        self.pin_codes = set()


# Registers below a gate, through clock buffers and inverters
def walk(netlist, gate):
    seen = set()
    nets = [gate.clock_out] if gate.clock_out else []
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads_of(net):
            inst = netlist.instances[name]
            if CLOCK_BUFFER.match(inst.master) and pin == "A":
                nets += [inst.pins[out] for out in ("X", "Y") if inst.pins.get(out)]
            elif pin == "CLK" and not CLOCK_GATE.match(inst.master):
                gate.registers.append(name)
                gate.clock_pins.append((name, "CLK"))
            else:
                gate.strays.append(f"{name}.{pin}")


def read_netlist(path):
    netlist = Netlist(path)
    regional = []
    leaves = []
    for inst in netlist.instances.values():
        if not CLOCK_GATE.match(inst.master):
            continue
        gate = Gate(inst)
        walk(netlist, gate)
        (regional if REGIONAL_GATE.match(inst.name) else leaves).append(gate)

    # Sort each leaf gate by the units and flows of its registers
    for gate in leaves:
        kinds = {classify(register) for register in gate.registers}
        stages = {stage for stage, _ in kinds}
        flows = {flow for _, flow in kinds}
        gate.stage = stages.pop() if len(stages) == 1 else "mixed"
        if flows == {"bucket"}:
            gate.flow = "bucket"
        elif flows in ({"bucket", "bucket+idle"}, {"bucket+idle"}):
            gate.flow = "bucket+idle"
        else:
            gate.flow = "other"

    # Count the datapath's valid tags, one a pipeline stage
    stages = 0
    for inst in netlist.instances.values():
        if "CLK" in inst.pins and not CLOCK_GATE.match(inst.master) and VALID_TAG.search(inst.name):
            if classify(inst.name)[1] == "bucket":
                stages += 1
    return netlist, regional, leaves, stages


def read_figures(path):
    figures = {}
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            found = re.match(r"FIGURE (\w+) (\S+)", line)
            if found:
                figures[found.group(1)] = float(found.group(2))
    return figures


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


# Window, dump and bench figures of an activity folder, checked against the netlist
def read_activity(folder, netlist_path):
    windows = os.path.join(folder, "windows.txt")
    source = os.path.join(folder, "source.json")
    log = os.path.join(folder, "workload.dump.log")
    for path in (windows, source, log):
        if not os.path.isfile(path):
            raise CheckError(f"no {path}")
    with open(source, encoding="utf-8") as handle:
        record = json.load(handle)
    if record.get("netlist_sha256") != digest(netlist_path):
        raise CheckError(f"the activity in {folder} is of {record.get('netlist')}, not of {netlist_path}")
    window = None
    with open(windows, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[0] == "workload":
                window = (float(words[1]), float(words[2]), words[3])
    if window is None:
        raise CheckError(f"{windows} has no workload window")
    if not os.path.isfile(window[2]):
        raise CheckError(f"no dump {window[2]}")
    figures = read_figures(log)
    for name in ("bucket_rate_mhz", "power_from_ns", "power_to_ns"):
        if name not in figures:
            raise CheckError(f"{log} prints no FIGURE {name}")
    if (figures["power_from_ns"], figures["power_to_ns"]) != window[:2]:
        raise CheckError(f"the window of {windows} is not the one printed in {log}")
    return window, figures["bucket_rate_mhz"]


class Dump:
    def __init__(self, path):
        self.path = path
        self.scopes = {}
        self.unit_ps = None
        self.end = None


# Scopes and the codes of their scalar signals, up to the end of the definitions
def read_header(handle, dump):
    path = []
    pending = ""
    for raw in handle:
        line = raw.decode("utf-8", errors="replace")
        if pending:
            pending += " " + line.strip()
            if "$end" not in line:
                continue
            line, pending = pending, ""
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            if "$end" not in words:
                pending = line.strip()
                continue
            found = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)$", " ".join(words[1:words.index("$end")]))
            if not found:
                raise CheckError(f"{dump.path}: cannot read the timescale")
            scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[found.group(2)]
            dump.unit_ps = int(found.group(1)) * scale
        elif words[0] == "$scope":
            path.append(words[2])
            dump.scopes.setdefault(tuple(path), {})
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and len(words) >= 5 and words[2] == "1":
            dump.scopes.setdefault(tuple(path), {})[words[4]] = words[3].encode()
        elif words[0] == "$enddefinitions":
            if dump.unit_ps is None:
                raise CheckError(f"{dump.path}: no timescale")
            return
    raise CheckError(f"{dump.path}: no end of the definitions")


# Scope of each instance, all under one chip scope
def instance_scopes(dump, names):
    chips = {}
    for scope in dump.scopes:
        if scope and scope[-1] in names:
            chips.setdefault(scope[:-1], set()).add(scope[-1])
    if not chips:
        raise CheckError(f"{dump.path}: none of the gates is in the dump")
    chip, found = max(chips.items(), key=lambda item: len(item[1]))
    missing = sorted(set(names) - found)
    if missing:
        raise CheckError(f"{dump.path}: no scope of {missing[0]} under {'.'.join(chip)} ({len(missing)} missing)")
    return chip


def code_of(dump, scope, name):
    code = dump.scopes.get(scope, {}).get(name)
    if code is None:
        raise CheckError(f"{dump.path}: no signal {'.'.join(scope + (name,))}")
    return code


# Rising edges of the watched codes after the first time stamp, and core edges with an idle read but no bucket read
def count_edges(handle, dump, codes, core, reads):
    edges = dict.fromkeys(codes, 0)
    values = {}
    watched = set(codes) | {core} | set(reads or ())
    first = None
    now = None
    idle_before = 0
    idle_reads = 0
    for line in handle:
        head = line[0]
        if head == 35:
            now = int(line[1:])
            if first is None:
                first = now
            if reads:
                idle_before = values.get(reads[0], 0) and not values.get(reads[1], 0)
            continue
        if head != 48 and head != 49:
            continue
        code = line[1:].rstrip()
        if code not in watched:
            continue
        value = head - 48
        if value and now != first and values.get(code) == 0:
            if code in edges:
                edges[code] += 1
            if code == core and idle_before:
                idle_reads += 1
        values[code] = value
    if now is None:
        raise CheckError(f"{dump.path}: no value changes")
    dump.end = now
    return edges, idle_reads, first


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist of the chip")
    parser.add_argument("--activity", required=True, help="folder of lp/enable_activity.py for this netlist")
    parser.add_argument("--require-gates", action="store_true", help="fail on a netlist without leaf gates")
    parser.add_argument("--slack", type=int, help="edges allowed over the buckets (default: the datapath's valid tags)")
    parser.add_argument("--report", help="table of every gate to write")
    args = parser.parse_args()
    started = time.time()

    try:
        if not os.path.isfile(args.netlist):
            raise CheckError(f"no netlist {args.netlist}")

        # Find the gates and their registers
        netlist, regional, leaves, stages = read_netlist(args.netlist)
        registers = sum(len(gate.registers) for gate in leaves)
        progress(f"{args.netlist}: {len(regional)} regional gates, {len(leaves)} leaf gates on {registers} registers")
        if args.require_gates and not leaves:
            raise CheckError(f"{args.netlist} has no leaf gate")
        slack = args.slack if args.slack is not None else stages
        if slack <= 0:
            raise CheckError(f"{args.netlist} has no valid tag in the datapath units, give --slack")

        # Read the window and the bucket rate
        if not os.path.isdir(args.activity):
            raise CheckError(f"no activity folder {args.activity}")
        (start_ns, end_ns, vcd), rate = read_activity(args.activity, args.netlist)
        buckets = rate * (end_ns - start_ns) / 1000.0
        progress(f"window {start_ns:.1f} to {end_ns:.1f} ns, {rate:.3f} buckets per us, {buckets:.1f} buckets")

        # Count edges at each gate output and register clock pin
        dump = Dump(vcd)
        with open(vcd, "rb") as handle:
            read_header(handle, dump)
            gates = regional + leaves
            chip = instance_scopes(dump, {gate.name for gate in gates} | {name for gate in gates for name in gate.registers})
            core = code_of(dump, chip, CORE_CLOCK)
            shared = any(gate.flow == "bucket+idle" for gate in leaves)
            reads = (code_of(dump, chip, IDLE_READ), code_of(dump, chip, BUCKET_READ)) if shared else None
            codes = set()
            for gate in gates:
                gate.code = code_of(dump, chip + (gate.name,), "GCLK")
                gate.pin_codes = {code_of(dump, chip + (name,), pin) for name, pin in gate.clock_pins}
                codes |= {gate.code} | gate.pin_codes
            progress(f"counting {len(codes)} clock nets in {vcd}")
            edges, idle_reads, first = count_edges(handle, dump, codes | {core}, core, reads)
        if abs(first * dump.unit_ps - start_ns * 1000.0) > 1000.0 or dump.end * dump.unit_ps < end_ns * 1000.0 - 1000.0:
            raise CheckError(f"{vcd} runs from {first * dump.unit_ps / 1000:.1f} to {dump.end * dump.unit_ps / 1000:.1f} ns, "
                             f"not over the window")
        core_edges = edges[core]
        if core_edges == 0:
            raise CheckError(f"{CORE_CLOCK} has no edge in {vcd}")
        progress(f"{core_edges} core cycles, slack {slack} cycles ({stages} valid tags in the datapath)")
        if shared:
            progress(f"{idle_reads} core cycles with an idle bank read and no bucket read")
    except (CheckError, NetlistError, OSError, ValueError) as error:
        progress(f"FAIL {error}")
        return 1

    # Bound each leaf gate by its flows
    failures = []
    for gate in leaves:
        gate.edges = edges[gate.code]
        if gate.flow == "bucket":
            gate.bound = buckets + slack
        elif gate.flow == "bucket+idle":
            gate.bound = buckets + idle_reads + slack
        else:
            gate.bound = core_edges
        problem = None
        if not gate.registers:
            problem = "drives no register"
        elif gate.strays:
            problem = f"also drives {gate.strays[0]}"
        elif any(edges[code] != gate.edges for code in gate.pin_codes):
            problem = "its registers see other clock edges than its output"
        elif gate.flow != "other" and gate.edges == 0:
            problem = "never opens"
        elif gate.edges > gate.bound:
            problem = f"{gate.edges} edges over the bound of {gate.bound:.0f}"
        gate.verdict = problem or "ok"
        if problem:
            failures.append(f"{gate.name} ({gate.stage}, {len(gate.registers)} registers): {problem}")

    # Table by stage and flow
    rows = {}
    for gate in leaves:
        rows.setdefault((gate.stage, gate.flow), []).append(gate)
    order = [stage for stage, _ in STAGES] + [CONTROL, "mixed"]
    progress(f"{'stage':24} {'flow':12} {'gates':>5} {'regs':>5} {'edges':>13} {'bound':>6} {'buckets':>8} "
             f"{'core':>6} {'ratio':>11}")
    for (stage, flow), group in sorted(rows.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        low = min(gate.edges for gate in group)
        high = max(gate.edges for gate in group)
        bound = f"{max(gate.bound for gate in group):.0f}"
        progress(f"{stage:24} {flow:12} {len(group):5} {sum(len(gate.registers) for gate in group):5} "
                 f"{low:6}-{high:<6} {bound:>6} {buckets:8.1f} {core_edges:6} "
                 f"{low / core_edges:5.3f}-{high / core_edges:5.3f}")
    for gate in regional:
        progress(f"regional gate {gate.name}: {edges[gate.code]} edges, ratio {edges[gate.code] / core_edges:.3f}")

    if args.report:
        with open(args.report, "w", encoding="utf-8") as handle:
            handle.write("gate\tstage\tflow\tregisters\tedges\tbound\tcore\tratio\tverdict\n")
            for gate in sorted(leaves, key=lambda gate: gate.name):
                handle.write(f"{gate.name}\t{gate.stage}\t{gate.flow}\t{len(gate.registers)}\t{gate.edges}\t"
                             f"{gate.bound:.0f}\t{core_edges}\t{gate.edges / core_edges:.4f}\t{gate.verdict}\n")
        progress(f"gate table in {args.report}")

    for failure in failures:
        progress(f"FAIL {failure}")
    if failures:
        progress(f"FAIL {len(failures)} of {len(leaves)} leaf gates")
        return 1
    if not leaves:
        progress(f"no leaf gate to check in {args.netlist}")
    progress(f"PASS {len(leaves)} leaf gates in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
