#!/usr/bin/env python3
"""Chip copies with a register that has lost its reset."""

import argparse
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tests", "netlist"))

from netlist import Netlist, NetlistError  # noqa: E402

# RTL copies: file, register and the reset that it loses
RTL_CASES = {
    "str_frame": ("stream_tx.sv", "str_frame", "launch_rst_n"),
    "frame_mark": ("spi_frame_block.sv", "clocked", "end_n"),
}


class Unbreakable(Exception):
    pass


# RTL copy: the register block of one register loses its reset
def break_rtl(output, case):
    file_name, register, reset = RTL_CASES[case]
    with open(os.path.join(ROOT, "design.json"), encoding="utf-8") as handle:
        files = json.load(handle)["files"]
    target = [path for path in files if os.path.basename(path) == file_name]
    if len(target) != 1:
        raise Unbreakable(f"design.json lists {len(target)} files named {file_name}")
    with open(os.path.join(ROOT, target[0]), encoding="utf-8") as handle:
        text = handle.read()
    assignment = text.find(f"{register} <=")
    block = text.rfind("always_ff", 0, assignment)
    if assignment < 0 or block < 0:
        raise Unbreakable(f"{target[0]} has no always_ff block that loads {register}")
    head = text[block:assignment]
    if head.count(f"or negedge {reset}") != 1 or head.count(f"!{reset}") != 1:
        raise Unbreakable(f"the {register} block of {target[0]} is not reset by {reset}")
    head = head.replace(f"or negedge {reset}", "").replace(f"!{reset}", "1'b0")
    os.makedirs(output, exist_ok=True)
    broken = os.path.join(output, file_name)
    with open(broken, "w", encoding="utf-8") as handle:
        handle.write(text[:block] + head + text[assignment:])
    listing = os.path.join(output, "rtl.f")
    with open(listing, "w", encoding="utf-8") as handle:
        for path in files:
            handle.write((broken if path == target[0] else os.path.join(ROOT, path)) + "\n")
    print(f"make_broken: wrote {broken} with {register} loaded without reset, and the file list {listing}")


# Netlist copy: the flop that drives the str_frame pad has its reset pin tied high
def break_netlist(source, output):
    netlist = Netlist(source)
    pad = netlist.find("u_pad_str_frame")
    net = pad.pins.get("c2p")
    for _ in range(32):
        driver = netlist.driver(net)
        if driver is None or driver[0] == "port":
            raise Unbreakable(f"the str_frame pad input {net} has no cell driver")
        inst = netlist.instances[driver[0]]
        if "RESET_B" in inst.pins:
            break
        if not inst.master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")):
            raise Unbreakable(f"str_frame comes from {inst.name} ({inst.master}), not from a flop")
        net = inst.pins.get("A")
    else:
        raise Unbreakable("no flop found behind the str_frame pad")
    text = netlist.with_pin(inst.name, "RESET_B", "1'b1")
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"make_broken: wrote {output} with RESET_B of {inst.name} tied high")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", help="folder for the RTL copy whose str_frame has no reset")
    parser.add_argument("--rtl-frame-mark", help="folder for the RTL copy whose SPI frame mark has no clear")
    parser.add_argument("--netlist", nargs=2, metavar=("GOOD", "BROKEN"), help="netlist to copy and the copy")
    args = parser.parse_args()
    if not args.rtl and not args.rtl_frame_mark and not args.netlist:
        parser.error("give --rtl, --rtl-frame-mark or --netlist")
    try:
        if args.rtl:
            break_rtl(args.rtl, "str_frame")
        if args.rtl_frame_mark:
            break_rtl(args.rtl_frame_mark, "frame_mark")
        if args.netlist:
            break_netlist(*args.netlist)
    except (NetlistError, Unbreakable, OSError) as error:
        print(f"make_broken: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
