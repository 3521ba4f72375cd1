"""The kit's slit rules on a chip's layout stream, over the whole die.

The kit's rules for metal slits (Slt.*) are among its extra rules, which sign-off leaves out of a
release run above 10,000 cells, and which take long on the whole of this chip. They read only the
metals, their slit and fill layers, the vias between the top metals, the pad layers (dfpad,
Passiv), the recognition layer and MIM; the SRAM, seal ring and RF memory marks are kept so that
the deck's other rules judge the metals as on the chip. This script keeps those layers of the layout, runs the
kit's extra deck (sg13g2_maximal.drc) on the copy, and fails on any marker of a slit rule. The
deck's other rules run on the copy too; since the copy lacks the device layers, they are only
counted, in the report, and judge nothing.

    python slits.py GDS OUT_DIR [--top NAME] [--threads N] [--bad]

--bad adds a 40 um square of TopMetal2 in the middle of the die, which needs slits, so that the
check can be seen to fail on a layout that breaks a slit rule.
Environment: PDK_ROOT. Exit 0 only when the deck ran to its end and no slit rule has a marker.
"""

import argparse
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

# Layers that the slit rules read, as (layer, datatype)
METALS = [(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0)]
SLITS = [(8, 24), (10, 24), (30, 24), (50, 24), (67, 24), (126, 24), (134, 24)]
FILLS = [(8, 22), (10, 22), (30, 22), (50, 22), (67, 22), (126, 22), (134, 22)]
VIAS = [(19, 0), (29, 0), (49, 0), (66, 0), (125, 0), (133, 0)]
OTHERS = [(41, 0), (41, 35), (41, 36), (9, 0), (99, 0), (36, 0), (25, 0), (39, 0), (147, 0)]
KEEP = set(METALS + SLITS + FILLS + VIAS + OTHERS)

# The slit rules whose categories must be in the deck's report, so that a report without them,
# from a deck that stopped early or changed, fails
NEEDED = ["Slt.c.M1", "Slt.c.M2", "Slt.c.M3", "Slt.c.M4", "Slt.c.M5", "Slt.c.TM1", "Slt.c.TM2"]


def fail(message):
    print(f"slits: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top", default="bbm_chip")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()

    deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc")
    if not os.path.isfile(deck):
        fail(f"no deck at {deck}")
    if not os.path.isfile(args.gds):
        fail(f"no layout stream at {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    args.out = os.path.abspath(args.out)

    # Copy of the layers that the slit rules read
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    dropped = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in KEEP:
            layout.delete_layer(index)
            dropped += 1
    if args.bad:
        box = top.bbox()
        half = int(20.0 / layout.dbu)
        center = box.center()
        top.shapes(layout.layer(134, 0)).insert(
            db.Box(center.x - half, center.y - half, center.x + half, center.y + half))
        print(f"slits: bad copy, a 40 um TopMetal2 square at ({center.x * layout.dbu:.2f}, "
              f"{center.y * layout.dbu:.2f}) um")
    copy = os.path.join(args.out, "metals.gds")
    layout.write(copy)
    print(f"slits: {args.gds}: kept {len(list(layout.layer_indexes()))} layers, dropped {dropped}")

    # The kit's extra deck, as installed
    report = os.path.join(args.out, "maximal.lyrdb")
    log = os.path.join(args.out, "maximal.log")
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={copy}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={args.threads}",
               "-rd", "run_mode=deep"]
    with open(os.path.join(args.out, "klayout.txt"), "w", encoding="utf-8") as output:
        run = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, check=False)
    if not os.path.isfile(log) or "completed in" not in open(log, encoding="utf-8").read():
        fail(f"the deck did not run to its end (exit {run.returncode}), see {args.out}/klayout.txt")
    if not os.path.isfile(report):
        fail(f"the deck wrote no report (exit {run.returncode})")

    # Count the markers of each rule
    database = rdb.ReportDatabase("")
    database.load(report)
    names = [category.name() for category in database.each_category()]
    missing = [name for name in NEEDED if name not in names]
    if missing:
        fail(f"the report has no category for {', '.join(missing)}")
    counts = {}
    places = {}
    for item in database.each_item():
        name = database.category_by_id(item.category_id()).name()
        counts[name] = counts.get(name, 0) + 1
        if name.startswith("Slt.") and len(places.setdefault(name, [])) < 5:
            for value in item.each_value():
                box = None
                if value.is_polygon():
                    box = value.polygon().bbox()
                elif value.is_box():
                    box = value.box()
                elif value.is_edge_pair():
                    box = value.edge_pair().bbox()
                if box is not None:
                    places[name].append(f"({box.left:.2f}, {box.bottom:.2f})")
                    break
    slit_rules = sorted(name for name in names if name.startswith("Slt."))
    with open(os.path.join(args.out, "counts.txt"), "w", encoding="utf-8") as handle:
        for name in sorted(names):
            handle.write(f"{name} {counts.get(name, 0)}\n")
    others = {name: count for name, count in counts.items() if not name.startswith("Slt.")}
    if others:
        print("slits: other rules on the copy, not judged here: "
              + ", ".join(f"{name} {count}" for name, count in sorted(others.items())))
    broken = [name for name in slit_rules if counts.get(name, 0)]
    for name in broken:
        print(f"slits: {name}: {counts[name]} markers, at {'; '.join(places.get(name, []))} um")
    if broken:
        fail(f"{sum(counts[name] for name in broken)} markers of {len(broken)} slit rules "
             f"({', '.join(broken)})")
    print(f"slits: PASS {len(slit_rules)} slit rules, no marker")


if __name__ == "__main__":
    main()
