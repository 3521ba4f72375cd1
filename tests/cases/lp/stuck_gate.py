#!/usr/bin/env python3
"""Copy of an activity folder in which one datapath leaf gate never passes a clock edge."""

import argparse
import os
import shutil
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "lp"))

from check_enables import CheckError, Dump, code_of, instance_scopes, read_header, read_netlist  # noqa: E402
from netlist import NetlistError  # noqa: E402


def progress(message):
    print(f"stuck_gate: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist of the chip with leaf gates")
    parser.add_argument("activity", help="folder of lp/enable_activity.py for that netlist")
    parser.add_argument("output", help="folder for the copy")
    args = parser.parse_args()
    try:
        _, _, leaves, _ = read_netlist(args.netlist)
        datapath = sorted((gate for gate in leaves if gate.flow == "bucket"), key=lambda gate: gate.name)
        if not datapath:
            raise CheckError(f"no datapath leaf gate in {args.netlist}")
        gate = datapath[0]
        with open(os.path.join(args.activity, "windows.txt"), encoding="utf-8") as handle:
            windows = [line.split() for line in handle if line.startswith("workload ")]
        if len(windows) != 1:
            raise CheckError(f"{args.activity}/windows.txt has no single workload window")
        source = windows[0][3]

        # Find the codes of the gate output and its registers' clock pins
        dump = Dump(source)
        with open(source, "rb") as handle:
            read_header(handle, dump)
        chip = instance_scopes(dump, {gate.name} | set(gate.registers))
        held = {code_of(dump, chip + (gate.name,), "GCLK")}
        held |= {code_of(dump, chip + (name,), pin) for name, pin in gate.clock_pins}
    except (CheckError, NetlistError, OSError) as error:
        progress(f"FAIL {error}")
        return 1

    # Write every rise of those codes as a zero
    os.makedirs(args.output, exist_ok=True)
    copy = os.path.join(os.path.abspath(args.output), "workload.vcd")
    rises = {b"1" + code for code in held}
    changed = 0
    with open(source, "rb") as reader, open(copy, "wb") as writer:
        for line in reader:
            if line[:1] == b"1" and line.rstrip() in rises:
                line = b"0" + line[1:]
                changed += 1
            writer.write(line)
    if changed == 0:
        progress(f"FAIL {gate.name} has no rising edge in {source}")
        return 1

    # Keep the figures and the netlist record, point the window at the copy
    for name in ("source.json", "workload.dump.log"):
        shutil.copy(os.path.join(args.activity, name), os.path.join(args.output, name))
    with open(os.path.join(args.output, "windows.txt"), "w", encoding="utf-8") as handle:
        handle.write(" ".join(windows[0][:3] + [copy]) + "\n")
    progress(f"wrote {args.output}: {gate.name} held low, {changed} rises of {len(held)} clock nets removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
