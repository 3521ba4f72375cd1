"""The kit's rules of the two top metals and the via between them, recommended ones included.

The kit's TM2.bR wants 5 um of space beside a TopMetal2 line wider than 5 um over a parallel run of
more than 50 um, as between the fingers of a supply pad link. Sign-off's drc runs the kit's deck
with that rule, which misses such fingers (below). This script keeps the layers that the kit's
topmetal1, topvia2 and topmetal2 tables read (TopMetal1, TopVia2, TopMetal2, the inductor mark
and the edge seal), and on that copy
1. runs the kit's main deck (ihp-sg13g2.drc, as installed) with those tables alone and with the
   recommended rules on;
2. measures TM2.bR as the rule's text states it: every space or notch of the merged TopMetal2
   outside inductors that is narrower than 5 um over a run of more than 50 um, where at least
   one of the two edges runs for more than 50 um along metal wider than 5 um. The deck's own
   TM2.bR compares each line with the wide parts of the same layer and misses two equal wide
   lines side by side (two 10 um lines 3 um apart over 70 um give it no marker), which is the
   shape of a link's fingers.
It fails on any marker of either.

    python top_metal.py GDS OUT_DIR [--top NAME] [--threads N] [--bad]

--bad adds two TopMetal2 bars 10 um wide, 70 um long and 3 um apart where the copy has no
TopMetal2 within 10 um, so that the check can be seen to fail on its own TM2.bR measure.
Environment: PDK_ROOT. Exit 0 only when the deck ran to its end, its report holds the categories
below, and neither the deck nor the own measure has a marker.
"""

import argparse
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

TM1 = (126, 0)
TV2 = (133, 0)
TM2 = (134, 0)
KEEP = {TM1, TV2, TM2, (27, 0), (39, 0)}
TABLES = "topmetal1 topvia2 topmetal2"

# Categories that the report must hold, so that a deck that stopped early, lost a table or ran
# without its recommended rules fails
NEEDED = ["TM1.a", "TM1.b", "TV2.a", "TV2.b", "TM2.a", "TM2.b", "TM2.bR"]


def fail(message):
    print(f"top_metal: FAIL {message}")
    sys.exit(1)


def add_bars(layout, top):
    """Two bars that break TM2.bR, placed where no TopMetal2 stands within 10 um."""
    dbu = layout.dbu
    wide, gap, length, margin = (int(value / dbu) for value in (10.0, 3.0, 70.0, 10.0))
    across = wide + gap + wide
    metal = db.Region(top.begin_shapes_rec(layout.layer(*TM2)))
    die = top.bbox()
    free = db.Region(die) - metal.sized(margin)
    # Centres of a free box of the bars' size: the free region shrunk by half the box
    centres = free.sized(-(length // 2), -(across // 2), 2)
    if centres.is_empty():
        fail("no room for the bad copy's bars")
    middle = die.center()
    best = min(centres.each(), key=lambda polygon: polygon.bbox().center().distance(middle))
    box = best.bbox()
    centre = box.center() if best.inside(box.center()) else next(best.each_point_hull())
    x0 = centre.x - length // 2
    y0 = centre.y - across // 2
    shapes = top.shapes(layout.layer(*TM2))
    shapes.insert(db.Box(x0, y0, x0 + length, y0 + wide))
    shapes.insert(db.Box(x0, y0 + wide + gap, x0 + length, y0 + across))
    print(f"top_metal: bad copy, two TopMetal2 bars of 10 um, 3 um apart, over 70 um at "
          f"({x0 * dbu:.2f}, {y0 * dbu:.2f}) um")


def wide_line_spaces(layout, top):
    """TM2.bR by its text: spaces and notches under 5 um over more than 50 um beside wide metal."""
    dbu = layout.dbu
    space, width, run = (int(round(value / dbu)) for value in (5.0, 5.0, 50.0))
    metal = db.Region(top.begin_shapes_rec(layout.find_layer(*TM2)))
    inductor = layout.find_layer(27, 0)
    if inductor is not None:
        metal -= db.Region(top.begin_shapes_rec(inductor))
    metal.merge()
    wide_edges = metal.sized(-(width // 2)).sized(width // 2).edges()
    pairs = metal.space_check(space, False, db.Metrics.Euclidian, None, run + 1, None)
    places = []
    for pair in pairs.each():
        beside = max((db.Edges([edge]) & wide_edges).length() for edge in (pair.first, pair.second))
        if beside > run:
            box = pair.bbox()
            length = max(box.width(), box.height()) * dbu
            places.append(f"({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f}) "
                          f"{pair.distance() * dbu:.2f} um apart over {length:.2f} um")
    return pairs.count(), places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top", default="bbm_chip")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()

    deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc")
    if not os.path.isfile(deck):
        fail(f"no deck at {deck}")
    if not os.path.isfile(args.gds):
        fail(f"no layout stream at {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    args.out = os.path.abspath(args.out)

    # Copy of the layers that the three tables read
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
    for layer in (TM1, TV2, TM2):
        if layout.find_layer(*layer) is None:
            fail(f"the stream has no layer {layer[0]}/{layer[1]}")
    if args.bad:
        add_bars(layout, top)
    copy = os.path.join(args.out, "top_metals.gds")
    layout.write(copy)
    print(f"top_metal: {args.gds}: kept {len(list(layout.layer_indexes()))} layers, dropped {dropped}")

    # The kit's main deck, as installed, on the three tables with the recommended rules on
    report = os.path.join(args.out, "top_metal.lyrdb")
    log = os.path.join(args.out, "top_metal.log")
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    switches = {"input": copy, "topcell": args.top, "report": report, "log": log,
                "threads": str(args.threads), "run_mode": "deep", "tables": TABLES,
                "no_feol": "true", "no_beol": "true", "no_offgrid": "true", "no_angle": "true",
                "no_pin": "true", "no_forbidden": "true", "no_recommended": "false",
                "precheck_drc": "false"}
    command = ["klayout", "-b", "-r", deck]
    for name, value in switches.items():
        command += ["-rd", f"{name}={value}"]
    with open(os.path.join(args.out, "klayout.txt"), "w", encoding="utf-8") as output:
        run = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, check=False)
    if run.returncode != 0:
        fail(f"the deck exited {run.returncode}, see {args.out}/klayout.txt")
    if not os.path.isfile(log) or "completed in" not in open(log, encoding="utf-8").read():
        fail(f"the deck did not run to its end, see {args.out}/klayout.txt")
    if "RECOMMENDED enabled: true" not in open(log, encoding="utf-8").read():
        fail("the deck ran without its recommended rules")
    if not os.path.isfile(report):
        fail("the deck wrote no report")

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
        if len(places.setdefault(name, [])) < 5:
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
    with open(os.path.join(args.out, "counts.txt"), "w", encoding="utf-8") as handle:
        for name in sorted(names):
            handle.write(f"{name} {counts.get(name, 0)}\n")
    broken = sorted(name for name in names if counts.get(name, 0))
    for name in broken:
        print(f"top_metal: deck {name}: {counts[name]} markers, at {'; '.join(places[name])} um")
    print(f"top_metal: deck, {len(names)} rules of the tables {TABLES}, recommended ones included: "
          f"{sum(counts[name] for name in broken)} markers")

    # TM2.bR by its text
    narrow, own = wide_line_spaces(layout, top)
    for place in own:
        print(f"top_metal: own TM2.bR at {place}")
    print(f"top_metal: own TM2.bR: {narrow} spaces under 5 um over more than 50 um, "
          f"{len(own)} of them beside wide metal")
    if broken or own:
        fail(f"{sum(counts[name] for name in broken)} deck markers ({', '.join(broken) or 'none'}), "
             f"{len(own)} own TM2.bR markers")
    print("top_metal: PASS no deck marker, no own TM2.bR marker")


if __name__ == "__main__":
    main()
