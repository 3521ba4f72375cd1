# Final DEF with the metal fill of the layout stream

import os
import re
import sys

import klayout.db as db

FILL = 22
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILL_NET = "FILL_SHAPES"


def fail(message):
    print(f"fill_def: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    gds_path = os.environ["BBM_GDS"]
    def_path = os.environ["BBM_DEF"]
    out_path = os.environ["BBM_FILLED_DEF"]

    # Read the fill shapes of every metal layer
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        fail(f"cannot read {gds_path}: {error}")
    top = layout.top_cell()
    if top is None:
        fail(f"{gds_path} has no single top cell")
    scale = round(layout.dbu * 1000)
    shapes = []
    for name, number in METALS.items():
        index = layout.find_layer(number, FILL)
        region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            fail(f"{gds_path} has no fill on {name} ({number}/{FILL})")
        count = 0
        for polygon in region.each():
            if polygon.is_box():
                box = polygon.bbox()
                shapes.append(f"    + RECT {name} ( {box.left * scale} {box.bottom * scale} ) "
                              f"( {box.right * scale} {box.top * scale} )\n")
            else:
                points = " ".join(f"( {point.x * scale} {point.y * scale} )" for point in polygon.each_point_hull())
                shapes.append(f"    + POLYGON {name} {points}\n")
            count += 1
        print(f"fill_def: {count} fill shapes on {name}, {region.area() * layout.dbu ** 2 / 1e6:.3f} mm2", flush=True)

    # Add them as one grounded special net
    # The extractor then counts each signal wire's capacitance to the fill as capacitance to ground,
    # which bounds the delay of floating fill from above.
    with open(def_path) as handle:
        text = handle.read()
    if not re.search(r"^UNITS DISTANCE MICRONS 1000 ;", text, re.M):
        fail(f"{def_path} is not in units of 1/1000 um")
    match = re.search(r"^SPECIALNETS (\d+) ;\n", text, re.M)
    if not match:
        fail(f"{def_path} has no SPECIALNETS section")
    block = f"- {FILL_NET}\n" + "".join(shapes) + "    + USE GROUND ;\n"
    text = text[:match.start()] + f"SPECIALNETS {int(match.group(1)) + 1} ;\n" + block + text[match.end():]
    with open(out_path, "w") as handle:
        handle.write(text)
    print(f"fill_def: wrote {out_path} with {len(shapes)} fill shapes", flush=True)


if __name__ == "__main__":
    main()
