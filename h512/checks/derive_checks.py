#!/usr/bin/env python3
"""Report scripts of release 2.0 as the derivative's own checks run them.

The derivative is signed off in a third mode, capture, which the worst-path report and the fill
margin of release 2.0 do not know. Their copies in a tree of the build folder time it beside func
and shift. The tree starts from the derivative's layout scripts, so that the copies read the
derivative's settings. An edit that does not match its expected count stops the copy.
"""

import shutil
import sys
from pathlib import Path

# File, old text, new text, count
EDITS = (
    ("flow/worst_paths.tcl",
     "read_sdc $::env([dict get {func BBM_SDC shift BBM_SHIFT_SDC} $mode])",
     "read_sdc $::env([dict get {func BBM_SDC shift BBM_SHIFT_SDC capture BBM_CAPTURE_SDC} $mode])", 1),
    ("flow/worst_paths.tcl",
     "require {BBM_IN BBM_SDC BBM_SHIFT_SDC}",
     "require {BBM_IN BBM_SDC BBM_SHIFT_SDC BBM_CAPTURE_SDC}", 1),
    # BBM_MODES narrows the sessions to some modes, for the bad inputs of one mode alone.
    ("flow/worst_paths.tcl",
     "    shift slow {max 1} shift typ {} shift fast {min 1}\n  }\n",
     "    shift slow {max 1} shift typ {} shift fast {min 1}\n"
     "    capture slow {max 5} capture typ {} capture fast {min 5}\n  }\n"
     "  if {[info exists ::env(BBM_MODES)]} {\n"
     "    set sessions [concat {*}[lmap {mode corner wanted} $sessions {\n"
     "      expr {$mode in $::env(BBM_MODES) ? [list $mode $corner $wanted] : {}}\n"
     "    }]]\n"
     "  }\n", 1),
    ("flow/fill_margin.py",
     r'r"^(func|shift) (slow|typ|fast)',
     r'r"^(func|shift|capture) (slow|typ|fast)', 1),
    ("flow/fill_margin.py",
     "if len(table) != 6:\n        fail(f\"{path} gives {len(table)} of the 6 mode and corner rows\")",
     "if len(table) != 9:\n        fail(f\"{path} gives {len(table)} of the 9 mode and corner rows\")", 1),
    ("flow/fill_margin.py",
     "print(f\"fill_margin: {key[0]:5} {key[1]:6}",
     "print(f\"fill_margin: {key[0]:7} {key[1]:6}", 1),
    ("flow/fill_margin.py",
     '"fill_margin: mode  corner',
     '"fill_margin: mode    corner', 1),
)


def fail(message):
    sys.exit(f"derive_checks: FAIL {message}")


def main():
    if len(sys.argv) != 3:
        fail("usage: derive_checks.py SCRIPTS OUT")
    scripts, out = Path(sys.argv[1]), Path(sys.argv[2])
    if out.exists():
        shutil.rmtree(out)
    if not (scripts / "flow").is_dir():
        fail(f"no folder {scripts / 'flow'}, so run make h512-scripts first")
    shutil.copytree(scripts, out, ignore=shutil.ignore_patterns("backend", "stamp"))
    for name, old, new, count in EDITS:
        path = out / name
        text = path.read_text()
        if text.count(old) != count:
            fail(f"{name}: '{old.strip().splitlines()[0]}' found {text.count(old)} times, expected {count}")
        path.write_text(text.replace(old, new))
        print(f"derive_checks: {name}: {count} x '{old.strip().splitlines()[0]}'")
    print(f"derive_checks: wrote {out}")


if __name__ == "__main__":
    main()
