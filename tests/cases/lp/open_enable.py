#!/usr/bin/env python3
"""Copy of a chip netlist with the enable of one datapath leaf gate tied high."""

import argparse
import os
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "lp"))

from check_enables import read_netlist  # noqa: E402
from netlist import NetlistError  # noqa: E402


def progress(message):
    print(f"open_enable: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist of the chip with leaf gates")
    parser.add_argument("output", help="netlist to write")
    parser.add_argument("--gate", help="leaf gate to open (default: the first datapath gate by name)")
    args = parser.parse_args()
    try:
        netlist, _, leaves, _ = read_netlist(args.netlist)
    except NetlistError as error:
        progress(f"FAIL {error}")
        return 1

    # Pick a gate whose registers load with the buckets, one of a single flow first
    datapath = sorted((gate for gate in leaves if gate.flow in ("bucket", "bucket+idle")),
                      key=lambda gate: (gate.flow != "bucket", gate.name))
    if args.gate:
        datapath = [gate for gate in datapath if gate.name == args.gate]
    if not datapath:
        progress(f"FAIL no datapath leaf gate {args.gate or ''} in {args.netlist}".replace("  ", " "))
        return 1
    gate = datapath[0]

    # Tie its enable high, so that it passes every core edge
    try:
        text = netlist.with_pin(gate.name, "GATE", "1'b1")
    except NetlistError as error:
        progress(f"FAIL {error}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(text)
    progress(f"wrote {args.output}: {gate.name} ({gate.stage}, {len(gate.registers)} registers) "
             f"with GATE tied to 1'b1")
    return 0


if __name__ == "__main__":
    sys.exit(main())
