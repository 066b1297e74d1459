#!/usr/bin/env python3
"""SLVT share of the standard cells"""

import argparse
import sys
from collections import Counter

from layout_files import FLAVOURS, KIT_CELL, PHYSICAL_ONLY, ParseError, read_def, read_netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate-level netlist (.v) or DEF")
    parser.add_argument("--limit-pct", type=float, default=35.0, help="highest SLVT share that passes")
    arguments = parser.parse_args()

    # Read the cells
    print(f"slvt: reading {arguments.design}", flush=True)
    try:
        if arguments.design.endswith(".def"):
            masters = [component["master"] for component in read_def(arguments.design)["components"]]
        else:
            masters = [master for master, _ in read_netlist(arguments.design)]
    except ParseError as error:
        print(f"FAIL slvt: {error}")
        return 1

    # Count the standard cells by threshold voltage
    # Tap, fill and decap cells carry no logic, so they are counted apart and left out of the share.
    flavours = Counter()
    physical = 0
    others = Counter()
    for master in masters:
        match = KIT_CELL.match(master)
        if not match:
            others[master] += 1
        elif PHYSICAL_ONLY.match(match.group("base")):
            physical += 1
        else:
            flavours[FLAVOURS[match.group("flavour")]] += 1
    cells = sum(flavours.values())
    print(f"slvt: {len(masters)} instances, {cells} standard cells, {physical} tap, fill and decap cells")
    for master, count in sorted(others.items()):
        print(f"slvt: {count} x {master} (not a standard cell)")
    if cells == 0:
        print("FAIL slvt: no standard cells found")
        return 1

    # Report the share
    print(f"{'flavour':8} {'cells':>8} {'share':>8}")
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"{flavour:8} {flavours[flavour]:8d} {100.0 * flavours[flavour] / cells:7.2f}%")
    share = 100.0 * flavours["SLVT"] / cells
    verdict = "PASS" if share <= arguments.limit_pct else "FAIL"
    print(f"{verdict} slvt: {share:.2f}% of {cells} standard cells are SLVT, limit {arguments.limit_pct:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
