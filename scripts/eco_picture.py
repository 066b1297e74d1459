"""Picture of a metal-only ECO around its changed wires"""

import argparse
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import eco_wires  # noqa: E402


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the routed database before the ECO")
    parser.add_argument("--final", required=True, help="DEF that the ECO stage wrote")
    parser.add_argument("--nets", required=True, help="the ECO's nets, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--used", nargs="+", required=True, help="instances of the spare cells that the ECO uses")
    parser.add_argument("--margin-um", type=float, default=4.0, help="margin around the changed wires")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    start = eco_wires.Def(arguments.start)
    final = eco_wires.Def(arguments.final)
    tech = eco_wires.Tech(arguments.lef, final.dbu)
    final.add_vias(tech)
    with open(arguments.nets) as handle:
        listed = [line.strip() for line in handle if line.strip()]

    # Sort the listed nets' shapes into kept and added ones
    kept, added = [], []
    for name in listed:
        net = eco_wires.Net(name, final.nets[name])
        old = Counter(eco_wires.element_key(line) for line in eco_wires.Net(name, start.nets[name]).elements) \
            if name in start.nets else Counter()
        for line in net.elements:
            key = eco_wires.element_key(line)
            shapes = [rect for layer, rect in eco_wires.element_shapes(line, tech) if tech.is_metal(layer)]
            if old[key] > 0:
                old[key] -= 1
                kept.extend(shapes)
            else:
                added.extend(shapes)
    if not added:
        sys.exit("eco picture: no added wire in the listed nets")

    # Frame the added wires
    margin = round(arguments.margin_um * final.dbu)
    x0 = min(rect[0] for rect in added) - margin
    y0 = min(rect[1] for rect in added) - margin
    x1 = max(rect[2] for rect in added) + margin
    y1 = max(rect[3] for rect in added) + margin

    # Draw the cells in the frame, the used spares, and the kept and added wires
    layout = db.Layout()
    layout.dbu = 1.0 / final.dbu
    top = layout.create_cell("eco")
    frame_layer, cell_layer, used_layer, kept_layer, added_layer = (layout.layer(index, 0) for index in range(1, 6))
    edge = round(0.1 * final.dbu)
    for box in (db.Box(x0, y0, x1, y0 + edge), db.Box(x0, y1 - edge, x1, y1), db.Box(x0, y0, x0 + edge, y1),
                db.Box(x1 - edge, y0, x1, y1)):
        top.shapes(frame_layer).insert(box)
    used = 0
    for name, (master, x, y, orient) in final.components().items():
        if master not in tech.macros or x is None or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        size = tech.macros[master]["size"]
        box = db.Box(x, y, x + size[0], y + size[1]) if orient in ("N", "S", "FN", "FS") else \
            db.Box(x, y, x + size[1], y + size[0])
        if box.right < x0 or box.left > x1 or box.top < y0 or box.bottom > y1:
            continue
        if name.replace("\\", "") in arguments.used:
            top.shapes(used_layer).insert(box)
            used += 1
        else:
            top.shapes(cell_layer).insert(box)
    if used != len(arguments.used):
        sys.exit(f"eco picture: {used} of {len(arguments.used)} used spares lie in the frame")
    for layer, rects in ((kept_layer, kept), (added_layer, added)):
        for rect in rects:
            top.shapes(layer).insert(db.Box(*rect))

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for layer, colour, pattern in ((frame_layer, 0x000000, 0), (cell_layer, 0xd8d8d8, 0), (used_layer, 0x30a030, 0),
                                   (kept_layer, 0x4060c0, 0), (added_layer, 0xd01010, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(x0 / final.dbu, y0 / final.dbu, x1 / final.dbu, y1 / final.dbu))
    height = round(arguments.width * (y1 - y0) / (x1 - x0))
    view.save_image(arguments.out, arguments.width, height)
    print(f"eco picture: {used} used spares, {len(kept)} kept and {len(added)} added wire shapes in {arguments.out}")


if __name__ == "__main__":
    main()
