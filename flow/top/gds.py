"""Top level GDS merge"""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Take the kit's layer map and reader options, with LEF paths of our own
    # The reader takes relative LEF paths from the DEF's folder, so every path is made absolute.
    technology = db.Technology.create_technology("gds_merge")
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    options.lefdef_config = config

    # Read the DEF, with every macro taken from its GDS
    print(f"gds: reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Stop on a placed cell without a layout, since its shapes would be missing from the GDS
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
            if allowed is None or not allowed.fullmatch(cell.name):
                empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

    # Write without timestamps, so that the same layout always gives the same file
    options = db.SaveLayoutOptions()
    options.set_format_from_filename(args.out)
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds: wrote {args.out}, {len(list(top.called_cells()))} cells under {args.top}")


if __name__ == "__main__":
    main()
