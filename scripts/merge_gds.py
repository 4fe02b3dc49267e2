#!/usr/bin/env python3
# GDS merge of the routed layout

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the layouts of its cells into one GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--pin-datatype", type=int, default=2, help="datatype of pin shapes on the metal layers")
    parser.add_argument("--no-timestamps", dest="timestamps", action="store_false",
                        help="write zero dates in the library and cell headers")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the DEF with every LEF given by its full path
    # The technology file names its LEFs relative to the DEF's folder, and a missing LEF only warns
    # while the vias that it defines are dropped, so the list is given here in full.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    if config.map_file:
        config.map_file = os.path.join(os.path.dirname(os.path.abspath(arguments.tech)), config.map_file)
    layout = db.Layout()
    print(f"merge: reading {arguments.def_file}", flush=True)
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    print(f"merge: top cell {top.name}, {layout.cells()} cells")

    # Replace the abstract of each cell by its layout
    drawn = set()
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
        gds_options = db.LoadLayoutOptions()
        gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(path, gds_options)
        print(f"merge: read {path}")

    # Stop on an instantiated cell without a layout
    missing = set()
    for index in top.each_child_cell():
        name = layout.cell(index).name
        if name not in drawn and not name.startswith("VIA_"):
            missing.add(name)
    if missing:
        print(f"merge: FAIL no layout for {len(missing)} cells, first {sorted(missing)[:5]}")
        return 1

    # Check that every pin shape of the top cell lies on drawn metal
    # The layer map draws each DEF pin on the metal's pin and drawing datatypes. A pin shape on the
    # pin datatype alone would leave the route short of the port, so any such part is drawn as metal.
    uncovered = 0
    for layer_index in list(layout.layer_indexes()):
        info = layout.get_info(layer_index)
        if info.datatype != arguments.pin_datatype:
            continue
        drawing = layout.layer(info.layer, 0)
        alone = db.Region(top.shapes(layer_index)) - db.Region(top.shapes(drawing))
        if not alone.is_empty():
            top.shapes(drawing).insert(alone)
            uncovered += alone.count()
    print(f"merge: {uncovered} pin shapes were not on drawn metal and were drawn")

    # Drop the library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Write the merged layout
    # Without time stamps the same DEF and cell layouts always give the same bytes.
    save_options = db.SaveLayoutOptions()
    save_options.set_format_from_filename(arguments.out)
    save_options.gds2_write_timestamps = arguments.timestamps
    layout.write(arguments.out, save_options)
    stamped = "with" if arguments.timestamps else "without"
    print(f"merge: wrote {arguments.out} {stamped} time stamps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
