#!/usr/bin/env python3
# Change list of an ECO for integration

import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"eco changes: FAIL {message}")
    sys.exit(1)


def read_def(path):
    """Components with their places, and nets with the layers of their wiring."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section, re.M | re.S):
        name, cell, rest = match.groups()
        place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        location = (int(place.group(1)) / units, int(place.group(2)) / units) if place else None
        components[name.replace("\\", "")] = (cell, location)
    nets = {}
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for chunk in section.split(" ;")[:-1]:
        match = re.search(r"^\s*-\s+(\S+)", chunk, re.M)
        if not match:
            continue
        wiring = chunk[chunk.find("+ ROUTED"):] if "+ ROUTED" in chunk else ""
        layers = sorted(set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", wiring)))
        vias = sorted(set(re.findall(r"\)\s+(\S*[Vv]ia\S*)", wiring)))
        nets[match.group(1).replace("\\", "")] = (chunk.strip(), layers, vias)
    if not components or not nets:
        fail(f"{path} has no components or no nets")
    return components, nets


def read_density(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) > 3 and words[1].endswith("%") and words[2].endswith("%"):
            rows[words[0]] = (float(words[1][:-1]), float(words[2][:-1]), words[-1])
    if not rows:
        fail(f"{path} has no density rows")
    return rows


def read_figures(path):
    report = json.loads(Path(path).read_text())
    figures = {name: entry["value"] if isinstance(entry, dict) else entry
               for name, entry in report.get("figures", {}).items()}
    slacks = {name: value for name, value in figures.items()
              if re.match(r"(setup|hold)_slack_(func|shift)_\w+_ns$", name)}
    if len(slacks) != 12:
        fail(f"{path} gives {len(slacks)} of the 12 mode and corner slacks")
    return report.get("verdict"), slacks


def main():
    parser = argparse.ArgumentParser(description="cells, nets, layers and slack that an ECO changes")
    parser.add_argument("--patch", required=True, help="patch record of the functional patch")
    parser.add_argument("--release-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--release-density", required=True)
    parser.add_argument("--eco-density", required=True)
    parser.add_argument("--release-report", required=True, help="sign-off report of the release")
    parser.add_argument("--eco-report", required=True, help="sign-off report of the ECO")
    parser.add_argument("--paths", required=True, help="enable and swap paths before and after")
    parser.add_argument("--run", required=True, help="name of the run that the figures come from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patch = json.loads(Path(args.patch).read_text())
    release_cells, release_nets = read_def(args.release_def)
    eco_cells, eco_nets = read_def(args.eco_def)
    filler = re.compile(r"sg13g2_fill_")

    # Cells: logic that came and went, and every other cell in its place
    added = sorted(name for name in eco_cells if name not in release_cells and not filler.match(eco_cells[name][0]))
    removed = sorted(name for name in release_cells if name not in eco_cells and not filler.match(release_cells[name][0]))
    moved = sorted(name for name in eco_cells if name in release_cells and not filler.match(eco_cells[name][0])
                   and eco_cells[name] != release_cells[name])
    fill_gone = sum(1 for name, (cell, _) in release_cells.items() if filler.match(cell) and release_cells[name] != eco_cells.get(name))
    fill_new = sum(1 for name, (cell, _) in eco_cells.items() if filler.match(cell) and eco_cells[name] != release_cells.get(name))
    if sorted(cell["name"] for cell in patch["cells_added"]) != added:
        fail("the cells added to the layout are not the patch's")
    if sorted(cell["name"] for cell in patch["cells_removed"]) != removed:
        fail("the cells removed from the layout are not the patch's")

    # Nets whose wiring differs
    changed = sorted(name for name in eco_nets if name in release_nets and eco_nets[name][0] != release_nets[name][0])
    created = sorted(name for name in eco_nets if name not in release_nets)
    gone = sorted(name for name in release_nets if name not in eco_nets)
    touched = set(patch["nets_touched"])
    neighbours = [name for name in changed if name not in touched]
    layers = set()
    for name in changed + created:
        layers.update(eco_nets[name][1])
    for name in changed + gone:
        layers.update(release_nets[name][1])

    release_density = read_density(args.release_density)
    eco_density = read_density(args.eco_density)
    release_verdict, release_slacks = read_figures(args.release_report)
    eco_verdict, eco_slacks = read_figures(args.eco_report)
    paths = Path(args.paths).read_text().splitlines()
    if not paths or not paths[0].startswith("path group"):
        fail(f"{args.paths} is not a path comparison")

    lines = ["# Changes of the ECO against the release", "",
             "Written by flow/eco_changes.py (make eco1-changes) from the patch record, both final DEF files, "
             "both density reports, both sign-off reports and the path comparison; do not edit it by hand.", ""]
    lines.append(f"Figures from the run {args.run}. Sign-off verdicts: release {release_verdict}, ECO {eco_verdict}.")
    lines.append("")
    lines.append(f"Cells: {len(added)} added, {len(removed)} removed, {len(moved)} moved or resized; "
                 f"{fill_gone} fill cells cleared and {fill_new} put back.")
    lines.append("")
    lines.append("| Change | Cell | Type | Place (um) |")
    lines.append("| --- | --- | --- | --- |")
    for name in added:
        cell, (x, y) = eco_cells[name]
        lines.append(f"| added | {name} | {cell} | {x:.2f}, {y:.2f} |")
    for name in removed:
        cell, (x, y) = release_cells[name]
        lines.append(f"| removed | {name} | {cell} | {x:.2f}, {y:.2f} |")
    for name in moved:
        lines.append(f"| moved | {name} | {eco_cells[name][0]} | {eco_cells[name][1]} |")
    lines.append("")
    lines.append(f"Nets: {len(changed)} rewired ({len(neighbours)} of them neighbours that the router moved), "
                 f"{len(created)} new, {len(gone)} removed. Wiring layers that differ: {', '.join(sorted(layers))}.")
    lines.append("")
    lines.append("| Change | Net | Layers before | Layers after |")
    lines.append("| --- | --- | --- | --- |")
    for name in changed:
        kind = "rewired" if name in touched else "moved by the router"
        lines.append(f"| {kind} | {name} | {' '.join(release_nets[name][1]) or '-'} | {' '.join(eco_nets[name][1]) or '-'} |")
    for name in created:
        lines.append(f"| new | {name} | - | {' '.join(eco_nets[name][1]) or '-'} |")
    for name in gone:
        lines.append(f"| removed | {name} | {' '.join(release_nets[name][1]) or '-'} | - |")
    lines.append("")
    lines.append("Fill, density after fill (release, ECO):")
    lines.append("")
    lines.append("| Layer | Release | ECO | Change (points) |")
    lines.append("| --- | --- | --- | --- |")
    for layer in release_density:
        if layer not in eco_density:
            fail(f"{args.eco_density} has no row for {layer}")
        before, after = release_density[layer][1], eco_density[layer][1]
        lines.append(f"| {layer} | {before:.2f}% | {after:.2f}% | {after - before:+.2f} |")
    lines.append("")
    lines.append("Slack of sign-off, worst of each mode and corner (ns):")
    lines.append("")
    lines.append("| Figure | Release | ECO | Change |")
    lines.append("| --- | --- | --- | --- |")
    for name in sorted(release_slacks):
        if name not in eco_slacks:
            fail(f"{args.eco_report} has no {name}")
        lines.append(f"| {name} | {release_slacks[name]:.3f} | {eco_slacks[name]:.3f} | "
                     f"{eco_slacks[name] - release_slacks[name]:+.3f} |")
    lines.append("")
    lines.append("Enable and swap paths, worst of each group, with the replaced and the new cells in series (ns):")
    lines.append("")
    lines.append("```")
    lines.extend(paths)
    lines.append("```")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:12]))
    print(f"eco changes: wrote {args.out}")


if __name__ == "__main__":
    main()
