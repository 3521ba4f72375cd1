#!/usr/bin/env python3
"""Layout scripts of release 2.0 as the derivative runs them."""

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# File, old text, new text, count
# An edit that does not match its count stops the copy, as in g110/derive.py.
EDITS = (
    # The derivative's settings come after the flow's and take the place of any earlier value.
    ("flow/settings.tcl",
     "set slack_target -0.375\n",
     "set slack_target -0.375\n\n"
     "# Release 3.0\n"
     "source [file join [file dirname [file normalize [info script]]] .. h512 settings.tcl]\n", 1),
    ("flow/pads.tcl",
     "set location [expr {$ring_offset + $corner_size + $slot * $slot_pitch + ($slot_pitch - $pad_width) / 2.0}]",
     "set location [pad_location $side $slot]", 1),
    # The grade's Activ and GatPoly fill took 27 minutes on its 2,260 um die, so the derivative's
    # larger die gets twice the limit.
    ("flow/fill.py",
     "TIME_LIMIT = 40 * 60\n",
     "TIME_LIMIT = 80 * 60\n", 1),
    # The floorplan check takes the pads at release 2.0's pitch, each side moved as the pad ring
    # moves it.
    ("flow/check_floorplan.py",
     '"cell_lefs"]\n',
     '"cell_lefs", "pad_pitch", "pad_stretch"]\n', 1),
    ("flow/check_floorplan.py",
     "pitch = (die[2] - die[0] - 2 * (offset + corner)) / slots",
     'pitch = self.number("pad_pitch")', 1),
    ("flow/check_floorplan.py",
     "actual_slot = int(math.floor((along - offset - corner) / pitch + 1e-6))",
     "actual_slot = int(math.floor((along - offset - corner - self.pad_shift(side, slot)) / pitch + 1e-6))", 1),
    ("flow/check_floorplan.py",
     "    def check_bond_pad(self, name, side, box, bonds, bond_of):\n",
     "    def pad_shift(self, side, slot):\n"
     '        """Length by which the derivative moves a pad of release 2.0 along its side."""\n'
     "        die = self.layout[\"die\"]\n"
     "        added = die[2] - die[0] - 2 * (self.ring_offset() + self.number(\"corner_size\")) \\\n"
     "            - self.number(\"slots_per_side\") * self.number(\"pad_pitch\")\n"
     "        words = tcl_list(self.settings[\"pad_stretch\"])\n"
     "        for stretch_side, first, share in zip(words[0::3], words[1::3], words[2::3]):\n"
     "            if stretch_side == side and slot >= int(first):\n"
     "                return float(share) * added\n"
     "        return 0.0\n\n"
     "    def check_bond_pad(self, name, side, box, bonds, bond_of):\n", 1),
)

# Files of the flow replaced whole by the derivative's: file, replacement
REPLACED = (
    ("flow/macros.tcl", "h512/macros.tcl"),
)


def fail(message):
    sys.exit(f"derive: FAIL {message}")


def main():
    if len(sys.argv) != 2:
        fail("usage: derive.py OUT")
    out = Path(sys.argv[1])
    # Make the grade's tree, then add the derivative's scripts to it
    grade = subprocess.run([sys.executable, str(ROOT / "g110/derive.py"), str(out)])
    if grade.returncode != 0:
        fail("the grade's scripts could not be derived")
    shutil.copytree(ROOT / "h512", out / "h512", ignore=shutil.ignore_patterns("*.patch", "*.mk"))
    for name, source in REPLACED:
        shutil.copyfile(ROOT / source, out / name)
        print(f"derive: {name} replaced by {source}")
    for name, old, new, count in EDITS:
        path = out / name
        text = path.read_text()
        if text.count(old) != count:
            fail(f"{name}: '{old.strip()}' found {text.count(old)} times, expected {count}")
        path.write_text(text.replace(old, new))
        print(f"derive: {name}: {count} x '{old.strip().splitlines()[0]}'")
    print(f"derive: wrote {out}")


if __name__ == "__main__":
    main()
