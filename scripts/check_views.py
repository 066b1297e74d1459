#!/usr/bin/env python3
# Hand-off view check

import argparse
import hashlib
import itertools
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

STREAM_OUTPUTS = re.compile(r"^(coef_ready|resid_valid|resid_last|resid_data\[\d+\])$")
STREAM_INPUTS = re.compile(r"^(coef_valid|coef_first|coef_last|coef_data\[\d+\]|resid_ready)$")
SCAN_CLOCKS = {chain: "clk_core" for chain in range(8)} | {8: "clk_fabric"}
SIGNAL_PIN_LAYERS = {"M4", "M5", "M6", "M7"}
SUPPLY_PIN_LAYER = "M9"
CORNER_VOLTAGES = {"ss": 0.63, "tt": 0.70, "ff": 0.77}

# Ports of the arc comparison, one input and one output of each interface
ARC_PORTS = {
    "coef_valid": ("input", "clk_core"),
    "coef_ready": ("output", "clk_core"),
    "resid_ready": ("input", "clk_core"),
    "resid_valid": ("output", "clk_core"),
    "ahb_hsel": ("input", "clk_fabric"),
    "ahb_hreadyout": ("output", "clk_fabric"),
    "irq": ("output", "clk_fabric"),
}


def arc_paths():
    """Return {path: (report_checks options, figure compared)} of every port of the comparison."""
    paths = {}
    for port, (direction, _) in ARC_PORTS.items():
        if direction == "input":
            kinds, side, figure = (("setup", "max"), ("hold", "min")), "-from", "slack"
        else:
            kinds, side, figure = (("late", "max"), ("early", "min")), "-to", "arrival"
        for kind, delay in kinds:
            paths[f"{port}_{kind}"] = (f"{side} [get_ports {port}] -path_delay {delay}", figure)
    return paths


ARC_PATHS = arc_paths()
ARC_BOUND_PS = 1.0
ARC_BOUND_SHARE = 0.01


def netlist_ports(path, top):
    """Return {bit name: direction} of the top module's ports."""
    text = Path(path).read_text()
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not match:
        raise ValueError(f"{path}: no module {top}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(1), re.M):
        for name in (item.strip() for item in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ValueError(f"{path}: module {top} declares no ports")
    return ports


def lef_macro(path, top):
    """Return the macro's size, pins and obstruction layers."""
    text = Path(path).read_text()
    match = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(top), re.escape(top)), text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no MACRO {top}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: macro {top} has no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        layers = set(re.findall(r"LAYER\s+(\S+)\s*;", pin_body))
        shapes = len(re.findall(r"^\s*RECT\b", pin_body, re.M))
        pins[name] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1).lower() if use else "signal",
            "layers": layers,
            "shapes": shapes,
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    obstruction_layers = set(re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1))) if obstruction else set()
    return (float(size.group(1)), float(size.group(2))), pins, obstruction_layers


def lef_pin_shapes(path, top):
    """Return each pin's shapes as (layer, rectangle in nanometres) of a LEF macro."""
    text = Path(path).read_text()
    match = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(top), re.escape(top)), text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no MACRO {top}")
    shapes = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(1), re.S | re.M):
        found = set()
        layer = None
        words = pin_body.replace(";", " ; ").split()
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
            elif word == "RECT":
                found.add((layer, tuple(round(float(value) * 1000) for value in words[index + 1:index + 5])))
        shapes[name.replace("\\", "")] = found
    return shapes


def def_pin_shapes(path):
    """Return each pin's shapes as (layer, rectangle in nanometres) of a DEF's PINS section."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^PINS \d+ ;$(.*?)^END PINS$", text, re.S | re.M)
    if not units or not section:
        raise ValueError(f"{path}: no UNITS or PINS section")
    scale = 1000 / int(units.group(1))
    shapes = {}
    for entry in section.group(1).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place or place.group(3) != "N":
            raise ValueError(f"{path}: pin {name.group(1)} is not placed in orientation N")
        x, y = int(place.group(1)), int(place.group(2))
        found = set()
        for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            box = (x + int(x0), y + int(y0), x + int(x1), y + int(y1))
            found.add((layer, tuple(round(value * scale) for value in box)))
        shapes[name.group(1).replace("\\", "")] = found
    return shapes


def die_size(path):
    """Return the die width and height of a DEF in microns."""
    with open(path) as handle:
        head = "".join(line for _, line in zip(range(200), handle))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", head, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*;", head, re.M)
    if not units or not area:
        raise ValueError(f"{path}: no UNITS or rectangular DIEAREA in its head")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in area.groups())
    return (x1 - x0) / scale, (y1 - y0) / scale


def liberty_groups(text):
    """Parse Liberty text into nested (kind, name, attributes, children) groups."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\{)|(\})|([^\s{};:()]+)\s*\(([^)]*)\)\s*(\{|;)?|([^\s{};:()]+)\s*:\s*("[^"]*"|[^;]*);)')
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = token.match(text, position)
        if not match:
            raise ValueError(f"Liberty: cannot parse near {text[position:position + 60]!r}")
        position = match.end()
        if match.group(2):
            stack.pop()
            if not stack:
                raise ValueError("Liberty: unbalanced braces")
        elif match.group(3):
            kind, argument, opener = match.group(3), match.group(4).strip().strip('"'), match.group(5)
            if opener == "{":
                group = (kind, argument, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
            else:
                stack[-1][2].setdefault(kind, []).append(argument)
        elif match.group(6):
            stack[-1][2][match.group(6)] = match.group(7).strip().strip('"')
    if len(stack) != 1:
        raise ValueError("Liberty: unclosed group")
    return root


def liberty_cell(path, library, top):
    """Return the nominal voltage, the cell area and {pin: (direction, timing groups)} of the view's cell."""
    root = liberty_groups(Path(path).read_text())
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1 or libraries[0][1] != library:
        raise ValueError(f"{path}: expected one library {library}, found {[group[1] for group in libraries]}")
    cells = [group for group in libraries[0][3] if group[0] == "cell" and group[1] == top]
    if len(cells) != 1:
        raise ValueError(f"{path}: expected one cell {top}")
    pins = {}

    def collect(group):
        for child in group[3]:
            if child[0] == "pin":
                timings = [timing for timing in child[3] if timing[0] == "timing"]
                pins[child[1]] = (child[2].get("direction"), timings)
            elif child[0] == "bus":
                collect(child)

    collect(cells[0])
    voltage = float(libraries[0][2].get("nom_voltage", "nan"))
    area = float(cells[0][2].get("area", "nan"))
    return voltage, area, pins


def first_value(timing, table):
    for child in timing[3]:
        if child[0] == table:
            values = child[2].get("values", [""])[0]
            return float(values.replace('"', "").split(",")[0])
    raise ValueError(f"no {table} table")


def clock_to_output(pins, port, clock):
    """Return the late and early rise clock-to-output at the smallest slew and load."""
    late = early = None
    for timing in pins[port][1]:
        if timing[2].get("related_pin") != clock or timing[2].get("timing_type") != "rising_edge":
            continue
        # The writer marks the early arc with an sdf_cond.
        if "sdf_cond" in timing[2]:
            early = first_value(timing, "cell_rise")
        else:
            late = first_value(timing, "cell_rise")
    if late is None or early is None:
        raise ValueError(f"{port} lacks a late or early arc from {clock}")
    return late, early


def minimum_period(pins, clock):
    """Return the clock's minimum period in the view."""
    for timing in pins[clock][1]:
        if timing[2].get("timing_type") == "minimum_period":
            return first_value(timing, "rise_constraint")
    raise ValueError(f"{clock} has no minimum_period")


def opensta_pins(sta, library_file, library, top, work):
    """Load a view in OpenSTA and return {pin: direction} of its cell."""
    script = Path(work) / f"{library}.tcl"
    script.write_text(
        f"read_liberty {library_file}\n"
        f"foreach pin [get_lib_pins {library}/{top}/*] {{\n"
        f"  puts \"pin [get_name $pin] [get_property $pin direction]\"\n"
        f"}}\n"
        f"puts \"loaded {library}\"\n")
    result = subprocess.run([sta, "-no_init", "-exit", str(script)], capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    if result.returncode != 0 or f"loaded {library}" not in output or re.search(r"^(Error|\[ERROR)", output, re.M):
        raise ValueError(f"OpenSTA did not load {library_file}:\n{output[-2000:]}")
    pins = dict(re.findall(r"^pin (\S+) (\w+)$", output, re.M))
    buses = {name for name in pins if any(other.startswith(name + "[") for other in pins)}
    return {name: direction for name, direction in pins.items() if name not in buses}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def netlist_renamed_back(path, top, routed_top):
    """Return the netlist with its top module given the routed block's name again, and the module lines renamed."""
    data = Path(path).read_bytes()
    return re.subn(rb"^module " + re.escape(top.encode()) + rb"(?=[\s(])", b"module " + routed_top.encode(),
                   data, flags=re.M)


def spef_differences(path, source):
    """Return (line number, view line, routed line) of the first lines in which two SPEF files differ."""
    differ = []
    with open(path, "rb") as view, open(source, "rb") as routed:
        for number, (view_line, routed_line) in enumerate(itertools.zip_longest(view, routed), 1):
            if view_line != routed_line:
                differ.append((number, view_line, routed_line))
                if len(differ) > 10:
                    break
    return differ


def gds_renamed(path, source, top, routed_top):
    """Return the GDS's top cells, whether it holds a cell of the routed name and whether it equals the routed GDS."""
    import klayout.db as db

    view = db.Layout()
    view.read(str(path))
    tops = [cell.name for cell in view.top_cells()]
    old_cell = view.has_cell(routed_top)
    if tops != [top] or old_cell:
        return tops, old_cell, False

    # Compare layouts, not bytes, because the renamed copy is written anew and its cells come in another order.
    view.cell(top).name = routed_top
    routed = db.Layout()
    routed.read(str(source))
    return tops, old_cell, db.LayoutDiff().compare(routed, view, db.LayoutDiff.Silent)


def old_name_lines(path, name, top):
    """Return the first few lines of a text view that name the routed block, alone or as the head of a name.

    The view's own name is not counted where it begins with the routed block's."""
    suffix = top[len(name):] if top.startswith(name) else ""
    pattern = re.compile(rb"(?<![\w$])" + re.escape(name.encode())
                         + (rb"(?!" + re.escape(suffix.encode()) + rb")" if suffix else b""))
    found = []
    with open(path, "rb") as handle:
        for number, line in enumerate(handle, 1):
            if pattern.search(line):
                found.append(f"line {number}: {line.decode(errors='replace').strip()[:60]}")
                if len(found) == 3:
                    break
    return found


def arcs_of(pins, port, clock, kinds):
    """Return the timing types of the port's arcs related to the clock or pin, among the given kinds."""
    if port not in pins:
        return set()
    return {timing[2].get("timing_type") for timing in pins[port][1]
            if timing[2].get("related_pin") == clock} & set(kinds)


def path_figures(text, source):
    """Return the corner and {path: (figure, start, end)} of a report of every compared path."""
    corner = re.match(r"corner (\w+)\n", text)
    if not corner:
        raise ValueError(f"{source}: no corner line at its head")
    figures = {}
    for name, body in re.findall(r"^path (\w+)\n(.*?)(?=^path \w+\n|\Z)", text, re.S | re.M):
        start = re.search(r"^Startpoint: (\S+)", body, re.M)
        end = re.search(r"^Endpoint: (\S+)", body, re.M)
        arrival = re.search(r"^\s*(-?[\d.]+)\s+data arrival time\s*$", body, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)\s*$", body, re.M)
        if name not in ARC_PATHS or not (start and end and arrival and slack):
            raise ValueError(f"{source}: path {name} has no complete report")
        clocks = set(re.findall(r"clocked by (\w+)\)", body[start.start():arrival.start()]))
        expected = ARC_PORTS[name.rsplit("_", 1)[0]][1]
        if clocks != {expected}:
            raise ValueError(f"{source}: path {name} is clocked by {' and '.join(sorted(clocks)) or 'nothing'}, "
                             f"not {expected} alone")
        figure = float(arrival.group(1) if ARC_PATHS[name][1] == "arrival" else slack.group(1))
        figures[name] = (figure, start.group(1), end.group(1))
    missing = sorted(set(ARC_PATHS) - set(figures))
    if missing:
        raise ValueError(f"{source}: no report of {' '.join(missing)}")
    return corner.group(1).lower(), figures


def top_timing(sta, library_file, top_sdc, top, corner, work):
    """Time a top that holds one instance of the corner's view and return its path figures."""
    ports = ["clk_core", "clk_fabric"] + list(ARC_PORTS)
    netlist = Path(work) / f"arc_top_{corner}.v"
    netlist.write_text(
        f"module arc_top ({', '.join(ports)});\n"
        + "".join(f"  {ARC_PORTS.get(port, ('input',))[0]} {port};\n" for port in ports)
        + f"  {top} u_block ({', '.join(f'.{port}({port})' for port in ports)});\n"
        "endmodule\n")
    script = Path(work) / f"arc_top_{corner}.tcl"
    lines = [f"read_liberty {library_file}", f"read_verilog {netlist}", "link_design arc_top",
             f"read_sdc {top_sdc}", f"puts \"corner {corner}\""]
    for name, (arguments, _) in ARC_PATHS.items():
        lines.append(f"with_output_to_variable text {{report_checks {arguments} -digits 3}}")
        lines.append(f"puts \"path {name}\\n$text\"")
    lines.append("puts \"timed arc_top\"")
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run([sta, "-no_init", "-exit", str(script)], capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    (Path(work) / f"arc_top_{corner}.log").write_text(output)
    if result.returncode != 0 or "timed arc_top" not in output or re.search(r"^(Error|\[ERROR|Warning)", output, re.M):
        raise ValueError(f"OpenSTA did not time the top of {library_file} cleanly:\n{output[-2000:]}")
    first = re.search(r"^corner \w+$", output, re.M)
    if not first:
        raise ValueError(f"OpenSTA reported no path of the top of {library_file}")
    return path_figures(output[first.start():output.index("timed arc_top")], f"top of {library_file}")[1]


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the routed block")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--top", default="chenab_itx", help="name of the views")
    parser.add_argument("--routed-top", default="chenab_itx", help="name of the block in the routed files")
    parser.add_argument("--netlist", required=True, help="final netlist of the routed block")
    parser.add_argument("--spef", required=True, help="parasitics of the routed block")
    parser.add_argument("--gds", required=True, help="GDS of the routed block")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed block, for its die")
    parser.add_argument("--arc-flat", required=True, nargs="+",
                        help="flat timing of the compared paths, one report a corner, from flow/handoff_arc.tcl")
    parser.add_argument("--arc-corners", nargs="+", default=["ss", "ff"], help="corners of the arc comparison")
    parser.add_argument("--top-sdc", required=True, help="constraints of the top that instantiates a view")
    parser.add_argument("--doc", required=True, help="integration guide that states the top's derate setting")
    parser.add_argument("--outline-def", required=True, help="outline and pins that the LEF must have")
    parser.add_argument("--lef-sha256", help="SHA-256 of the LEF that this one must equal byte for byte")
    parser.add_argument("--sta", default="sta", help="OpenSTA command")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"], help="corners of the functional views")
    parser.add_argument("--shift-corners", nargs="+", default=["ss", "ff"], help="corners of the shift views")
    args = parser.parse_args()

    views = Path(args.views)
    top = args.top
    routed_top = args.routed_top
    failures = []

    def check(condition, message):
        print(f"check views: {'ok' if condition else 'FAIL'} {message}", flush=True)
        if not condition:
            failures.append(message)

    # Read the top's ports
    ports = netlist_ports(views / f"{top}.v", top)
    print(f"check views: {len(ports)} port bits in {views / f'{top}.v'}", flush=True)

    # Compare the copies with the routed block
    if top == routed_top:
        for name, source in ((f"{top}.v", args.netlist), (f"{top}.spef", args.spef), (f"{top}.gds", args.gds)):
            copy = views / name
            check(copy.is_file() and sha256(copy) == sha256(source), f"{name} equals {source}")
    else:
        print(f"check views: views named {top}, routed block {routed_top}", flush=True)
        netlist, renamed = netlist_renamed_back(views / f"{top}.v", top, routed_top)
        check(renamed == 1 and netlist == Path(args.netlist).read_bytes(),
              f"{top}.v equals {args.netlist} with its module renamed back ({renamed} module lines renamed)")
        differ = spef_differences(views / f"{top}.spef", args.spef)
        design_only = (len(differ) == 1 and differ[0][1] == f'*DESIGN "{top}"\n'.encode()
                       and differ[0][2] == f'*DESIGN "{routed_top}"\n'.encode())
        check(design_only, f"{top}.spef equals {args.spef} but for its *DESIGN line ({len(differ)} lines differ"
              f"{', first at line %d' % differ[0][0] if differ else ''})")
        tops, old_cell, same = gds_renamed(views / f"{top}.gds", args.gds, top, routed_top)
        check(tops == [top] and not old_cell, f"{top}.gds has the one top cell {top} and no cell {routed_top} "
              f"(top cells: {' '.join(tops) or 'none'})")
        check(same, f"{top}.gds equals {args.gds} in cells, shapes and instances with its top cell renamed back")

        # Find the routed block's name left in a view
        texts = [f"{top}.lef", f"{top}.v", f"{top}.spef", f"{top}_func.sdc", f"{top}_shift.sdc"]
        texts += [f"{top}_{corner}.lib" for corner in args.corners]
        texts += [f"{top}_shift_{corner}.lib" for corner in args.shift_corners]
        for name in texts:
            found = old_name_lines(views / name, routed_top, top)
            check(not found, f"{name} names {routed_top} nowhere{' (' + '; '.join(found) + ')' if found else ''}")
    spef_head = (views / f"{top}.spef").read_text(errors="replace")[:2000]
    check(re.search(r'^\*DESIGN\s+"%s"' % top, spef_head, re.M) is not None, f"{top}.spef names design {top}")

    # Check the abstract
    lef_text = (views / f"{top}.lef").read_text()
    macros = re.findall(r"^MACRO\s+(\S+)", lef_text, re.M)
    foreign = re.findall(r"^\s*FOREIGN\s+(\S+)", lef_text, re.M)
    check(macros == [top] and foreign == [top], f"LEF holds the one macro {top}, FOREIGN {top} "
          f"(MACRO {' '.join(macros) or 'none'}, FOREIGN {' '.join(foreign) or 'none'})")
    if args.lef_sha256:
        check(sha256(views / f"{top}.lef") == args.lef_sha256,
              f"{top}.lef equals byte for byte the LEF of SHA-256 {args.lef_sha256}")
    size, pins, obstruction_layers = lef_macro(views / f"{top}.lef", top)
    die = die_size(args.def_file)
    outline = size[0] * size[1]
    check(abs(size[0] - die[0]) < 1e-3 and abs(size[1] - die[1]) < 1e-3,
          f"LEF size {size[0]} x {size[1]} um is the die {die[0]} x {die[1]} um")
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("power", "ground")}
    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    check(not missing and not extra, f"LEF pins equal the ports ({len(missing)} missing, {len(extra)} extra"
          f"{': ' + ' '.join((missing + extra)[:8]) if missing or extra else ''})")
    wrong = [name for name in ports if name in signal_pins and signal_pins[name]["direction"] != ports[name]]
    check(not wrong, f"LEF pin directions equal the ports ({len(wrong)} differ{': ' + ' '.join(wrong[:8]) if wrong else ''})")
    off_layer = [name for name, pin in signal_pins.items() if not pin["layers"] or not pin["layers"] <= SIGNAL_PIN_LAYERS
                 or pin["shapes"] == 0]
    check(not off_layer, f"every signal pin has shapes on {'/'.join(sorted(SIGNAL_PIN_LAYERS))} "
          f"({len(off_layer)} do not{': ' + ' '.join(off_layer[:8]) if off_layer else ''})")
    for use, name in (("power", "VDD"), ("ground", "VSS")):
        pin = pins.get(name)
        check(pin is not None and pin["use"] == use and pin["layers"] == {SUPPLY_PIN_LAYER} and pin["shapes"] > 0,
              f"{name} is a {use} pin on {SUPPLY_PIN_LAYER}"
              f"{' with %d shapes' % pin['shapes'] if pin else ''}")
    check({f"M{layer}" for layer in range(1, 10)} <= obstruction_layers, "LEF obstructs M1 to M9")

    # Check that the abstract has the outline and pins of its outline file
    kept_die = die_size(args.outline_def)
    check(abs(size[0] - kept_die[0]) < 1e-3 and abs(size[1] - kept_die[1]) < 1e-3,
          f"LEF size equals the die of {args.outline_def}, {kept_die[0]} x {kept_die[1]} um")
    lef_shapes = lef_pin_shapes(views / f"{top}.lef", top)
    kept_shapes = def_pin_shapes(args.outline_def)

    # Leave out supply pins that the outline does not place, as the power grid makes them in the flow.
    # They are held to their layer above.
    unplaced = sorted(name for name, pin in pins.items()
                      if pin["use"] in ("power", "ground") and name not in kept_shapes)
    moved = sorted(name for name in (kept_shapes.keys() | lef_shapes.keys()) - set(unplaced)
                   if kept_shapes.get(name) != lef_shapes.get(name))
    check(not moved, f"LEF pin shapes equal the {len(kept_shapes)} pins of {args.outline_def} "
          f"({len(moved)} differ{': ' + ' '.join(moved[:8]) if moved else ''}"
          f"{'; ' + ' and '.join(unplaced) + ' not in the outline' if unplaced else ''})")

    # Check the design that the constraints name
    for mode in ("func", "shift"):
        designs = re.findall(r"^\s*current_design\s+(\S+)", (views / f"{top}_{mode}.sdc").read_text(), re.M)
        others = [design for design in designs if design.strip("{}\"") != top]
        check(not others, f"{top}_{mode}.sdc names no design other than {top}"
              f"{' (current_design ' + ' '.join(others) + ')' if others else ''}")

    # Check what every timing view shares
    sta = shutil.which(args.sta)
    check(sta is not None, f"OpenSTA ({args.sta}) is on PATH")
    views_pins = {}
    with tempfile.TemporaryDirectory() as work:
        for mode, corners in (("func", args.corners), ("shift", args.shift_corners)):
            for corner in corners:
                library = f"{top}_{corner}" if mode == "func" else f"{top}_shift_{corner}"
                library_file = views / f"{library}.lib"
                voltage, area, lib_pins = liberty_cell(library_file, library, top)
                views_pins[mode, corner] = lib_pins
                check(abs(voltage - CORNER_VOLTAGES[corner]) < 1e-6,
                      f"{library} is at {voltage} V, the {corner.upper()} corner's {CORNER_VOLTAGES[corner]} V")
                check(abs(area - outline) < 0.01,
                      f"{library} has the area {area:.4f} um2 of the LEF outline {outline:.4f} um2")
                if sta is not None:
                    loaded = opensta_pins(sta, library_file, library, top, work)
                    differ = sorted(set(loaded.items()) ^ set(ports.items()))
                    check(not differ, f"{library} loads in OpenSTA with every port and direction "
                          f"({len(differ)} differ{': ' + ' '.join(name for name, _ in differ[:8]) if differ else ''})")

        # Check the functional arcs
        delays = {}
        for corner in args.corners:
            library = f"{top}_{corner}"
            lib_pins = views_pins["func", corner]
            outputs = [name for name in ports if STREAM_OUTPUTS.match(name)]
            unarced = [name for name in outputs if not arcs_of(lib_pins, name, "clk_core", ["rising_edge"])]
            check(outputs and not unarced, f"{library} has arcs from clk_core to all {len(outputs)} stream outputs"
                  f"{' (missing: ' + ' '.join(unarced[:8]) + ')' if unarced else ''}")
            inputs = [name for name in ports if STREAM_INPUTS.match(name)]
            checks = ["setup_rising", "hold_rising"]
            unchecked = [name for name in inputs if len(arcs_of(lib_pins, name, "clk_core", checks)) != 2]
            check(inputs and not unchecked, f"{library} has setup and hold to clk_core at all {len(inputs)} stream inputs"
                  f"{' (missing: ' + ' '.join(unchecked[:8]) + ')' if unchecked else ''}")
            late, early = clock_to_output(lib_pins, "resid_valid", "clk_core")
            period = minimum_period(lib_pins, "clk_core")
            delays[corner] = (late, early, period)
            print(f"check views: {library} clk_core to resid_valid rise, late {late:.1f} ps, early {early:.1f} ps, "
                  f"clk_core minimum period {period:.1f} ps", flush=True)

        # Check the shift arcs
        shift_delays = {}
        for corner in args.shift_corners:
            library = f"{top}_shift_{corner}"
            lib_pins = views_pins["shift", corner]
            unarced = [f"scan_out[{chain}]" for chain, clock in SCAN_CLOCKS.items()
                       if not arcs_of(lib_pins, f"scan_out[{chain}]", clock, ["rising_edge"])]
            check(not unarced, f"{library} has arcs from the chain's clock to all {len(SCAN_CLOCKS)} scan outputs"
                  f"{' (missing: ' + ' '.join(unarced) + ')' if unarced else ''}")
            unchecked = [f"scan_in[{chain}]" for chain, clock in SCAN_CLOCKS.items()
                         if len(arcs_of(lib_pins, f"scan_in[{chain}]", clock, ["setup_rising", "hold_rising"])) != 2]
            check(not unchecked, f"{library} has setup and hold to the chain's clock at all {len(SCAN_CLOCKS)} scan inputs"
                  f"{' (missing: ' + ' '.join(unchecked) + ')' if unchecked else ''}")
            clocks = sorted(set(SCAN_CLOCKS.values()))
            unchecked = [clock for clock in clocks
                         if len(arcs_of(lib_pins, "scan_en", clock, ["setup_rising", "hold_rising"])) != 2]
            check(not unchecked, f"{library} has setup and hold of scan_en to {' and '.join(clocks)}"
                  f"{' (missing: ' + ' '.join(unchecked) + ')' if unchecked else ''}")
            ungated = [f"scan_out[{chain}]" for chain in SCAN_CLOCKS
                       if not arcs_of(lib_pins, f"scan_out[{chain}]", "scan_en", ["combinational"])]
            check(not ungated, f"{library} has arcs from scan_en to all {len(SCAN_CLOCKS)} scan outputs"
                  f"{' (missing: ' + ' '.join(ungated) + ')' if ungated else ''}")
            late, early = clock_to_output(lib_pins, "scan_out[0]", "clk_core")
            shift_delays[corner] = (late, early)
            print(f"check views: {library} clk_core to scan_out[0] rise, late {late:.1f} ps, early {early:.1f} ps",
                  flush=True)

        # Read the flat timing of each corner
        flat = {}
        for report in args.arc_flat:
            corner, figures = path_figures(Path(report).read_text(), report)
            if corner in flat:
                raise ValueError(f"{report} and {flat[corner][0]} are both at {corner.upper()}")
            flat[corner] = (report, figures)
        if set(flat) != set(args.arc_corners):
            raise ValueError(f"flat timing at {' '.join(sorted(flat)) or 'no corner'}, "
                             f"where the comparison takes {' '.join(args.arc_corners)}")

        # Compare a top on each view with the flat block
        for corner in args.arc_corners:
            flat_figures = flat[corner][1]
            top_figures = top_timing(sta or args.sta, (views / f"{top}_{corner}.lib").resolve(),
                                     Path(args.top_sdc).resolve(), top, corner, work)
            for name, (_, figure) in ARC_PATHS.items():
                flat_value, start, end = flat_figures[name]
                top_value = top_figures[name][0]
                # A slack is held to the 1 ps alone, since a share of it has no meaning.
                bound = max(ARC_BOUND_PS, ARC_BOUND_SHARE * abs(flat_value)) if figure == "arrival" else ARC_BOUND_PS
                difference = top_value - flat_value
                port, kind = name.rsplit("_", 1)
                check(abs(difference) <= bound,
                      f"top {port} {kind} {figure} at {corner.upper()} {top_value:.2f} ps equals the flat block's "
                      f"{flat_value:.2f} ps within {bound:.2f} ps (differs by {difference:+.2f} ps; "
                      f"flat path {start} to {end})")

    # Find the top's setting for the block in the guide
    settings = [line.strip() for line in Path(args.top_sdc).read_text().splitlines()
                if line.strip().startswith("set_timing_derate") and top in line]
    guide = {line.strip() for line in Path(args.doc).read_text().splitlines()}
    absent = [line for line in settings if line not in guide]
    check(settings and not absent, f"{args.doc} states the top's {len(settings)} derate lines for {top}"
          f"{' (absent: ' + '; '.join(absent) + ')' if absent else ''}")

    # Compare the corners
    order = [corner for corner in ("ss", "tt", "ff") if corner in delays]
    for slower, faster in zip(order, order[1:]):
        for index, kind in enumerate(("late clock-to-output of resid_valid", "early clock-to-output of resid_valid",
                                      "minimum period of clk_core")):
            check(delays[faster][index] < delays[slower][index],
                  f"{kind} is shorter at {faster.upper()} "
                  f"({delays[faster][index]:.1f} ps) than at {slower.upper()} ({delays[slower][index]:.1f} ps)")
    order = [corner for corner in ("ss", "tt", "ff") if corner in flat]
    for slower, faster in zip(order, order[1:]):
        for name, (_, figure) in ARC_PATHS.items():
            if figure != "arrival":
                continue
            port, kind = name.rsplit("_", 1)
            fast_value, slow_value = flat[faster][1][name][0], flat[slower][1][name][0]
            check(fast_value < slow_value, f"flat {port} {kind} arrival is shorter at {faster.upper()} "
                  f"({fast_value:.2f} ps) than at {slower.upper()} ({slow_value:.2f} ps)")
    order = [corner for corner in ("ss", "tt", "ff") if corner in shift_delays]
    for slower, faster in zip(order, order[1:]):
        for index, kind in enumerate(("late shift clock-to-output of scan_out[0]",
                                      "early shift clock-to-output of scan_out[0]")):
            check(shift_delays[faster][index] < shift_delays[slower][index],
                  f"{kind} is shorter at {faster.upper()} "
                  f"({shift_delays[faster][index]:.1f} ps) than at {slower.upper()} ({shift_delays[slower][index]:.1f} ps)")

    if failures:
        print(f"FAIL check views: {len(failures)} failed", flush=True)
        return 1
    print(f"PASS check views: {views}", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, ImportError, subprocess.SubprocessError) as error:
        print(f"FAIL check views: {error}", flush=True)
        sys.exit(1)
