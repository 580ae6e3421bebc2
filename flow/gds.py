#!/usr/bin/env python3
"""Merge a routed DEF with the layouts of its cells into one GDS file.

usage: gds.py DEF MAP OUT --lef LEF ... --gds GDS ...

The DEF's cells are read as empty placeholders and each GDS file then fills
them, in the order given. A cell that an earlier file already holds is kept
as it is, so the kit's cells inside a partition's GDS are not drawn twice.
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("map_file")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    args = parser.parse_args()

    layout = db.Layout()
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map_file
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    # placeholders for every macro, filled from the GDS files below
    config.macro_resolution_mode = 2
    layout.read(args.def_file, options)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"gds: the DEF gave {len(top_cells)} top cells")
    top = top_cells[0]

    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.gds:
        layout.read(path, cell_options)

    # cells that the GDS files brought but the design does not use
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    unused = [layout.cell(index).name for index in range(layout.cells())
              if layout.is_valid_cell_index(index) and index not in used]
    if unused:
        sys.exit(f"gds: {len(unused)} cells left outside the design, such as {unused[0]}")

    # a cell deep inside a macro may be empty, a placed one not
    placed = {instance.cell_index for instance in top.each_inst()}
    empty = [layout.cell(index).name for index in top.called_cells()
             if layout.cell(index).is_ghost_cell() or (index in placed and layout.cell(index).is_empty())]
    if empty:
        sys.exit(f"gds: {len(empty)} cells without a layout: {' '.join(sorted(empty)[:10])}")

    layout.write(args.out)
    print(f"gds: {top.name} with {len(used) - 1} cells written to {args.out}")


if __name__ == "__main__":
    main()
