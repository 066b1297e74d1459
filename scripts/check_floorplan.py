#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

import layout_files
from spare_report import CLUSTER_CELLS, FLAVOUR, SPARE_NAME, read_clusters

FAILURES = []


class ParseError(Exception):
    pass


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        FAILURES.append(name)


def tokenize(path):
    """Split a LEF or DEF file into tokens, keeping quoted strings whole."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    tokens = []
    position = 0
    pattern = re.compile(r'\s+|#[^\n]*|"[^"]*"|[^\s"#]+')
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            raise ParseError(f"{path}: unreadable text at offset {position}")
        word = match.group(0)
        position = match.end()
        if word.isspace() or word.startswith("#"):
            continue
        tokens.append(word)
    return tokens


def statement(tokens, index, path):
    """Return the tokens up to the next ';' and the index after it."""
    end = index
    while end < len(tokens) and tokens[end] != ";":
        end += 1
    if end >= len(tokens):
        raise ParseError(f"{path}: statement '{' '.join(tokens[index:index + 6])}' has no ';'")
    return tokens[index:end], end + 1


def skip_block(tokens, index, closing, path):
    """Skip to the tokens 'END closing' and return the index after them."""
    while index < len(tokens) - 1:
        if tokens[index] == "END" and tokens[index + 1] == closing:
            return index + 2
        index += 1
    raise ParseError(f"{path}: block has no 'END {closing}'")


LEF_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "CLEARANCEMEASURE", "USEMINSPACING",
                  "MANUFACTURINGGRID", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN", "FIXEDMASK"}
LEF_NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"}
LEF_PLAIN_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "MAXVIASTACK"}


def read_lef(path, library):
    tokens = tokenize(path)
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "END" and index + 1 < len(tokens) and tokens[index + 1] == "LIBRARY":
            return
        if word in LEF_STATEMENTS:
            _, index = statement(tokens, index, path)
        elif word in LEF_PLAIN_BLOCKS:
            index = skip_block(tokens, index + 1, word, path)
        elif word == "LAYER":
            name = tokens[index + 1]
            end = skip_block(tokens, index + 2, name, path)
            body = tokens[index + 2:end - 2]
            layer = {"type": None, "direction": None}
            position = 0
            while position < len(body):
                words, position = statement(body, position, path)
                if words and words[0] == "TYPE":
                    layer["type"] = words[1]
                elif words and words[0] == "DIRECTION":
                    layer["direction"] = words[1]
            if layer["type"] == "ROUTING":
                library["layers"].append((name, layer["direction"]))
            index = end
        elif word == "SITE":
            name = tokens[index + 1]
            end = skip_block(tokens, index + 2, name, path)
            body = tokens[index + 2:end - 2]
            position = 0
            while position < len(body):
                words, position = statement(body, position, path)
                if words[0] == "SIZE":
                    library["sites"][name] = (float(words[1]), float(words[3]))
            index = end
        elif word in LEF_NAMED_BLOCKS:
            index = skip_block(tokens, index + 2, tokens[index + 1], path)
        elif word == "MACRO":
            index = read_macro(tokens, index + 1, path, library)
        else:
            raise ParseError(f"{path}: unparsed LEF statement '{word}'")
    raise ParseError(f"{path}: no 'END LIBRARY'")


def read_macro(tokens, index, path, library):
    name = tokens[index]
    index += 1
    macro = {"size": None, "class": None, "pins": {}}
    while True:
        if index >= len(tokens):
            raise ParseError(f"{path}: macro {name} has no END")
        word = tokens[index]
        if word == "END":
            if tokens[index + 1] != name:
                raise ParseError(f"{path}: macro {name} ends as {tokens[index + 1]}")
            index += 2
            break
        if word == "PIN":
            pin_name = tokens[index + 1]
            end = skip_block(tokens, index + 2, pin_name, path)
            body = tokens[index + 2:end - 2]
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            position = 0
            layer = None
            while position < len(body):
                if body[position] == "PORT":
                    position += 1
                    continue
                if body[position] == "END":
                    position += 1
                    continue
                words, position = statement(body, position, path)
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    values = [float(value) for value in words[1:] if value != "MASK"][-4:]
                    pin["rects"].append((layer, values))
            macro["pins"][pin_name] = pin
            index = end
        elif word == "OBS":
            position = index + 1
            while tokens[position] != "END":
                _, position = statement(tokens, position, path)
            index = position + 1
        else:
            words, index = statement(tokens, index, path)
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS":
                macro["class"] = " ".join(words[1:])
    if macro["size"] is None:
        raise ParseError(f"{path}: macro {name} has no SIZE")
    library["macros"][name] = macro
    return index


DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                  "GCELLGRID", "TECHNOLOGY", "HISTORY"}
DEF_SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES",
                        "COMPONENTMASKSHIFT", "STYLES", "FILLS", "SCANCHAINS"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def point_pair(words, position):
    """Read '( x y )' at position."""
    if words[position] != "(" or words[position + 3] != ")":
        raise ParseError(f"bad point in '{' '.join(words[:8])}'")
    return (words[position + 1], words[position + 2]), position + 4


def read_def(path):
    tokens = tokenize(path)
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}, "blockages": [],
              "nets": {}, "special_layers": defaultdict(set), "routed_layers": set(), "regions": {}, "groups": {}}
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "END" and tokens[index + 1] == "DESIGN":
            return design
        if word in DEF_STATEMENTS:
            words, index = statement(tokens, index, path)
            if word == "UNITS":
                design["units"] = int(words[3])
            elif word == "DIEAREA":
                points = [float(value) for value in words[1:] if value not in "()"]
                xs, ys = points[0::2], points[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif word == "ROW":
                design["rows"].append((words[1], words[2], float(words[3]), float(words[4]), words[5],
                                       int(words[7]), int(words[9]), float(words[11]), float(words[12])))
        elif word in DEF_SKIPPED_SECTIONS:
            index = skip_block(tokens, index + 1, word, path)
        elif word in SECTION_READERS:
            _, index = statement(tokens, index, path)
            while tokens[index] == "-":
                words, index = statement(tokens, index, path)
                SECTION_READERS[word](words, design)
            if tokens[index] != "END" or tokens[index + 1] != word:
                raise ParseError(f"{path}: unparsed statement '{tokens[index]}' in {word}")
            index += 2
        else:
            raise ParseError(f"{path}: unparsed DEF statement '{word}'")
    raise ParseError(f"{path}: no 'END DESIGN'")


def read_component(words, design):
    name, master = words[1], words[2]
    component = {"master": master, "status": None, "location": None, "orient": None, "halo": None}
    position = 3
    while position < len(words):
        if words[position] != "+":
            raise ParseError(f"component {name}: unparsed '{words[position]}'")
        key = words[position + 1]
        if key in {"PLACED", "FIXED", "FIRM", "COVER"}:
            location, after = point_pair(words, position + 2)
            component["status"] = key
            component["location"] = (float(location[0]), float(location[1]))
            component["orient"] = words[after]
            position = after + 1
        elif key == "UNPLACED":
            component["status"] = key
            position += 2
        elif key == "HALO":
            after = position + 2
            if words[after] == "SOFT":
                after += 1
            component["halo"] = [float(value) for value in words[after:after + 4]]
            position = after + 4
        elif key in {"SOURCE", "WEIGHT", "EEQMASTER", "REGION"}:
            position += 3
        else:
            raise ParseError(f"component {name}: unparsed '+ {key}'")
    design["components"][name] = component


def read_pin(words, design):
    name = words[1]
    pin = {"net": None, "direction": None, "use": None, "ports": [], "status": None}
    port = None
    position = 2
    while position < len(words):
        if words[position] != "+":
            raise ParseError(f"pin {name}: unparsed '{words[position]}'")
        key = words[position + 1]
        if key == "NET":
            pin["net"] = words[position + 2]
            position += 3
        elif key in {"DIRECTION", "USE"}:
            pin[key.lower()] = words[position + 2]
            position += 3
        elif key == "SPECIAL":
            position += 2
        elif key == "PORT":
            port = {"layer": None, "rect": None, "location": None, "orient": None}
            pin["ports"].append(port)
            position += 2
        elif key == "LAYER":
            if port is None:
                port = {"layer": None, "rect": None, "location": None, "orient": None}
                pin["ports"].append(port)
            port["layer"] = words[position + 2]
            after = position + 3
            if words[after] == "MASK":
                after += 2
            low, after = point_pair(words, after)
            high, after = point_pair(words, after)
            port["rect"] = (float(low[0]), float(low[1]), float(high[0]), float(high[1]))
            position = after
        elif key in {"PLACED", "FIXED", "COVER"}:
            if port is None:
                raise ParseError(f"pin {name}: placement before a layer")
            location, after = point_pair(words, position + 2)
            port["location"] = (float(location[0]), float(location[1]))
            port["orient"] = words[after]
            pin["status"] = key
            position = after + 1
        else:
            raise ParseError(f"pin {name}: unparsed '+ {key}'")
    design["pins"][name] = pin


def read_blockage(words, design):
    blockage = {"kind": words[1], "soft": False, "partial": None, "component": None, "rects": []}
    position = 2
    while position < len(words):
        word = words[position]
        if word == "+":
            key = words[position + 1]
            if key == "SOFT":
                blockage["soft"] = True
                position += 2
            elif key == "PARTIAL":
                blockage["partial"] = float(words[position + 2])
                position += 3
            elif key == "COMPONENT":
                blockage["component"] = words[position + 2]
                position += 3
            elif key in {"PUSHDOWN", "FILLS", "SLOTS", "EXCEPTPGNET"}:
                position += 2
            elif key in {"SPACING", "DESIGNRULEWIDTH", "MASK"}:
                position += 3
            else:
                raise ParseError(f"blockage: unparsed '+ {key}'")
        elif word == "RECT":
            low, after = point_pair(words, position + 1)
            high, after = point_pair(words, after)
            blockage["rects"].append((float(low[0]), float(low[1]), float(high[0]), float(high[1])))
            position = after
        elif word == "PLACEMENT" or (blockage["kind"] == "LAYER" and position == 2):
            blockage["layer"] = word
            position += 1
        else:
            raise ParseError(f"blockage: unparsed '{word}'")
    design["blockages"].append(blockage)


def routed_layers(words):
    """Layers that follow ROUTED, FIXED, COVER or NEW in a wiring statement."""
    layers = set()
    for position, word in enumerate(words[:-1]):
        if word in {"ROUTED", "FIXED", "COVER", "NEW"} and re.fullmatch(r"M\d+|Pad", words[position + 1]):
            layers.add(words[position + 1])
    return layers


def special_wires(words):
    """Wires of a special net as (layer, width, points), in database units."""
    wires = []
    position = 0
    while position < len(words) - 2:
        if words[position] not in {"ROUTED", "FIXED", "COVER", "NEW"} or not re.fullmatch(r"M\d+", words[position + 1]):
            position += 1
            continue
        layer, width = words[position + 1], int(words[position + 2])
        position += 3
        while position < len(words) - 1 and words[position] == "+" and words[position + 1] in {"SHAPE", "MASK", "STYLE"}:
            position += 3
        points = []
        while position < len(words) and words[position] == "(":
            end = words.index(")", position)
            x, y = words[position + 1:position + 3]
            previous = points[-1] if points else (None, None)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            position = end + 1
        wires.append((layer, width, points))
    return wires


def read_special_net(words, design):
    name = words[1]
    design["special_layers"][name] |= routed_layers(words)
    design.setdefault("special_wires", {})[name] = special_wires(words)


def read_net(words, design):
    name = words[1]
    connections = []
    position = 2
    while position < len(words) and words[position] == "(":
        if words[position + 3] != ")":
            raise ParseError(f"net {name}: unparsed connection")
        connections.append((words[position + 1], words[position + 2]))
        position += 4
    rest = words[position:]
    if rest and rest[0] != "+":
        raise ParseError(f"net {name}: unparsed '{rest[0]}'")
    design["nets"][name] = connections
    design["routed_layers"] |= routed_layers(rest)


def read_region(words, design):
    name = words[1]
    region = {"rects": [], "type": None}
    position = 2
    while position < len(words):
        if words[position] == "(":
            low, position = point_pair(words, position)
            high, position = point_pair(words, position)
            region["rects"].append((float(low[0]), float(low[1]), float(high[0]), float(high[1])))
        elif words[position] == "+" and words[position + 1] == "TYPE":
            region["type"] = words[position + 2]
            position += 3
        else:
            raise ParseError(f"region {name}: unparsed '{words[position]}'")
    design["regions"][name] = region


def read_group(words, design):
    name = words[1]
    group = {"members": [], "region": None}
    position = 2
    while position < len(words) and words[position] != "+":
        group["members"].append(words[position])
        position += 1
    while position < len(words):
        if words[position] == "+" and words[position + 1] == "REGION":
            group["region"] = words[position + 2]
            position += 3
        else:
            raise ParseError(f"group {name}: unparsed '{words[position]}'")
    design["groups"][name] = group


SECTION_READERS = {"COMPONENTS": read_component, "PINS": read_pin, "BLOCKAGES": read_blockage,
                   "SPECIALNETS": read_special_net, "NETS": read_net, "REGIONS": read_region,
                   "GROUPS": read_group}


def read_settings(path, settings):
    """Read 'set name value' lines, a braced value running over several lines."""
    pending = None
    sourced = None
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()

            # The flow sources the product's settings here, and the check reads them as the next file
            if sourced is not None:
                if text == "}":
                    depth -= 1
                    if depth == 0:
                        sourced = None
                elif text == f"foreach product_settings $::env({sourced}) {{":
                    depth += 1
                elif text != "source $product_settings":
                    raise ParseError(f"{path}:{number}: unparsed line '{text}' in the block on {sourced}")
                continue
            block = re.fullmatch(r"if \{\[info exists ::env\((\w+)\)\].*\} \{", text)
            if block and pending is None:
                sourced = block.group(1)
                depth = 1
                continue

            if pending is not None:
                pending[1].append(text)
                if " ".join(pending[1]).count("{") == " ".join(pending[1]).count("}"):
                    value = " ".join(pending[1])
                    settings[pending[0]] = " ".join(value[1:-1].split())
                    pending = None
                continue
            if not text or text.startswith("#"):
                continue
            start = re.fullmatch(r"set\s+(\w+)\s+(\{.*)", text)
            if start and start.group(2).count("{") > start.group(2).count("}"):
                pending = (start.group(1), [start.group(2)])
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(\{(?:[^{}]|\{[^{}]*\})*\}|\"[^\"]*\"|\S+)", text)
            if not match:
                raise ParseError(f"{path}:{number}: unparsed setting '{text}'")
            value = match.group(2)
            if value[0] in "{\"":
                value = value[1:-1]
            settings[match.group(1)] = value
    if pending is not None:
        raise ParseError(f"{path}: setting {pending[0]} has no closing brace")
    if sourced is not None:
        raise ParseError(f"{path}: the block on {sourced} has no closing brace")
    return settings


def read_chains(path):
    chains = []
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if words[0] == "chain":
                if len(words) != 6 or not words[1].isdigit() or not words[5].isdigit():
                    raise ParseError(f"{path}:{number}: unparsed chain header '{text}'")
                chains.append({"index": int(words[1]), "clock": words[2], "in": words[3], "out": words[4],
                               "length": int(words[5]), "flops": []})
            elif len(words) == 1 and chains:
                chains[-1]["flops"].append(words[0])
            else:
                raise ParseError(f"{path}:{number}: unparsed line '{text}'")
    return chains


SIDE_VECTORS = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}
ORIENT_MATRICES = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
                   "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def turned_side(side, orient):
    x, y = SIDE_VECTORS[side]
    a, b, c, d = ORIENT_MATRICES[orient]
    vector = (a * x + b * y, c * x + d * y)
    return next(name for name, value in SIDE_VECTORS.items() if value == vector)


def macro_pin_side(macro):
    """The edge of an unturned macro that holds its signal pins."""
    width, height = macro["size"]
    xs, ys = [], []
    for pin in macro["pins"].values():
        if pin["use"] not in {"SIGNAL", "CLOCK"}:
            continue
        for _, (x0, y0, x1, y1) in pin["rects"]:
            xs.append((x0 + x1) / 2)
            ys.append((y0 + y1) / 2)
    if not xs:
        raise ParseError("macro has no signal pins")
    distances = {"west": max(xs), "east": width - min(xs), "south": max(ys), "north": height - min(ys)}
    return min(distances, key=distances.get)


def box_of(component, library, units):
    width, height = library["macros"][component["master"]]["size"]
    if component["orient"] in {"E", "W", "FE", "FW"}:
        width, height = height, width
    x, y = component["location"]
    return (x / units, y / units, x / units + width, y / units + height)


def overlap(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and \
        min(first[3], second[3]) - max(first[1], second[1]) > 1e-6


def layer_range(text, layers):
    names = [name for name, _ in layers]
    low, high = text.split("-")
    return names.index(low), names.index(high)


def plain(name):
    return name.replace("\\", "")


def outline_of(design, library):
    """Die, core and rows of a DEF, in um; the core spans the rows."""
    units = design["units"]
    rows = design["rows"]
    if design["die"] is None or not rows:
        raise ParseError("no die area or no rows")
    sites = library["sites"]
    core = (min(row[2] for row in rows) / units, min(row[3] for row in rows) / units,
            max(row[2] / units + row[5] * row[7] / units for row in rows),
            max(row[3] / units + sites[row[1]][1] for row in rows))
    shapes = sorted((row[1], row[2] / units, row[3] / units, row[4], row[5], row[6], row[7] / units, row[8] / units)
                    for row in rows)
    return {"die": tuple(value / units for value in design["die"]), "core": core, "rows": shapes}


def frozen_outline(outline, design, library, settings):
    """Die, core and rows that a layout must keep."""
    # An outline without macros leaves their gaps to the floorplan. Its rows are cut at the
    # layout's macros and halos, site by site, as the tap insertion cuts them.
    if outline["components"]:
        frozen = outline_of(outline, library)
        frozen["cut"] = ""
        return frozen
    units = outline["units"]
    halo = round(float(settings["macro_halo"]) * units)
    boxes = [[round(value * units) for value in box_of(component, library, units)]
             for component in design["components"].values()
             if component["location"] is not None and
             (library["macros"].get(component["master"], {}).get("class") or "").startswith("BLOCK")]
    rows = []
    for name, site, x, y, orient, count, height_count, step, _ in outline["rows"]:
        if height_count != 1:
            raise ParseError(f"outline row {name} is {height_count} rows high")
        width, height = (round(value * units) for value in library["sites"][site])
        blocked = [(box[0] - halo, box[2] + halo) for box in boxes
                   if box[1] - halo < y + height and box[3] + halo > y]
        free = [not any(x + index * step < high and x + index * step + width > low for low, high in blocked)
                for index in range(count)] + [False]
        start = None
        for index, open_site in enumerate(free):
            if open_site and start is None:
                start = index
            elif not open_site and start is not None:
                rows.append((name, site, x + start * step, y, orient, index - start, 1, step, 0.0))
                start = None
    frozen = outline_of({**outline, "rows": rows}, library)
    frozen["cut"] = f" cut at the layout's {len(boxes)} macros"
    return frozen


def check_outline(design, frozen, settings, name):
    """Hold the die, core and rows of a layout to the frozen outline, and the die to its aspect."""
    outline = design["outline"]
    die, core = outline["die"], outline["core"]
    report(f"{name} die", die == frozen["die"],
           "{:.3f} {:.3f} {:.3f} {:.3f} um".format(*die) +
           ("" if die == frozen["die"] else ", frozen {:.3f} {:.3f} {:.3f} {:.3f} um".format(*frozen["die"])))
    report(f"{name} core", core == frozen["core"],
           "{:.3f} {:.3f} {:.3f} {:.3f} um".format(*core) +
           ("" if core == frozen["core"] else ", frozen {:.3f} {:.3f} {:.3f} {:.3f} um".format(*frozen["core"])))
    added = sorted(set(outline["rows"]) - set(frozen["rows"]))
    lost = sorted(set(frozen["rows"]) - set(outline["rows"]))
    report(f"{name} rows", not added and not lost,
           f"{len(outline['rows'])} rows, {len(frozen['rows'])} in the frozen outline{frozen['cut']}" +
           (f", {len(added)} not in it, first at y {added[0][2]:.3f} um" if added else "") +
           (f", {len(lost)} of it missing, first at y {lost[0][2]:.3f} um" if lost else ""))
    width, height = die[2] - die[0], die[3] - die[1]
    frozen_aspect = (frozen["die"][2] - frozen["die"][0]) / (frozen["die"][3] - frozen["die"][1])
    target = float(settings["aspect_ratio"])
    tolerance = float(settings["aspect_tolerance"])
    aspect = width / height
    report(f"{name} aspect", aspect == frozen_aspect and abs(aspect - target) <= tolerance,
           f"die {width:.3f} x {height:.3f} um is {aspect:.4f}:1, frozen {frozen_aspect:.4f}:1, "
           f"target {target} +- {tolerance}")


def floorplan_utilization(floorplan, library, reference_pct, reference_source):
    """Print the synthesized cells and macros over the core, beside the product's reference figure."""
    core = floorplan["outline"]["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for name, component in floorplan["components"].items():
        macro = library["macros"].get(component["master"])
        if macro is None:
            raise ParseError(f"component {name}: no LEF for {component['master']}")
        if macro["class"] and "WELLTAP" in macro["class"]:
            continue
        area += macro["size"][0] * macro["size"][1]
    utilization = 100 * area / core_area
    print(f"utilization: {area:.1f} um2 of synthesized cells and macros in {core_area:.1f} um2 of core is "
          f"{utilization:.2f}%, {utilization - reference_pct:+.2f} points from {reference_source} {reference_pct:.2f}%",
          flush=True)
    return area, core_area


def check_macros(design, library, settings):
    units = design["units"]
    die = [value / units for value in design["die"]]
    master = settings["macro_master"]
    macros = {name: component for name, component in design["components"].items()
              if component["master"] == master}
    report("macro count", len(macros) == 8, f"{len(macros)} instances of {master}")
    if len(macros) != 8:
        return
    boxes = {name: box_of(component, library, units) for name, component in macros.items()}
    outside = [plain(name) for name, box in boxes.items()
               if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]]
    report("macros inside die", not outside, ", ".join(outside) or "all eight")
    names = sorted(boxes)
    clashes = [f"{plain(first)} / {plain(second)}" for position, first in enumerate(names)
               for second in names[position + 1:] if overlap(boxes[first], boxes[second])]
    report("macros apart", not clashes, ", ".join(clashes) or "no overlap")
    unfixed = [plain(name) for name, component in macros.items() if component["status"] not in {"FIXED", "FIRM"}]
    report("macros fixed", not unfixed, ", ".join(unfixed) or "all fixed or firm")

    # Halves, columns and facing
    pin_side = macro_pin_side(library["macros"][master])
    pattern = re.compile(settings["bank_macro_pattern"])
    halves = defaultdict(list)
    for name in names:
        match = pattern.search(plain(name))
        if not match:
            report("bank names", False, f"{plain(name)} does not match {settings['bank_macro_pattern']}")
            return
        halves[int(match.group(1))].append(name)
    report("bank halves", sorted(halves) == [0, 1] and all(len(halves[half]) == 4 for half in halves),
           ", ".join(f"half {half}: {len(members)}" for half, members in sorted(halves.items())))
    if sorted(halves) != [0, 1]:
        return
    channel_min = float(settings["bank_channel_min"])
    arrangement = settings["bank_arrangement"]
    for half, members in sorted(halves.items()):
        sides = {name: turned_side(pin_side, macros[name]["orient"]) for name in members}
        if arrangement == "columns":
            lefts = sorted({round(boxes[name][0], 3) for name in members})
            if len(lefts) != 2:
                report(f"half {half} columns", False, f"{len(lefts)} columns")
                continue
            west = [name for name in members if round(boxes[name][0], 3) == lefts[0]]
            east = [name for name in members if round(boxes[name][0], 3) == lefts[1]]
            facing = all(sides[name] == "east" for name in west) and all(sides[name] == "west" for name in east)
            report(f"half {half} orientation", facing,
                   "west column pins " + "/".join(sorted({sides[name] for name in west})) +
                   ", east column pins " + "/".join(sorted({sides[name] for name in east})))
            channel = min(boxes[name][0] for name in east) - max(boxes[name][2] for name in west)
        elif arrangement == "north_row":
            ordered = sorted(members, key=lambda name: boxes[name][0])
            rows = {round(boxes[name][1], 3) for name in boxes}
            facing = [sides[name] for name in ordered] == ["east", "west", "east", "west"]
            report(f"half {half} orientation", facing and len(rows) == 1,
                   f"{len(rows)} row of all eight, pins from west to east " +
                   "/".join(sides[name] for name in ordered) + ", expected east/west/east/west")
            channel = min(boxes[ordered[2 * pair + 1]][0] - boxes[ordered[2 * pair]][2] for pair in (0, 1))
        else:
            rows = sorted({round(boxes[name][1], 3) for name in members})
            expected = "south" if half == 0 else "north"
            facing = all(sides[name] == expected for name in members)
            report(f"half {half} orientation", facing and len(rows) == 1,
                   f"{len(rows)} row, pins " + "/".join(sorted(set(sides.values()))) + f", expected {expected}")
            channel = min(boxes[name][1] for name in halves[0]) - max(boxes[name][3] for name in halves[1])
        report(f"half {half} channel", channel >= channel_min - 1e-6,
               f"{channel:.3f} um between the facing pin edges, at least {channel_min}")
    if arrangement in {"columns", "north_row"}:
        west_half = max(boxes[name][2] for name in halves[0])
        east_half = min(boxes[name][0] for name in halves[1])
        report("half A west of half B", west_half <= east_half + 1e-6,
               f"half A ends at {west_half:.3f}, half B starts at {east_half:.3f} um")
        corner = (max(box[2] for box in boxes.values()), max(box[3] for box in boxes.values()))
        reach = 2.0
        report("bank block northeast", die[2] - corner[0] <= reach and die[3] - corner[1] <= reach,
               f"block corner {corner[0]:.3f} {corner[1]:.3f} um within {reach} um of the die corner "
               f"{die[2]:.3f} {die[3]:.3f}")

    # Keep-outs
    halo = float(settings["macro_halo"])
    short = [plain(name) for name, component in macros.items()
             if component["halo"] is None or min(component["halo"]) / units < halo - 1e-6]
    report("macro halos", not short, ", ".join(short) or f"every macro has a halo of {halo} um or more")
    placement = [blockage for blockage in design["blockages"] if blockage["kind"] == "PLACEMENT"]
    # Channels, each between the pin edges of a half's columns or of a mirrored pair
    channels = []
    for half, members in sorted(halves.items()):
        if arrangement == "columns":
            channels.append((f"half {half} channel", members))
        elif arrangement == "north_row":
            ordered = sorted(members, key=lambda name: boxes[name][0])
            channels += [(f"half {half} pair {pair} channel", ordered[2 * pair:2 * pair + 2]) for pair in (0, 1)]
    if channels and settings.get("after_tree"):
        for label, _ in channels:
            print(f"SKIP {label} fence: the clock tree stage releases the fences, so a DEF from "
                  f"after it has none; the placement's DEF is checked for them", flush=True)
    else:
        for label, members in channels:
            low = min(boxes[name][2] for name in members)
            high = max(boxes[name][0] for name in members)
            fences = [name for name, region in design["regions"].items() if region["type"] == "FENCE" and
                      region["rects"] and all(rect[0] / units >= low - 1e-6 and rect[2] / units <= high + 1e-6
                                              for rect in region["rects"])]
            groups = [group for group in design["groups"].values() if group["region"] in fences]
            cells = [member for group in groups for member in group["members"]]
            strays = []
            for member in cells:
                component = design["components"].get(member)
                if component is None or component["location"] is None:
                    strays.append(plain(member))
                    continue
                x, y = (value / units for value in component["location"])
                if not any(rect[0] / units - 1e-6 <= x <= rect[2] / units + 1e-6 and
                           rect[1] / units - 1e-6 <= y <= rect[3] / units + 1e-6
                           for fence in fences for rect in design["regions"][fence]["rects"]):
                    strays.append(plain(member))
            report(f"{label} fence", len(fences) == 1 and bool(cells) and not strays,
                   f"{len(fences)} fence(s) in the channel holding {len(cells)} cells" +
                   (f", {len(strays)} outside it such as {strays[0]}" if strays else ""))
    corridor = [blockage for blockage in placement if blockage["soft"] and
                any(rect[0] / units <= die[0] + 2.0 and rect[1] / units <= die[1] + 2.0 for rect in blockage["rects"])]
    soft = [blockage for blockage in placement if blockage["soft"]]
    report("clock corridor", bool(corridor), f"{len(soft)} soft blockages, {len(corridor)} at the southwest corner")


def check_sram_straps(design, library, settings):
    """Every SRAM has a VDD and a VSS strap on M7 inside its width and over its height."""
    units = design["units"]
    master = settings["macro_master"]
    macros = {name: component for name, component in design["components"].items()
              if component["master"] == master}
    wires = design.get("special_wires", {})
    if not macros:
        report("SRAM M7 straps", False, f"no instance of {master}")
        return
    if sorted(wires) != ["VDD", "VSS"]:
        report("SRAM M7 straps", False, f"special nets {', '.join(sorted(wires)) or 'none'}, expected VDD and VSS")
        return
    straps = {net: [] for net in wires}
    for net, segments in wires.items():
        for layer, width, points in segments:
            if layer != "M7" or len(points) != 2 or points[0][0] != points[1][0]:
                continue
            x = points[0][0] / units
            low, high = sorted(point[1] / units for point in points)
            straps[net].append((x - width / units / 2, x + width / units / 2, low, high))
    worst = None
    for name, component in sorted(macros.items()):
        box = box_of(component, library, units)
        for net in ("VDD", "VSS"):
            inside = [min(strap[0] - box[0], box[2] - strap[1]) for strap in straps[net]
                      if strap[0] >= box[0] and strap[1] <= box[2] and
                      min(strap[3], box[3]) - max(strap[2], box[1]) >= (box[3] - box[1]) / 2]
            margin = max(inside) if inside else None
            if margin is None:
                report(f"SRAM M7 straps {plain(name)}", False, f"no {net} strap on M7 inside its x span "
                       f"{box[0]:.3f} to {box[2]:.3f} um over half its height")
            elif worst is None or margin < worst[0]:
                worst = (margin, plain(name), net)
    if worst is not None and len([name for name in FAILURES if name.startswith("SRAM M7 straps")]) == 0:
        report("SRAM M7 straps", True, f"a VDD and a VSS strap on M7 over each of {len(macros)} SRAMs, the closest "
               f"{worst[0]:.3f} um inside the edge of {worst[1]} ({worst[2]})")


def pin_edge(pin, die, units):
    rect = pin_rect(pin, units)
    if rect is None:
        return None
    tolerance = 0.001
    if rect[0] <= die[0] + tolerance:
        return "west"
    if rect[2] >= die[2] - tolerance:
        return "east"
    if rect[1] <= die[1] + tolerance:
        return "south"
    if rect[3] >= die[3] - tolerance:
        return "north"
    return "inside"


def pin_rect(pin, units):
    for port in pin["ports"]:
        if port["location"] is None or port["rect"] is None:
            continue
        x, y = port["location"]
        x0, y0, x1, y1 = port["rect"]
        a, b, c, d = ORIENT_MATRICES[port["orient"]]
        corners = [(x + a * px + b * py, y + c * px + d * py) for px, py in ((x0, y0), (x1, y1))]
        xs = [corner[0] / units for corner in corners]
        ys = [corner[1] / units for corner in corners]
        return (min(xs), min(ys), max(xs), max(ys))
    return None


def check_pins(design, library, settings):
    units = design["units"]
    die = [value / units for value in design["die"]]
    supplies = {name: pin for name, pin in design["pins"].items() if pin["use"] in {"POWER", "GROUND"}}
    top_supply = settings["supply_layers"].split("-")[-1]
    on_top = [name for name, pin in supplies.items() if any(port["layer"] == top_supply for port in pin["ports"])]
    report("supply pins", sorted(on_top) == ["VDD", "VSS"] and len(supplies) == 2,
           f"{', '.join(sorted(supplies)) or 'none'}, on {top_supply}: {', '.join(sorted(on_top)) or 'none'}")
    pins = {name: pin for name, pin in design["pins"].items() if name not in supplies}
    unplaced = [name for name, pin in pins.items() if pin_rect(pin, units) is None]
    report("pins placed", not unplaced and bool(pins), f"{len(pins) - len(unplaced)} of {len(pins)} placed" +
           (f", not {', '.join(unplaced[:5])}" if unplaced else ""))
    edges = {name: pin_edge(pin, die, units) for name, pin in pins.items()}
    groups = [("coefficient pins west", r"coef_", "west"), ("residual pins east", r"resid_", "east"),
              ("AHB and interrupt pins south", r"ahb_|irq$", "south"),
              ("fabric clock and reset south", r"clk_fabric$|rst_fabric_n$", "south"),
              ("core reset west", r"rst_core_n$", "west"), ("scan pins north", r"scan_", "north")]
    for title, pattern, edge in groups:
        members = [name for name in pins if re.match(pattern, name)]
        wrong = [f"{name} ({edges[name]})" for name in members if edges[name] != edge]
        report(title, bool(members) and not wrong,
               f"{len(members)} pins" + (f", off the edge: {', '.join(wrong[:6])}" if wrong else ""))
    ahb = [pin_rect(pins[name], units)[0] for name in pins if name.startswith("ahb_") and edges[name] == "south"]
    fabric = [pin_rect(pins[name], units)[2] for name in ("clk_fabric", "rst_fabric_n") if name in pins and edges[name] == "south"]
    report("fabric pins west of AHB", bool(ahb) and len(fabric) == 2 and max(fabric) < min(ahb),
           f"fabric pins end at {max(fabric) if fabric else 'none'}, AHB pins start at {min(ahb) if ahb else 'none'} um")
    corner_reach = 5.0
    clock = pin_rect(pins["clk_core"], units) if "clk_core" in pins else None
    at_corner = clock is not None and ((edges["clk_core"] == "south" and clock[2] - die[0] <= corner_reach) or
                                       (edges["clk_core"] == "west" and clock[3] - die[1] <= corner_reach))
    report("core clock at southwest corner", at_corner,
           f"clk_core on the {edges.get('clk_core')} edge at {clock[0]:.3f} {clock[1]:.3f} um, within {corner_reach} um "
           "of the corner along its edge" if clock else "clk_core missing")
    reset = pin_rect(pins["rst_core_n"], units) if "rst_core_n" in pins else None
    south_end = 0.2 * (die[3] - die[1])
    report("core reset at south end", reset is not None and reset[3] - die[1] <= south_end,
           f"rst_core_n at {reset[1]:.3f} um up the west edge, within the south fifth ({south_end:.1f} um)"
           if reset else "rst_core_n missing")

    # Pin layers
    directions = dict(library["layers"])
    horizontal = settings["pin_layers_horizontal"].split()
    vertical = settings["pin_layers_vertical"].split()
    bad = []
    for name, pin in pins.items():
        layer = next((port["layer"] for port in pin["ports"] if port["layer"]), None)
        allowed = horizontal if edges[name] in {"west", "east"} else vertical
        if layer not in allowed or directions.get(layer) != ("HORIZONTAL" if edges[name] in {"west", "east"} else "VERTICAL"):
            bad.append(f"{name} on {layer} ({edges[name]})")
    report("pin layers", not bad, ", ".join(bad[:6]) or
           f"west and east on {'/'.join(horizontal)}, north and south on {'/'.join(vertical)}")


def signal_pins_by_edge(design):
    """The edge of each signal pin, and the pins of each edge from its south or west end."""
    units = design["units"]
    die = [value / units for value in design["die"]]
    edges = {}
    places = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["use"] in {"POWER", "GROUND"}:
            continue
        edges[name] = pin_edge(pin, die, units)
        if edges[name] in SIDE_VECTORS:
            rect = pin_rect(pin, units)
            along = (rect[1] + rect[3]) / 2 if edges[name] in {"west", "east"} else (rect[0] + rect[2]) / 2
            places[edges[name]].append((round(along, 4), name))
    return edges, {edge: sorted(members) for edge, members in places.items()}


def check_pin_order(design, reference, name):
    """Hold every signal pin to the edge of release 1.0's outline and to its order along that edge."""
    edges, places = signal_pins_by_edge(design)
    reference_edges, reference_places = signal_pins_by_edge(reference)
    faults = [f"{pin} missing" for pin in sorted(set(reference_edges) - set(edges))]
    faults += [f"{pin} not in release 1.0" for pin in sorted(set(edges) - set(reference_edges))]
    faults += [f"{pin} {'unplaced' if edges[pin] is None else 'on the ' + edges[pin] + ' edge'}, "
               f"release 1.0's on the {reference_edges[pin]}" for pin in sorted(set(edges) & set(reference_edges)) if edges[pin] != reference_edges[pin]]
    for edge in ("west", "south", "east", "north"):
        ours = [(along, pin) for along, pin in places.get(edge, []) if reference_edges.get(pin) == edge]
        theirs = [pin for _, pin in reference_places.get(edge, []) if edges.get(pin) == edge]
        shared = [f"{first} and {second} at the same place on the {edge} edge"
                  for (along, first), (next_along, second) in zip(ours, ours[1:]) if along == next_along]
        faults += shared
        order = [pin for _, pin in ours]
        if shared or order == theirs:
            continue
        position = next(index for index, (pin, expected) in enumerate(zip(order, theirs)) if pin != expected)
        faults.append(f"{order[position]} is pin {position + 1} from the {'south' if edge in {'west', 'east'} else 'west'} "
                      f"end of the {edge} edge, where release 1.0 has {theirs[position]}")
    report(f"{name} pin order", not faults and bool(edges),
           f"{len(edges)} signal pins on release 1.0's edges in its order" if not faults else
           f"{len(edges)} signal pins, {len(faults)} off release 1.0's edges or order: {'; '.join(faults[:3])}")


def check_layers(design, library, settings):
    layers = library["layers"]
    names = [name for name, _ in layers]
    top = names.index("M7")
    low, high = layer_range(settings["signal_layers"], layers)
    report("signal layer setting", high <= top, f"signal_layers {settings['signal_layers']}, top M7")
    over = sorted(layer for layer in design["routed_layers"] if layer in names and names.index(layer) > top)
    report("signal wires", not over, f"routed signal layers {', '.join(sorted(design['routed_layers'])) or 'none yet'}")
    supplies = {name for name, pin in design["pins"].items() if pin["use"] in {"POWER", "GROUND"}}
    upper = [f"{net} on {layer}" for net, used in design["special_layers"].items() for layer in used
             if layer in names and names.index(layer) > top and net not in supplies]
    report("upper layers carry power", not upper and bool(design["special_layers"]),
           ", ".join(upper) or f"special nets {', '.join(sorted(design['special_layers']))}")


def driver_of(net, design, library):
    """The instance pin or port that drives a net."""
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            if design["pins"][pin]["direction"] == "INPUT":
                return ("PIN", pin)
            continue
        master = library["macros"][design["components"][inst]["master"]]
        if master["pins"][pin]["direction"] == "OUTPUT":
            return (inst, pin)
    return None


def check_chains(design, library, settings, chains_path):
    chains = read_chains(chains_path)
    core_count = int(settings["scan_chains_core"])
    fabric_count = int(settings["scan_chains_fabric"])
    report("chain count", len(chains) == core_count + fabric_count and
           [chain["index"] for chain in chains] == list(range(core_count + fabric_count)),
           f"{len(chains)} chains, {core_count} on clk_core and {fabric_count} on clk_fabric expected")
    pin_net = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                pin_net[pin] = net

    def upstream(net):
        """Follow a net back through buffers and inverters to a flop output or a port."""
        seen = 0
        while net is not None and seen < 64:
            seen += 1
            driver = driver_of(net, design, library)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return driver
            master = design["components"][inst]["master"]
            if re.match(r"(BUF|INV|HB)", master):
                net = net_of.get((inst, "A"))
            else:
                return driver
        return None

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        seen = 0
        while net is not None and seen < 64:
            seen += 1
            driver = driver_of(net, design, library)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = design["components"][driver[0]]["master"]
            if master.startswith("ICG"):
                net = net_of.get((driver[0], "CLK"))
            elif re.match(r"(BUF|INV|HB|CKINV)", master):
                net = net_of.get((driver[0], "A"))
            else:
                return None
        return None

    flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    listed = defaultdict(int)
    for chain in chains:
        for flop in chain["flops"]:
            listed[flop] += 1
    twice = [plain(name) for name, count in listed.items() if count > 1]
    missing = [plain(name) for name in flops if name not in listed]
    unknown = [plain(name) for name in listed if name not in flops]
    report("chains cover every scan flop once", not twice and not missing and not unknown and bool(flops),
           f"{len(flops)} scan flops, {len(missing)} missing, {len(twice)} twice, {len(unknown)} not scan flops" +
           (f" (such as {(missing + twice + unknown)[0]})" if missing or twice or unknown else ""))
    unscanned = [plain(name) for name, component in design["components"].items()
                 if re.match(r"DFF|DHL|DLL", component["master"])]
    report("every flop scanned", not unscanned,
           f"{len(unscanned)} flops without scan" + (f", such as {unscanned[0]}" if unscanned else ""))

    for chain in chains:
        index = chain["index"]
        expected = "clk_core" if index < core_count else "clk_fabric"
        clocks = defaultdict(int)
        for flop in chain["flops"]:
            clocks[clock_of(flop)] += 1
        report(f"chain {index} clock", chain["clock"] == expected and set(clocks) == {expected},
               f"{len(chain['flops'])} flops on " + ", ".join(f"{clock} ({count})" for clock, count in clocks.items()))
        broken = []
        previous = ("PIN", chain["in"])
        for flop in chain["flops"]:
            source = upstream(net_of.get((flop, "SI")))
            if source != previous:
                broken.append(f"{plain(flop)}/SI from {source}")
            previous = (flop, "QN")
        end = upstream(pin_net.get(chain["out"]))

        # Step over the gate that holds scan_out low outside shift
        if end is not None and end[0] != "PIN" and design["components"][end[0]]["master"].startswith("AND2"):
            enable = upstream(net_of.get((end[0], "B")))
            if enable == ("PIN", settings["scan_enable_port"]):
                end = upstream(net_of.get((end[0], "A")))
            else:
                broken.append(f"{chain['out']} gated by {enable}, not by {settings['scan_enable_port']}")
        if end != previous:
            broken.append(f"{chain['out']} from {end}")
        report(f"chain {index} stitched", not broken and len(chain["flops"]) == chain["length"],
               f"{chain['in']} to {chain['out']} through {len(chain['flops'])} flops" +
               (f", breaks at {broken[0]}" if broken else ""))
        if chain["flops"]:
            last = chain["flops"][-1]
            source = upstream(net_of.get((last, "D")))
            first_stage = fnmatch.fnmatchcase(plain(last), settings["sync_first_stage_pattern"]) or (
                source is not None and source[0] != "PIN" and
                design["components"][source[0]]["master"].startswith("SDFH") and clock_of(source[0]) != clock_of(last))
            report(f"chain {index} end", not first_stage,
                   f"ends on {plain(last)}" + (", a synchronizer first stage" if first_stage else ""))


def check_spares(floorplan, design, library, settings, spares_path, outline):
    """Name spare_* as the only scan flops that the swap did not make, and hold each cluster to its listed place."""
    units = design["units"]
    listed = read_clusters(spares_path)

    # Scan flops against the synthesized registers
    registers = {name for name, component in floorplan["components"].items()
                 if re.match(r"DFF|SDFH|DHL|DLL", component["master"])}
    scan = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    spare_flops = {name for name in scan if name.startswith("spare_")}
    made = scan - spare_flops
    foreign = sorted(plain(name) for name in made - registers)
    lost = sorted(plain(name) for name in registers - scan)
    report("scan flops from registers", not foreign and not lost and bool(registers),
           f"{len(scan)} scan flops: {len(made & registers)} from the {len(registers)} synthesized registers, "
           f"{len(spare_flops)} spare_*, {len(foreign)} from neither" +
           (f" (such as {foreign[0]})" if foreign else "") +
           (f", {len(lost)} registers without a scan flop (such as {lost[0]})" if lost else ""))
    early = sorted(plain(name) for name in floorplan["components"] if name.startswith("spare_"))
    report("spare cells after the swap", not early,
           f"{len(early)} spare_* cells in the floorplan" + (f", such as {early[0]}" if early else ""))

    # Every spare cell in a listed cluster, and every listed cluster whole
    clusters = defaultdict(dict)
    strays = []
    for name, component in design["components"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(plain(name))
        cluster = f"spare_{match.group(1)}_{match.group(2)}" if match else None
        if cluster not in listed or match.group(3) not in CLUSTER_CELLS or \
                component["master"] != CLUSTER_CELLS[match.group(3)] + FLAVOUR:
            strays.append(f"{plain(name)} ({component['master']})")
            continue
        clusters[cluster][match.group(3)] = name
    report("spare cells listed", not strays,
           f"{sum(len(cells) for cells in clusters.values())} spare cells in {len(clusters)} listed clusters" +
           (f", {len(strays)} in none or of a wrong cell, such as {strays[0]}" if strays else ""))
    missing = []
    for name in listed:
        absent = sorted(set(CLUSTER_CELLS) - set(clusters.get(name, {})))
        if absent:
            whole = len(absent) == len(CLUSTER_CELLS)
            missing.append(f"{name} is missing" if whole else f"{name} lacks {len(absent)} of {len(CLUSTER_CELLS)} cells")
    report("spare clusters whole", not missing,
           f"{len(listed) - len(missing)} of {len(listed)} listed clusters have their {len(CLUSTER_CELLS)} cells" +
           (f": {', '.join(missing[:4])}" if missing else ""))

    # Each cluster fixed on its listed box
    moved = []
    for name, cells in sorted(clusters.items()):
        box = listed[name]["box"]
        for cell, inst in sorted(cells.items()):
            component = design["components"][inst]
            if component["status"] != "FIXED":
                moved.append(f"{plain(inst)} {component['status']}")
                break
            cell_box = box_of(component, library, units)
            if cell_box[0] < box[0] - 1e-3 or cell_box[1] < box[1] - 1e-3 or \
                    cell_box[2] > box[2] + 1e-3 or cell_box[3] > box[3] + 1e-3:
                moved.append(f"{plain(inst)} at {cell_box[0]:.3f} {cell_box[1]:.3f} um, off {name} at "
                             f"{box[0]:.3f} {box[1]:.3f}")
                break
    report("spare clusters in place", not moved,
           f"{len(clusters) - len(moved)} of {len(clusters)} clusters FIXED on their listed boxes" +
           (f", {len(moved)} not: {'; '.join(moved[:3])}" if moved else ""))

    # Floorplan utilization with the spare cells
    if outline is not None:
        area, core_area = outline
        spare_area = sum(library["macros"][design["components"][inst]["master"]]["size"][0] *
                         library["macros"][design["components"][inst]["master"]]["size"][1]
                         for cells in clusters.values() for inst in cells.values())
        print(f"utilization with spares: the floorplan's {100 * area / core_area:.2f}% and {spare_area:.1f} um2 of "
              f"spare cells give {100 * (area + spare_area) / core_area:.2f}%", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Check the floorplan, pins, keep-outs, layers and scan chains.")
    parser.add_argument("--settings", nargs="+", required=True, help="settings files, a later one overriding")
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--placed", help="DEF written after placement")
    parser.add_argument("--chains", help="scan chain list written at stitching")
    parser.add_argument("--spares", help="spare cluster list written by the spares stage")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--after-tree", action="store_true", help="the placed DEF is from after the clock tree")
    parser.add_argument("--outline", required=True, help="the product's outline DEF: die, rows and pins, with the macros in release 1.0's")
    parser.add_argument("--pin-reference", required=True,
                        help="release 1.0's outline DEF, whose edge and order along it every signal pin keeps")
    parser.add_argument("--reference-utilization-pct", type=float, required=True,
                        help="floorplan utilization printed beside this one")
    parser.add_argument("--reference-utilization-source", required=True,
                        help="whose figure it is, such as \"release 2.2's\"")
    arguments = parser.parse_args()
    try:
        settings = {}
        for path in arguments.settings:
            read_settings(path, settings)
        settings["after_tree"] = arguments.after_tree
        library = {"layers": [], "macros": {}, "sites": {}}
        for path in arguments.lef:
            print(f"reading {path}", flush=True)
            read_lef(path, library)
        print(f"reading {arguments.outline}", flush=True)
        outline_def = read_def(arguments.outline)
        print(f"reading {arguments.pin_reference}", flush=True)
        pin_reference = read_def(arguments.pin_reference)
        print(f"reading {arguments.floorplan}", flush=True)
        floorplan = read_def(arguments.floorplan)
        floorplan["outline"] = outline_of(floorplan, library)
        check_outline(floorplan, frozen_outline(outline_def, floorplan, library, settings), settings, "floorplan")
        check_pin_order(floorplan, pin_reference, "floorplan")
        outline = floorplan_utilization(floorplan, library, arguments.reference_utilization_pct,
                                        arguments.reference_utilization_source)
        check_sram_straps(floorplan, library, settings)
        design = floorplan
        if arguments.placed:
            print(f"reading {arguments.placed}", flush=True)
            design = read_def(arguments.placed)
            # A layout of another product can hold another SRAM, whose LEF this product does not read
            unknown = sorted({component["master"] for component in design["components"].values()
                              if component["master"] not in library["macros"]})
            report("placed masters", not unknown, "every cell's master in the product's LEFs" if not unknown
                   else f"{', '.join(unknown)} in no LEF that {arguments.placed} was checked with")
            design["outline"] = outline_of(design, library)
            check_outline(design, frozen_outline(outline_def, design, library, settings), settings, "placed")
            check_pin_order(design, pin_reference, "placed")
            unplaced = [plain(name) for name, component in design["components"].items()
                        if component["status"] not in {"PLACED", "FIXED", "FIRM", "COVER"}]
            report("cells placed", not unplaced, f"{len(design['components']) - len(unplaced)} of "
                   f"{len(design['components'])}" + (f", not {unplaced[0]}" if unplaced else ""))
        check_macros(design, library, settings)
        check_pins(design, library, settings)
        check_layers(design, library, settings)
        if arguments.placed:
            if not arguments.chains:
                raise ParseError("a placed design needs its scan chain list")
            check_chains(design, library, settings, arguments.chains)
            if not arguments.spares:
                raise ParseError("a placed design needs its spare cluster list")
            check_spares(floorplan, design, library, settings, arguments.spares, outline)
    except (OSError, ParseError, layout_files.ParseError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL input: {type(error).__name__}: {error}", flush=True)
        return 1
    if FAILURES:
        print(f"check_floorplan: {len(FAILURES)} checks failed: {', '.join(FAILURES)}")
        return 1
    print("check_floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
