#!/usr/bin/env python3
"""Bad copy of the derivative's floorplan for the floorplan check."""

import re
import sys
from pathlib import Path

# The lowest digitizer pad moves one pad pitch south with its bond pad and port, into the I/O filler
# that the derivative adds, so only its slot is wrong. The top macro of the east sum column moves
# west until its channel to the west column is 30 um.
PAD = "u_pad_dig_data_0"
PORT = "dig_data[0]"
PAD_SHIFT_UM = -81.0
MACRO = "u_acc_ph1_high"
NEIGHBOUR = "u_acc_ph0_high"
CHANNEL_UM = 30.0


def fail(message):
    sys.exit(f"bad_floorplan: FAIL {message}")


def move_component(text, name, dx, dy):
    pattern = re.compile(r"^(\s*-\s+" + re.escape(name) + r"\s+\S+\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*)(-?\d+)\s+(-?\d+)",
                         re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        fail(f"component {name} found {len(found)} times")
    return pattern.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + dx} {int(m.group(3)) + dy}", text)


def main():
    if len(sys.argv) != 4:
        fail("usage: bad_floorplan.py FLOORPLAN_DEF SUM_MACRO_LEF OUT_DIR")
    source, lef, out = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    text = source.read_text()
    scale = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    # Move the pad, its bond pad and its port
    dy = round(PAD_SHIFT_UM * scale)
    text = move_component(text, PAD, 0, dy)
    text = move_component(text, f"IO_BOND_{PAD}", 0, dy)
    pin = re.compile(r"(^\s*-\s+" + re.escape(PORT) + r"\s+\+\s+NET.*?\+\s+FIXED\s+\(\s*)(-?\d+)\s+(-?\d+)", re.M | re.S)
    if len(pin.findall(text)) != 1:
        fail(f"port {PORT} not found once")
    text = pin.sub(lambda m: f"{m.group(1)}{m.group(2)} {int(m.group(3)) + dy}", text, count=1)

    # Narrow the channel between the sum columns
    macros = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+RM_IHPSG13_\S+\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)", text, re.M):
        for role in (MACRO, NEIGHBOUR):
            if re.search(r"(^|[./])" + role + r"([./]|$)", match.group(1).replace("\\", "")):
                macros[role] = (match.group(1), int(match.group(2)))
    if len(macros) != 2:
        fail(f"{MACRO} or {NEIGHBOUR} not found")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY", lef.read_text(), re.M)
    if not size:
        fail(f"{lef} gives no size")
    east_name, east_x = macros[MACRO]
    west_name, west_x = macros[NEIGHBOUR]
    sum_width = float(size.group(1))
    dx = round((west_x / scale + sum_width + CHANNEL_UM) * scale) - east_x
    text = move_component(text, east_name, dx, 0)

    out.mkdir(parents=True, exist_ok=True)
    (out / "bad_floorplan.def").write_text(text)
    first, second = sorted([east_name, west_name])
    expected = [
        f"check_floorplan: FAIL pad {PAD} sits in west slot 3, the table says 4",
        f"check_floorplan: FAIL macros {first} and {second} are {CHANNEL_UM:.2f} um apart, under 40 um",
    ]
    (out / "expected.txt").write_text("\n".join(expected) + "\n")
    print(f"bad_floorplan: wrote {out / 'bad_floorplan.def'} with {PAD} moved {PAD_SHIFT_UM:g} um "
          f"and {east_name} {CHANNEL_UM:g} um from {west_name}")


if __name__ == "__main__":
    main()
