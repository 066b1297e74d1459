#!/usr/bin/env python3
# Hand-off copies under the view's name

import argparse
import re
import sys
from pathlib import Path


def rename_text(source, target, pattern, replacement, what):
    """Copy a file with the one line that matches the pattern replaced, and fail on none or several."""
    data = Path(source).read_bytes()
    data, count = re.subn(pattern, replacement, data, flags=re.M)
    if count != 1:
        raise ValueError(f"{source} has {count} {what}, where exactly one was expected")
    Path(target).write_bytes(data)


def rename_gds(source, target, old, new):
    """Copy a GDS with its top cell renamed, written as the layout flow writes it."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(source))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != old:
        raise ValueError(f"{source} has the top cells {[cell.name for cell in tops]}, not {old} alone")
    if layout.has_cell(new):
        raise ValueError(f"{source} already holds a cell {new}")
    tops[0].name = new
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    # Write zeros in the date fields, as the layout flow does, so that the copy is repeatable.
    options.gds2_write_timestamps = False
    layout.write(str(target), options)
    return layout.cells()


def main():
    parser = argparse.ArgumentParser(description="Copy the routed netlist, parasitics and GDS under another name")
    parser.add_argument("--old", required=True, help="name of the block in the routed files")
    parser.add_argument("--new", required=True, help="name of the views")
    parser.add_argument("--netlist", nargs=2, required=True, metavar=("ROUTED", "VIEW"))
    parser.add_argument("--spef", nargs=2, required=True, metavar=("ROUTED", "VIEW"))
    parser.add_argument("--gds", nargs=2, required=True, metavar=("ROUTED", "VIEW"))
    args = parser.parse_args()
    if args.old == args.new or not re.fullmatch(r"[A-Za-z_]\w*", args.new):
        raise ValueError(f"{args.new} is no new plain name for {args.old}")
    old, new = args.old.encode(), args.new.encode()

    # Rename the top module
    source, target = args.netlist
    rename_text(source, target, rb"^module " + re.escape(old) + rb"(?=[\s(])", b"module " + new,
                f"module lines of {args.old}")
    print(f"handoff rename: {target}, module {args.new} from {source}", flush=True)

    # Rename the design of the parasitics
    source, target = args.spef
    rename_text(source, target, rb'^\*DESIGN "' + re.escape(old) + rb'"(?=\s*$)', b'*DESIGN "' + new + b'"',
                f"*DESIGN lines of {args.old}")
    print(f"handoff rename: {target}, *DESIGN {args.new} from {source}", flush=True)

    # Rename the top cell
    source, target = args.gds
    cells = rename_gds(source, target, args.old, args.new)
    print(f"handoff rename: {target}, top cell {args.new} of {cells} cells from {source}", flush=True)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, ImportError) as error:
        print(f"FAIL handoff rename: {error}", flush=True)
        sys.exit(1)
