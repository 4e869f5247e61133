#!/usr/bin/env python3
"""Streams a routed DEF to GDS, with the kit's layouts of the standard cells and memories."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the flow platform")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells")
    parser.add_argument("--cells", action="append", default=[], help="GDS files with the cell layouts")
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), "sg13g2.map")
    config.read_all_layers = False
    config.produce_cell_outlines = False
    config.produce_regions = False
    config.produce_placement_blockages = False
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_layout_files = [os.path.abspath(path) for path in args.cells]
    # every cell comes from its GDS, never from its LEF abstract
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"gds: expected one top cell, found {[cell.name for cell in top]}")

    # A cell without shapes means that its layout was not found.
    empty = sorted({layout.cell(index).name for index in top[0].each_child_cell()
                    if layout.cell(index).is_empty()})
    if empty:
        sys.exit(f"gds: cells without a layout: {' '.join(empty[:20])}")

    layout.write(args.gds_file)
    print(f"gds: wrote {args.gds_file}, top cell {top[0].name}, {top[0].child_instances()} instances")


if __name__ == "__main__":
    main()
