#!/usr/bin/env python3
"""Put the test clock multiplexers back into a netlist of tools/clock_mux_synthesis.sv."""

import argparse
import re
import sys

MUXES = ("u_core_clock_mux", "u_dco_clock_mux", "u_sclk_clock_mux", "u_launch_clock_mux")


def fail(message):
    print(f"restore_clock_mux: FAIL {message}")
    sys.exit(1)


def instance(text, master, name):
    """Span and pin map of one instance, found by its master and the end of its name."""
    pattern = re.compile(
        rf"^\s*{master}\s+(\\\S*\b{name}\.u_\w+|\S*{name}\S*)\s*\((.*?)\);\n", re.S | re.M)
    found = [match for match in pattern.finditer(text) if match.group(1).lstrip("\\").endswith(name)]
    if len(found) != 1:
        return None
    match = found[0]
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(2)))
    return match, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    try:
        text = open(args.netlist, encoding="utf-8").read()
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error}")

    for mux in MUXES:
        buffer = instance(text, "sg13g2_buf_8", f"{mux}.u_cell")
        hold = instance(text, "sg13g2_and2_1", f"{mux}.u_hold")
        if buffer is None or hold is None:
            fail(f"{mux}: expected one sg13g2_buf_8 u_cell and one sg13g2_and2_1 u_hold")
        (buffer_match, buffer_pins), (hold_match, hold_pins) = buffer, hold
        for pin, pins in (("A", buffer_pins), ("X", buffer_pins), ("A", hold_pins), ("B", hold_pins)):
            if not pins.get(pin):
                fail(f"{mux}: pin {pin} is not connected")
        name = buffer_match.group(1)
        cell = (f"  sg13g2_mux2_2 {name} (\n    .A0({buffer_pins['A']}),\n    .A1({hold_pins['A']}),\n"
                f"    .S({hold_pins['B']}),\n    .X({buffer_pins['X']})\n  );\n")
        spans = sorted([(buffer_match.start(), buffer_match.end(), cell), (hold_match.start(), hold_match.end(), "")],
                       reverse=True)
        for start, end, replacement in spans:
            text = text[:start] + replacement + text[end:]
        print(f"restore_clock_mux: {name.lstrip(chr(92)).strip()} A0 {buffer_pins['A']} A1 {hold_pins['A']} "
              f"S {hold_pins['B']}")

    if re.search(r"\bu_hold\b", text):
        fail("a u_hold cell is left")
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"restore_clock_mux: wrote {args.out} with {len(MUXES)} multiplexers")


if __name__ == "__main__":
    main()
