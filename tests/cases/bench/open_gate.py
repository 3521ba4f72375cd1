#!/usr/bin/env python3
"""RTL copy whose front-end clock gate has its test enable inverted, so the gate stays open in functional mode."""

import argparse
import os
import shutil
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
GATE = """  clock_gate u_gate_fe (
    .clk(core_root),
    .enable(gate_enable[REGION_FE]),
    .test_enable(scan_en),"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder for the copy")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    for name in os.listdir(os.path.join(ROOT, "rtl")):
        shutil.copy(os.path.join(ROOT, "rtl", name), os.path.join(args.folder, name))

    # Invert the test enable at the front-end gate only
    path = os.path.join(args.folder, "bbm_core.sv")
    text = open(path).read()
    if text.count(GATE) != 1:
        print(f"open_gate: the front-end gate instance was not found in {path}")
        return 1
    open(path, "w").write(text.replace(GATE, GATE.replace(".test_enable(scan_en)", ".test_enable(~scan_en)")))
    print(f"open_gate: wrote {args.folder} with the front-end gate held open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
