#!/usr/bin/env python3
"""Routed DEF with signal wiring and a stray supply on TopMetal2."""

import argparse
import os
import re
import sys

TOP = "TopMetal2"
TOP_VIA = "TopVia2EWNS"
STRIPE = f"+ ROUTED {TOP} 8000 + SHAPE STRIPE ( 100000 100000 ) ( 200000 * )"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="good routed DEF")
    parser.add_argument("output", help="folder for bad_layers.def and expected.txt")
    args = parser.parse_args()
    try:
        with open(args.def_file, encoding="utf-8") as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        print(f"bad_layers: {error}")
        return 2

    # Find the nets to break
    section = None
    net = None
    wired = None
    via_net = None
    segment = None
    via_point = None
    ends = {}
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] in (["NETS"], ["SPECIALNETS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section and words[:1] == ["-"]:
            net = words[1]
        if section and net and line.rstrip().endswith(";"):
            ends[(section, net)] = number
        if section == "NETS" and net:
            match = re.match(r"\s*NEW Metal\d (\( \S+ \S+ \) \( \S+ \S+ \))\s*;?$", line)
            if wired is None and match:
                wired, segment = net, match.group(1)
            match = re.match(r"\s*NEW Metal5 (\( \S+ \S+ \)) TopVia1EWNS", line)
            if via_net is None and net != wired and match:
                via_net, via_point = net, match.group(1)
    missing = [name for name, found in (("a routed net", wired), ("a net with a TopVia1", via_net),
                                        ("IOVDD", ("SPECIALNETS", "IOVDD") in ends),
                                        ("core_clk", ("SPECIALNETS", "core_clk") in ends)) if not found]
    if missing:
        print(f"bad_layers: {args.def_file} has no {', '.join(missing)}")
        return 2

    # Wire one net on TopMetal2, give another a via to it, and put IOVDD and core_clk there
    def close_with(number, addition):
        line = lines[number].rstrip()
        if not line.endswith(";"):
            raise ValueError(f"line {number + 1} does not end a statement")
        lines[number] = line[:-1].rstrip() + "\n      " + addition + " ;"

    try:
        close_with(ends[("NETS", wired)], f"NEW {TOP} {segment}")
        close_with(ends[("NETS", via_net)], f"NEW TopMetal1 {via_point} {TOP_VIA}")
        for name in ("IOVDD", "core_clk"):
            close_with(ends[("SPECIALNETS", name)], STRIPE)
    except (KeyError, ValueError) as error:
        print(f"bad_layers: cannot break {args.def_file}: {error}")
        return 2

    os.makedirs(args.output, exist_ok=True)
    expected = [
        f"net {wired} is wired on {TOP}",
        f"net {via_net} has a via {TOP_VIA} to {TOP}",
        f"special net IOVDD uses {TOP}",
        f"special net core_clk uses {TOP}",
        f"special signal net core_clk is wired on {TOP}",
    ]
    with open(os.path.join(args.output, "bad_layers.def"), "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))
    with open(os.path.join(args.output, "expected.txt"), "w", encoding="utf-8") as handle:
        handle.write("".join(f"check_floorplan: FAIL {line}\n" for line in expected))
    for line in expected:
        print(f"bad_layers: must fail on {line}")
    print(f"bad_layers: wrote {os.path.join(args.output, 'bad_layers.def')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
