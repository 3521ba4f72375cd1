#!/usr/bin/env python3
"""Activity windows that the power check must refuse."""

import argparse
import os
import sys

SCOPE = ("TOP", "bbm_tb", "dut")


# Dump of the idle window without the scopes of the cells, so that only the chip ports are named
def thin_dump(source, output):
    kept = set()
    path = []
    with open(source, encoding="utf-8", errors="replace") as reader, open(output, "w", encoding="utf-8") as writer:
        header = True
        for line in reader:
            words = line.split()
            if header:
                if words[:1] == ["$scope"]:
                    path.append(words[2])
                    if len(path) <= len(SCOPE):
                        writer.write(line)
                    continue
                if words[:1] == ["$upscope"]:
                    if len(path) <= len(SCOPE):
                        writer.write(line)
                    path.pop()
                    continue
                if words[:1] == ["$var"]:
                    if tuple(path) == SCOPE:
                        kept.add(words[3])
                        writer.write(line)
                    continue
                writer.write(line)
                if words[:1] == ["$enddefinitions"]:
                    header = False
                continue
            if not words or line[0] in "#$":
                writer.write(line)
            elif line[0] in "bBrR":
                if len(words) == 2 and words[1] in kept:
                    writer.write(line)
            elif line[1:].strip() in kept:
                writer.write(line)
    return len(kept)


def write_windows(path, windows):
    with open(path, "w", encoding="utf-8") as handle:
        for name, (start, end, dump) in windows.items():
            handle.write(f"{name} {start} {end} {dump}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("windows", help="windows.txt of a good activity run")
    parser.add_argument("output", help="folder for the bad windows")
    args = parser.parse_args()
    try:
        windows = {}
        with open(args.windows, encoding="utf-8") as handle:
            for line in handle:
                words = line.split()
                if len(words) == 4:
                    windows[words[0]] = words[1:]
        idle = windows["idle"]
        workload = windows["workload"]
        os.makedirs(args.output, exist_ok=True)

        # Idle activity in both windows, so the ratio is 100%
        write_windows(os.path.join(args.output, "same.txt"), {"workload": idle, "idle": idle})

        # Dumps that annotate only the ports
        thin = os.path.join(args.output, "thin_idle.vcd")
        signals = thin_dump(idle[2], thin)
        write_windows(os.path.join(args.output, "thin.txt"), {"workload": workload[:2] + [thin], "idle": idle[:2] + [thin]})
    except (OSError, KeyError, ValueError) as error:
        print(f"bad_windows: {error}")
        return 2
    print(f"bad_windows: wrote same.txt (idle dump in both windows) and thin.txt ({signals} top-level signals) in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
