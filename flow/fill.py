# Chip fill and seal ring

import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

FILL = 22
LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
EDGE_SEAL, EDGE_SEAL_BOUNDARY = (39, 0), (39, 4)

# The kit's filler runs its three macros in turn. Each runs alone here, so that the three run side by
# side and the time and memory of each are known.
STEPS = {
    "ActGatP": (["no_metal", "no_topmetal"], ["Activ", "GatPoly"]),
    "Metal": (["no_activ", "no_topmetal"], ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]),
    "TopMetal": (["no_activ", "no_metal"], ["TopMetal1", "TopMetal2"]),
}

# Gaps between the metal fill squares (um)
# The kit's metal macro asks for these in a dialog and takes 1.5 (Metal1, Metal2) and 2.0 (Metal3 to
# Metal5) in batch mode. Those left the 800 um windows over the logic at 15 to 20% on Metal2 to Metal5,
# under the 25% minimum, so the filler gets a run-time copy of the macro with these gaps. The kit
# allows down to 0.42. Smaller gaps on Metal3 to Metal5 push the whole die over the 60% maximum.
METAL_GAPS = {"distance_m1": 1.0, "distance_m2": 0.42, "distance_m3": 0.5, "distance_m4": 0.8, "distance_m5": 1.0}

# The Activ and GatPoly run took 12 minutes and 16 GB on this die
TIME_LIMIT = 40 * 60

# Cells whose layout is the kit's and whose outline takes no fill
BLACK_BOX = r"^(RM_IHPSG13_|sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad_)"

# Clearance of the fill to drawn shapes of its own layer, as the kit's macros keep it (um)
CLEARANCE = {"Activ": 0.42, "GatPoly": 1.1, "Metal1": 0.42, "Metal2": 0.42, "Metal3": 0.42, "Metal4": 0.42,
             "Metal5": 0.42, "TopMetal1": 3.0, "TopMetal2": 3.0}

flow_dir = Path(__file__).resolve().parent
kit_klayout = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout"


def fail(message):
    print(f"fill: FAIL {message}")
    sys.exit(1)


def die_box(def_path):
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", def_path.read_text(), re.M)
    if not match:
        fail(f"{def_path} has no DIEAREA")
    return db.Box(*map(int, match.groups()))


def run_timed(name, argv, log_path, environment):
    """Run a KLayout script with its output in a log: (seconds, peak memory in MB)."""
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(argv, stdout=log, stderr=subprocess.STDOUT, env=environment)
        while True:
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                break
            if time.time() - start > TIME_LIMIT:
                process.kill()
                os.wait4(process.pid, 0)
                fail(f"{name} ran for over {TIME_LIMIT // 60} minutes and was stopped, see {log_path}")
            time.sleep(1)
    code = os.waitstatus_to_exitcode(status)
    if code != 0:
        fail(f"{name} exited with {code}, see {log_path}")
    return time.time() - start, usage.ru_maxrss / 1024


def kit_copy(folder):
    """A kit tree for the filler: the kit's fill macros, the metal one with the gaps above."""
    macros = folder / "ihp-sg13g2/libs.tech/klayout/tech/macros"
    macros.mkdir(parents=True, exist_ok=True)
    for step in STEPS:
        source = kit_klayout / f"tech/macros/sg13g2_filler_{step}.lym"
        text = source.read_text()
        if step == "Metal":
            for key, value in METAL_GAPS.items():
                text, count = re.subn(rf"('{key}' => )[0-9.]+", rf"\g<1>{value}", text)
                if count != 1:
                    fail(f"{source} sets {key} {count} times, where one was expected")
        (macros / source.name).write_text(text)
    return folder


def main():
    merged = Path(os.environ["BBM_IN"])
    gds_path = Path(os.environ["BBM_GDS"])
    out = Path(os.environ["BBM_OUT"])
    threads = int(os.environ.get("BBM_THREADS", "4"))
    out.mkdir(parents=True, exist_ok=True)
    start_time = time.time()
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(kit_klayout))
    die = die_box(Path(os.environ["BBM_DEF"]))
    print(f"fill: die {die.width() / 1000:g} x {die.height() / 1000:g} um")

    # Draw the seal ring in the band at the die edge
    seal_path = out / "sealring.gds"
    seconds, memory = run_timed("sealring.py", [
        "klayout", "-n", "sg13g2", "-zz", "-r", str(kit_klayout / "tech/scripts/sealring.py"),
        "-rd", f"width={die.width() / 1000}", "-rd", f"height={die.height() / 1000}",
        "-rd", f"offset_x={die.left / 1000}", "-rd", f"offset_y={die.bottom / 1000}",
        "-rd", f"output={seal_path}"], out / "sealring.log", environment)
    print(f"fill: seal ring drawn in {seconds:.0f} s, {memory:.0f} MB")
    seal = db.Layout()
    seal.read(str(seal_path))
    seal_top = seal.top_cell()
    seal_top.flatten(-1, True)
    boundary = db.Region(seal_top.shapes(seal.layer(*EDGE_SEAL_BOUNDARY)))
    if boundary.bbox() != die:
        fail(f"the seal ring's boundary {boundary.bbox()} is not the die {die}")
    inside = db.Region(seal_top.shapes(seal.layer(*EDGE_SEAL))).merged().holes()

    # Put its shapes into the chip's own top cell
    layout = db.Layout()
    layout.read(str(merged))
    top = layout.top_cell()
    if len(layout.top_cells()) != 1 or not top.bbox().inside(die):
        fail(f"{merged} has {len(layout.top_cells())} top cells, or shapes outside the die {die}")
    for name, number in LAYERS.items():
        index = layout.find_layer(number, FILL)
        if index is not None and not top.begin_shapes_rec(index).at_end():
            fail(f"{merged} holds {name} fill already")
    for index in seal.layer_indexes():
        top.shapes(layout.layer(seal.get_info(index))).insert(seal_top.shapes(index))
    fill_input = out / "fill_input.gds"
    layout.write(str(fill_input))
    print(f"fill: seal ring put into {top.name}, wrote {fill_input}")

    # Run the kit's filler, one macro a run
    # The monitor keep-out is filled like the rest of the die. Left empty, the 800 um window over it
    # measured 22 to 24% on Metal2 to Metal4, under the 25% minimum.
    filler_environment = dict(environment, PDK_ROOT=str(kit_copy(out / "kit")))

    def fill_step(step):
        argv = ["klayout", "-n", "sg13g2", "-zz", "-r", str(kit_klayout / "tech/scripts/filler.py"),
                "-rd", f"output_file={out / f'fill_{step}.gds'}"]
        for flag in STEPS[step][0]:
            argv += ["-rd", flag]
        return run_timed(f"the {step} fill", argv + [str(fill_input)], out / f"fill_{step}.log", filler_environment)

    print(f"fill: running the kit's filler ({', '.join(STEPS)}), logs in {out}")
    with ThreadPoolExecutor(max_workers=max(1, min(threads, len(STEPS)))) as pool:
        for step, (seconds, memory) in zip(STEPS, pool.map(fill_step, STEPS)):
            print(f"fill: {step} filled in {seconds:.0f} s, {memory:.0f} MB")

    # Keep device-layer fill off every cell, and metal fill out of the memories' own layers
    # Sign-off allows no device layer over a cell. The memories were characterized without fill in
    # their arrays, so Metal1 to Metal4 stay empty inside their outlines as well.
    cell_outlines = db.Region()
    memory_outlines = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if re.match(BLACK_BOX, name):
            cell_outlines.insert(instance.bbox())
        if name.startswith("RM_IHPSG13_"):
            memory_outlines.insert(instance.bbox())
    cell_outlines.merge()
    memory_outlines.merge()
    keep_out = {"Activ": cell_outlines, "GatPoly": cell_outlines}
    keep_out.update({name: memory_outlines for name in ("Metal1", "Metal2", "Metal3", "Metal4")})
    print(f"fill: device fill kept off {cell_outlines.area() / 1e6:.0f} um2 of memories, pads and bond pads, "
          f"Metal1 to Metal4 fill off {memory_outlines.area() / 1e6:.0f} um2 of memories")

    # Take the fill flat into the top cell and check its clearance
    record = [f"# Fill of {gds_path}, written by flow/fill.py", "",
              f"{'layer':<10} {'shapes':>8} {'area (um2)':>11}  {'clearance (um)':>14}  sizes (um)"]
    for step, (_, names) in STEPS.items():
        filled = db.Layout()
        filled.read(str(out / f"fill_{step}.gds"))
        for name in names:
            index = filled.find_layer(LAYERS[name], FILL)
            if index is None:
                fail(f"the {step} fill drew no {name}")
            shapes = db.Region(filled.top_cell().begin_shapes_rec(index))
            shapes.threads = threads
            dropped = 0
            if name in keep_out:
                dropped = shapes.interacting(keep_out[name]).count()
                shapes = shapes.not_interacting(keep_out[name])
            if not (shapes - inside).is_empty():
                fail(f"{name} fill lies outside the seal ring")
            drawn = db.Region(top.begin_shapes_rec(layout.layer(LAYERS[name], 0)))
            near = shapes.separation_check(drawn, round(CLEARANCE[name] * 1000) - 1).count()
            near += shapes.interacting(drawn).count()
            if near:
                fail(f"{near} places where {name} fill is closer than {CLEARANCE[name]} um to drawn {name}")
            sizes = {}
            for polygon in shapes.each():
                size = (polygon.bbox().width() / 1000, polygon.bbox().height() / 1000)
                sizes[size] = sizes.get(size, 0) + 1
            size_text = ", ".join(f"{width:g} x {height:g} ({count})" for (width, height), count
                                  in sorted(sizes.items(), key=lambda item: -item[1]))
            top.shapes(layout.layer(LAYERS[name], FILL)).insert(shapes)
            record.append(f"{name:<10} {shapes.count():>8} {shapes.area() / 1e6:>11.0f}  {CLEARANCE[name]:>14g}  {size_text}")
            print(f"fill: {name}: {shapes.count()} shapes, {size_text} um, {dropped} kept off cells")
    (out / "fill.txt").write_text("\n".join(record) + "\n")

    # Write the stream that sign-off reads
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    layout.write(str(gds_path), save)
    print(f"fill: wrote {gds_path}")

    # Report the density before and after
    density = subprocess.run([sys.executable, str(flow_dir / "density.py"), str(gds_path), "--before", str(merged),
                              "--report", str(out / "density.txt"), "--threads", str(threads)])
    if density.returncode != 0:
        fail(f"the density report failed, see {out / 'density.txt'}")

    # Draw a picture of the filled die
    view = lay.LayoutView()
    view.load_layout(str(gds_path), False)
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(str(out / f"{top.name}.png"), 800, 800)
    print(f"fill: wrote {out / f'{top.name}.png'}")
    print(f"fill: done in {time.time() - start_time:.0f} s")


if __name__ == "__main__":
    main()
