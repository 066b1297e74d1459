#!/usr/bin/env python3
"""Outline and pins of the compact derivative"""

import argparse
import math
import re
import sys

DBU = 1000

# Pin tracks as the floorplan makes them: (offset, pitch) in um across the edge
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}

# A gap wider than this along an edge of the reference ends a pin group
GROUP_GAP_UM = 2.0


def read_settings(paths):
    """Return the plain 'set name value' lines of Tcl settings files, later files first."""
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def macro_size(lef_path, master):
    """Return the width and height of a macro in a LEF file."""
    text = open(lef_path).read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(master), text, re.S)
    if not match:
        sys.exit(f"compact outline: no SIZE of {master} in {lef_path}")
    return float(match.group(1)), float(match.group(2))


def read_reference(path):
    """Return the die, the first row origin and the signal pins of an outline DEF."""
    text = open(path).read()
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    row = re.search(r"ROW \S+ \S+ (\d+) (\d+) ", text)
    if not die or not row:
        sys.exit(f"compact outline: {path} has no DIEAREA or ROW")
    pins = []
    for name, body in re.findall(r"^    - (\S+) \+ NET \S+ (.*?);\n", text, re.S | re.M):
        if "SPECIAL" in body:
            continue
        direction = re.search(r"DIRECTION (\S+)", body)
        shape = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body)
        if not (direction and shape and place):
            sys.exit(f"compact outline: pin {name} of {path} could not be parsed")
        pins.append({
            "name": name,
            "direction": direction.group(1),
            "layer": shape.group(1),
            "shape": tuple(int(value) for value in shape.groups()[1:]),
            "status": place.group(1),
            "x": int(place.group(2)),
            "y": int(place.group(3)),
        })
    return (int(die.group(1)), int(die.group(2))), (int(row.group(1)), int(row.group(2))), pins


def edge_of(pin, die):
    """Return the edge that a pin lies on and its place along that edge in dbu."""
    x0, y0, x1, y1 = pin["shape"]
    if pin["y"] + y0 <= 0:
        return "bottom", pin["x"]
    if pin["y"] + y1 >= die[1]:
        return "top", pin["x"]
    if pin["x"] + x0 <= 0:
        return "left", pin["y"]
    if pin["x"] + x1 >= die[0]:
        return "right", pin["y"]
    sys.exit(f"compact outline: pin {pin['name']} touches no edge")


def bank_block(core, settings, macro):
    """Return the lower-left corner of the bank block as the floorplan places it (columns)."""
    site = 0.054
    m4_pitch = 0.048
    channel = float(settings["bank_channel"])
    gap = float(settings["bank_gap"])
    width, height = macro
    x3 = math.floor((core[2] - width) / site) * site
    x2 = math.floor((x3 - channel - width) / site) * site
    x1 = math.floor((x2 - gap - width) / site) * site
    x0 = math.floor((x1 - channel - width) / site) * site
    upper_y = math.floor((core[3] - height) / m4_pitch) * m4_pitch
    lower_y = math.floor((upper_y - gap - height) / m4_pitch) * m4_pitch
    return x0, lower_y


def regions(die, core, settings, macro):
    """Return each edge's pin region in um, by the pin rules of release 1.0."""
    offset = float(settings["clock_pin_offset"])
    avoidance = float(settings["pin_corner_avoidance"])
    halo = float(settings["macro_halo"])
    bank_x, bank_y = bank_block(core, settings, macro)
    return {
        "left": (offset + 4.0, die[1] - avoidance),
        "bottom": (offset + 6.0, die[0] / 2.0),
        "right": (avoidance, bank_y - halo),
        "top": (avoidance, bank_x - halo),
    }


def fixed_pins(settings):
    """Return the clock and reset pins of release 1.0's rules: edge, layer and place in um."""
    offset = float(settings["clock_pin_offset"])
    return {
        "clk_core": ("bottom", settings["clock_pin_layer"], offset),
        "rst_core_n": ("left", "M4", offset + 2.0),
        "clk_fabric": ("bottom", "M5", offset + 3.0),
        "rst_fabric_n": ("bottom", "M5", offset + 4.0),
    }


def on_track(layer, position, upward=True):
    """Snap a place along an edge to the layer's track above it, or to the nearest one."""
    track_offset, pitch = TRACKS[layer]
    steps = (position - track_offset) / pitch
    steps = math.ceil(steps - 1e-9) if upward else round(steps)
    return round(track_offset + steps * pitch, 3)


def pack(group, start):
    """Place a group's pins in order from start, two tracks apart on each layer."""
    places = []
    last_on_layer = {}
    last = None
    for pin in group:
        layer = pin["layer"]
        position = start if last is None else max(start, last + 0.001)
        if layer in last_on_layer:
            position = max(position, last_on_layer[layer] + 2 * TRACKS[layer][1])
        position = on_track(layer, position)
        places.append(position)
        last_on_layer[layer] = position
        last = position
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="outline DEF of release 1.0")
    parser.add_argument("--settings", nargs="+", required=True, help="settings files, later ones override")
    parser.add_argument("--macro-lef", required=True, help="LEF of the bank macro")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    die_width, die_height = (float(value) for value in settings["outline_die"].split())
    reference_die, reference_row, reference_pins = read_reference(args.reference)
    macro = macro_size(args.macro_lef, settings["macro_master"])
    site = 0.054
    row_height = 0.27

    # Keep release 1.0's core inset and fill the core with whole sites and rows
    inset_x = reference_row[0] / DBU
    inset_y = reference_row[1] / DBU
    sites = int(round((die_width - 2 * inset_x) / site))
    rows = int(round((die_height - 2 * inset_y) / row_height))
    if abs(sites * site + 2 * inset_x - die_width) > 1e-6 or abs(rows * row_height + 2 * inset_y - die_height) > 1e-6:
        sys.exit(f"compact outline: die {die_width} x {die_height} um is not whole sites and rows inside the inset")
    die = (die_width, die_height)
    core = (inset_x, inset_y, inset_x + sites * site, inset_y + rows * row_height)
    print(f"compact outline: die {die_width:.3f} x {die_height:.3f} um ({die_width / die_height:.4f}:1), "
          f"core {sites} sites by {rows} rows, {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")

    reference_die_um = (reference_die[0] / DBU, reference_die[1] / DBU)
    reference_core = (inset_x, inset_y, reference_die_um[0] - inset_x, reference_die_um[1] - inset_y)
    old_regions = regions(reference_die_um, reference_core, settings, macro)
    new_regions = regions(die, core, settings, macro)
    fixed = fixed_pins(settings)

    # Sort the reference pins by edge and order along it
    edges = {"left": [], "right": [], "bottom": [], "top": []}
    for pin in reference_pins:
        edge, position = edge_of(pin, reference_die)
        edges[edge].append((position, pin))
    for edge in edges:
        edges[edge].sort(key=lambda item: item[0])

    placed = {}
    for edge, items in edges.items():
        movable = [(position, pin) for position, pin in items if pin["name"] not in fixed]

        # Split the edge into groups at the reference's wide gaps
        groups = []
        for position, pin in movable:
            if groups and position - groups[-1][-1][0] <= GROUP_GAP_UM * DBU:
                groups[-1].append((position, pin))
            else:
                groups.append([(position, pin)])

        # Centre each packed group at its share of the region, then push overlaps apart in order
        old_start, old_end = old_regions[edge]
        new_start, new_end = new_regions[edge]
        layouts = []
        for group in groups:
            pins = [pin for _, pin in group]
            offsets = pack(pins, 0.0)
            length = offsets[-1] - offsets[0]
            centre = (group[0][0] + group[-1][0]) / 2.0 / DBU
            share = (centre - old_start) / (old_end - old_start)
            start = new_start + share * (new_end - new_start) - length / 2.0
            layouts.append([pins, max(new_start, start), length])
        for index in range(1, len(layouts)):
            previous = layouts[index - 1]
            layouts[index][1] = max(layouts[index][1], previous[1] + previous[2] + 2 * 0.064)
        for index in range(len(layouts) - 1, -1, -1):
            limit = new_end if index == len(layouts) - 1 else layouts[index + 1][1] - 2 * 0.064
            layouts[index][1] = min(layouts[index][1], limit - layouts[index][2])
        if layouts and layouts[0][1] < new_start - 1e-9:
            sys.exit(f"compact outline: the {edge} edge's pins do not fit in {new_start:.3f} to {new_end:.3f} um")
        for pins, start, _ in layouts:
            for pin, position in zip(pins, pack(pins, start)):
                placed[pin["name"]] = (edge, position, pin)
        for position, pin in items:
            if pin["name"] in fixed:
                fixed_edge, layer, place = fixed[pin["name"]]
                if fixed_edge != edge or layer != pin["layer"]:
                    sys.exit(f"compact outline: {pin['name']} is on {edge} {pin['layer']} in the reference, "
                             f"not on {fixed_edge} {layer}")
                placed[pin["name"]] = (edge, on_track(layer, place, upward=False), pin)

    # Check every edge's order against the reference
    for edge, items in edges.items():
        order = [pin["name"] for _, pin in items]
        new_order = sorted(order, key=lambda name: placed[name][1])
        if order != new_order:
            sys.exit(f"compact outline: the order along the {edge} edge differs from the reference")
        places = [placed[name][1] for name in order]
        if len(set(places)) != len(places):
            sys.exit(f"compact outline: two pins share a place on the {edge} edge")
        low, high = min(places), max(places)
        print(f"compact outline: {edge} edge, {len(order)} pins from {low:.3f} to {high:.3f} um")

    # Write the DEF
    die_dbu = (int(round(die_width * DBU)), int(round(die_height * DBU)))
    lines = [
        "# Generated by scripts/compact_outline.py from the outline of release 1.0 and the settings",
        "# of the compact derivative: die, rows and signal pins. Do not edit.",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN chenab_itx ;",
        f"UNITS DISTANCE MICRONS {DBU} ;",
        f"DIEAREA ( 0 0 ) ( {die_dbu[0]} {die_dbu[1]} ) ;",
    ]
    for row in range(rows):
        orientation = "N" if row % 2 == 0 else "FS"
        y = int(round((inset_y + row * row_height) * DBU))
        lines.append(f"ROW ROW_{row} {settings['site']} {int(round(inset_x * DBU))} {y} {orientation} "
                     f"DO {sites} BY 1 STEP {int(round(site * DBU))} 0 ;")
    lines.append(f"PINS {len(placed)} ;")
    for name in sorted(placed):
        edge, position, pin = placed[name]
        x0, y0, x1, y1 = pin["shape"]
        along = int(round(position * DBU))
        if edge == "left":
            location = (-x0, along)
        elif edge == "right":
            location = (die_dbu[0] - x1, along)
        elif edge == "bottom":
            location = (along, -y0)
        else:
            location = (along, die_dbu[1] - y1)
        lines += [
            f"    - {name} + NET {name} + DIRECTION {pin['direction']} + USE SIGNAL",
            "      + PORT",
            f"        + LAYER {pin['layer']} ( {x0} {y0} ) ( {x1} {y1} )",
            f"        + {pin['status']} ( {location[0]} {location[1]} ) N ;",
        ]
    lines += ["END PINS", "END DESIGN", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"compact outline: {len(placed)} pins written to {args.out}")


if __name__ == "__main__":
    main()
