"""Stream a routed DEF to GDS with the layouts of its cells, memories and blocks."""

import argparse
import os
import sys

import klayout.db as db


def read_def(def_path, lef_paths, layer_map):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = layer_map
    # The reader takes relative LEF paths from the DEF's folder.
    config.lef_files = [os.path.abspath(path) for path in lef_paths]
    config.read_lef_with_def = False
    # Every macro comes in as an empty cell of its name, to be filled from its GDS.
    config.macro_resolution_mode = 2
    layout.read(def_path, options)
    return layout


def fill_cells(layout, gds_paths):
    # A cell that is already drawn keeps its layout, so cells that a block's GDS
    # brings along are not drawn twice.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in gds_paths:
        layout.read(path, options)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_path, args.lef, args.map)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: no cell {args.top} in {args.def_path}")
    fill_cells(layout, args.gds)

    empty = sorted(layout.cell(index).name for index in top.each_child_cell()
                   if layout.cell(index).is_ghost_cell())
    if empty:
        sys.exit(f"merge: no layout for {len(empty)} cells: {' '.join(empty)}")

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Without timestamps the same layout streams to the same bytes.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"merge: {args.out}, top cell {args.top}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
