#!/usr/bin/env python3
"""Netlist with one scan chain cut."""

import argparse
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "scan"))
sys.path.insert(0, os.path.join(HERE, "..", "..", "netlist"))

import scan_chains  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="good netlist")
    parser.add_argument("output", help="netlist to write, with the scan input of one flop tied low")
    parser.add_argument("--table", required=True, help="chain table of the good netlist to write")
    parser.add_argument("--chain", type=int, default=0)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        tracer = scan_chains.Tracer(netlist)
        table = [tracer.trace(chain) for chain in range(3)]
        elements, _ = tracer.elements(args.chain)
        flops = [element["name"] for element in elements if element["kind"] == "flop"]
        victim = flops[len(flops) // 2]
        text = netlist.with_pin(victim, "SCD", "1'b0")
    except (NetlistError, scan_chains.ChainError) as error:
        print(f"break_chain: {error}")
        return 2

    # Cut the chain in the middle
    for path in (args.output, args.table):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(text)
    with open(args.table, "w", encoding="utf-8") as handle:
        json.dump(table, handle, indent=2)
    print(f"break_chain: chain {args.chain} cut at flop {len(flops) // 2} of {len(flops)}, {victim}, SCD tied low")
    print(f"break_chain: wrote {args.output} and the good chain table {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
