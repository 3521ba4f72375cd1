# Chip layout stream

import os
import sys
from pathlib import Path

import klayout.db as db


def views(path):
    """Technology and cell LEF views that the layout was made with."""
    tech = []
    cells = []
    for line in path.read_text().splitlines():
        kind, _, name = line.partition(" ")
        if kind == "tech":
            tech.append(name)
        elif kind == "lef":
            cells.append(name)
    if len(tech) != 1 or not cells:
        sys.exit(f"gds: {path} names {len(tech)} technology views and {len(cells)} cell views")
    return tech[0], cells


def cell_layout(lef):
    """The layout of a LEF view's cells, in the gds folder beside its lef folder."""
    lef = Path(lef)
    gds = lef.parent.parent / "gds" / (lef.stem + ".gds")
    if not gds.exists():
        sys.exit(f"gds: no layout {gds} for {lef}")
    layout = db.Layout()
    layout.read(str(gds))
    print(f"gds: read {gds} ({layout.cells()} cells)")
    return layout


def design_name(def_path):
    with open(def_path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                return words[1]
    sys.exit(f"gds: {def_path} names no design")


def main():
    def_path = Path(os.environ["BBM_DEF"])
    gds_path = Path(os.environ["BBM_GDS"])
    views_path = Path(os.environ.get("BBM_VIEWS", def_path.with_name("views.txt")))
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    layer_map = Path(os.environ.get("BBM_LAYER_MAP", flow_home / "platforms/ihp-sg13g2/sg13g2.map"))
    tech_lef, cell_lefs = views(views_path)
    top_name = design_name(def_path)

    # Read the cell layouts
    layouts = [cell_layout(lef) for lef in cell_lefs]

    # Read the DEF with every cell taken from its layout
    # Blockages, outlines and regions stay out, since the map would put the keep-out blockage on
    # drawn metal.
    config = db.LEFDEFReaderConfiguration()
    config.dbu = 0.001
    config.lef_files = [tech_lef] + cell_lefs
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.map_file = str(layer_map)
    config.create_other_layers = False
    config.macro_resolution_mode = 2
    config.macro_layouts = layouts
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_labels = True
    config.produce_lef_pins = False
    config.produce_lef_labels = False
    config.produce_fills = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_cell_outlines = False
    config.produce_regions = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(str(def_path), options)
    print(f"gds: read {def_path} with {len(config.lef_files)} LEF views and {layer_map.name}")

    # Check that every placed cell has a layout
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds: no cell {top_name} after reading {def_path}")
    empty = set()
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.is_empty() and not child.name.startswith(config.via_cellname_prefix):
            empty.add(child.name)
    if empty:
        sys.exit(f"gds: cells without layout: {', '.join(sorted(empty))}")

    # Drop library cells that nothing places
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Write the stream
    gds_path.parent.mkdir(parents=True, exist_ok=True)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(str(gds_path), save)
    layers = sorted(f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}"
                    for index in layout.layer_indexes())
    print(f"gds: wrote {gds_path}, top {top_name}, {layout.cells()} cells, layers {' '.join(layers)}")


if __name__ == "__main__":
    main()
