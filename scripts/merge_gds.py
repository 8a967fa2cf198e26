#!/usr/bin/env python3
# GDS merge of a routed DEF

import argparse
import re
import sys

import klayout.db as db


def read_cell_layouts(paths):
    # Read all cell files into one layout; a cell that several files share, such as the SRAMs'
    # bit cells, is kept once, from the first file that has it
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in paths:
        before = layout.cells()
        layout.read(path, options)
        print(f"merge_gds: {path} adds {layout.cells() - before} cells")
    return [layout]


def read_design(def_path, lef_paths, map_path, cell_layouts):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = map_path
    config.lef_files = lef_paths
    config.read_lef_with_def = False

    # Take every cell from its layout, never from the LEF abstract
    config.macro_resolution_mode = 2
    config.macro_layouts = cell_layouts

    # Keep wires, vias, pins, labels and fill; leave the abstracts' helper shapes out
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_labels = True
    config.produce_fills = True
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False

    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, technology first")
    parser.add_argument("--gds", action="append", required=True, help="GDS file of cells")
    parser.add_argument("--map", dest="map_path", required=True, help="layer map of the kit")
    parser.add_argument("--allow-empty", default="^$", help="regular expression of cells that may be empty")
    parser.add_argument("output", help="GDS file to write")
    args = parser.parse_args()

    # Read the cells and the design
    cell_layouts = read_cell_layouts(args.gds)
    layout = read_design(args.def_path, args.lef, args.map_path, cell_layouts)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"merge_gds: FAIL, {len(top_cells)} top cells: {[cell.name for cell in top_cells]}")
    top = top_cells[0]
    print(f"merge_gds: {args.def_path} read, top cell {top.name}, {layout.cells()} cells")

    # Stop on a cell without layout, which would leave a hole in the GDS
    allowed = re.compile(args.allow_empty)
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not allowed.match(cell.name))
    if empty:
        sys.exit(f"merge_gds: FAIL, {len(empty)} cells have no layout: {' '.join(empty[:20])}")

    # Stop if the vias of the technology LEF are missing, as happens when it is not found and the
    # signal wiring then loses its cuts with only a warning
    prefix = db.LEFDEFReaderConfiguration().via_cellname_prefix
    technology_via = re.compile(re.escape(prefix) + "(Via|TopVia)")
    vias = sum(1 for instance in top.each_inst() if technology_via.match(instance.cell.name))
    if vias == 0:
        sys.exit("merge_gds: FAIL, the wiring has no via of the technology LEF")
    print(f"merge_gds: {vias} vias of the technology LEF placed in {top.name}")

    # Write the GDS
    layout.write(args.output)
    print(f"merge_gds: written to {args.output}")


if __name__ == "__main__":
    main()
