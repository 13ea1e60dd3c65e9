#!/usr/bin/env python3
import argparse
import glob
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lefs", default="", help="macro and partition LEFs, space separated")
    parser.add_argument("--gds", default="", help="partition GDS files, space separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech_lef = os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")
    cell_lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    cell_gds = sorted(glob.glob(os.path.join(args.platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    macro_lefs = [os.path.abspath(path) for path in args.lefs.split()]
    block_gds = args.gds.split()
    for path in [tech_lef, args.def_file] + cell_lefs + cell_gds + macro_lefs + block_gds:
        if not os.path.isfile(path):
            print(f"missing input {path}")
            return 1

    # LAYER MAP AND READER OPTIONS
    # The platform's technology file gives the layer map and the DEF reader's
    # settings. Its LEF paths are relative, so they are replaced here.
    technology = db.Technology()
    technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [tech_lef] + cell_lefs + macro_lefs
    lefdef.read_lef_with_def = False
    # Every LEF macro becomes an empty cell, which the cells' own GDS fills.
    # A macro without GDS stays an empty cell, a black box.
    lefdef.macro_resolution_mode = 2
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        print(f"the DEF gave {len(top_cells)} top cells")
        return 1
    design = top_cells[0]

    # CELL LAYOUTS
    # Partitions first, so that their cells are filled before the kit's
    # cells, which then only fill cells still empty.
    for path in block_gds + cell_gds:
        gds_options = db.LoadLayoutOptions()
        gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(path, gds_options)

    # Library cells that the design does not use.
    for cell in layout.top_cells():
        if cell.cell_index() != design.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    empty = sorted(
        layout.cell(index).name
        for index in design.called_cells()
        if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()
    )
    instances = sum(1 for _ in design.each_inst())
    print(f"top cell {design.name}: {instances} instances, {len(list(design.called_cells()))} cells")
    if empty:
        print(f"cells without layout (black boxes): {' '.join(empty)}")

    # No timestamps, so that the same DEF always gives the same file.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
