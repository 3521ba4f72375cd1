#!/usr/bin/env python3
"""Clock report of the derivative with one macro clock pin left off the core tree."""

import json
import shutil
import sys
from pathlib import Path

CASE = "macro_pin_missing"
PIN_SUFFIX = "u_acc_ph0_low.u_macro/B_CLK"


def fail(message):
    sys.exit(f"clock bad: FAIL {message}")


def main():
    if len(sys.argv) != 3:
        fail("usage: clock_bad.py GOOD_FOLDER BAD_FOLDER")
    good, bad = Path(sys.argv[1]), Path(sys.argv[2])
    case = bad / CASE
    if case.exists():
        shutil.rmtree(case)
    case.mkdir(parents=True)
    for path in good.glob("clock_*.txt"):
        shutil.copy(path, case / path.name)
    for path in good.glob("clock_*.json"):
        shutil.copy(path, case / path.name)

    # Drop the pin from its branch and from its macro in the slow report
    path = case / "clock_slow.json"
    report = json.loads(path.read_text())
    removed = 0
    for branch in report["core"]["branches"]:
        kept = [entry for entry in branch["macro_clock_pins"] if not entry["pin"].endswith(PIN_SUFFIX)]
        removed += len(branch["macro_clock_pins"]) - len(kept)
        branch["macro_clock_pins"] = kept
    for macro in report["core"]["macros"]:
        macro["clock_pins"] = [pin for pin in macro["clock_pins"] if not pin.endswith(PIN_SUFFIX)]
    if removed != 1:
        fail(f"{PIN_SUFFIX} found {removed} times in {good}/clock_slow.json, expected once")
    path.write_text(json.dumps(report))

    # Name the failure that the check must give
    (case / "reason.txt").write_text("corner slow: 21 macro clock pins on the core tree, the chip has 22\n")
    with open(bad / "cases.txt", "a") as cases:
        cases.write(f"{CASE}\n")
    print(f"clock bad: wrote {case}")


if __name__ == "__main__":
    main()
