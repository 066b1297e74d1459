"""Picture of the cells that an ECO added to a routed block"""

import argparse
import fnmatch
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import layout_files  # noqa: E402


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--new", nargs="+", required=True, help="name patterns of the new cells")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    library = layout_files.read_lefs(arguments.lef)
    design = layout_files.read_def(arguments.def_file)
    units = design["units"]

    # Read the placed positions, which the shared reader leaves out
    places = {}
    with open(arguments.def_file, encoding="utf-8") as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                name, master = words[1], words[2]
                if "(" in words:
                    at = words.index("(")
                    places[name] = (master, int(words[at + 1]), int(words[at + 2]))

    # Draw the die, the other cells and the new ones on three layers
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    die_layer = layout.layer(1, 0)
    old_layer = layout.layer(2, 0)
    macro_layer = layout.layer(3, 0)
    new_layer = layout.layer(4, 0)
    x0, y0, x1, y1 = design["die"]
    edge = round(0.3 * units)
    for box in (db.Box(x0, y0, x1, y0 + edge), db.Box(x0, y1 - edge, x1, y1), db.Box(x0, y0, x0 + edge, y1),
                db.Box(x1 - edge, y0, x1, y1)):
        top.shapes(die_layer).insert(box)
    new = 0
    for name, (master, x, y) in places.items():
        if master not in library["macros"] or master.startswith(("FILLER", "TAPCELL")):
            continue
        width, height = library["macros"][master]["size"]
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        plain = name.replace("\\", "")
        if any(fnmatch.fnmatchcase(plain, pattern) for pattern in arguments.new):
            top.shapes(new_layer).insert(box.enlarged(round(0.3 * units)))
            new += 1
        elif library["macros"][master]["class"].startswith("BLOCK"):
            top.shapes(macro_layer).insert(box)
        else:
            top.shapes(old_layer).insert(box)
    if new == 0:
        sys.exit("eco picture: no cell matches " + " ".join(arguments.new))

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for layer, colour, pattern in ((die_layer, 0x000000, 0), (old_layer, 0xc0c0c0, 0), (macro_layer, 0x4060a0, 5),
                                   (new_layer, 0xd01010, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(arguments.width * (y1 - y0) / (x1 - x0))
    view.save_image(arguments.out, arguments.width, height)
    print(f"eco picture: {new} new cells marked in {arguments.out}")


if __name__ == "__main__":
    main()
