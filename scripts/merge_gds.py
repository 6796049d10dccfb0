#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts, using KLayout's LEF/DEF reader."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--block-gds", action="append", default=[],
                        help="layouts of hardened blocks, whose copies of the kit cells replace those already read")
    parser.add_argument("--allow-empty", default="", help="regular expression for cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    # cells come from the kit's GDS, never from their LEF abstracts
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: {args.def_file} has no cell {args.top}")

    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in args.gds:
        layout.read(path, cell_options)

    # A block's GDS carries its own copy of every kit cell that it places. Adding
    # it to the cells already read would draw each of their shapes twice.
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.block_gds:
        layout.read(path, block_options)

    # library cells that the design does not place
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = sorted(
        cell.name for cell in layout.each_cell()
        if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_cells() == 0
        and not (allowed and allowed.fullmatch(cell.name))
    )
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out}, {layout.cells()} cells, top {args.top}")


if __name__ == "__main__":
    main()
