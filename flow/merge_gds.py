#!/usr/bin/env python3
"""GDS merge of a routed DEF"""

import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="KLayout .lyt with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the kit's layer map and LEFs named by absolute path
    # The .lyt names its LEFs relative to the DEF's folder, which loses every via from a DEF read elsewhere.
    technology = kdb.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = kdb.Layout()
    print(f"merge: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: no cell {args.top} in {args.def_file}")

    # Empty the LEF abstracts, keeping the vias that the DEF reader made
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Read the cells' layouts into the emptied cells of the same name
    for gds in args.gds:
        print(f"merge: reading {gds}")
        layout.read(gds)

    # Copy the design's tree alone, which leaves out the libraries' unused cells
    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    # Check that every cell has a layout, apart from those allowed none
    allowed = re.compile(args.empty) if args.empty else None
    missing = []
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"merge: {cell.name} has no layout and stays a black box")
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"merge: {len(missing)} cells have no layout: {', '.join(sorted(missing)[:20])}")

    # Write without timestamps, so that the same layout always gives the same file
    options = kdb.SaveLayoutOptions()
    options.set_format_from_filename(args.out)
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"merge: wrote {args.out} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
