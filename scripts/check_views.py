#!/usr/bin/env python3
# Hand-off view check

import argparse
import hashlib
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

STREAM_OUTPUTS = re.compile(r"^(coef_ready|resid_valid|resid_last|resid_data\[\d+\])$")
STREAM_INPUTS = re.compile(r"^(coef_valid|coef_first|coef_last|coef_data\[\d+\]|resid_ready)$")
SIGNAL_PIN_LAYERS = {"M4", "M5", "M6", "M7"}
SUPPLY_PIN_LAYER = "M9"
CORNER_VOLTAGES = {"ss": 0.63, "tt": 0.70, "ff": 0.77}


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
    """Return the nominal voltage and {pin: (direction, timing groups)} of the view's cell."""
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
    return voltage, pins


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


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the routed block")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--top", default="chenab_itx")
    parser.add_argument("--netlist", required=True, help="final netlist of the routed block")
    parser.add_argument("--spef", required=True, help="parasitics of the routed block")
    parser.add_argument("--gds", required=True, help="GDS of the routed block")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed block, for its die")
    parser.add_argument("--sta", default="sta", help="OpenSTA command")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    args = parser.parse_args()

    views = Path(args.views)
    top = args.top
    failures = []

    def check(condition, message):
        print(f"check views: {'ok' if condition else 'FAIL'} {message}", flush=True)
        if not condition:
            failures.append(message)

    # Read the top's ports
    ports = netlist_ports(views / f"{top}.v", top)
    print(f"check views: {len(ports)} port bits in {views / f'{top}.v'}", flush=True)

    # Compare the copies with the routed block
    for name, source in ((f"{top}.v", args.netlist), (f"{top}.spef", args.spef), (f"{top}.gds", args.gds)):
        copy = views / name
        check(copy.is_file() and sha256(copy) == sha256(source), f"{name} equals {source}")
    spef_head = (views / f"{top}.spef").read_text(errors="replace")[:2000]
    check(re.search(r'^\*DESIGN\s+"%s"' % top, spef_head, re.M) is not None, f"{top}.spef names design {top}")

    # Check the abstract
    size, pins, obstruction_layers = lef_macro(views / f"{top}.lef", top)
    die = die_size(args.def_file)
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

    # Check each timing view
    sta = shutil.which(args.sta)
    check(sta is not None, f"OpenSTA ({args.sta}) is on PATH")
    delays = {}
    with tempfile.TemporaryDirectory() as work:
        for corner in args.corners:
            library = f"{top}_{corner}"
            library_file = views / f"{library}.lib"
            voltage, lib_pins = liberty_cell(library_file, library, top)
            check(abs(voltage - CORNER_VOLTAGES[corner]) < 1e-6,
                  f"{library} is at {voltage} V, the {corner.upper()} corner's {CORNER_VOLTAGES[corner]} V")
            if sta is not None:
                loaded = opensta_pins(sta, library_file, library, top, work)
                differ = sorted(set(loaded.items()) ^ set(ports.items()))
                check(not differ, f"{library} loads in OpenSTA with every port and direction "
                      f"({len(differ)} differ{': ' + ' '.join(name for name, _ in differ[:8]) if differ else ''})")
            outputs = [name for name in ports if STREAM_OUTPUTS.match(name)]
            unarced = [name for name in outputs if name not in lib_pins or not any(
                timing[2].get("related_pin") == "clk_core" and timing[2].get("timing_type") == "rising_edge"
                for timing in lib_pins[name][1])]
            check(outputs and not unarced, f"{library} has arcs from clk_core to all {len(outputs)} stream outputs"
                  f"{' (missing: ' + ' '.join(unarced[:8]) + ')' if unarced else ''}")
            inputs = [name for name in ports if STREAM_INPUTS.match(name)]
            unchecked = [name for name in inputs if name not in lib_pins or not {"setup_rising", "hold_rising"} <= {
                timing[2].get("timing_type") for timing in lib_pins[name][1]
                if timing[2].get("related_pin") == "clk_core"}]
            check(inputs and not unchecked, f"{library} has setup and hold to clk_core at all {len(inputs)} stream inputs"
                  f"{' (missing: ' + ' '.join(unchecked[:8]) + ')' if unchecked else ''}")
            late, early = clock_to_output(lib_pins, "resid_valid", "clk_core")
            period = minimum_period(lib_pins, "clk_core")
            delays[corner] = (late, early, period)
            print(f"check views: {library} clk_core to resid_valid rise, late {late:.1f} ps, early {early:.1f} ps, "
                  f"clk_core minimum period {period:.1f} ps", flush=True)

    # Compare the corners
    order = [corner for corner in ("ss", "tt", "ff") if corner in delays]
    for slower, faster in zip(order, order[1:]):
        for index, kind in enumerate(("late clock-to-output of resid_valid", "early clock-to-output of resid_valid",
                                      "minimum period of clk_core")):
            check(delays[faster][index] < delays[slower][index],
                  f"{kind} is shorter at {faster.upper()} "
                  f"({delays[faster][index]:.1f} ps) than at {slower.upper()} ({delays[slower][index]:.1f} ps)")

    if failures:
        print(f"FAIL check views: {len(failures)} failed", flush=True)
        return 1
    print(f"PASS check views: {views}", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, subprocess.SubprocessError) as error:
        print(f"FAIL check views: {error}", flush=True)
        sys.exit(1)
