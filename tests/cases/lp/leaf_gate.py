#!/usr/bin/env python3
"""Copy of a chip netlist with one leaf clock gate in front of eight datapath registers."""

import argparse
import os
import re
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tests", "netlist"))

from netlist import Netlist, NetlistError  # noqa: E402

# Registers and the valid tags that enable them
# The merged rows load from the tree rows, which hold a bucket exactly when tree_valid is set.
# The read registers beside the accumulator macros also take the idle bank reads of the drain and the host.
UNITS = {
    "deconv": {
        "prefix": "u_core.u_deconv",
        "registers": [f"u_core.u_deconv.g_output[0].merged_carry[{bit}]$_DFF_P_" for bit in range(8)],
        "valids": ["\\u_core.u_deconv.tree_valid"],
    },
    "accumulator": {
        "prefix": "u_core.u_accumulator",
        "registers": [f"u_core.u_accumulator.ph_read[0][{bit}]$_DFF_P_" for bit in range(8)],
        "valids": ["\\u_core.u_accumulator.read_valid", "\\u_core.u_accumulator.idle1_valid"],
    },
}
GATED_CLOCK = "leaf_gate_0_gclk"
ENABLE = "leaf_gate_0_enable"


def progress(message):
    print(f"leaf_gate: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist of the chip")
    parser.add_argument("output", help="netlist to write")
    parser.add_argument("--unit", choices=sorted(UNITS), default="deconv", help="unit of the gated registers")
    args = parser.parse_args()
    unit = UNITS[args.unit]
    try:
        netlist = Netlist(args.netlist)
        registers = [netlist.find(name) for name in unit["registers"]]
    except NetlistError as error:
        progress(f"FAIL {error}")
        return 1

    # Check the valid tags and take the clock and scan enable of the first register
    for valid in unit["valids"]:
        if valid not in netlist.drivers:
            progress(f"FAIL {valid} has no driver in {args.netlist}")
            return 1
    clock = registers[0].pins.get("CLK")
    scan_enable = registers[0].pins.get("SCE")
    if not clock or not scan_enable:
        progress(f"FAIL {registers[0].name} has no CLK or SCE connection")
        return 1

    # Move the registers' clock pins to the gated clock, last statement first
    text = netlist.text
    pin = re.compile(r"(\.CLK\s*\()(\s*(?:\\\S+\s|[^()\\])*?)(\))")
    for register in sorted(registers, key=lambda inst: inst.start, reverse=True):
        statement = text[register.start : register.end]
        changed, count = pin.subn(lambda match: match.group(1) + GATED_CLOCK + match.group(3), statement, count=1)
        if count != 1:
            progress(f"FAIL {register.name} has no CLK pin")
            return 1
        text = text[: register.start] + changed + text[register.end :]

    # Declare the new nets ahead of their first use
    first_wire = re.search(r"^\s*wire\b", text, re.M)
    if not first_wire:
        progress(f"FAIL {args.netlist} declares no wire")
        return 1
    text = text[: first_wire.start()] + f" wire {GATED_CLOCK};\n wire {ENABLE};\n" + text[first_wire.start() :]

    # Add the enable and the gate at the end of the module
    valids = unit["valids"]
    if len(valids) == 1:
        cells = f" sg13g2_buf_1 \\{unit['prefix']}.leaf_enable_0  (.A({valids[0]} ),\n    .X({ENABLE}));\n"
    else:
        cells = (f" sg13g2_or2_1 \\{unit['prefix']}.leaf_enable_0  (.A({valids[0]} ),\n"
                 f"    .B({valids[1]} ),\n    .X({ENABLE}));\n")
    cells += (f" sg13g2_slgcp_1 \\{unit['prefix']}.leaf_gate_0  (.GATE({ENABLE}),\n"
              f"    .SCE({scan_enable}),\n"
              f"    .CLK({clock}),\n"
              f"    .GCLK({GATED_CLOCK}));\n")
    end = text.rfind("endmodule")
    text = text[:end] + cells + text[end:]
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(text)
    progress(f"wrote {args.output}: {unit['prefix']}.leaf_gate_0 on {clock}, enable {' | '.join(valids)}, "
             f"{len(registers)} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
