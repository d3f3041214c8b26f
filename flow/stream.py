# ============================================================================
# stream.py : DEF to GDS with the cells' own layouts
# ============================================================================
"""Stream a routed DEF to GDS with KLayout.

The layer map and the LEF/DEF options come from the kit's KLayout technology.
Every cell is taken from a GDS file (the kit's cell libraries and any
hardened block), never from its LEF. Cells named with --empty have no layout
and are left as empty cells, so that sign-off reads them as black boxes.
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # ---------------------------------------------------------------- options
    # The technology's own LEF paths count from the DEF's folder, so the
    # LEFs are given here with their full paths instead.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.macro_resolution_mode = 2
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries
    options.lefdef_config = config

    # ---------------------------------------------------------------- read
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")

    # ---------------------------------------------------------------- cells
    # Only the top cell is kept, with what it instantiates.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    errors = 0
    for cell in result.each_cell():
        base = cell.name.split("$")[0]
        if base in args.empty:
            cell.clear()
            print(f"stream: {cell.name} has no layout and is kept empty")
        elif cell.is_empty() and cell.name != args.top:
            print(f"stream: {cell.name} has no layout in any GDS file")
            errors += 1
    for cell in result.each_cell():
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"stream: orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"stream: {errors} errors, {args.out} not written")

    # No time stamps: the same database streams to the same bytes, so that a
    # sign-off report, which names each GDS by its hash, stays valid when
    # make streams a level again from an unchanged database.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(args.out, options)
    print(f"stream: wrote {args.out} with {result.cells()} cells")


if __name__ == "__main__":
    main()
