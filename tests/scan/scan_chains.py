#!/usr/bin/env python3
"""Scan chains of a chip netlist."""

import argparse
import fnmatch
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "netlist"))

from netlist import Netlist, NetlistError  # noqa: E402

# Names that flow/settings.tcl and flow/scan.tcl give the chain ends and lockup latches
SCAN_IN_PAD = "u_pad_scan_in_{}"
SCAN_OUT_GATE = "u_scan_out_gate_{}"
LOCKUP_PATTERN = "scan_lockup_*"
TEST_CLOCK_PAD = "u_pad_tck"
TEST_MODE_PAD = "u_pad_test_mode"

# Times within a tck period at which the bench drives scan_in and samples scan_out
DRIVE_PHASE = 0.25
SAMPLE_PHASE = 0.875

PASS_THROUGH = ("sg13g2_buf_*", "sg13g2_dlygate*", "assign")
INVERTING = ("sg13g2_inv_*",)
SCAN_FLOPS = ("sg13g2_sdf*",)
LATCHES = ("sg13g2_dll*", "sg13g2_dlh*")


class ChainError(Exception):
    pass


def matches(master, patterns):
    return any(fnmatch.fnmatch(master, pattern) for pattern in patterns)


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.clock_cache = {}
        self.test_mode_nets = self._constant_nets(TEST_MODE_PAD)

    # Nets that carry the pad's signal through buffers alone
    def _constant_nets(self, pad_name):
        pad = self.netlist.instances.get(pad_name)
        if pad is None:
            raise ChainError(f"no pad {pad_name}")
        nets = set()
        todo = [pad.pins.get("p2c")]
        while todo:
            net = todo.pop()
            if net is None or net in nets:
                continue
            nets.add(net)
            for name, pin in self.netlist.loads_of(net):
                inst = self.netlist.instances[name]
                if matches(inst.master, PASS_THROUGH):
                    todo.append(inst.pins.get("X"))
        return nets

    # Polarity of a clock pin against tck in shift mode
    def clock_polarity(self, net, sink):
        inverted = 0
        seen = []
        for _ in range(256):
            if net in self.clock_cache:
                return inverted ^ self.clock_cache[net]
            seen.append((net, inverted))
            driver = self.netlist.driver(net)
            if driver is None:
                raise ChainError(f"clock of {sink} ends on the undriven net {net}")
            name, pin = driver
            if name == "port":
                raise ChainError(f"clock of {sink} comes from the port {net} without its pad")
            inst = self.netlist.instances[name]
            if name == TEST_CLOCK_PAD:
                for seen_net, seen_inverted in seen:
                    self.clock_cache[seen_net] = inverted ^ seen_inverted
                return inverted
            if matches(inst.master, PASS_THROUGH):
                net = inst.pins.get("A")
            elif matches(inst.master, INVERTING):
                inverted ^= 1
                net = inst.pins.get("A")
            elif fnmatch.fnmatch(inst.master, "sg13g2_*lgcp_*"):
                net = inst.pins.get("CLK")
            elif fnmatch.fnmatch(inst.master, "sg13g2_mux2_*"):
                if inst.pins.get("S") not in self.test_mode_nets:
                    raise ChainError(f"clock of {sink} passes the mux {name}, whose select is not test_mode")
                net = inst.pins.get("A1")
            else:
                raise ChainError(f"clock of {sink} passes {name} ({inst.master}), which the trace cannot follow")
            if net is None:
                raise ChainError(f"clock of {sink} passes {name}, which has an open input")
        raise ChainError(f"clock of {sink} does not reach {TEST_CLOCK_PAD} within 256 cells")

    # Scan inputs reached from a net through buffers and inverters
    def chain_sinks(self, net, gate_name):
        sinks = []
        todo = [(net, 0)]
        seen = set()
        while todo:
            current, inverted = todo.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for name, pin in self.netlist.loads_of(current):
                inst = self.netlist.instances[name]
                if matches(inst.master, PASS_THROUGH):
                    todo.append((inst.pins.get("X"), inverted))
                elif matches(inst.master, INVERTING):
                    todo.append((inst.pins.get("Y"), inverted ^ 1))
                elif pin == "SCD" and matches(inst.master, SCAN_FLOPS):
                    sinks.append((name, inverted))
                elif pin == "D" and matches(inst.master, LATCHES) and fnmatch.fnmatch(name, LOCKUP_PATTERN):
                    sinks.append((name, inverted))
                elif pin == "B" and name == gate_name:
                    sinks.append((name, inverted))
        return sinks

    def trace(self, chain):
        elements, inverted = self.elements(chain)
        return summary(chain, elements, inverted)

    # Follow one chain from its scan_in pad to its scan_out gate
    def elements(self, chain):
        pad_name = SCAN_IN_PAD.format(chain)
        gate_name = SCAN_OUT_GATE.format(chain)
        pad = self.netlist.instances.get(pad_name)
        if pad is None:
            raise ChainError(f"chain {chain}: no pad {pad_name}")
        if gate_name not in self.netlist.instances:
            raise ChainError(f"chain {chain}: no gate {gate_name}")
        elements = []
        visited = set()
        net = pad.pins.get("p2c")
        inverted = 0
        where = pad_name
        while True:
            sinks = self.chain_sinks(net, gate_name)
            if not sinks:
                raise ChainError(f"chain {chain}: broken after {where} ({len(elements)} elements), its output reaches no scan input")
            if len(sinks) > 1:
                names = ", ".join(name for name, _ in sinks[:4])
                raise ChainError(f"chain {chain}: forks after {where} into {names}")
            name, hop_inverted = sinks[0]
            inverted ^= hop_inverted
            if name == gate_name:
                break
            if name in visited:
                raise ChainError(f"chain {chain}: loops back to {name}")
            visited.add(name)
            inst = self.netlist.instances[name]
            if matches(inst.master, SCAN_FLOPS):
                kind = "flop"
                polarity = self.clock_polarity(inst.pins.get("CLK"), name)
            else:
                kind = "latch"
                polarity = self.clock_polarity(inst.pins.get("GATE_N"), name)
            elements.append({"name": name, "kind": kind, "inverted_clock": polarity})
            net = inst.pins.get("Q")
            where = name
        return elements, inverted


def summary(chain, elements, inverted):
    flops = [element for element in elements if element["kind"] == "flop"]
    return {
        "chain": chain,
        "flops": len(flops),
        "falling_flops": sum(element["inverted_clock"] for element in flops),
        "lockup_latches": len(elements) - len(flops),
        "latency": latency(elements),
        "inverted": inverted,
        "first": elements[0]["name"] if elements else None,
        "last": elements[-1]["name"] if elements else None,
    }


def latency(elements):
    """tck cycles from a bit at scan_in to its sample at scan_out."""
    time = DRIVE_PHASE
    for element in elements:
        if element["kind"] == "flop":
            edge = 0.5 if element["inverted_clock"] else 0.0
            time = math.floor(time - edge) + 1 + edge
        else:
            # A latch passes data while its GATE_N is low
            open_from = 0.0 if element["inverted_clock"] else 0.5
            phase = time - math.floor(time)
            if not open_from <= phase < open_from + 0.5:
                time = math.floor(time - open_from) + 1 + open_from if phase >= open_from else math.floor(time) + open_from
    return math.floor(time - SAMPLE_PHASE) + 1


def read_report(path):
    """Chain lengths that the placement log states."""
    chains = {}
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                found = re.search(r"scan: chain (\d+) has (\d+) flops and (\d+) lockup latch", line)
                if found:
                    chains[int(found.group(1))] = (int(found.group(2)), int(found.group(3)))
    except OSError as error:
        raise ChainError(f"cannot read {path}: {error.strerror}") from error
    if not chains:
        raise ChainError(f"{path} states no chain")
    return chains


def trace_all(netlist_path, chain_count):
    netlist = Netlist(netlist_path)
    tracer = Tracer(netlist)
    results = []
    for chain in range(chain_count):
        try:
            results.append(tracer.trace(chain))
        except ChainError as error:
            results.append({"chain": chain, "error": str(error)})
    return netlist, results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=3)
    parser.add_argument("--json", help="write the chain table here")
    args = parser.parse_args()
    try:
        _, results = trace_all(args.netlist, args.chains)
    except (NetlistError, ChainError) as error:
        print(f"scan_chains: {error}")
        return 2
    for result in results:
        if "error" in result:
            print(f"scan_chains: {result['error']}")
        else:
            print(
                "scan_chains: chain {chain}: {flops} flops ({falling_flops} on the falling edge), "
                "{lockup_latches} lockup latches, latency {latency} tck cycles".format(**result)
            )
    if args.json:
        with open(args.json, "w", encoding="utf-8") as handle:
            json.dump(results, handle, indent=2)
    return 1 if any("error" in result for result in results) else 0


if __name__ == "__main__":
    sys.exit(main())
