# ECO 2 fill on the ECO's metal layers

import os
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import fill as chip_fill  # noqa: E402

# The ECO's routing changes Metal1 to Metal5, whose fill the kit's metal step draws anew. The base's
# fill on the device layers and the top metals is kept as it is.
REFILLED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
KEPT = ["Activ", "GatPoly", "TopMetal1", "TopMetal2"]
fail = chip_fill.fail


def main():
    merged = Path(os.environ["BBM_IN"])
    base_path = Path(os.environ["BBM_BASE"])
    gds_path = Path(os.environ["BBM_GDS"])
    out = Path(os.environ["BBM_OUT"])
    threads = int(os.environ.get("BBM_THREADS", "4"))
    out.mkdir(parents=True, exist_ok=True)
    start_time = time.time()
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(chip_fill.kit_klayout))
    die = chip_fill.die_box(Path(os.environ["BBM_DEF"]))
    for path in (merged, base_path):
        if not path.is_file():
            fail(f"{path} is missing")

    # Read the ECO's stream and the base's filled one
    layout = db.Layout()
    layout.read(str(merged))
    top = layout.top_cell()
    base = db.Layout()
    base.read(str(base_path))
    base_top = base.top_cell()
    if len(layout.top_cells()) != 1 or len(base.top_cells()) != 1 or top.name != base_top.name:
        fail(f"{merged} and {base_path} do not have one top cell of the same name")
    for name, number in chip_fill.LAYERS.items():
        index = layout.find_layer(number, chip_fill.FILL)
        if index is not None and not top.begin_shapes_rec(index).at_end():
            fail(f"{merged} holds {name} fill already")

    # Draw the seal ring as the base's fill does
    seal_path = out / "sealring.gds"
    seconds, memory = chip_fill.run_timed("sealring.py", [
        "klayout", "-n", "sg13g2", "-zz", "-r", str(chip_fill.kit_klayout / "tech/scripts/sealring.py"),
        "-rd", f"width={die.width() / 1000}", "-rd", f"height={die.height() / 1000}",
        "-rd", f"offset_x={die.left / 1000}", "-rd", f"offset_y={die.bottom / 1000}",
        "-rd", f"output={seal_path}"], out / "sealring.log", environment)
    seal = db.Layout()
    seal.read(str(seal_path))
    seal_top = seal.top_cell()
    seal_top.flatten(-1, True)
    inside = db.Region(seal_top.shapes(seal.layer(*chip_fill.EDGE_SEAL))).merged().holes()
    for index in seal.layer_indexes():
        top.shapes(layout.layer(seal.get_info(index))).insert(seal_top.shapes(index))
    fill_input = out / "fill_input.gds"
    layout.write(str(fill_input))
    print(f"eco2 fill: seal ring drawn in {seconds:.0f} s and put into {top.name}")

    # Run the kit's metal fill alone
    filler_environment = dict(environment, PDK_ROOT=str(chip_fill.kit_copy(out / "kit")))
    flags, names = chip_fill.STEPS["Metal"]
    if names != REFILLED:
        fail(f"the kit's metal step fills {names}, not {REFILLED}")
    argv = ["klayout", "-n", "sg13g2", "-zz", "-r", str(chip_fill.kit_klayout / "tech/scripts/filler.py"),
            "-rd", f"output_file={out / 'fill_Metal.gds'}"]
    for flag in flags:
        argv += ["-rd", flag]
    seconds, memory = chip_fill.run_timed("the Metal fill", argv + [str(fill_input)], out / "fill_Metal.log",
                                          filler_environment)
    print(f"eco2 fill: Metal1 to Metal5 filled in {seconds:.0f} s, {memory:.0f} MB")

    # Keep metal fill out of the memories, as the base does
    memory_outlines = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith("RM_IHPSG13_"):
            memory_outlines.insert(instance.bbox())
    memory_outlines.merge()
    keep_out = {name: memory_outlines for name in ("Metal1", "Metal2", "Metal3", "Metal4")}

    # Put the new metal fill into the top cell and check its clearance
    record = [f"# Fill of {gds_path}, written by eco2/fill.py", "",
              f"{'layer':<10} {'shapes':>8} {'area (um2)':>11}  source"]
    filled = db.Layout()
    filled.read(str(out / "fill_Metal.gds"))
    for name in REFILLED:
        index = filled.find_layer(chip_fill.LAYERS[name], chip_fill.FILL)
        if index is None:
            fail(f"the Metal fill drew no {name}")
        shapes = db.Region(filled.top_cell().begin_shapes_rec(index))
        shapes.threads = threads
        if name in keep_out:
            shapes = shapes.not_interacting(keep_out[name])
        if not (shapes - inside).is_empty():
            fail(f"{name} fill lies outside the seal ring")
        drawn = db.Region(top.begin_shapes_rec(layout.layer(chip_fill.LAYERS[name], 0)))
        clearance = chip_fill.CLEARANCE[name]
        near = shapes.separation_check(drawn, round(clearance * 1000) - 1).count()
        near += shapes.interacting(drawn).count()
        if near:
            fail(f"{near} places where {name} fill is closer than {clearance} um to drawn {name}")
        top.shapes(layout.layer(chip_fill.LAYERS[name], chip_fill.FILL)).insert(shapes)
        record.append(f"{name:<10} {shapes.count():>8} {shapes.area() / 1e6:>11.0f}  drawn anew")
        print(f"eco2 fill: {name}: {shapes.count()} shapes drawn anew")

    # Copy the base's fill on the other layers
    for name in KEPT:
        index = base.find_layer(chip_fill.LAYERS[name], chip_fill.FILL)
        if index is None:
            fail(f"the base holds no {name} fill")
        shapes = db.Region(base_top.shapes(index))
        if shapes.is_empty():
            fail(f"the base's top cell holds no {name} fill")
        top.shapes(layout.layer(chip_fill.LAYERS[name], chip_fill.FILL)).insert(shapes)
        record.append(f"{name:<10} {shapes.count():>8} {shapes.area() / 1e6:>11.0f}  the base's")
        print(f"eco2 fill: {name}: {shapes.count()} shapes kept from the base")
    (out / "fill.txt").write_text("\n".join(record) + "\n")

    # Write the stream that sign-off reads
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    layout.write(str(gds_path), save)
    print(f"eco2 fill: wrote {gds_path}")

    # Report the density before and after
    density = chip_fill.subprocess.run([sys.executable, str(chip_fill.flow_dir / "density.py"), str(gds_path),
                                        "--before", str(merged), "--report", str(out / "density.txt"),
                                        "--threads", str(threads)])
    if density.returncode != 0:
        fail(f"the density report failed, see {out / 'density.txt'}")

    # Draw a picture of the filled die
    view = lay.LayoutView()
    view.load_layout(str(gds_path), False)
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(str(out / f"{top.name}.png"), 800, 800)
    print(f"eco2 fill: done in {time.time() - start_time:.0f} s")


if __name__ == "__main__":
    main()
