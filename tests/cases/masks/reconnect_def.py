# Altered copies of a chip DEF

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"reconnect_def: FAIL {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"reconnect_def: {message}", flush=True)


def statement_span(text, section, name):
    """Start and end of one statement of a DEF section, its semicolon included."""
    begin = text.index(f"\n{section} ")
    end = text.index(f"\nEND {section}", begin)
    match = re.compile(rf"^\s*- {re.escape(name)}\s", re.M).search(text, begin, end)
    if not match:
        fail(f"no {name} in {section}")
    return match.start(), text.index(";", match.start()) + 1


def pin_nets(text, cell):
    """Net of each pin of a cell."""
    begin = text.index("\nNETS ")
    end = text.index("\nEND NETS", begin)
    nets = {}
    for match in re.finditer(rf"\(\s*{re.escape(cell)}\s+(\w+)\s*\)", text[begin:end]):
        start = text.rindex("\n    - ", begin, begin + match.start()) + len("\n    - ")
        nets[match.group(1)] = text[start:text.index(" ", start)]
    return nets


def main():
    parser = argparse.ArgumentParser(description="copy of a DEF with one cell rewired, moved, resized or cut short")
    parser.add_argument("source", help="final DEF")
    parser.add_argument("output")
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--reconnect", action="store_true", help="move inputs A and B of the cell to other nets")
    change.add_argument("--move", type=float, metavar="UM", help="move the cell by this much in x")
    change.add_argument("--resize", metavar="MASTER", help="give the cell this master")
    change.add_argument("--truncate", action="store_true", help="cut the file in the middle of its nets")
    parser.add_argument("--master", default="sg13g2_or2_1", help="master of the cell, as a spare OR2 of an island")
    args = parser.parse_args()
    text = Path(args.source).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

    # Take the first cell of the master in the COMPONENTS section
    match = re.search(rf"^\s*- (\S+) {re.escape(args.master)} \+.*?\( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        fail(f"{args.source} has no {args.master}")
    cell = match.group(1)
    progress(f"cell {cell} ({args.master})")

    # Move both inputs to the first two signal nets that do not touch the cell
    # The first new net also gets a short Metal2 segment at the cell, as a router would add one.
    if args.reconnect:
        old = pin_nets(text, cell)
        if "A" not in old or "B" not in old:
            fail(f"{cell} has no nets on A and B")
        begin = text.index("\nNETS ")
        names = re.findall(r"^    - (\S+) \(", text[begin:text.index("\nEND NETS", begin)], re.M)
        targets = [name for name in names if name not in old.values()][:2]
        x, y = int(match.group(2)), int(match.group(3))
        for pin, target in zip(("A", "B"), targets):
            start, end = statement_span(text, "NETS", old[pin])
            statement = re.sub(rf"\(\s*{re.escape(cell)}\s+{pin}\s*\)\s*", "", text[start:end], count=1)
            text = text[:start] + statement + text[end:]
            start, end = statement_span(text, "NETS", target)
            statement = text[start:end].replace(f"- {target} ", f"- {target} ( {cell} {pin} ) ", 1)
            if pin == "A":
                statement = statement[:-1].rstrip() + f"\n      NEW Metal2 ( {x} {y} ) ( * {y + 2 * units} ) ;"
            text = text[:start] + statement + text[end:]
            progress(f"{cell} {pin} moved from {old[pin]} to {target}")

    # Change the place or the master of the cell
    if args.move is not None:
        shifted = int(match.group(2)) + round(args.move * units)
        text = text[:match.start(2)] + str(shifted) + text[match.end(2):]
        progress(f"{cell} moved by {args.move:g} um in x")
    if args.resize:
        start = match.group(0).index(f" {args.master} ") + match.start() + 1
        text = text[:start] + args.resize + text[start + len(args.master):]
        progress(f"{cell} given the master {args.resize}")

    # Cut the file half way through its nets
    if args.truncate:
        begin = text.index("\nNETS ")
        text = text[:(begin + text.index("\nEND NETS", begin)) // 2]
        progress("cut in the middle of the nets")

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    progress(f"wrote {args.output}")


if __name__ == "__main__":
    main()
