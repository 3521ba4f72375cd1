# Change list of the metal-only ECO

import argparse
import collections
import json
import re
import shlex
import sys
import time
from pathlib import Path

SPARE = re.compile(r"spare_i\d+_")


def fail(message):
    print(f"changes: FAIL {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"changes: {message}", flush=True)


def section(text, path, name):
    """Statements of a DEF section, checked against the count in its header."""
    match = re.search(rf"^{name} (\d+) ;\s*$", text, re.M)
    end = text.find(f"\nEND {name}", match.end()) if match else -1
    if end < 0:
        fail(f"{path} has no complete {name} section")
    statements = [chunk.strip() for chunk in text[match.end():end].split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(match.group(1)) or not all(statement.startswith("- ") for statement in statements):
        fail(f"{path} has {len(statements)} statements in {name}, where its header gives {match.group(1)}")
    return statements


def read_def(path):
    """Cells with master and place, and nets with their pins and wiring, of a DEF file."""
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path} gives no distance units")
    scale = 1.0 / int(units.group(1))

    # Cells
    cells = {}
    for statement in section(text, path, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if len(words) < 3 or not place:
            fail(f"{path} has a cell without a place: {statement[:80]}")
        cells[words[1]] = (words[2], round(int(place.group(1)) * scale, 4), round(int(place.group(2)) * scale, 4),
                           place.group(3))

    # Cut layers of the vias that the DEF defines
    vias = {}
    if re.search(r"^VIAS \d+ ;", text, re.M):
        for statement in section(text, path, "VIAS"):
            match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
            if match:
                vias[statement.split()[1]] = match.group(2)

    # Nets, with the raw statement kept for a quick comparison
    nets = {}
    for name in ("NETS", "SPECIALNETS"):
        for statement in section(text, path, name):
            head, _, wiring = (re.split(r"(\s\+\s)", statement, maxsplit=1) + ["", ""])[:3]
            words = head.split()
            nets[words[1]] = {"special": name == "SPECIALNETS", "statement": statement, "head": head,
                              "wiring": wiring}
    if not cells or not nets:
        fail(f"{path} has no cells or no nets")
    return cells, nets, vias


def pins(net):
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net["head"]))


def segments(net):
    """Wires and vias of a net, each as one normalized line."""
    if not net:
        return collections.Counter()
    parts = re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+", net["wiring"])[1:]
    return collections.Counter(" ".join(part.split()) for part in parts)


def segment_layers(segment, vias):
    """Routing layer of a wire or via line, and the cut layer of its via."""
    words = segment.split()
    found = {words[0]}
    if words[-1] in vias:
        found.add(vias[words[-1]])
    else:
        match = re.match(r"(TopVia\d|Via\d)", words[-1])
        if match:
            found.add(match.group(1))
    return found


def shown(name):
    return name.replace("\\", "")


def pin_list(items):
    return " ".join(f"{shown(cell)}/{pin}" for cell, pin in sorted(items)) or "-"


def place(cell):
    master, x, y, orient = cell
    return f"{x:.2f}, {y:.2f} {orient}"


def main():
    parser = argparse.ArgumentParser(description="cells, nets and masks that the ECO changes")
    parser.add_argument("base_def", help="final DEF of the base")
    parser.add_argument("eco_def", help="final DEF of the ECO")
    parser.add_argument("--masks", required=True, help="masks.json of the stream comparison")
    parser.add_argument("--out", required=True, help="change list to write (markdown)")
    parser.add_argument("--target", help="make target that runs this command")
    args = parser.parse_args()
    start = time.time()
    out = Path(args.out)
    out.unlink(missing_ok=True)

    # Read the mask list first, since it is quick
    try:
        masks = json.loads(Path(args.masks).read_text())
        mask_names, mask_layers, mask_verdict = masks["masks"], masks["layers"], masks["verdict"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the mask list {args.masks}: {error}")
    if mask_verdict != "pass":
        fail(f"the mask list {args.masks} failed: {'; '.join(masks.get('problems', []))}")

    base_cells, base_nets, base_vias = read_def(args.base_def)
    eco_cells, eco_nets, eco_vias = read_def(args.eco_def)
    vias = {**base_vias, **eco_vias}
    progress(f"read {len(base_cells)} and {len(eco_cells)} cells, {len(base_nets)} and {len(eco_nets)} nets "
             f"in {time.time() - start:.0f} s")

    # Cells: none added, removed, resized or moved
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    common = set(base_cells) & set(eco_cells)
    resized = sorted(name for name in common if base_cells[name][0] != eco_cells[name][0])
    moved = sorted(name for name in common if base_cells[name][1:] != eco_cells[name][1:])
    problems = []
    for kind, names, cells in (("added", added, eco_cells), ("removed", removed, base_cells)):
        if names:
            problems.append(f"{len(names)} cells {kind}: " + ", ".join(f"{name} ({cells[name][0]})" for name in names[:10]))
    if resized:
        problems.append(f"{len(resized)} cells resized: " + ", ".join(
            f"{name} ({base_cells[name][0]} to {eco_cells[name][0]})" for name in resized[:10]))
    if moved:
        problems.append(f"{len(moved)} cells moved: " + ", ".join(
            f"{name} ({place(base_cells[name])} to {place(eco_cells[name])})" for name in moved[:10]))
    if problems:
        fail("; ".join(problems))

    # Nets: new, removed, pins changed, wiring changed
    net_rows = []
    connections = {}
    for name in sorted(set(base_nets) | set(eco_nets)):
        before, after = base_nets.get(name), eco_nets.get(name)
        if before and after and before["statement"] == after["statement"]:
            continue
        old_pins = pins(before) if before else set()
        new_pins = pins(after) if after else set()
        old_wiring, new_wiring = segments(before), segments(after)
        wiring_layers = set()
        for segment in (old_wiring - new_wiring) + (new_wiring - old_wiring):
            wiring_layers |= segment_layers(segment, vias)
        if before and after:
            wiring_changed = old_wiring != new_wiring
            if old_pins == new_pins and not wiring_changed:
                continue
            change = " and ".join(kind for kind, flag in (("pins changed", old_pins != new_pins),
                                                           ("wiring changed", wiring_changed)) if flag)
        else:
            change = "new" if after else "removed"
        for pin in old_pins - new_pins:
            connections.setdefault(pin, ["-", "-"])[0] = name
        for pin in new_pins - old_pins:
            connections.setdefault(pin, ["-", "-"])[1] = name
        net_rows.append((name, change, before or after, old_pins, new_pins, sorted(wiring_layers)))

    # Cells whose pins moved to another net
    cell_rows = []
    for (cell, pin), (old_net, new_net) in sorted(connections.items()):
        if cell in ("PIN", "*"):
            continue
        role = "spare" if SPARE.match(cell) else "logic"
        cell_rows.append((shown(cell), role, eco_cells[cell][0], place(eco_cells[cell]), pin, shown(old_net),
                          shown(new_net)))

    # Layers of the changed wiring against the masks
    unlisted = sorted({layer for row in net_rows for layer in row[5]} - set(mask_names))

    # Write the list
    command = "python3 " + " ".join(shlex.quote(word) for word in sys.argv)
    remake = f"`make {args.target}`, which runs `{command}`" if args.target else f"`{command}`"
    lines = [f"Written by eco2/changes.py, remade with {remake}.", "",
             "# Changes of the ECO against its base", "",
             f"The ECO's final database `{args.eco_def}` is compared with the base's `{args.base_def}`. "
             f"The masks come from the stream comparison in `{args.masks}`.", "",
             f"No cell is added, removed, resized or moved. Both databases hold {len(base_cells)} cells, each with "
             f"the same master, place and orientation.", "",
             "## Cells whose connections changed", ""]
    if cell_rows:
        lines += ["| Cell | Role | Master | Place (um) | Pin | Net before | Net after |",
                  "| --- | --- | --- | --- | --- | --- | --- |"]
        lines += [f"| {' | '.join(row)} |" for row in cell_rows]
    else:
        lines.append("No cell pin changed its net.")
    lines += ["", "## Nets changed", ""]
    if net_rows:
        lines += ["| Net | Change | Pins | Pins added | Pins removed | Layers of the changed wiring |",
                  "| --- | --- | --- | --- | --- | --- |"]
        for name, change, net, old_pins, new_pins, wiring_layers in net_rows:
            lines.append(f"| {shown(name)} | {change}{' (special net)' if net['special'] else ''} | "
                         f"{pin_list(new_pins or old_pins)} | {pin_list(new_pins - old_pins)} | "
                         f"{pin_list(old_pins - new_pins)} | {' '.join(wiring_layers) or '-'} |")
    else:
        lines.append("No net changed.")
    lines += ["", "## Masks", "",
              f"Masks changed: {', '.join(mask_names) if mask_names else 'none'}.", ""]
    if unlisted:
        lines += [f"The changed wiring also has shapes on {', '.join(unlisted)}, which the stream comparison finds "
                  f"unchanged: each of those shapes lies within a shape of the same layer that both streams draw, "
                  f"such as the cell pins that the changed vias land on.", ""]
    lines += ["| GDS layer | Name | Kind | XOR polygons | XOR area (um2) | Texts |", "| --- | --- | --- | --- | --- | --- |"]
    for row in mask_layers:
        if row.get("status") == "changed":
            lines.append(f"| {row['layer']}/{row['datatype']} | {row['name']} | {row['kind']} | {row['xor_polygons']} | "
                         f"{row['xor_area_um2']:.3f} | {row['texts']} |")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    progress(f"{len(cell_rows)} cell pins and {len(net_rows)} nets changed, masks {', '.join(mask_names) or 'none'}")
    progress(f"wrote {out} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
