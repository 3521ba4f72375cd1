# Slack of the chip with and without its metal fill

import argparse
import re
import sys


def fail(message):
    print(f"fill_margin: FAIL {message}", flush=True)
    sys.exit(1)


def slacks(path):
    """Worst setup and hold slack of each mode and corner from a worst-paths report."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    table = {}
    for mode, corner, setup, hold in re.findall(r"^(func|shift) (slow|typ|fast)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s", text, re.M):
        table[(mode, corner)] = (float(setup), float(hold))
    if len(table) != 6:
        fail(f"{path} gives {len(table)} of the 6 mode and corner rows")
    return table


def main():
    parser = argparse.ArgumentParser(description="Compare the worst slacks without and with the fill's coupling.")
    parser.add_argument("plain", help="worst-paths report on the parasitics without fill")
    parser.add_argument("filled", help="worst-paths report on the parasitics with the fill as a grounded net")
    args = parser.parse_args()
    plain = slacks(args.plain)
    filled = slacks(args.filled)
    print("fill_margin: mode  corner   setup  filled  change    hold  filled  change", flush=True)
    negative = []
    for key in sorted(plain):
        before = plain[key]
        after = filled[key]
        print(f"fill_margin: {key[0]:5} {key[1]:6} {before[0]:7.3f} {after[0]:7.3f} {after[0] - before[0]:+7.3f} "
              f"{before[1]:7.3f} {after[1]:7.3f} {after[1] - before[1]:+7.3f}", flush=True)
        for kind, value in zip(("setup", "hold"), after):
            if value < 0:
                negative.append(f"{key[0]} {kind} at {key[1]} is {value:+.3f} ns with fill")
    if negative:
        for line in negative:
            print(f"fill_margin: FAIL {line}", flush=True)
        return 1
    setup = min(value[0] for value in filled.values())
    hold = min(value[1] for value in filled.values())
    print(f"fill_margin: PASS, worst setup {setup:+.3f} ns and worst hold {hold:+.3f} ns with fill", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
