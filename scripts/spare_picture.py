#!/usr/bin/env python3
# Spare cluster picture

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def read_def(path):
    """Return the die box, the macros' boxes and every placed cell's box and name, in DEF units."""
    die = None
    units = None
    cells = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    cells.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
    if die is None or units is None or not cells:
        sys.exit(f"FAIL spare picture: {path} has no units, die area or placed components")
    return units, die, cells


def main():
    parser = argparse.ArgumentParser(description="Draw the die, SRAMs, logic and spare clusters")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clusters", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    units, die, cells = read_def(args.def_file)
    clusters = []
    with open(args.clusters) as handle:
        for line in handle:
            if line.startswith("cluster "):
                words = line.split()
                if len(words) != 8:
                    sys.exit(f"FAIL spare picture: unreadable cluster line: {line.strip()}")
                clusters.append((words[1], *[float(value) for value in words[2:6]], words[6]))
    if not clusters:
        sys.exit(f"FAIL spare picture: {args.clusters} lists no cluster")

    # Draw boxes on one layer a kind
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spares")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(
        ["die", "sram", "logic", "core_cluster", "fabric_cluster", "label"], start=1)}
    x0, y0, x1, y1 = die
    edge = (x1 - x0) // 400
    for box in ((x0, y0, x1, y0 + edge), (x0, y1 - edge, x1, y1), (x0, y0, x0 + edge, y1), (x1 - edge, y0, x1, y1)):
        top.shapes(layers["die"]).insert(db.Box(*box))
    for name, master, x, y in cells:
        if master.startswith("fakeram"):
            top.shapes(layers["sram"]).insert(db.Box(x, y, x + 16720, y + 21600))
        elif not master.startswith(("FILLER", "TAPCELL", "DECAP")) and not name.startswith("spare_"):
            top.shapes(layers["logic"]).insert(db.Box(x, y, x + 216, y + 270))
    for name, x, y, width, height, clock in clusters:
        box = db.Box(round(x * units), round(y * units), round((x + width) * units), round((y + height) * units))
        layer = layers["fabric_cluster" if clock == "clk_fabric" else "core_cluster"]
        top.shapes(layer).insert(box.enlarged(1500, 1500))

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    colours = {"die": 0x000000, "sram": 0x8080c0, "logic": 0xd0d0d0, "core_cluster": 0xd02020,
               "fabric_cluster": 0x20a020, "label": 0x000000}
    for name, layer in layers.items():
        properties = lay.LayerProperties()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print(f"spare picture: {len(clusters)} clusters drawn in {args.out}")


if __name__ == "__main__":
    main()
