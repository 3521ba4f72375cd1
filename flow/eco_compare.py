#!/usr/bin/env python3
# Slack of the enable and swap paths before and after the ECO

import re
import sys
from pathlib import Path

LINE = re.compile(r"^(.+?)\s+(slow|fast)\s+(setup|hold)\s+(-?\d+\.\d+)\s+(\S+) -> (\S+)$")


def read(folder):
    rows = {}
    for corner in ("slow", "fast"):
        path = Path(folder) / f"paths_{corner}.txt"
        if not path.exists():
            sys.exit(f"eco paths: FAIL {path} is missing")
        for line in path.read_text().splitlines():
            match = LINE.match(line)
            if not match:
                sys.exit(f"eco paths: FAIL unread line in {path}: {line}")
            group, corner_name, kind, slack, start, end = match.groups()
            rows[(group.strip(), corner_name, kind)] = (float(slack), start, end)
    if len(rows) != 28:
        sys.exit(f"eco paths: FAIL {folder} holds {len(rows)} of the 28 group, corner and check rows")
    return rows


before = read(sys.argv[1])
after = read(sys.argv[2])
failures = 0
print(f"{'path group':45s} {'corner':6s} {'check':6s} {'before':>8s} {'after':>8s} {'change':>8s}")
for key in sorted(after, key=lambda key: (key[1] != "slow", key[0], key[2])):
    if key not in before:
        sys.exit(f"eco paths: FAIL no release row for {key}")
    old, new = before[key][0], after[key][0]
    print(f"{key[0]:45s} {key[1]:6s} {key[2]:6s} {old:8.3f} {new:8.3f} {new - old:+8.3f}")
    if new < 0:
        failures += 1
        print(f"eco paths: FAIL {key[0]} misses {key[2]} at {key[1]} by {-new:.3f} ns: {after[key][1]} -> {after[key][2]}")
if failures:
    sys.exit(1)
print("eco paths: every enable and swap path meets setup and hold before and after")
