#!/usr/bin/env python3
"""Clock-gate break-even width"""

import argparse
import gzip
import os
import re
import sys

LIBRARY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
VIEWS = {
    "SEQ": "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
    "AO": "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "INVBUF": "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "SIMPLE": "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
}
CELLS = {
    "ICGx1_ASAP7_75t_R": "SEQ",
    "SDFHx1_ASAP7_75t_R": "SEQ",
    "AO32x1_ASAP7_75t_R": "AO",
    "INVx1_ASAP7_75t_R": "INVBUF",
    "AND2x2_ASAP7_75t_R": "SIMPLE",
}

# Units of the views: fF, ps, V, pW; internal power tables are in fJ
VDD = 0.7
PERIOD_PS = 833.0
LOAD_SHARES = (0.0, 0.1, 0.25, 0.5, 0.75, 0.9)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_group(text):
    """Parse one Liberty group (a cell) into nested Group objects."""
    tokens = TOKEN.findall(text.replace("\\\n", " "))
    stack = []
    root = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            finished = stack.pop()
            if not stack:
                root = finished
                break
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [t.strip('"') for t in tokens[index + 2:close] if t != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if after == "{":
                group = Group(token, arguments[0] if arguments else "")
                if stack:
                    stack[-1].children.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attributes[token] = arguments
                index = close + 2 if after == ";" else close + 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            value = tokens[index + 2].strip('"')
            stack[-1].attributes[token] = value
            index += 4 if index + 3 < len(tokens) and tokens[index + 3] == ";" else 3
            continue
        index += 1
    if root is None:
        raise ValueError("unterminated Liberty group")
    return root


def read_cells(path, names):
    """Cut the named cells out of a Liberty file and parse each."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    for name in names:
        start = text.find("cell (%s)" % name)
        if start < 0:
            raise SystemExit("gate_break_even: cell %s not found in %s" % (name, path))
        depth = 0
        position = text.index("{", start)
        while True:
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        cells[name] = parse_group(text[start:position + 1])
    return cells


def numbers(argument):
    return [float(value) for value in ",".join(argument).replace(",", " ").split()]


def lookup(table, slew, load=None):
    """Interpolate a 1-D or 2-D power table at slew (and load)."""
    values = numbers(table.attributes["values"])
    if "index_1" not in table.attributes:
        return values[0]
    slews = numbers(table.attributes["index_1"])
    if "index_2" not in table.attributes or load is None:
        return interpolate(slews, values[:len(slews)], slew)
    loads = numbers(table.attributes["index_2"])
    rows = [values[i * len(loads):(i + 1) * len(loads)] for i in range(len(slews))]
    column = [interpolate(loads, row, load) for row in rows]
    return interpolate(slews, column, slew)


def interpolate(points, values, x):
    if x <= points[0]:
        lower = 0
    elif x >= points[-1]:
        lower = len(points) - 2
    else:
        lower = max(i for i in range(len(points) - 1) if points[i] <= x)
    x0, x1 = points[lower], points[lower + 1]
    y0, y1 = values[lower], values[lower + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def evaluate(when, state):
    """Evaluate a Liberty when string in a dict of pin values."""
    expression = when.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*",
                        lambda m: m.group(0) if m.group(0) in ("not", "and", "or") else str(bool(state[m.group(0)])),
                        expression)
    return eval(expression)


def pin(cell, name):
    for group in cell.find("pin"):
        if group.name == name:
            return group
    raise SystemExit("gate_break_even: pin %s missing in %s" % (name, cell.name))


def pin_energy(cell, name, state, slew, related=None, load=None):
    """Rise plus fall internal energy of a pin's groups valid in state, both supplies summed."""
    total = 0.0
    matched = False
    for group in pin(cell, name).find("internal_power"):
        if group.attributes.get("related_pin") != related:
            continue
        when = group.attributes.get("when")
        if when is not None and not evaluate(when, state):
            continue
        matched = True
        for table in group.children:
            if table.kind in ("rise_power", "fall_power"):
                total += lookup(table, slew, load)
    if not matched:
        raise SystemExit("gate_break_even: no internal power of %s/%s for %s" % (cell.name, name, state))
    return total


def capacitance(cell, name):
    return float(pin(cell, name).attributes["capacitance"])


def leakage_fj(cell):
    """Leakage energy over one period, averaged over the view's states, in fJ."""
    groups = [g for g in cell.find("leakage_power") if "when" not in g.attributes]
    if not groups:
        raise SystemExit("gate_break_even: no default leakage for %s" % cell.name)
    watts = sum(float(g.attributes["value"]) for g in groups) * 1e-12
    return watts * PERIOD_PS * 1e-12 * 1e15


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slew", type=float, default=20.0, help="clock and enable slew in ps")
    parser.add_argument("--wire", type=float, default=0.0,
                        help="wire capacitance per flop clock pin in fF, left at 0 by default")
    arguments = parser.parse_args()
    slew = arguments.slew

    print("gate_break_even: reading the typical views from %s" % LIBRARY_DIR)
    cells = {}
    for view, file_name in VIEWS.items():
        names = [name for name, where in CELLS.items() if where == view]
        cells.update(read_cells(os.path.join(LIBRARY_DIR, file_name), names))
    gate = cells["ICGx1_ASAP7_75t_R"]
    flop = cells["SDFHx1_ASAP7_75t_R"]
    select = cells["AO32x1_ASAP7_75t_R"]
    inverter = cells["INVx1_ASAP7_75t_R"]
    decode = cells["AND2x2_ASAP7_75t_R"]

    # Held scan flop: data equal to the stored value, shift off, both chain inputs
    held = []
    for data in (0, 1):
        for chain in (0, 1):
            state = {"D": data, "SE": 0, "SI": chain, "QN": 1 - data}
            held.append(pin_energy(flop, "CLK", state, slew))
    flop_clock_pin = sum(held) / len(held)
    flop_clock_cap = capacitance(flop, "CLK") + arguments.wire
    flop_switching = flop_clock_cap * VDD * VDD
    per_flop_held = flop_clock_pin + flop_switching

    # Hold select of one bit: the inverter after QN and the AND-OR select
    hold_leakage = leakage_fj(select) + leakage_fj(inverter)

    # Gate: clock pin open and closed, gated-clock arc when open
    gate_open_pin = pin_energy(gate, "CLK", {"ENA": 1, "SE": 0, "GCLK": 0}, slew)
    gate_closed_pin = pin_energy(gate, "CLK", {"ENA": 0, "SE": 0, "GCLK": 0}, slew)
    gate_clock_switching = capacitance(gate, "CLK") * VDD * VDD
    gate_leakage = leakage_fj(gate)

    def gated_arc(width):
        load = width * capacitance(flop, "CLK")
        return pin_energy(gate, "GCLK", {"ENA": 1, "SE": 0}, slew, related="CLK", load=load)

    # Enable decode: one AND2 driving the gate's enable pin, two edges per load burst
    enable_load = capacitance(gate, "ENA")
    decode_edge = pin_energy(decode, "Y", {"A": 1, "B": 1}, slew, related="A", load=enable_load)
    enable_switching = enable_load * VDD * VDD
    enable_event = decode_edge + enable_switching
    decode_leakage = leakage_fj(decode)

    print("gate_break_even: energy per cycle at TT, 0.7 V, %.0f ps, slew %.0f ps, in fJ" % (PERIOD_PS, slew))
    print("  SDFHx1 clock pin, data held            %6.3f" % flop_clock_pin)
    print("  SDFHx1 clock pin capacitance %.3f fF   %6.3f" % (flop_clock_cap, flop_switching))
    print("  hold select leakage (INVx1 + AO32x1)   %6.4f" % hold_leakage)
    print("  ICGx1 clock pin, open                  %6.3f" % gate_open_pin)
    print("  ICGx1 clock pin, closed                %6.3f" % gate_closed_pin)
    print("  ICGx1 clock pin capacitance            %6.3f" % gate_clock_switching)
    print("  ICGx1 gated clock arc, 64 flops        %6.3f" % gated_arc(64))
    print("  enable decode, per load burst          %6.3f" % enable_event)
    print("  ICGx1 and AND2x2 leakage               %6.4f" % (gate_leakage + decode_leakage))

    print("gate_break_even: smallest group that gains, by share of cycles in which it loads")
    print("  %-10s %-10s %-14s %s" % ("load share", "gate fJ", "saved fJ/flop", "break-even flops"))
    for share in LOAD_SHARES:
        bursts = min(share, 1.0 - share)

        def gate_cost(width):
            return (share * (gate_open_pin + gated_arc(width)) + (1.0 - share) * gate_closed_pin
                    + gate_clock_switching + bursts * enable_event + gate_leakage + decode_leakage)

        saved = (1.0 - share) * per_flop_held + hold_leakage
        width = 1
        while width <= 4096 and width * saved < gate_cost(width):
            width += 1
        if width > 4096:
            raise SystemExit("gate_break_even: no break-even below 4096 flops at load share %.2f" % share)
        print("  %-10.2f %-10.3f %-14.3f %d" % (share, gate_cost(width), saved, width))
    return 0


if __name__ == "__main__":
    sys.exit(main())
