# Mask list of a metal-only ECO

import argparse
import hashlib
import json
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

KIT_TECH = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech"
MAX_THREADS = 4

# Tile edge (um)
# On the 1.2 stream the XOR took 62 s in 100 um tiles with four threads, 65 s in 60 um, 68 s in
# 200 um and 77 s in 500 um tiles.
TILE = 100.0

# The XOR shapes go into xor.gds for viewing up to this many. Two unrelated releases of the chip
# gave 425 MB of them.
XOR_SHAPES_LIMIT = 200000


def fail(message):
    print(f"mask_list: FAIL {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"mask_list: {message}", flush=True)


def kit_names():
    """Kit name of every layer and datatype, from the kit's layer properties."""
    path = KIT_TECH / "sg13g2.lyp"
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the kit's layer names from {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)", (entry.findtext("source") or "").strip())
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        fail(f"{path} names no layer")
    return names


def metal_groups(names):
    """Layer groups of the kit's back-end stack from Metal1 upward, with their heights in its 2.5D view."""
    path = KIT_TECH / "d25/sg13g2_beol.lyd25"
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"cannot read the kit's layer stack from {path}: {error.strerror}")
    inputs = {variable: (int(layer), int(datatype)) for variable, layer, datatype
              in re.findall(r"^\s*(\w+)\s*=\s*input\(\s*(\d+)\s*,\s*(\d+)\s*\)\s*$", text, re.M)}
    heights = {}
    for variable, zstart in re.findall(r"^\s*z\(\s*(\w+)\s*,.*?zstart:\s*([-0-9.]+)", text, re.M):
        if variable in inputs and inputs[variable] in names:
            heights[names[inputs[variable]].split(".")[0]] = float(zstart)
    if "Metal1" not in heights or "TopMetal2" not in heights:
        fail(f"{path} stacks no Metal1 or no TopMetal2")
    return {group: zstart for group, zstart in heights.items() if zstart >= heights["Metal1"]}


def label(row):
    return f"{row['name']} {row['layer']}/{row['datatype']}"


def read_stream(path):
    if not Path(path).is_file():
        fail(f"no stream {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    if tops[0].bbox().empty():
        fail(f"{path} has an empty top cell {tops[0].name}")
    return layout, tops[0]


def placements(cell):
    """Each child's placements in a cell, as a digest and a multiplicity."""
    layout = cell.layout()
    groups = {}
    for instance in cell.each_inst():
        text = instance.cplx_trans.to_s()
        count = 1
        if instance.is_regular_array():
            text += f" {instance.a} {instance.b} {instance.na} {instance.nb}"
            count = instance.na * instance.nb
        entry = groups.setdefault(instance.cell_index, [[], 0])
        entry[0].append(text)
        entry[1] += count
    return {child: (hashlib.sha1("\n".join(sorted(texts)).encode()).hexdigest(), count)
            for child, (texts, count) in groups.items()}


def text_digests(layout, top):
    """Digest and count of the flat texts of each layer, built up the hierarchy."""
    layers = list(layout.layer_indexes())
    results = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        children = sorted(placements(cell).items(), key=lambda item: layout.cell(item[0]).name)
        for index in layers:
            own = sorted((shape.text_string, shape.text_trans.to_s())
                         for shape in cell.shapes(index).each(db.Shapes.STexts))
            parts = [repr(own)]
            count = len(own)
            for child, (digest, multiplicity) in children:
                below = results.get((child, index))
                if below:
                    parts.append(f"{below[0]} {digest}")
                    count += below[1] * multiplicity
            if count:
                results[(cell_index, index)] = (hashlib.sha1("\n".join(parts).encode()).hexdigest(), count)
    return {layout.get_info(index): results.get((top.cell_index(), index), (None, 0)) for index in layers}


def main():
    parser = argparse.ArgumentParser(description="layers that differ between two streams")
    parser.add_argument("base", help="stream of the base")
    parser.add_argument("eco", help="stream of the ECO")
    parser.add_argument("--out", required=True, help="folder for masks.txt and masks.json")
    parser.add_argument("--threads", type=int, default=MAX_THREADS)
    parser.add_argument("--frozen", default="", help="layers that must not change, e.g. Metal5,TopMetal1")
    args = parser.parse_args()
    start = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("masks.txt", "masks.json", "xor.gds"):
        (out / name).unlink(missing_ok=True)
    threads = max(1, min(args.threads, MAX_THREADS))

    # Name the layers from the kit
    names = kit_names()
    metal = metal_groups(names)
    groups = {name.split(".")[0] for name in names.values()}
    frozen = args.frozen.replace(",", " ").split()
    unknown = [word for word in frozen if word not in groups and word not in names.values()]
    if unknown:
        fail(f"the kit names no layer {', '.join(unknown)} for --frozen")
    progress(f"metal layers of the kit: {', '.join(sorted(metal, key=metal.get))}")

    # Read both streams
    base, base_top = read_stream(args.base)
    eco, eco_top = read_stream(args.eco)
    if abs(base.dbu - eco.dbu) > 1e-12:
        fail(f"the database units differ: {base.dbu} um in {args.base}, {eco.dbu} um in {args.eco}")
    progress(f"read {args.base} (top {base_top.name}) and {args.eco} (top {eco_top.name}) "
             f"in {time.time() - start:.0f} s")
    pairs = sorted({(info.layer, info.datatype) for layout in (base, eco) for info in
                    (layout.get_info(index) for index in layout.layer_indexes())})
    unnamed = [f"{layer}/{datatype}" for layer, datatype in pairs if (layer, datatype) not in names]
    if unnamed:
        fail(f"layers that the kit does not name: {', '.join(unnamed)}")

    # XOR every layer by tiles
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = base.dbu
    processor.tile_size(TILE, TILE)
    script = []
    rows = []
    for number, (layer, datatype) in enumerate(pairs):
        row = {"layer": layer, "datatype": datatype, "name": names[(layer, datatype)]}
        row["group"] = row["name"].split(".")[0]
        row["kind"] = "metal" if row["group"] in metal else "base"
        for side, (layout, top) in (("base", (base, base_top)), ("eco", (eco, eco_top))):
            index = layout.find_layer(layer, datatype)
            row[f"in_{side}"] = index is not None
            if index is None:
                row[f"polygons_{side}"] = 0
                processor.input(f"{side}{number}", db.Region())
            else:
                row[f"polygons_{side}"] = db.Region(top.begin_shapes_rec(index)).count()
                processor.input(f"{side}{number}", top.begin_shapes_rec(index))
        row["xor"] = db.Region()
        processor.output(f"xor{number}", row["xor"])
        script.append(f"_output(xor{number}, base{number} ^ eco{number}, true)")
        rows.append(row)
    processor.queue("; ".join(script))
    progress(f"XOR of {len(pairs)} layers in {TILE:g} um tiles with {threads} threads")
    xor_start = time.time()
    try:
        processor.execute("mask_list XOR")
    except RuntimeError as error:
        fail(f"the XOR stopped: {error}")
    progress(f"XOR done in {time.time() - xor_start:.0f} s")

    # Compare the texts, which the XOR does not see
    text_start = time.time()
    base_texts = text_digests(base, base_top)
    eco_texts = text_digests(eco, eco_top)
    progress(f"texts compared in {time.time() - text_start:.0f} s")

    # Sum up each layer
    xor_layout = db.Layout()
    xor_layout.dbu = base.dbu
    xor_top = xor_layout.create_cell(f"{base_top.name}_xor")
    area_unit = base.dbu * base.dbu
    for row in rows:
        merged = row.pop("xor").merged()
        row["xor_polygons"] = merged.count()
        row["xor_area_um2"] = round(merged.area() * area_unit, 4)
        info = db.LayerInfo(row["layer"], row["datatype"])
        base_digest, row["texts_base"] = base_texts.get(info, (None, 0))
        eco_digest, row["texts_eco"] = eco_texts.get(info, (None, 0))
        row["texts"] = "same" if base_digest == eco_digest else "differ"
        row["status"] = "changed" if row["xor_polygons"] or row["texts"] == "differ" else "unchanged"
        if row["xor_polygons"]:
            xor_top.shapes(xor_layout.layer(info)).insert(merged)

    # Apply the rules
    changed = [row for row in rows if row["status"] == "changed"]
    masks = sorted({row["group"] for row in changed if row["xor_polygons"]}, key=lambda group: (metal.get(group, -1), group))
    base_changed = [row for row in changed if row["kind"] == "base"]
    frozen_changed = [row for row in changed if row["group"] in frozen or row["name"] in frozen]
    problems = []
    if base_changed:
        problems.append(f"base layers changed: {', '.join(label(row) for row in base_changed)}")
    if frozen_changed:
        problems.append(f"frozen layers changed: {', '.join(label(row) for row in frozen_changed)}")
    verdict = "FAIL" if problems else "PASS"

    # Write the list
    xor_shapes = sum(row["xor_polygons"] for row in rows)
    if 0 < xor_shapes <= XOR_SHAPES_LIMIT:
        xor_layout.write(str(out / "xor.gds"))
        progress(f"wrote the {xor_shapes} XOR shapes to {out / 'xor.gds'}")
    elif xor_shapes:
        progress(f"{xor_shapes} XOR shapes, too many for xor.gds")
    summary = {
        "base": str(args.base), "eco": str(args.eco), "base_top": base_top.name, "eco_top": eco_top.name,
        "frozen": frozen, "verdict": verdict.lower(), "problems": problems, "masks": masks,
        "changed_layers": [row["name"] for row in changed],
        "base_layers_changed": [row["name"] for row in base_changed],
        "frozen_layers_changed": [row["name"] for row in frozen_changed],
        "layers": rows,
    }
    (out / "masks.json").write_text(json.dumps(summary, indent=1) + "\n")
    lines = [f"# Mask list of {args.eco} against {args.base}, written by eco2/mask_list.py", "",
             f"Masks changed: {', '.join(masks) if masks else 'none'}", "",
             f"Base layers changed: {', '.join(label(row) for row in base_changed) or 'none'}",
             f"Frozen layers: {', '.join(frozen) or 'none given'}, "
             f"changed: {', '.join(label(row) for row in frozen_changed) or 'none'}",
             f"Verdict: {verdict}", "",
             "Texts are not mask data, so a layer whose texts alone differ is changed but puts no mask on the list.",
             "Every layer outside the back-end stack from Metal1 up counts as base, markers and pad openings included.",
             "",
             f"{'layer':<8} {'name':<22} {'kind':<6} {'polygons base':>14} {'polygons ECO':>13} "
             f"{'XOR polygons':>13} {'XOR area (um2)':>15} {'texts':>7}  status"]
    for row in rows:
        lines.append(f"{row['layer']}/{row['datatype']:<{7 - len(str(row['layer']))}} {row['name']:<22} "
                     f"{row['kind']:<6} {row['polygons_base']:>14} {row['polygons_eco']:>13} "
                     f"{row['xor_polygons']:>13} {row['xor_area_um2']:>15.3f} {row['texts']:>7}  {row['status']}")
    (out / "masks.txt").write_text("\n".join(lines) + "\n")

    print("\n".join(lines[2:7]))
    progress(f"wrote {out / 'masks.txt'} and {out / 'masks.json'} in {time.time() - start:.0f} s")
    if problems:
        fail("; ".join(problems))
    progress(f"PASS {len(changed)} of {len(rows)} layers changed, masks: {', '.join(masks) or 'none'}")


if __name__ == "__main__":
    main()
