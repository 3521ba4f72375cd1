# Altered copies of a chip stream

import argparse
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "eco2"))

from mask_list import kit_names  # noqa: E402

CLEAR_SIZE = 2.0
SEARCH_STEP = 50.0


def fail(message):
    print(f"move_cell: FAIL {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"move_cell: {message}", flush=True)


def kit_layer(name):
    """Layer and datatype of a kit name, the drawing purpose for a bare layer name."""
    numbers = {kit: pair for pair, kit in kit_names().items()}
    full = name if "." in name else f"{name}.drawing"
    if full not in numbers:
        fail(f"the kit names no layer {name}")
    return full, numbers[full]


def clear_box(layout, top, index):
    """A square away from every shape of the layer, on a grid over the die."""
    size = round(CLEAR_SIZE / layout.dbu)
    step = round(SEARCH_STEP / layout.dbu)
    die = top.bbox()
    for y in range(die.bottom + 2 * step, die.top - 2 * step, step):
        for x in range(die.left + 2 * step, die.right - 2 * step, step):
            box = db.Box(x, y, x + size, y + size)
            if top.begin_shapes_rec_overlapping(index, box.enlarged(size, size)).at_end():
                return box
    fail("no clear place for the shape")


def main():
    parser = argparse.ArgumentParser(description="copy of a stream with one cell moved or one shape added")
    parser.add_argument("stream")
    parser.add_argument("output")
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--move", type=float, metavar="UM", help="move one standard cell by this much in x")
    change.add_argument("--add", metavar="LAYER", help="add one square on this kit layer, e.g. Metal2")
    change.add_argument("--unnamed", action="store_true", help="add one square on a layer the kit does not name")
    parser.add_argument("--cell", default="sg13g2_nand2_1", help="master of the cell to move")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.stream)
    top = layout.top_cell()
    progress(f"read {args.stream}, top {top.name}")

    # Move the lowest, leftmost instance of the master
    if args.move is not None:
        master = layout.cell(args.cell)
        if master is None:
            fail(f"{args.stream} has no cell {args.cell}")
        instances = [instance for instance in top.each_inst() if instance.cell_index == master.cell_index()]
        if not instances:
            fail(f"{top.name} places no {args.cell}")
        instance = min(instances, key=lambda item: (item.bbox().bottom, item.bbox().left))
        before = instance.bbox()
        instance.transform(db.Trans(db.Vector(round(args.move / layout.dbu), 0)))
        progress(f"moved the {args.cell} at {before.left * layout.dbu:.2f}, {before.bottom * layout.dbu:.2f} um "
                 f"by {args.move:g} um in x")

    # Add a square in a clear place of a kit layer
    if args.add:
        name, (layer, datatype) = kit_layer(args.add)
        index = layout.layer(layer, datatype)
        box = clear_box(layout, top, index)
        top.shapes(index).insert(box)
        progress(f"added {box.to_dtype(layout.dbu)} um on {name} {layer}/{datatype}")

    # Add a square on the first layer from 255 down that the kit leaves unnamed
    if args.unnamed:
        named = kit_names()
        layer = next(number for number in range(255, 0, -1) if (number, 0) not in named)
        box = db.Box(top.bbox().center(), top.bbox().center() + db.Vector(2000, 2000))
        top.shapes(layout.layer(layer, 0)).insert(box)
        progress(f"added a square on {layer}/0, which the kit does not name")

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    layout.write(args.output)
    progress(f"wrote {args.output}")


if __name__ == "__main__":
    main()
