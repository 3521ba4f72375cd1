# Layout density report

import argparse
import json
import os
import sys
from pathlib import Path

import klayout.db as db

# Layers as the kit's density rules count them: drawn, filler and mask shapes, less slits
LAYERS = [
    ("Activ", 1, [0, 20, 22], "AFil_g", "AFil_g1", "AFil_g_w", "AFil_g2", "AFil_g3"),
    ("GatPoly", 5, [0, 22], "GFil_g", None, None, None, None),
    ("Metal1", 8, [0, 22], "M1_j", "M1_k", "MFil_h_w", "MFil_h", "MFil_k"),
    ("Metal2", 10, [0, 22], "Mn_j", "Mn_k", "MFil_h_w", "MFil_h", "MFil_k"),
    ("Metal3", 30, [0, 22], "Mn_j", "Mn_k", "MFil_h_w", "MFil_h", "MFil_k"),
    ("Metal4", 50, [0, 22], "Mn_j", "Mn_k", "MFil_h_w", "MFil_h", "MFil_k"),
    ("Metal5", 67, [0, 22], "Mn_j", "Mn_k", "MFil_h_w", "MFil_h", "MFil_k"),
    ("TopMetal1", 126, [0, 22], "TM1_c", "TM1_d", None, None, None),
    ("TopMetal2", 134, [0, 22], "TM2_c", "TM2_d", None, None, None),
]
SLIT = 24


def fail(message):
    print(f"density: FAIL {message}")
    sys.exit(1)


def kit_rules():
    """The kit's rule values: its defaults, overridden by the process values, as its decks take them."""
    klayout = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout"
    paths = [klayout / "tech/drc/rule_decks/sg13g2_tech_default.json",
             klayout / "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"]
    rules = {}
    for path in paths:
        try:
            rules.update(json.loads(path.read_text())["drc_rules"])
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read the kit's density limits from {path}: {error}")
    missing = {key for layer in LAYERS for key in layer[3:] if key and key not in rules}
    if missing:
        fail(f"the kit's rule files give no {', '.join(sorted(missing))}")
    return paths[-1], rules


def read_layout(path):
    if not Path(path).is_file():
        fail(f"no layout {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def chip_region(layout, top):
    """Chip outline in the kit's order: prBoundary, then EdgeSeal boundary, then the extent."""
    for name, layer, datatype in (("prBoundary", 189, 0), ("EdgeSeal boundary", 39, 4)):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                return name, region.merged()
    box = top.bbox()
    if box.empty() or box.area() == 0:
        fail("the layout is empty")
    return "extent", db.Region(box)


def layer_region(layout, top, layer, datatypes, threads):
    region = db.Region()
    region.threads = threads
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    index = layout.find_layer(layer, SLIT)
    if index is not None:
        region -= db.Region(top.begin_shapes_rec(index))
    return region.merged()


def window_starts(low, high, size, step):
    """Window origins of the kit's grid, with a last window flush with the top or right edge."""
    count = max(1 + int((high - low - size) // step), 1)
    starts = [low + step * index for index in range(count)]
    if high - low > size + (count - 1) * step:
        starts.append(max(high - size, low))
    return starts


def measure(path, rules, threads):
    layout, top = read_layout(path)
    dbu = layout.dbu
    outline_name, outline = chip_region(layout, top)
    chip_area = outline.area() * dbu * dbu
    bbox = outline.bbox()
    print(f"density: {path}: top {top.name}, chip area {chip_area:.0f} um2 from the {outline_name}")
    figures = {}
    for name, layer, datatypes, _, _, width_key, _, _ in LAYERS:
        region = layer_region(layout, top, layer, datatypes, threads)
        total = region.area() * dbu * dbu / chip_area
        windows = []
        size = float(rules[width_key if width_key else "MFil_h_w"])
        size_dbu = int(round(size / dbu))
        step_dbu = size_dbu // 2
        for x in window_starts(bbox.left, bbox.right, size_dbu, step_dbu):
            for y in window_starts(bbox.bottom, bbox.top, size_dbu, step_dbu):
                window = db.Box(x, y, x + size_dbu, y + size_dbu)
                inside = (outline & db.Region(window)).area()
                if inside > 0:
                    windows.append((region.area(window) / inside, x * dbu, y * dbu))
        if not windows:
            fail(f"{path} has no density window inside its {outline_name}")
        figures[name] = (total, windows, size)
        low = min(windows)
        high = max(windows)
        print(f"density: {name}: global {100 * total:.2f}%, windows {100 * low[0]:.2f}% to {100 * high[0]:.2f}%")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Global and local densities of the fill layers")
    parser.add_argument("after", help="filled layout")
    parser.add_argument("--before", help="layout before fill")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    rules_path, rules = kit_rules()
    before = measure(args.before, rules, args.threads) if args.before else None
    after = measure(args.after, rules, args.threads)

    # Hold each figure to the kit's limits
    lines = [
        f"# Density of {args.after}, written by flow/density.py",
        f"# Limits from {rules_path}; windows of the size shown, stepped by half of it",
        "",
        f"{'layer':<10} {'before':>8} {'after':>8} {'global limit':>14} {'window':>7}"
        f" {'worst low':>10} {'at (um)':>14} {'worst high':>10} {'at (um)':>14} {'window limit':>14}  verdict",
    ]
    failures = []
    for name, _, _, min_key, max_key, width_key, window_min_key, window_max_key in LAYERS:
        total, windows, size = after[name]
        low = min(windows)
        high = max(windows)
        global_min = float(rules[min_key])
        global_max = float(rules[max_key]) if max_key else 1.0
        window_min = float(rules[window_min_key]) if window_min_key else None
        window_max = float(rules[window_max_key]) if window_max_key else None
        broken = []
        if not global_min <= total <= global_max:
            broken.append("global")
        if window_min is not None and (low[0] < window_min or high[0] > window_max):
            broken.append("window")
        failures += [f"{name} {kind}" for kind in broken]
        before_text = f"{100 * before[name][0]:7.2f}%" if before else "       -"
        global_text = f"{100 * global_min:.0f}..{100 * global_max:.0f}%"
        window_text = f"{100 * window_min:.0f}..{100 * window_max:.0f}%" if window_min is not None else "none"
        lines.append(
            f"{name:<10} {before_text:>8} {100 * total:7.2f}% {global_text:>14} {size:7.0f}"
            f" {100 * low[0]:9.2f}% {f'{low[1]:.0f},{low[2]:.0f}':>14}"
            f" {100 * high[0]:9.2f}% {f'{high[1]:.0f},{high[2]:.0f}':>14} {window_text:>14}  "
            + ("FAIL " + " ".join(broken) if broken else "pass"))
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[3:]))
    print(f"density: wrote {args.report}")
    if failures:
        fail(f"limits broken: {', '.join(failures)}")


if __name__ == "__main__":
    main()
