"""GDS merge of the routed DEF and the kit's cell layouts."""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay without a layout")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    for path in [arguments.def_file, arguments.tech] + arguments.lef + arguments.gds:
        if not os.path.isfile(path):
            sys.exit(f"gds: {path} is missing")

    # Read the DEF with the platform's layer map
    # The LEFs are given with full paths, because the technology file counts its own from the
    # folder of the DEF and a miss there only warns, dropping the vias.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds: the DEF gives {len(tops)} top cells")
    top = tops[0]
    used = {layout.cell(index).name for index in top.each_child_cell()}
    print(f"gds: {arguments.def_file} read, top {top.name}, {len(used)} cell masters, "
          f"{top.bbox().width() * layout.dbu:.3f} x {top.bbox().height() * layout.dbu:.3f} um")

    # Fill the cells from the kit's layouts
    for path in arguments.gds:
        layout.read(path)
        print(f"gds: merged {path}")

    # Check that every used cell has a layout
    empty = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.is_ghost_cell() or cell.is_empty():
            empty.append(name)
    allowed = [name for name in empty if arguments.allow_empty and fnmatch.fnmatch(name, arguments.allow_empty)]
    missing = [name for name in empty if name not in allowed]
    for name in allowed:
        print(f"gds: {name} has no layout and stays a black box")
    if missing:
        sys.exit("gds: no layout for " + ", ".join(missing))

    # Drop the kit's unused cells and write the result
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    for name in allowed:
        layout.cell(name).ghost_cell = False
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    # Write zeros in the date fields, so that the same layout always gives the same file.
    save_options.gds2_write_timestamps = False
    layout.write(arguments.out, save_options)
    print(f"gds: wrote {arguments.out}, {len(layout.top_cells())} top cell, {layout.cells()} cells")


if __name__ == "__main__":
    main()
