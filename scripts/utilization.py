#!/usr/bin/env python3
"""Utilization of a placed or final layout"""

import argparse
import sys

from layout_files import ParseError, read_def, read_lefs

SPARE_PREFIX = "spare_"


def measure(design, library):
    """Return the die, the core and the cell areas by group, spare cells counted apart as well."""
    units = design["units"]
    die = [value / units for value in design["die"]]

    # Take the core as the bounding box of the rows
    if not design["rows"]:
        raise ParseError("the DEF has no rows")
    edges = []
    for row in design["rows"]:
        if row["site"] not in library["sites"]:
            raise ParseError(f"no LEF gives site {row['site']}")
        site_width, site_height = library["sites"][row["site"]]
        width = (row["columns"] - 1) * row["step_x"] / units + site_width
        height = (row["lines"] - 1) * row["step_y"] / units + site_height
        edges.append((row["x"] / units, row["y"] / units, row["x"] / units + width, row["y"] / units + height))
    core = (min(edge[0] for edge in edges), min(edge[1] for edge in edges),
            max(edge[2] for edge in edges), max(edge[3] for edge in edges))

    # Add up the cell areas by class
    # Fill and decap cells (class CORE SPACER) only take up space that is left over, so they are not counted.
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0, "spares": 0.0}
    counts = dict.fromkeys(areas, 0)
    unplaced = []
    for component in design["components"]:
        macro = library["macros"].get(component["master"])
        if macro is None:
            raise ParseError(f"no LEF gives {component['master']} of {component['name']}")
        if component["status"] not in ("PLACED", "FIXED", "COVER"):
            unplaced.append(component["name"])
        kind = macro["class"]
        if kind.startswith("BLOCK"):
            group = "macros"
        elif kind == "CORE WELLTAP":
            group = "taps"
        elif kind == "CORE SPACER":
            group = "fill"
        else:
            group = "cells"
        area = macro["size"][0] * macro["size"][1]
        areas[group] += area
        counts[group] += 1
        if group == "cells" and component["name"].startswith(SPARE_PREFIX):
            areas["spares"] += area
            counts["spares"] += 1
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = areas["cells"] + areas["taps"] + areas["macros"]
    return {"die": die, "core": core, "core_area": core_area, "areas": areas, "counts": counts,
            "unplaced": unplaced, "used": used, "percent": 100.0 * used / core_area,
            "without_spares": 100.0 * (used - areas["spares"]) / core_area}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="placed or final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--start-pct", type=float, default=53.0, help="starting utilization of the floorplan")
    parser.add_argument("--max-pct", type=float, help="highest utilization that passes, if any")
    arguments = parser.parse_args()

    # Read the views and measure
    try:
        print(f"utilization: reading {len(arguments.lef)} LEFs", flush=True)
        library = read_lefs(arguments.lef)
        print(f"utilization: reading {arguments.def_file}", flush=True)
        design = read_def(arguments.def_file)
        figures = measure(design, library)
    except ParseError as error:
        print(f"FAIL utilization: {error}")
        return 1
    if figures["unplaced"]:
        print(f"FAIL utilization: {len(figures['unplaced'])} components are not placed, first {figures['unplaced'][0]}")
        return 1

    # Report
    die, core, areas, counts = figures["die"], figures["core"], figures["areas"], figures["counts"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_area, used, utilization = figures["core_area"], figures["used"], figures["percent"]
    print(f"die          {die_width:10.3f} x {die_height:.3f} um, {die_width * die_height:.1f} um2, "
          f"aspect {die_width / die_height:.3f}:1")
    print(f"core         {core[2] - core[0]:10.3f} x {core[3] - core[1]:.3f} um, {core_area:.1f} um2")
    for group, label in (("cells", "standard"), ("spares", "of which spare"), ("taps", "tap"), ("macros", "macro"),
                         ("fill", "fill, not counted")):
        print(f"{label:18} {counts[group]:7d} cells {areas[group]:10.1f} um2")
    print(f"utilization  {utilization:.2f}% ({used:.1f} um2 of {core_area:.1f} um2), "
          f"{utilization - arguments.start_pct:+.2f} points from the starting {arguments.start_pct:g}%")
    print(f"without taps {100.0 * (used - areas['taps']) / core_area:.2f}%")
    print(f"without spares {figures['without_spares']:.2f}%")
    if arguments.max_pct is not None and utilization > arguments.max_pct:
        print(f"FAIL utilization: {utilization:.2f}% is above {arguments.max_pct:g}%")
        return 1
    print("PASS utilization: measured")
    return 0


if __name__ == "__main__":
    sys.exit(main())
