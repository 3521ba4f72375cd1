#!/usr/bin/env python3
"""Sources and constraints as synthesis reads them for clock gating, and the netlist put back.

Synthesis infers no clock gate behind a multiplexer of clocks, and none for an enable that lies on a
path under a timing exception. The chip reset's exception reaches every register through the reset
synchronizers, so no enable would get a gate. `prepare` writes a source list in which the test clock
select is a buffer on the functional clock (tools/clock_mux_synthesis.sv) and a copy of the
functional constraints without the chip reset's two exceptions, and `restore` puts the multiplexers
back into the netlist. Layout and sign-off read the constraints as they are.
"""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MUXES = ("u_core_clock_mux", "u_dco_clock_mux", "u_sclk_clock_mux", "u_launch_clock_mux")
RESET_EXCEPTIONS = ("set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]",
                    "set_false_path -hold -from [get_ports rst_n]")


def fail(message):
    print(f"synthesis_view: FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def prepare(args):
    files = read(args.rtl_list).split()
    os.makedirs(args.out, exist_ok=True)
    written = []
    for path in files:
        if os.path.basename(path) == "clock_mux.sv":
            path = os.path.relpath(os.path.join(HERE, "clock_mux_synthesis.sv"))
        written.append(path)
    if written == files:
        fail(f"{args.rtl_list} holds no clock_mux.sv")
    with open(os.path.join(args.out, "rtl.f"), "w", encoding="utf-8") as handle:
        handle.write("".join(f"{path}\n" for path in written))

    # Copy the constraints without the chip reset's exceptions
    lines = read(args.sdc).splitlines()
    kept = [line for line in lines if line.strip() not in RESET_EXCEPTIONS]
    if len(lines) - len(kept) != len(RESET_EXCEPTIONS):
        fail(f"{args.sdc}: expected the {len(RESET_EXCEPTIONS)} exceptions of rst_n, found {len(lines) - len(kept)}")
    with open(os.path.join(args.out, "func.sdc"), "w", encoding="utf-8") as handle:
        handle.write("\n".join(kept) + "\n")
    print(f"synthesis_view: wrote {args.out}/rtl.f with the clock selects as buffers and "
          f"{args.out}/func.sdc without the exceptions of rst_n")


def instance(text, master, name):
    """Span, instance name and pin map of the one instance of a master whose name ends in name."""
    pattern = re.compile(rf"^\s*{master}\s+(\S+)\s*\((.*?)\);\n", re.S | re.M)
    found = [match for match in pattern.finditer(text) if match.group(1).lstrip("\\").endswith(name)]
    if len(found) != 1:
        fail(f"expected one {master} named *{name}, found {len(found)}")
    match = found[0]
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(2)))
    return match, pins


def net(name):
    """A net as a pin connection, with the space that ends an escaped name."""
    return f"{name} " if name.startswith("\\") else name


def replace(text, spans):
    for start, end, replacement in sorted(spans, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


def restore(args):
    text = read(args.netlist)

    # Put back the test clock selects
    for mux in MUXES:
        buffer, buffer_pins = instance(text, "sg13g2_buf_8", f"{mux}.u_cell")
        hold, hold_pins = instance(text, "sg13g2_and2_1", f"{mux}.u_hold")
        for pin, pins in (("A", buffer_pins), ("X", buffer_pins), ("A", hold_pins), ("B", hold_pins)):
            if not pins.get(pin):
                fail(f"{mux}: pin {pin} is not connected")
        name = buffer.group(1)
        cell = (f"  sg13g2_mux2_2 {name} (\n    .A0({net(buffer_pins['A'])}),\n    .A1({net(hold_pins['A'])}),\n"
                f"    .S({net(hold_pins['B'])}),\n    .X({net(buffer_pins['X'])})\n  );\n")
        text = replace(text, [(buffer.start(), buffer.end(), cell), (hold.start(), hold.end(), "")])
        print(f"synthesis_view: {name.lstrip(chr(92))} A0 {buffer_pins['A']} A1 {hold_pins['A']} S {hold_pins['B']}")

    if re.search(r"\bu_hold\b", text):
        fail("a u_hold cell is left")
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"synthesis_view: wrote {args.out}")


def view(args):
    text = read(args.netlist)

    # Read each test clock select as the buffer and kept cell that synthesis saw
    for mux in MUXES:
        cell, pins = instance(text, "sg13g2_mux2_2", f"{mux}.u_cell")
        for pin in ("A0", "A1", "S", "X"):
            if not pins.get(pin):
                fail(f"{mux}: pin {pin} is not connected")
        name = cell.group(1).rstrip()
        hold = name.replace(".u_cell", ".u_hold")
        cells = (f"  sg13g2_buf_8 {name} (\n    .A({net(pins['A0'])}),\n    .X({net(pins['X'])})\n  );\n"
                 f"  sg13g2_and2_1 {hold} (\n    .A({net(pins['A1'])}),\n    .B({net(pins['S'])}),\n    .X()\n  );\n")
        text = replace(text, [(cell.start(), cell.end(), cells)])
        print(f"synthesis_view: {name.lstrip(chr(92))} read as a buffer on {pins['A0']}")
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"synthesis_view: wrote {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare", help="write the source list that synthesis reads")
    step.add_argument("rtl_list")
    step.add_argument("sdc")
    step.add_argument("out")
    step.set_defaults(run=prepare)
    step = commands.add_parser("restore", help="put the chip's cells back into the netlist")
    step.add_argument("netlist")
    step.add_argument("out")
    step.set_defaults(run=restore)
    step = commands.add_parser("view", help="read the test clock selects of a netlist as synthesis saw them")
    step.add_argument("netlist")
    step.add_argument("out")
    step.set_defaults(run=view)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
