#!/usr/bin/env python3
"""Spare cell report"""

import argparse
import math
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

from layout_files import (DEF_SECTIONS, DEF_STATEMENTS, ParseError, PHYSICAL_ONLY, block_end, reader, read_lefs,
                          statement_end, tokens_of)
from utilization import measure

# Cells of one cluster, by instance suffix
FLAVOUR = "_ASAP7_75t_R"
CLUSTER_CELLS = {
    "inv0": "INVx1", "inv1": "INVx1", "buf0": "BUFx2", "nand0": "NAND2xp5", "nand1": "NAND2xp5",
    "nor0": "NOR2xp33", "nor1": "NOR2xp33", "aoi0": "AOI22xp5", "oai0": "OAI22xp5", "xor0": "XOR2xp5",
    "dff0": "SDFHx1", "dff1": "SDFHx1", "tielo0": "TIELOx1", "tiehi0": "TIEHIx1",
}
KIND_ORDER = ["INVx1", "BUFx2", "NAND2xp5", "NOR2xp33", "AOI22xp5", "OAI22xp5", "XOR2xp5", "SDFHx1", "TIELOx1",
              "TIEHIx1"]
FLOPS = ("dff0", "dff1")
TIES = {"tielo0": "L", "tiehi0": "H"}
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+\d+)$")
CLUSTER_LINE = re.compile(r"^cluster (spare_(\d+)_(\d+)) (\S+) (\S+) (\S+) (\S+) (clk_core|clk_fabric) "
                          r"(grid|channel|regs|parser|sequencer|resid|reach)$")
CLOCK_PORTS = ("clk_core", "clk_fabric")
ENABLE_PORT = "scan_en"
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
TOLERANCE = 0.0005
CHANGE_WORDS = {"nets": 2, "new": 2, "release": 2, "connect": 3, "tie": 3}
CHANGE_PIN = re.compile(r"^(.+)/([^/]+)$")

FAILURES = []
LINES = []


def report(name, passed, detail):
    line = f"{'PASS' if passed else 'FAIL'} {name}: {detail}"
    print(line, flush=True)
    LINES.append(line)
    if not passed:
        FAILURES.append(name)


def plain(name):
    return name.replace("\\", "")


# Cluster list

def read_clusters(path):
    """Return {name: cluster} from the list written by the spares stage."""
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}") from error
    clusters = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = CLUSTER_LINE.match(line.strip())
        if not match:
            raise ParseError(f"{path}:{number}: unparsed line '{line}'")
        name, column, row, x, y, width, height, clock, purpose = match.groups()
        try:
            box = (float(x), float(y), float(x) + float(width), float(y) + float(height))
        except ValueError:
            raise ParseError(f"{path}:{number}: malformed number in '{line}'") from None
        if name in clusters:
            raise ParseError(f"{path}:{number}: cluster {name} listed twice")
        if (int(column), int(row)) != (math.floor(box[0] + 1e-9), math.floor(box[1] + 1e-9)):
            raise ParseError(f"{path}:{number}: {name} does not name its corner {x} {y}")
        clusters[name] = {"box": box, "clock": clock, "purpose": purpose}
    if not clusters:
        raise ParseError(f"{path}: lists no cluster")
    return clusters


# Change list

def read_change_list(path):
    """Replay the operations of a change list and return {(instance, pin): (net or None, line)}."""
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}") from error
    final = {}
    declared = None
    operations = 0
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        verb = words[0]
        if verb not in CHANGE_WORDS:
            raise ParseError(f"{path}:{number}: unknown operation '{verb}'")
        if len(words) != CHANGE_WORDS[verb]:
            raise ParseError(f"{path}:{number}: '{verb}' takes {CHANGE_WORDS[verb] - 1} words")
        if verb == "nets":
            if not words[1].isdigit():
                raise ParseError(f"{path}:{number}: nets takes a count")
            declared = int(words[1])
            continue
        operations += 1
        if verb == "new":
            continue
        match = CHANGE_PIN.match(words[1])
        if not match:
            raise ParseError(f"{path}:{number}: {words[1]} is not INSTANCE/PIN")
        pin = (match.group(1), match.group(2))
        if verb == "release":
            final[pin] = (None, number)
        elif verb == "connect":
            final[pin] = (words[2], number)
        else:
            spare = SPARE_NAME.match(pin[0])
            if not spare or words[2] not in ("low", "high"):
                raise ParseError(f"{path}:{number}: tie takes a spare input and low or high")
            suffix = "lo" if words[2] == "low" else "hi"
            final[pin] = (f"spare_{spare.group(1)}_{spare.group(2)}_{suffix}", number)
    if declared is None:
        raise ParseError(f"{path}: gives no net count (nets N)")
    if not final:
        raise ParseError(f"{path}: names no pin")
    return {"pins": final, "operations": operations, "path": path}


# Kit pins

@reader
def read_pin_directions(path, pins):
    """Add {master: {pin: direction}} of the signal and clock pins of one LEF file."""
    words = tokens_of(path)
    index = 0
    macro = None
    while index < len(words):
        word = words[index]
        if word == "MACRO":
            macro = words[index + 1]
            pins[macro] = {}
            index += 2
        elif word == "PIN" and macro is not None:
            name = words[index + 1]
            end = block_end(words, index + 2, name, path)
            body = words[index + 2:end]
            direction = body[body.index("DIRECTION") + 1] if "DIRECTION" in body else None
            use = body[body.index("USE") + 1] if "USE" in body else "SIGNAL"
            if use in ("SIGNAL", "CLOCK"):
                pins[macro][name] = direction
            index = end
        elif word == "END" and macro is not None and words[index + 1] == macro:
            macro = None
            index += 2
        else:
            index += 1
    return pins


# Layout

@reader
def read_layout(path):
    """Read the rows, components with their places, pins and net connections of a DEF file."""
    words = tokens_of(path)
    design = {"units": None, "die": None, "rows": [], "components": [], "pins": {}, "nets": {}}
    sections = set()
    index = 0
    while index < len(words):
        word = words[index]
        if word == "END" and index + 1 < len(words) and words[index + 1] == "DESIGN":
            missing = {"COMPONENTS", "PINS", "NETS"} - sections
            if design["units"] is None or design["die"] is None or missing:
                raise ParseError(f"{path}: no {', '.join(sorted(missing)) or 'UNITS or DIEAREA'}")
            return design
        if word in DEF_STATEMENTS:
            end = statement_end(words, index, path)
            fields = words[index:end]
            if word == "UNITS":
                design["units"] = int(fields[3])
            elif word == "DIEAREA":
                points = [int(value) for value in fields[1:] if value not in "()"]
                design["die"] = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif word == "ROW":
                if len(fields) < 13 or fields[6] != "DO" or fields[8] != "BY" or fields[10] != "STEP":
                    raise ParseError(f"{path}: unparsed row '{' '.join(fields)}'")
                design["rows"].append({"site": fields[2], "x": int(fields[3]), "y": int(fields[4]),
                                       "columns": int(fields[7]), "lines": int(fields[9]),
                                       "step_x": int(fields[11]), "step_y": int(fields[12])})
            index = end + 1
        elif word in ("COMPONENTS", "PINS", "NETS"):
            sections.add(word)
            declared = int(words[index + 1])
            index = statement_end(words, index, path) + 1
            found = 0
            while words[index] == "-":
                end = statement_end(words, index, path)
                READERS[word](words[index:end], design)
                found += 1
                index = end + 1
            if words[index:index + 2] != ["END", word]:
                raise ParseError(f"{path}: unparsed '{words[index]}' in {word}")
            if found != declared:
                raise ParseError(f"{path}: {word} declares {declared} and holds {found}")
            index += 2
        elif word in DEF_SECTIONS:
            index = block_end(words, index + 1, word, path)
        else:
            raise ParseError(f"{path}: unparsed DEF statement '{word}'")
    raise ParseError(f"{path}: no 'END DESIGN'")


def read_component(fields, design):
    component = {"name": fields[1], "master": fields[2], "status": None, "location": None, "orient": None,
                 "halo": None}
    if "HALO" in fields:
        at = fields.index("HALO") + 1
        if fields[at] == "SOFT":
            at += 1
        component["halo"] = tuple(int(value) for value in fields[at:at + 4])
    for key in ("PLACED", "FIXED", "COVER", "UNPLACED"):
        if key in fields:
            component["status"] = key
            if key != "UNPLACED":
                at = fields.index(key)
                if fields[at + 1] != "(" or fields[at + 4] != ")":
                    raise ParseError(f"component {fields[1]}: unparsed place")
                component["location"] = (int(fields[at + 2]), int(fields[at + 3]))
                component["orient"] = fields[at + 5]
    design["components"].append(component)


def read_pin(fields, design):
    pin = {"net": None, "direction": None}
    for key in ("NET", "DIRECTION"):
        if key in fields:
            pin[key.lower()] = fields[fields.index(key) + 1]
    design["pins"][fields[1]] = pin


def read_net(fields, design):
    connections = []
    position = 2
    while position + 3 < len(fields) and fields[position] == "(":
        if fields[position + 3] != ")":
            raise ParseError(f"net {fields[1]}: unparsed connection")
        connections.append((fields[position + 1], fields[position + 2]))
        position += 4
    design["nets"][fields[1]] = connections


READERS = {"COMPONENTS": read_component, "PINS": read_pin, "NETS": read_net}


# Connectivity

class Netlist:
    def __init__(self, design, directions):
        self.design = design
        self.directions = directions
        self.components = {component["name"]: component for component in design["components"]}
        self.net_of = {}
        for net, connections in design["nets"].items():
            for connection in connections:
                self.net_of[connection] = net

    def driver(self, net):
        """The input port or the instance output that drives a net."""
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
                continue
            component = self.components.get(inst)
            if component is None:
                raise ParseError(f"net {net} joins {inst}, which is no component")
            if self.directions.get(component["master"], {}).get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    def root(self, inst, pin, through_gates):
        """Follow the net on a pin back through buffers, inverters and, for a clock, clock gates to an input port.

        Return the port and the number of inversions on the way, or None and the count so far."""
        net = self.net_of.get((inst, pin))
        inversions = 0
        for _ in range(64):
            if net is None:
                break
            source = self.driver(net)
            if source is None:
                break
            if source[0] == "PIN":
                return source[1], inversions
            master = self.components[source[0]]["master"]
            if through_gates and master.startswith("ICG"):
                net = self.net_of.get((source[0], "CLK"))
            elif BUFFER.match(master):
                inversions += 1 if master.startswith(("INV", "CKINV")) else 0
                net = self.net_of.get((source[0], "A"))
            else:
                break
        return None, inversions

    def clock_root(self, inst):
        return self.root(inst, "CLK", True)[0]

    def enable_root(self, inst):
        """The port on SE, where it reaches one without inversion."""
        port, inversions = self.root(inst, "SE", False)
        return port if inversions % 2 == 0 else f"inverted {port}"


# Geometry

def cell_box(component, library, units):
    width, height = library["macros"][component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = (value / units for value in component["location"])
    return (x, y, x + width, y + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def distance_to_box(point, box):
    """Distance from a point to a box along x plus y, as a wire of the router runs."""
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return dx + dy


def inside(box, outer):
    return (box[0] >= outer[0] - TOLERANCE and box[1] >= outer[1] - TOLERANCE and
            box[2] <= outer[2] + TOLERANCE and box[3] <= outer[3] + TOLERANCE)


def overlap(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > TOLERANCE and \
        min(first[3], second[3]) - max(first[1], second[1]) > TOLERANCE


# Checks

def check_cells(listed, spares, components):
    """Match every cluster of the list with its fourteen cells in the layout."""
    strays = [name for name in spares if name not in listed]
    for name in strays:
        report(f"cluster {name}", False, f"{len(spares[name])} cells in the layout, not in the cluster list")
    incomplete = []
    for name in listed:
        cells = spares.get(name, {})
        missing = sorted(set(CLUSTER_CELLS) - set(cells))
        extra = sorted(set(cells) - set(CLUSTER_CELLS))
        wrong = sorted(f"{cell} is {components[inst]['master']}" for cell, inst in cells.items()
                       if cell in CLUSTER_CELLS and components[inst]["master"] != CLUSTER_CELLS[cell] + FLAVOUR)
        if not cells:
            report(f"cluster {name}", False, "listed, and missing from the layout")
        elif missing or extra or wrong:
            report(f"cluster {name}", False, "; ".join(part for part in (
                f"missing {', '.join(missing)}" if missing else "", f"extra {', '.join(extra)}" if extra else "",
                ", ".join(wrong[:3])) if part))
        else:
            continue
        incomplete.append(name)

    # Count by kind
    counts = Counter()
    for cells in spares.values():
        for cell, inst in cells.items():
            counts[components[inst]["master"].replace(FLAVOUR, "")] += 1
    per_cluster = Counter(CLUSTER_CELLS.values())
    rows = []
    for kind in KIND_ORDER + sorted(set(counts) - set(KIND_ORDER)):
        rows.append((kind, per_cluster.get(kind, 0), counts.get(kind, 0), per_cluster.get(kind, 0) * len(listed)))
    total = sum(counts.values())
    expected = len(CLUSTER_CELLS) * len(listed)
    report("spare count", not incomplete and not strays and total == expected,
           f"{len(spares)} clusters in the layout, {len(listed)} listed, {total} cells of {expected} "
           f"({len(CLUSTER_CELLS)} a cluster)")
    return rows, incomplete + strays


def check_places(listed, spares, components, library, units):
    """Keep every cluster fixed on its listed box and clear of the SRAMs and their halos."""
    boxes = {}
    for name, cluster in listed.items():
        cells = spares.get(name, {})
        if not cells:
            continue
        problems = []
        unfixed = [cell for cell, inst in cells.items() if components[inst]["status"] != "FIXED"]
        if unfixed:
            problems.append(f"{', '.join(sorted(unfixed))} not FIXED")
        placed = {cell: cell_box(components[inst], library, units) for cell, inst in cells.items()
                  if components[inst]["location"] is not None}
        if len(placed) != len(cells):
            problems.append("cells without a place")
        if placed:
            box = (min(item[0] for item in placed.values()), min(item[1] for item in placed.values()),
                   max(item[2] for item in placed.values()), max(item[3] for item in placed.values()))
            boxes[name] = box
            outside = sorted(cell for cell, item in placed.items() if not inside(item, cluster["box"]))
            if outside:
                cell = outside[0]
                problems.append(f"{len(outside)} cells off the listed box, {cell} at "
                                f"{placed[cell][0]:.3f} {placed[cell][1]:.3f} um")
            elif max(abs(box[index] - cluster["box"][index]) for index in range(4)) > TOLERANCE:
                problems.append(f"cells span {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} um")
        report(f"cluster {name} place", not problems,
               "; ".join(problems) or f"{len(cells)} cells FIXED at {cluster['box'][0]:.3f} {cluster['box'][1]:.3f} um")

    # Keep out of the SRAMs and their halos
    macros = []
    for component in components.values():
        if library["macros"][component["master"]]["class"].startswith("BLOCK") and component["location"]:
            box = cell_box(component, library, units)
            halo = [value / units for value in component["halo"] or (0, 0, 0, 0)]
            macros.append((component["name"], (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])))
    clashes = [f"{name} on {plain(macro)}" for name, box in boxes.items()
               for macro, keep in macros if overlap(box, keep)]
    report("clusters clear of the SRAMs", not clashes,
           ", ".join(clashes[:4]) or f"{len(boxes)} clusters outside {len(macros)} SRAMs")
    return boxes


def on_listed_net(netlist, inst, pin, expected):
    net = netlist.net_of.get((inst, pin))
    if expected is None:
        return net is None or netlist.design["nets"][net] == [(inst, pin)]
    return net is not None and plain(net) == expected


def check_change_list(changes, listed, spares, components, netlist):
    """Find every cell that the change list names, and check the pins outside the spare gates and flops."""
    names = {plain(name): name for name in components}
    used = defaultdict(set)
    checked = 0
    problems = []
    for (inst, pin), (expected, line) in sorted(changes["pins"].items(), key=lambda item: item[1][1]):
        name = names.get(inst)
        spare = SPARE_NAME.match(inst)
        if name is None:
            problems.append(f"line {line} names {inst}, which is not in the layout")
            continue
        if pin not in netlist.directions.get(components[name]["master"], {}):
            problems.append(f"line {line} names {inst}/{pin}, which is no signal pin")
            continue
        if spare:
            cluster = f"spare_{spare.group(1)}_{spare.group(2)}"
            if cluster not in listed or spares.get(cluster, {}).get(spare.group(3)) != name:
                problems.append(f"line {line} names {inst}, a spare of no listed cluster")
                continue
            if spare.group(3) not in TIES:
                used[cluster].add(spare.group(3))
                continue
        if not on_listed_net(netlist, name, pin, expected):
            net = netlist.net_of.get((name, pin))
            problems.append(f"{inst} {pin} on {plain(net) if net else 'no net'}, line {line} leaves it on "
                            f"{expected or 'no net'}")
        else:
            checked += 1
    cells = sum(len(cell_names) for cell_names in used.values())
    report("change list", not problems, "; ".join(problems[:3]) +
           (f" and {len(problems) - 3} more" if len(problems) > 3 else "") or
           f"{changes['path']}, {changes['operations']} operations, {cells} spare cells used in "
           f"{', '.join(sorted(used)) or 'no cluster'}, {checked} pins of other cells on their listed nets")
    return used


def check_connections(listed, spares, components, netlist, changes):
    """Tie every unused spare input and flop D to the cluster's low tie, with outputs open and SE on scan_en.

    A pin that the change list names must be on the net that the list leaves it on."""
    named = changes["pins"] if changes else {}
    unnamed = f", not named in {changes['path']}" if changes else " with no change list"
    results = {}
    for name in listed:
        cells = spares.get(name, {})
        if not cells:
            continue
        problems = []
        tie_nets = {}
        for cell, pin in TIES.items():
            if cell not in cells:
                continue
            net = netlist.net_of.get((cells[cell], pin))
            if net is None:
                problems.append(f"{cell} {pin} open")
            else:
                tie_nets[net] = cell
        tied = moved = 0
        used = []
        for cell, inst in sorted(cells.items()):
            if cell in TIES:
                continue
            pins = netlist.directions.get(components[inst]["master"], {})
            for pin, direction in sorted(pins.items()):
                net = netlist.net_of.get((inst, pin))

                # Pins of the change list
                if (inst, pin) in named:
                    expected, line = named[(inst, pin)]
                    if cell not in used:
                        used.append(cell)
                    if cell in FLOPS and pin != "D":
                        problems.append(f"{cell} {pin} named on line {line}, where only D of a spare flop may change")
                    elif not on_listed_net(netlist, inst, pin, expected):
                        problems.append(f"{cell} {pin} on {plain(net) if net else 'no net'}, line {line} leaves it "
                                        f"on {expected or 'no net'}")
                    elif expected == f"{name}_lo":
                        tied += 1
                    elif expected == f"{name}_hi":
                        moved += 1
                    continue

                # Pins of the unused state
                if cell in FLOPS and pin in ("SI", "QN", "CLK", "SE"):
                    continue
                if direction == "OUTPUT":
                    if net is not None and netlist.design["nets"][net] != [(inst, pin)]:
                        problems.append(f"{cell} {pin} drives {plain(net)}{unnamed}")
                    continue
                source = netlist.driver(net) if net is not None else None
                if net is None:
                    problems.append(f"{cell} {pin} open")
                elif source is None or source[0] != cells.get("tielo0" if source[1] == "L" else "tiehi0"):
                    problems.append(f"{cell} {pin} on {plain(net)}{unnamed}")
                elif source[1] == "H":
                    problems.append(f"{cell} {pin} on the high tie{unnamed}")
                else:
                    tied += 1

        # Give each flop's QN its one scan load and the loads that the list puts on its net
        for cell in FLOPS:
            net = netlist.net_of.get((cells[cell], "QN")) if cell in cells else None
            if net is None:
                problems.append(f"{cell} QN open")
                continue
            loads = [(inst, pin) for inst, pin in netlist.design["nets"][net] if (inst, pin) != (cells[cell], "QN")]
            others = [(inst, pin) for inst, pin in loads if named.get((plain(inst), pin), (None,))[0] != plain(net)]
            if len(others) < len(loads) and cell not in used:
                used.append(cell)
            # A flop at a chain's end drives the gate that holds scan_out low outside shift
            scan = [(inst, pin) for inst, pin in others if inst != "PIN" and (
                (pin == "SI" and components[inst]["master"].startswith("SDFH")) or
                (pin == "A" and components[inst]["master"].startswith("BUF")) or
                (pin == "A" and components[inst]["master"].startswith("AND2") and
                 netlist.root(inst, "B", False) == (ENABLE_PORT, 0)))]
            if len(others) != 1 or len(scan) != 1:
                problems.append(f"{cell} QN drives {plain(net)} with {len(others)} loads" +
                                (f" such as {plain(others[0][0])}/{others[0][1]}" if others else "") +
                                f", one scan load expected{unnamed}")

        # Keep the tie nets to the cluster's own pins and those that the list puts there
        for net in tie_nets:
            foreign = [plain(inst) for inst, pin in netlist.design["nets"][net]
                       if (inst == "PIN" or inst not in cells.values()) and
                       named.get((plain(inst), pin), (None,))[0] != plain(net)]
            if foreign:
                problems.append(f"{plain(net)} also reaches {foreign[0]}")

        # Scan enable of each flop
        enables = []
        for cell in FLOPS:
            if cell in cells:
                root = netlist.enable_root(cells[cell])
                enables.append(root)
                if root != ENABLE_PORT:
                    problems.append(f"{cell} SE from {root or 'no port'}, not {ENABLE_PORT}")
        results[name] = {"tied": tied, "high": moved, "enables": enables, "used": used}
        state = (f"{tied} inputs on the low tie, {moved} on the high tie, flops' SE on {ENABLE_PORT}, " +
                 (f"unused outputs open, {', '.join(used)} as the change list leaves them" if used else "outputs open"))
        report(f"cluster {name} ties", not problems,
               "; ".join(problems[:3]) + (f" and {len(problems) - 3} more" if len(problems) > 3 else "") or state)
    return results


def vote_clock(votes):
    """Return the clock of most votes and whether it won a tie.

    A tie goes to the clock name that sorts first (clk_core before clk_fabric), because the spares stage
    breaks it so when it gives each cluster its clock."""
    top = max(votes.values())
    leading = sorted(str(clock) for clock, count in votes.items() if count == top)
    return leading[0], len(leading) > 1


def check_clocks(listed, spares, components, netlist, boxes, neighbours, library, units):
    """Give each cluster's flops the clock of the nearest registers."""
    registers = []
    for component in components.values():
        if component["master"].startswith("SDFH") and not component["name"].startswith("spare_") and \
                component["location"] is not None:
            registers.append((centre(cell_box(component, library, units)), component["name"]))
    if len(registers) < neighbours:
        raise ParseError(f"{len(registers)} scan flops outside the clusters, fewer than {neighbours}")
    roots = {name: netlist.clock_root(name) for _, name in registers}
    unknown = [plain(name) for name, root in roots.items() if root not in CLOCK_PORTS]
    report("register clocks", not unknown, f"{len(registers)} scan flops outside the clusters traced to "
           f"{', '.join(f'{port} ({count})' for port, count in sorted(Counter(roots.values()).items(), key=str))}" +
           (f", {unknown[0]} to none" if unknown else ""))
    results = {}
    for name, cluster in listed.items():
        cells = spares.get(name, {})
        if name not in boxes:
            continue
        point = centre(boxes[name])
        nearest = sorted((math.hypot(position[0] - point[0], position[1] - point[1]), register)
                         for position, register in registers)[:neighbours]
        votes = Counter(roots[register] for _, register in nearest)
        winner, tied = vote_clock(votes)
        flops = [netlist.clock_root(cells[cell]) if cell in cells else None for cell in FLOPS]
        problems = []
        if any(flop != cluster["clock"] for flop in flops):
            problems.append(f"flops on {' and '.join(str(flop) for flop in flops)}, listed {cluster['clock']}")
        count_text = ", ".join(f"{clock} ({count})" for clock, count in sorted(votes.items(), key=str))
        if cluster["clock"] != winner:
            problems.append(f"{neighbours} nearest registers on {count_text}, " +
                            (f"a tie that goes to {winner}" if tied else f"mostly {winner}"))
        split = len(votes) > 1
        results[name] = {"flops": flops, "votes": votes, "reach": nearest[-1][0], "split": split, "tied": tied}
        report(f"cluster {name} clock", not problems,
               "; ".join(problems) or f"flops on {cluster['clock']}, {neighbours} nearest registers within "
               f"{nearest[-1][0]:.1f} um on {count_text}" + (f", a tie that goes to {winner}" if tied else ""))
    return results


def check_reach(listed, spares, components, boxes, library, units, bound):
    """Measure the distance from every logic cell to its nearest cluster."""
    spare_names = {inst for cells in spares.values() for inst in cells.values()}
    logic = []
    for component in components.values():
        macro = library["macros"][component["master"]]
        if component["name"] in spare_names or PHYSICAL_ONLY.match(component["master"]) or \
                not macro["class"].startswith("CORE") or macro["class"] in ("CORE WELLTAP", "CORE SPACER"):
            continue
        if component["location"] is None:
            raise ParseError(f"{plain(component['name'])} has no place")
        logic.append((centre(cell_box(component, library, units)), component["name"]))
    if not logic or not boxes:
        raise ParseError("no logic cells or no placed clusters to measure")
    reach = []
    counts = Counter()
    for point, name in logic:
        distance, cluster = min((distance_to_box(point, box), cluster) for cluster, box in boxes.items())
        reach.append((distance, name, point, cluster))
        counts[cluster] += 1
    reach.sort(reverse=True)
    distances = sorted(item[0] for item in reach)
    farthest = reach[0]
    over = [item for item in reach if item[0] > bound]
    report("distance to the nearest cluster", not over,
           f"{len(logic)} logic cells, farthest {plain(farthest[1])} at {farthest[2][0]:.2f} {farthest[2][1]:.2f} um "
           f"is {farthest[0]:.2f} um from {farthest[3]} along x plus y, bound {bound:g} um" +
           (f", {len(over)} cells beyond it" if over else ""))
    summary = {"cells": len(logic), "farthest": reach[:5], "median": statistics.median(distances),
               "p95": distances[int(0.95 * (len(distances) - 1))], "p99": distances[int(0.99 * (len(distances) - 1))],
               "over": len(over), "served": counts}
    return summary


# Table

def write_table(path, arguments, listed, kinds, ties, clocks, reach, usage, neighbours):
    lines = [f"Spare report of {arguments.def_file}", f"Clusters listed in {arguments.clusters}"]
    lines.append(f"Change list {arguments.change_list}" if arguments.change_list else
                 "No change list, so every spare is unused")
    lines.append("")
    lines.append(f"{'cell':12} {'a cluster':>10} {'count':>7} {'expected':>9}")
    for kind, each, count, expected in kinds:
        lines.append(f"{kind:12} {each:10d} {count:7d} {expected:9d}")
    lines.append(f"{'total':12} {sum(row[1] for row in kinds):10d} {sum(row[2] for row in kinds):7d} "
                 f"{sum(row[3] for row in kinds):9d}")
    purposes = Counter(cluster["purpose"] for cluster in listed.values())
    lines.append("clusters by purpose: " + ", ".join(f"{purpose} {count}" for purpose, count in sorted(purposes.items())))
    lines.append("")
    lines.append(f"{'cluster':14} {'purpose':9} {'x um':>8} {'y um':>8} {'listed':10} {'flops':21} "
                 f"{'nearest ' + str(neighbours) + ' registers':36} {'ties':>9} {'served':>7}  used")
    for name, cluster in sorted(listed.items(), key=lambda item: (item[1]["box"][1], item[1]["box"][0])):
        clock = clocks.get(name)
        tie = ties.get(name)
        flops = " ".join(str(flop) for flop in clock["flops"]) if clock else "missing"
        votes = (", ".join(f"{port} {count}" for port, count in sorted(clock["votes"].items(), key=str)) +
                 f" in {clock['reach']:.1f} um" + (", tie" if clock["tied"] else "")) if clock else "-"
        tie_text = f"{tie['tied']} lo {tie['high']} hi" if tie else "-"
        used = " ".join(tie["used"]) if tie and tie["used"] else "-"
        lines.append(f"{name:14} {cluster['purpose']:9} {cluster['box'][0]:8.3f} {cluster['box'][1]:8.3f} "
                     f"{cluster['clock']:10} {flops:21} {votes:36} {tie_text:>9} {reach['served'].get(name, 0):7d}  "
                     f"{used}")
    lines.append("")
    lines.append(f"logic cells        {reach['cells']}")
    lines.append(f"distance along x plus y to the nearest cluster, um: median {reach['median']:.2f}, 95% {reach['p95']:.2f}, "
                 f"99% {reach['p99']:.2f}, largest {reach['farthest'][0][0]:.2f}, bound {arguments.max_distance_um:g}")
    for distance, name, point, cluster in reach["farthest"]:
        lines.append(f"  {distance:6.2f} um  {plain(name)} at {point[0]:.2f} {point[1]:.2f} um, nearest {cluster}")
    lines.append("")
    areas, counts = usage["areas"], usage["counts"]
    lines.append(f"core               {usage['core_area']:.1f} um2")
    lines.append(f"spare cells        {counts['spares']} cells, {areas['spares']:.1f} um2")
    lines.append(f"utilization        {usage['percent']:.2f}% with spares, {usage['without_spares']:.2f}% without, "
                 f"{usage['percent'] - usage['without_spares']:+.2f} points")
    lines.append("")
    lines.extend(LINES)
    lines.append("")
    lines.append(f"FAIL spare report: {len(FAILURES)} checks failed" if FAILURES else "PASS spare report")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--clusters", required=True, help="cluster list written by the spares stage")
    parser.add_argument("--out", required=True, help="report table")
    parser.add_argument("--max-distance-um", type=float, default=15.0,
                        help="largest distance along x plus y from a logic cell to its nearest cluster")
    parser.add_argument("--neighbours", type=int, default=8, help="registers that decide a cluster's clock")
    parser.add_argument("--change-list", help="change list of a metal-only ECO, whose spares are used")
    arguments = parser.parse_args()

    # Read the inputs
    try:
        print(f"spare report: reading {arguments.clusters}", flush=True)
        listed = read_clusters(arguments.clusters)
        print(f"spare report: reading {len(arguments.lef)} LEFs", flush=True)
        library = read_lefs(arguments.lef)
        directions = {}
        for path in arguments.lef:
            read_pin_directions(path, directions)
        changes = None
        if arguments.change_list:
            print(f"spare report: reading {arguments.change_list}", flush=True)
            changes = read_change_list(arguments.change_list)
        print(f"spare report: reading {arguments.def_file}", flush=True)
        design = read_layout(arguments.def_file)
    except ParseError as error:
        print(f"FAIL spare report: {error}")
        return 1
    print(f"spare report: {len(listed)} clusters listed, {len(design['components'])} components, "
          f"{len(design['nets'])} nets", flush=True)

    try:
        components = {component["name"]: component for component in design["components"]}
        unknown = sorted({component["master"] for component in design["components"]} - set(library["macros"]))
        if unknown:
            raise ParseError(f"no LEF gives {unknown[0]}")
        spares = defaultdict(dict)
        for name in components:
            if name.startswith("spare_"):
                match = SPARE_NAME.match(name)
                if not match:
                    raise ParseError(f"spare cell {name} is not named spare_<column>_<row>_<cell><n>")
                spares[f"spare_{match.group(1)}_{match.group(2)}"][match.group(3)] = name
        units = design["units"]
        netlist = Netlist(design, directions)

        print("spare report: cells and places", flush=True)
        kinds, _ = check_cells(listed, spares, components)
        boxes = check_places(listed, spares, components, library, units)
        if changes:
            print("spare report: cells of the change list", flush=True)
            check_change_list(changes, listed, spares, components, netlist)
        print("spare report: ties and scan enable", flush=True)
        ties = check_connections(listed, spares, components, netlist, changes)
        print("spare report: clocks", flush=True)
        clocks = check_clocks(listed, spares, components, netlist, boxes, arguments.neighbours, library, units)
        print("spare report: distance from the logic cells", flush=True)
        reach = check_reach(listed, spares, components, boxes, library, units, arguments.max_distance_um)
        usage = measure(design, library)
        if usage["unplaced"]:
            raise ParseError(f"{len(usage['unplaced'])} components are not placed, first {usage['unplaced'][0]}")
        report("utilization", True, f"{usage['percent']:.2f}% with spares, {usage['without_spares']:.2f}% without, "
               f"{usage['counts']['spares']} spare cells of {usage['areas']['spares']:.1f} um2")
    except ParseError as error:
        print(f"FAIL spare report: {error}")
        return 1

    write_table(arguments.out, arguments, listed, kinds, ties, clocks, reach, usage, arguments.neighbours)
    print(f"spare report: table in {arguments.out}")
    if FAILURES:
        print(f"FAIL spare report: {len(FAILURES)} checks failed: {', '.join(FAILURES[:6])}")
        return 1
    used = sum(len(tie["used"]) for tie in ties.values())
    print(f"PASS spare report: {len(listed)} clusters, " +
          (f"{used} spare cells used as {arguments.change_list} leaves them, " if arguments.change_list else "") +
          f"farthest logic cell {reach['farthest'][0][0]:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
