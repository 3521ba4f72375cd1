#!/usr/bin/env python3
"""Trial fill of the derivative's placement, with the density of every 800 um window."""

import argparse
import importlib.util
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SUM_MACROS = re.compile(r"u_acc_(ph|ch)[01]_(low|high)")


def progress(message):
    print(f"trial_fill: {message}", flush=True)


def fail(message):
    print(f"trial_fill: FAIL {message}", flush=True)
    sys.exit(1)


def load_density():
    spec = importlib.util.spec_from_file_location("density", ROOT / "flow/density.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def settings_views(scripts):
    """Technology and cell LEF views of the flow's settings, as the layout was made with them."""
    body = f"source {{{scripts / 'flow/settings.tcl'}}}\nputs $tech_lef\nputs [join $cell_lefs \\n]\n"
    result = subprocess.run(["tclsh"], input=body, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cannot read the settings: {result.stderr.strip()}")
    lines = result.stdout.split()
    return lines[0], lines[1:]


def macro_boxes(def_path, lef_paths):
    """Outlines of the memories in the DEF, from the LEF sizes (um)."""
    sizes = {}
    for lef in lef_paths:
        text = Path(lef).read_text(errors="replace")
        for match in re.finditer(r"^\s*MACRO\s+(RM_IHPSG13_\S+)(.*?)^\s*END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    text = Path(def_path).read_text()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    boxes = {}
    pattern = r"^\s*-\s+(\S+)\s+(RM_IHPSG13_\S+)\s+.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for match in re.finditer(pattern, text, re.M):
        name, master, x, y, orient = match.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        boxes[name.replace("\\", "")] = (x0, y0, x0 + width, y0 + height)
    if not boxes:
        fail(f"{def_path} places no memories")
    return boxes


def covered(boxes, window):
    x0, y0, x1, y1 = window
    area = 0.0
    for bx0, by0, bx1, by1 in boxes:
        width = min(x1, bx1) - max(x0, bx0)
        height = min(y1, by1) - max(y0, by0)
        if width > 0 and height > 0:
            area += width * height
    return area / ((x1 - x0) * (y1 - y0))


def window_report(gds, def_path, out, threads, views):
    """Density of every window on every layer with a window rule; returns the broken windows."""
    density = load_density()
    rules_path, rules = density.kit_rules()
    figures = density.measure(str(gds), rules, threads)
    boxes = macro_boxes(def_path, [views[0]] + views[1])
    sums = [box for name, box in boxes.items() if SUM_MACROS.search(name)]
    every = list(boxes.values())

    layers = [layer[0] for layer in density.LAYERS if layer[6]]
    limits = {layer[0]: (float(rules[layer[6]]), float(rules[layer[7]])) for layer in density.LAYERS if layer[6]}
    ratios = {name: {(x, y): ratio for ratio, x, y in figures[name][1]} for name in layers}
    size = figures[layers[0]][2]
    if any(figures[name][2] != size or ratios[name].keys() != ratios[layers[0]].keys() for name in layers):
        fail("the layers' windows differ in size or place")
    header = f"{'window (um)':<14} {'sums':>5} {'macros':>6}" + "".join(f" {name:>9}" for name in layers)
    lines = [f"# Density of every window of {gds}, written by h512/trial_fill.py",
             f"# Limits from {rules_path}; sums and macros give the share of the window that they cover;",
             "# a figure outside its layer's window limits is marked with *",
             "", header]
    broken = []
    for x, y in sorted(ratios[layers[0]]):
        window = (x, y, x + size, y + size)
        row = f"{f'{x:.0f},{y:.0f}':<14} {100 * covered(sums, window):4.0f}% {100 * covered(every, window):5.0f}%"
        for name in layers:
            value = ratios[name][(x, y)]
            low, high = limits[name]
            mark = " "
            if not low <= value <= high:
                mark = "*"
                broken.append((name, x, y, value))
            row += f" {100 * value:7.2f}%{mark}"
        lines.append(row)
    lines += ["", f"{'layer':<10} {'global':>8} {'worst window':>13} {'at (um)':>12} {'limits':>10}"]
    for name in layers:
        total, windows, _ = figures[name]
        low = min(windows)
        lines.append(f"{name:<10} {100 * total:7.2f}% {100 * low[0]:12.2f}% {f'{low[1]:.0f},{low[2]:.0f}':>12}"
                     f" {100 * limits[name][0]:.0f}..{100 * limits[name][1]:.0f}%")
    out.mkdir(parents=True, exist_ok=True)
    report = out / "windows.txt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[4:]), flush=True)
    progress(f"wrote {report}")
    for name, x, y, value in broken:
        print(f"trial_fill: FAIL {name} window at ({x:.0f}, {y:.0f}) um is {100 * value:.2f}%", flush=True)
    return broken


def run(name, argv, environment, log):
    progress(f"{name}, log in {log}")
    with open(log, "w") as handle:
        result = subprocess.run(argv, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="Trial fill of a placed DEF and its density windows")
    parser.add_argument("--windows", nargs=3, metavar=("GDS", "DEF", "OUT"),
                        help="report the windows of a stream without filling it")
    args = parser.parse_args()
    scripts = Path(os.environ.get("BBM_SCRIPTS", ROOT / "build/h512/scripts"))
    threads = int(os.environ.get("BBM_THREADS", "4"))
    views = settings_views(scripts)

    if args.windows:
        gds, def_path, out = args.windows
        broken = window_report(Path(gds), Path(def_path), Path(out), threads, views)
        if broken:
            fail(f"{len(broken)} windows outside their limits in {gds}")
        progress(f"every window of {gds} within its limits")
        return

    def_path = Path(os.environ["BBM_DEF"])
    out = Path(os.environ["BBM_OUT"])
    out.mkdir(parents=True, exist_ok=True)

    # Stream the placement with the views of the layout
    views_path = out / "views.txt"
    views_path.write_text(f"tech {views[0]}\n" + "".join(f"lef {lef}\n" for lef in views[1]))
    merged = out / "merged.gds"
    environment = dict(os.environ, BBM_DEF=str(def_path), BBM_GDS=str(merged), BBM_VIEWS=str(views_path))
    if run("streaming the placement", [sys.executable, str(ROOT / "flow/gds.py")], environment, out / "gds.log"):
        fail(f"the stream was not written, see {out / 'gds.log'}")

    # Fill it as the chip is filled
    # The fill ends with the density report of flow/density.py, which fails where a layer breaks a
    # limit. The windows are reported below in either case.
    filled = out / "filled.gds"
    environment = dict(os.environ, BBM_IN=str(merged), BBM_DEF=str(def_path), BBM_GDS=str(filled),
                       BBM_OUT=str(out / "fill"), BBM_THREADS=str(threads))
    code = run("filling", [sys.executable, str(scripts / "flow/fill.py")], environment, out / "fill.log")
    if not filled.is_file():
        fail(f"the fill wrote no stream, see {out / 'fill.log'}")
    progress(f"fill exited with {code}, density report in {out / 'fill/density.txt'}")

    broken = window_report(filled, def_path, out, threads, views)
    if broken:
        fail(f"{len(broken)} windows outside their limits after the trial fill")
    progress("every window within its limits after the trial fill")


if __name__ == "__main__":
    main()
