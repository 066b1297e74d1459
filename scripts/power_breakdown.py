#!/usr/bin/env python3
"""Power breakdown and clock-gating ranking"""

import argparse
import gzip
import hashlib
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

MW = 1e3
UW = 1e6


class Failure(Exception):
    pass


def say(text):
    print(f"power-breakdown: {text}", flush=True)


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


# Sign-off outputs

def read_report(run):
    try:
        report = json.load(open(need(os.path.join(run, "report.json"))))
    except json.JSONDecodeError as error:
        raise Failure(f"report.json is not JSON: {error}")
    figures = {}
    for name, value in report.get("figures", {}).items():
        figures[name] = value["value"] if isinstance(value, dict) else value
    for name in ("power_mw", "sequential_power_mw", "combinational_power_mw", "clock_power_mw",
                 "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "workload_ns"):
        if not isinstance(figures.get(name), (int, float)):
            raise Failure(f"report.json has no figure {name}")
    return report, figures


def read_instances(run):
    path = need(os.path.join(run, "power", "instances.tsv"))
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != columns:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            words = line.rstrip("\n").split("\t")
            try:
                if len(words) != 6 or not line.endswith("\n"):
                    raise ValueError
                values = [float(word) for word in words[2:]]
                if any(math.isnan(value) or math.isinf(value) for value in values):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line {line.strip()[:100]!r}")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * values[3]:
                raise Failure(f"{path}:{number}: total is not internal + switching + leakage")
            instances[words[0]] = (words[1], *values)
    if not instances:
        raise Failure(f"{path} lists no instance")
    return instances


def read_activity(run):
    path = need(os.path.join(run, "activity", "activity.tcl"))
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for number, line in enumerate(open(path), start=1):
        if not line.startswith("set "):
            continue
        match = pattern.match(line.rstrip("\n"))
        if not match:
            raise Failure(f"{path}:{number}: unparsed line {line.strip()[:100]!r}")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_clock_cycles(run):
    path = need(os.path.join(run, "activity", "run.log"))
    cycles = {}
    for line in open(path, errors="replace"):
        words = line.split()
        if words[:2] == ["SIGNOFF", "clock"] and len(words) == 5:
            cycles[words[2]] = (float(words[3]), int(words[4]))
    if not cycles:
        raise Failure(f"{path} gives no clock of the workload run")
    return cycles


def read_libraries(run):
    path = need(os.path.join(run, "power", "power.tcl"))
    match = re.search(r"set ::so::libs \[list (.*)\]", open(path).read())
    if not match:
        raise Failure(f"{path} names no Liberty files")
    return [name for name in re.findall(r'"([^"]+)"', match.group(1))]


def macro_power_added(config):
    """Power that sign-off adds to each macro instance, by cell, from the configuration and its includes"""
    added = {}
    pending = [config]
    while pending:
        path = need(pending.pop())
        data = tomllib.load(open(path, "rb"))
        for include in ([data["include"]] if isinstance(data.get("include"), str) else data.get("include", [])):
            pending.append(include)
        added.update(data.get("power", {}).get("macro_mw", {}))
    return added


# Netlist

def read_netlist(run):
    path = need(os.path.join(run, "layout", "final.v"))
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise Failure(f"{path}: no module")
    body = module.group(3)
    ports = {}
    for direction, name in re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M):
        ports[name] = direction
    cells = {}
    statement = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S)
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    for text_part in body.split(";\n"):
        part = text_part.strip()
        if not part or part.startswith(("input", "output", "wire", "assign", "//")):
            continue
        match = statement.match(part + ";")
        if not match:
            raise Failure(f"{path}: unparsed statement {part[:100]!r}")
        name = match.group(2).lstrip("\\")
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in connection.findall(match.group(3))}
        cells[name] = (match.group(1), pins)
    if not cells:
        raise Failure(f"{path}: no instance")
    return ports, cells


# Liberty

def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    return re.sub(r"\\\s*\n", " ", opener(path, "rt").read())


def parse_group(text, start):
    """Parse the Liberty group whose body opens at text[start] == '{'; return (group, end)"""
    group = {"attributes": {}, "groups": []}
    position = start + 1
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*(\{|;)?|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;]*);|(\}))', re.S)
    while True:
        match = token.match(text, position)
        if not match:
            raise Failure(f"Liberty: unparsed text {text[position:position + 60]!r}")
        position = match.end()
        if match.group(6):
            return group, position
        if match.group(4):
            group["attributes"][match.group(4)] = match.group(5).strip().strip('"')
        elif match.group(3) == "{":
            child, position = parse_group(text, position - 1)
            child["kind"], child["name"] = match.group(1), match.group(2).strip().strip('"')
            group["groups"].append(child)
        else:
            group["attributes"].setdefault(match.group(1), []).append(match.group(2))


def read_cells(paths, wanted):
    """Area, pins and power tables of the wanted cells, and the area of every cell"""
    areas, details = {}, {}
    for path in paths:
        text = liberty_text(need(path))
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            area = re.match(r"\s*area\s*:\s*([\d.]+)", text[match.end():match.end() + 200])
            if area:
                areas[name] = float(area.group(1))
            if name in wanted and name not in details:
                details[name], _ = parse_group(text, match.end() - 1)
    missing = sorted(set(wanted) - set(details))
    if missing:
        raise Failure(f"no Liberty view of {', '.join(missing)}")
    return areas, details


def numbers(text):
    return [float(value) for value in re.findall(r"[-+\d.eE]+", text.replace("\\", " "))]


def table_value(table, slew, load=None):
    values = numbers(table["attributes"]["values"][0])
    if len(values) == 1:
        return values[0]
    first = numbers(table["attributes"]["index_1"][0])
    if "index_2" not in table["attributes"]:
        return interpolate(first, values, slew)
    second = numbers(table["attributes"]["index_2"][0])
    rows = [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
    return interpolate(first, [interpolate(second, row, load) for row in rows], slew)


def interpolate(points, values, x):
    index = max(0, min(len(points) - 2, sum(point <= x for point in points) - 1))
    x0, x1 = points[index], points[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


def pin_group(cell, pin):
    for group in cell["groups"]:
        if group["kind"] == "pin" and group["name"] == pin:
            return group
    raise Failure(f"Liberty cell has no pin {pin}")


def evaluate(condition, state):
    expression = condition.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return eval(expression, {"__builtins__": {}}, state)


def pin_energy(cell, pin, states, slew, load=None, related=None):
    """Rise plus fall internal energy in fJ of one pin, summed over its supply pins, averaged over states"""
    total = 0.0
    for state in states:
        for group in pin_group(cell, pin)["groups"]:
            if group["kind"] != "internal_power":
                continue
            if related and group["attributes"].get("related_pin") != related:
                continue
            condition = group["attributes"].get("when")
            if condition and not evaluate(condition, state):
                continue
            for table in group["groups"]:
                if table["kind"] in ("rise_power", "fall_power"):
                    total += table_value(table, slew, load)
    return total / len(states)


def capacitance(cell, pin):
    return float(pin_group(cell, pin)["attributes"]["capacitance"])


def pin_directions(paths):
    """Direction of every pin and bus of every cell, and the cells that hold state"""
    directions, sequential = {}, set()
    for path in paths:
        text = liberty_text(need(path))
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
            chunk = text[start:end]
            pins = {}
            for pin, direction in re.findall(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", chunk):
                pins[pin] = direction
            directions.setdefault(name, pins)
            if re.search(r"\b(ff|ff_bank|latch|statetable)\s*\(", chunk) or "memory" in chunk[:2000]:
                sequential.add(name)
    return directions, sequential


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [net.strip().lstrip("\\").strip() for net in text[1:-1].split(",") if net.strip()]
    return [text] if text else []


def connectivity(cells, directions):
    """Driver and loads of every net"""
    drivers, loads = {}, defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, nets in pins.items():
            direction = directions.get(cell, {}).get(pin, "input")
            for net in split_nets(nets):
                if direction == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return drivers, loads


def clock_network(clock_ports, cells, directions, sequential, loads):
    """Clock network cells, with the clock root and the gate in front of each clock pin"""
    network, sinks = {}, {}
    pending = [(port, port, None) for port in clock_ports]
    while pending:
        net, root, gate = pending.pop()
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            outputs = [output for output, direction in directions[cell].items() if direction == "output" and output in pins]
            if cell.startswith("ICG") and pin == "CLK":
                network[name] = ("clock gate", root)
                pending += [(pins[output], root, name) for output in outputs]
            elif cell in sequential:
                sinks[name] = (root, gate, pins[pin])
            elif len([p for p in pins if directions[cell].get(p) != "output"]) == 1 and re.match(r"(BUF|INV|CKINV|HB)", cell):
                network[name] = ("clock buffer", root)
                pending += [(pins[output], root, gate) for output in outputs]
            else:
                raise Failure(f"clock net {net} reaches {name} ({cell}) pin {pin}, which is no buffer, gate or register")
    return network, sinks


UNITS = [
    (r"g_lane\[(\d+)\]", "lane {}"),
    (r"u_coef_in\b", "coefficient input"),
    (r"(u_sequencer|u_type_resolver)\b", "sequencer and type resolver"),
    (r"u_transpose_write\b", "transpose write"),
    (r"g_bank\b", "bank logic"),
    (r"u_resid_out\b", "residual output"),
    (r"u_regs\b", "register unit"),
    (r"(u_reg_bridge|u_ahb_slave)\b", "bridge and AHB slave"),
    (r"spare_", "spares"),
]


def unit_by_name(name):
    for pattern, unit in UNITS:
        match = re.match(pattern, name)
        if match:
            return unit.format(*match.groups())
    return None


def assign_units(cells, directions, loads, network, macros, sequential):
    """Share of each cell by unit

    A cell that synthesis left without a hierarchical name is split over the units
    of its loads, each load pin counting equally, down to the registers and ports.
    """
    shares = {}
    for name in cells:
        if name in network and network[name][0] == "clock buffer":
            shares[name] = {"clock tree": 1.0}
        elif name in macros:
            shares[name] = {unit_by_name(name) or "rest": 1.0}
        elif unit_by_name(name) or cells[name][0] in sequential:
            shares[name] = {unit_by_name(name) or "rest": 1.0}

    def load_cells(name):
        cell, pins = cells[name]
        outputs = [net for pin, net in pins.items() if directions[cell].get(pin) == "output"]
        return outputs, [load for net in outputs for load, _ in loads.get(net, [])]

    # Take the cells in reverse topological order, so each cell's loads are done first
    pending = [name for name in cells if name not in shares]
    reached = {name: load_cells(name) for name in pending}
    users = defaultdict(list)
    waiting = {}
    for name in pending:
        open_loads = {load for load in reached[name][1] if load not in shares}
        waiting[name] = len(open_loads)
        for load in open_loads:
            users[load].append(name)
    ready = [name for name in pending if waiting[name] == 0]
    while ready:
        name = ready.pop()
        outputs, loaded = reached[name]
        ports_reached = [net for net in outputs if net in PORT_NETS]
        count = len(loaded) + len(ports_reached)
        share = defaultdict(float)
        for load in loaded:
            for unit, part in shares[load].items():
                share[unit] += part / count
        if ports_reached:
            share["rest"] += len(ports_reached) / count
        shares[name] = dict(share) if count else {"rest": 1.0}
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    looped = [name for name in pending if name not in shares]
    if looped:
        raise Failure(f"combinational loop through {looped[0]}")
    return shares


PORT_NETS = set()


# Register groups

def register_name(instance):
    return instance.split("$", 1)[0]


def entry_name(register):
    return re.sub(r"\[\d+\]$", "", register)


def group_name(register):
    return re.sub(r"\[\d+\]", "[*]", register)


def hold_mux(flop, cells, directions, drivers, loads, sequential, depth=4):
    """Cells of the path that feeds a flop its own value back to its data pin

    The cell that drives the data pin counts when it lies on such a path, and so does
    every other cell of the path whose loads all lie on the path.
    """
    cell, pins = cells[flop]
    output = pins.get("QN") or pins.get("Q")
    if not output or pins.get("D") not in drivers:
        return []

    def outputs_of(name):
        kind, connections = cells[name]
        return [net for pin, net in connections.items() if directions[kind].get(pin) == "output"]

    ahead, nets = set(), [output]
    for _ in range(depth):
        nets = [net for name in {load for net in nets for load, _ in loads.get(net, [])}
                if cells[name][0] not in sequential and name not in ahead and not ahead.add(name)
                for net in outputs_of(name)]
    behind, nets = set(), [pins["D"]]
    for _ in range(depth):
        found = {drivers[net][0] for net in nets if net in drivers}
        found = {name for name in found if cells[name][0] not in sequential and name not in behind}
        behind |= found
        nets = [net for name in found for pin, net in cells[name][1].items()
                if directions[cells[name][0]].get(pin) != "output"]
    path = ahead & behind

    # Buffers between the multiplexer and the data pin carry the new data as well, so they stay
    mux, kept = drivers[pins["D"]][0], set()
    while re.match(r"(BUF|INV|HB)", cells[mux][0]) and cells[mux][1].get("A") in drivers:
        kept.add(mux)
        mux = drivers[cells[mux][1]["A"]][0]
    if mux not in path:
        return []
    served = path | {flop}
    return [mux] + sorted(name for name in path - {mux} - kept
                          if all(load in served for net in outputs_of(name) for load, _ in loads.get(net, [])))


HARNESS_HEAD = """// Register loads on the workload
// Generated by scripts/power_breakdown.py; edit the generator, not this file.

module power_count_tb;

  chenab_itx_tb bench ();

"""


def write_harness(path, entries, groups):
    """Counting testbench around the bench: per entry and per group, the clock cycles with a new value"""
    lines = [HARNESS_HEAD]
    for index, (entry, _) in enumerate(entries):
        reference = f"bench.dut.{entry}"
        lines.append(f"  logic [$bits({reference})-1:0] value_{index};\n")
    lines.append(f"  int unsigned entry_loads [{len(entries)}];\n")
    lines.append(f"  int unsigned group_loads [{len(groups)}];\n")
    lines.append("  int unsigned cycles [2];\n\n")
    for domain, clock in enumerate(("clk_core", "clk_fabric")):
        members = [(index, entry, group) for index, (entry, (root, group)) in enumerate(entries) if root == clock]
        if not members:
            continue
        lines.append(f"  // Count on {clock}\n")
        lines.append(f"  always @(posedge bench.dut.{clock}) begin\n")
        lines.append(f"    bit changed [{len(groups)}];\n")
        lines.append("    foreach (changed[group]) changed[group] = 1'b0;\n")
        lines.append(f"    cycles[{domain}]++;\n")
        for index, entry, group in members:
            reference = f"bench.dut.{entry}"
            lines.append(f"    if ({reference} !== value_{index}) begin\n"
                         f"      entry_loads[{index}]++;\n      changed[{group}] = 1'b1;\n    end\n"
                         f"    value_{index} = {reference};\n")
        used = sorted({group for _, _, group in members})
        for group in used:
            lines.append(f"    if (changed[{group}]) group_loads[{group}]++;\n")
        lines.append("  end\n\n")
    lines.append("  // Report at the end of the run\n  final begin\n")
    lines.append('    $display("POWER cycles clk_core %0d clk_fabric %0d", cycles[0], cycles[1]);\n')
    for index, (entry, _) in enumerate(entries):
        lines.append(f'    $display("POWER entry %0d %0d", {index}, entry_loads[{index}]);\n')
    for index, group in enumerate(groups):
        lines.append(f'    $display("POWER group %0d %0d", {index}, group_loads[{index}]);\n')
    lines.append("  end\n\nendmodule\n")
    with open(path, "w") as harness:
        harness.writelines(lines)


def simulate(command, files, plusargs, work, timeout_s, entries, groups, tree):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from sim_runner import run_simulation

    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(files) + "\n")
    log = os.path.join(work, "sim.log")
    # The testbench reads its cases from the tree's root
    here = os.getcwd()
    os.chdir(tree)
    try:
        failures = run_simulation(f"{command.format(files=file_list)} {' '.join(plusargs)}", log, "power count",
                                  timeout_s)
    finally:
        os.chdir(here)
    failures = [failure for failure in failures if "did not report a pass" not in failure]
    text = open(log, errors="replace").read() if os.path.exists(log) else ""
    if "BENCH PASS" not in text.splitlines() or "BENCH FAIL" in text:
        failures.append(f"the workload did not end with BENCH PASS, see {log}")
    if failures:
        raise Failure("simulation: " + "; ".join(failures))
    counts = {"entry": {}, "group": {}}
    cycles = None
    for line in text.splitlines():
        words = line.split()
        if words[:2] == ["POWER", "cycles"] and len(words) == 6:
            cycles = {"clk_core": int(words[3]), "clk_fabric": int(words[5])}
        elif words[:1] == ["POWER"] and len(words) == 4 and words[1] in counts:
            counts[words[1]][int(words[2])] = int(words[3])
    if cycles is None or len(counts["entry"]) != len(entries) or len(counts["group"]) != len(groups):
        raise Failure(f"simulation: the counts are incomplete, see {log}")
    return cycles, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--config", required=True, help="sign-off configuration, for the power added to macros")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--tree", default=".", help="project tree whose RTL and testbench are simulated")
    parser.add_argument("--command", help="simulator command, with {files} for the file list")
    parser.add_argument("--sources", nargs="*", default=[], help="models that the simulation needs besides the RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="the breakdown, as reStructuredText")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--clock-slew-ps", type=float, default=20.0)
    parser.add_argument("--tolerance-mw", type=float, default=0.0005)
    parser.add_argument("--gate", default="ICGx1_ASAP7_75t_R")
    parser.add_argument("--enable-cell", default="AND2x2_ASAP7_75t_R")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    try:
        lines, summary = breakdown(arguments)
    except Failure as failure:
        print(f"FAIL power-breakdown: {failure}", flush=True)
        return 1
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in summary:
        say(line)
    print(f"PASS power-breakdown: {arguments.out}", flush=True)
    return 0


def breakdown(arguments):
    run = arguments.run.rstrip("/")
    name = os.path.basename(run)

    # Read the run
    say(f"reading {run}")
    report, figures = read_report(run)
    instances = read_instances(run)
    activity = read_activity(run)
    workload_cycles = read_clock_cycles(run)
    libraries = read_libraries(run)
    added = macro_power_added(arguments.config)
    ports, cells = read_netlist(run)
    say(f"{len(instances)} instances, {len(cells)} in the netlist, {len(activity)} pins and ports with activity")
    missing = sorted(set(cells) - set(instances))
    if missing:
        raise Failure(f"{len(missing)} netlist instances have no power, first {missing[0]}")

    # Classes
    directions, sequential = pin_directions(libraries)
    unknown = sorted({cell for cell, _ in cells.values() if cell not in directions})
    if unknown:
        raise Failure(f"no Liberty view of {', '.join(unknown)}")
    macros = {instance for instance, (cell, _) in cells.items() if not cell.endswith(("_R", "_L", "_SL"))}
    drivers, loads = connectivity(cells, directions)
    PORT_NETS.update(net for net, direction in ports.items() if direction == "output")
    network, sinks = clock_network(list(workload_cycles), cells, directions, sequential, loads)
    say(f"clock network: {sum(kind == 'clock gate' for kind, _ in network.values())} gates, "
        f"{sum(kind == 'clock buffer' for kind, _ in network.values())} buffers and inverters, {len(sinks)} clock pins")

    def class_of(instance, cell):
        if instance in macros:
            return "SRAM macros"
        if instance in network:
            return "clock gates" if network[instance][0] == "clock gate" else "clock buffers"
        if cell in sequential:
            return "flops"
        return "combinational"

    classes = defaultdict(float)
    for instance, (cell, internal, switching, leakage, total) in instances.items():
        classes[class_of(instance, cell)] += total * MW
    macro_count = defaultdict(int)
    for instance in macros:
        macro_count[cells[instance][0]] += 1
    for cell, count in macro_count.items():
        classes["SRAM macros"] += count * float(added.get(cell, 0.0))

    # Reconcile with sign-off
    sums = {
        "sequential_power_mw": classes["flops"],
        "clock_power_mw": classes["clock gates"] + classes["clock buffers"],
        "combinational_power_mw": classes["combinational"],
        "macro_power_mw": classes["SRAM macros"],
        "power_mw": sum(classes.values()),
        "internal_power_mw": sum(values[1] for values in instances.values()) * MW,
        "switching_power_mw": sum(values[2] for values in instances.values()) * MW,
        "leakage_power_mw": sum(values[3] for values in instances.values()) * MW,
    }
    for figure, value in sums.items():
        difference = value - figures[figure]
        say(f"{figure}: {value:.4f} from the instances, {figures[figure]:.4f} in report.json")
        if abs(difference) > arguments.tolerance_mw:
            raise Failure(f"{figure} sums to {value:.4f} mW, report.json gives {figures[figure]:.4f} mW "
                          f"({difference:+.4f} mW)")

    # Units
    shares = assign_units(cells, directions, loads, network, macros, sequential)
    units = defaultdict(lambda: defaultdict(float))
    for instance, (cell, internal, switching, leakage, total) in instances.items():
        kind = class_of(instance, cell)
        share = shares.get(instance) or {unit_by_name(instance) or "rest": 1.0}
        for unit, part in share.items():
            units[unit][kind] += total * MW * part
    unit_total = sum(value for row in units.values() for kind, value in row.items() if kind != "SRAM macros")
    cell_total = sums["sequential_power_mw"] + sums["clock_power_mw"] + sums["combinational_power_mw"]
    if abs(unit_total - cell_total) > arguments.tolerance_mw:
        raise Failure(f"the units sum to {unit_total:.4f} mW, not {cell_total:.4f} mW")

    # Liberty figures
    slew = arguments.clock_slew_ps
    flop_cells = {cells[flop][0] for flop in sinks if flop not in macros}
    wanted = flop_cells | {arguments.gate, arguments.enable_cell}
    areas, details = read_cells(libraries, wanted)
    voltage = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", liberty_text(libraries[0])).group(1))
    held = [dict(D=data, QN=1 - data, Q=data, SE=0, SI=scan, CLK=0) for data in (0, 1) for scan in (0, 1)]
    flop_energy = {cell: pin_energy(details[cell], "CLK", held, slew) for cell in flop_cells}
    flop_capacitance = {cell: capacitance(details[cell], "CLK") for cell in flop_cells}
    gate = details[arguments.gate]
    enabled = [dict(ENA=1, SE=0, GCLK=0, CLK=0)]
    disabled = [dict(ENA=0, SE=0, GCLK=0, CLK=0)]
    gate_disabled = pin_energy(gate, "CLK", disabled, slew)
    gate_enabled = pin_energy(gate, "CLK", enabled, slew)
    enable_cell = details[arguments.enable_cell]
    enable_load = capacitance(gate, "ENA")
    enable_energy = (pin_energy(enable_cell, "Y", [dict(A=1, B=1)], slew, enable_load)
                     + enable_load * voltage ** 2)
    gate_area = areas[arguments.gate] + areas[arguments.enable_cell]

    # A gate takes its flops' clock pins off the tree and puts its own on it
    pin_energy_flop = {cell: flop_capacitance[cell] * voltage ** 2 for cell in flop_cells}
    gate_pin = capacitance(gate, "CLK") * voltage ** 2

    def gate_output(load_ff):
        return pin_energy(gate, "GCLK", enabled, slew, load_ff, related="CLK")

    seconds = figures["workload_ns"] * 1e-9

    def edges(pin):
        if pin not in activity:
            raise Failure(f"no activity for {pin}")
        return activity[pin][0] * seconds / 2

    # Flops, entries and groups
    flops = sorted(flop for flop in sinks if flop not in macros and unit_by_name(flop) != "spares")
    entry_flops = defaultdict(list)
    for flop in flops:
        entry_flops[entry_name(register_name(flop))].append(flop)
    group_entries = defaultdict(list)
    for entry in sorted(entry_flops):
        group_entries[group_name(register_name(entry_flops[entry][0]))].append(entry)
    group_list = sorted(group_entries)
    group_index = {group: index for index, group in enumerate(group_list)}
    entry_list = []
    for group in group_list:
        for entry in group_entries[group]:
            roots = {sinks[flop][0] for flop in entry_flops[entry]}
            if len(roots) != 1:
                raise Failure(f"{entry} has flops on {', '.join(sorted(roots))}")
            entry_list.append((entry, (roots.pop(), group_index[group])))
    entry_index = {entry: index for index, (entry, _) in enumerate(entry_list)}
    say(f"{len(flops)} flops in {len(entry_list)} entries of {len(group_list)} register groups")

    # Gating efficiency from the workload's own activity
    clock_edges = changes = 0.0
    for flop in (flop for flop in sinks if flop not in macros):
        output = "QN" if "QN" in cells[flop][1] else "Q"
        clock_edges += edges(f"{flop}.CLK")
        changes += activity.get(f"{flop}.{output}", (0.0, 0.0))[0] * seconds
    idle_share = 1 - changes / clock_edges

    # Register loads in the simulator
    harness = os.path.join(arguments.work, "power_count_tb.sv")
    write_harness(harness, entry_list, group_list)
    tree = os.path.abspath(arguments.tree)
    design = json.load(open(need(os.path.join(tree, arguments.design))))
    plusargs = next((entry.split() for entry in design["bench"]["plusargs"] if "workload" in entry), None)
    if not plusargs:
        raise Failure(f"{arguments.design} has no workload run")
    plusargs.append(f"+period_ns={design['clocks'][0]['period_ns']}")
    files = ([os.path.abspath(need(path)) for path in arguments.sources]
             + [need(os.path.join(tree, path)) for path in design["files"] + design["bench"]["files"]]
             + [os.path.abspath(harness)])
    files = [f"+incdir+{os.path.join(tree, path)}" for path in design["bench"]["inc"]] + files
    if not arguments.command:
        raise Failure("no simulator command")

    # Simulate exactly the sources that the run signed off
    signed = report.get("inputs", {})
    for path in design["files"] + design["bench"]["files"]:
        if path not in signed:
            raise Failure(f"report.json gives no hash of {path}")
        if hashlib.sha256(open(os.path.join(tree, path), "rb").read()).hexdigest() != signed[path]:
            raise Failure(f"{path} is not the file that run {name} signed off")
    say(f"simulating the workload ({' '.join(plusargs)}) with {len(entry_list)} counted entries")
    cycles, counts = simulate(arguments.command, files, plusargs, os.path.abspath(arguments.work), arguments.timeout,
                              entry_list, group_list, tree)
    for clock, (_, signed) in workload_cycles.items():
        if abs(cycles[clock] - signed) > 2:
            raise Failure(f"the simulation ran {cycles[clock]} cycles of {clock}, the sign-off workload {signed}")
    say(f"simulated {cycles['clk_core']} clk_core and {cycles['clk_fabric']} clk_fabric cycles, "
        f"sign-off's workload {workload_cycles['clk_core'][1]} and {workload_cycles['clk_fabric'][1]}")

    # Check the counts against the netlist's activity
    disagreements = []
    for index, (entry, _) in enumerate(entry_list):
        toggles = []
        for flop in entry_flops[entry]:
            pins = cells[flop][1]
            output = "QN" if "QN" in pins else "Q"
            toggles.append(round(activity.get(f"{flop}.{output}", (0.0, 0.0))[0] * seconds))
        loaded = counts["entry"][index]
        if loaded < max(toggles) - 2 or loaded > sum(toggles) + 2:
            disagreements.append(f"{entry}: {loaded} loads, bits toggle {max(toggles)} to {sum(toggles)} times")
    if disagreements:
        raise Failure(f"{len(disagreements)} entries disagree with the netlist's activity, first {disagreements[0]}")
    say("every entry's load count lies between its busiest bit's toggles and the sum of its bits' toggles")

    # Ranking
    rows = []
    for group in group_list:
        row = dict(group=group, flops=0, entries=len(group_entries[group]), clock_uw=0.0, saved_uw=0.0,
                   gate_uw=0.0, mux_uw=0.0, mux_area=0.0, mux_cells=0, edges=0.0, loads=0.0)
        widths = set()
        for entry in group_entries[group]:
            index = entry_index[entry]
            members = entry_flops[entry]
            widths.add(len(members))
            entry_edges = sum(edges(f"{flop}.CLK") for flop in members) / len(members)
            loaded = min(counts["entry"][index], entry_edges)
            load_ff = sum(flop_capacitance[cells[flop][0]] for flop in members)
            for flop in members:
                energy = flop_energy[cells[flop][0]]
                row["clock_uw"] += energy * entry_edges / seconds * 1e-15 * UW
                row["saved_uw"] += ((energy + pin_energy_flop[cells[flop][0]]) * (entry_edges - loaded)
                                    / seconds * 1e-15 * UW)
                if re.search(r"\$_S?DFFE_", flop):
                    for mux in hold_mux(flop, cells, directions, drivers, loads, sequential):
                        row["mux_uw"] += instances[mux][4] * UW
                        row["mux_area"] += areas.get(cells[mux][0], 0.0)
                        row["mux_cells"] += 1
            row["gate_uw"] += ((entry_edges - loaded) * gate_disabled + entry_edges * gate_pin
                               + loaded * (gate_enabled + gate_output(load_ff) + enable_energy)) / seconds * 1e-15 * UW
            row["edges"] += entry_edges
            row["loads"] += loaded
            row["flops"] += len(members)
        row["width"] = "/".join(str(width) for width in sorted(widths))
        row["root"] = entry_list[entry_index[group_entries[group][0]]][1][0]
        cycle_count = cycles[row["root"]]
        row["group_share"] = counts["group"][group_index[group]] / cycle_count
        row["entry_share"] = row["loads"] / row["edges"] if row["edges"] else 0.0
        row["arrive_share"] = row["edges"] / len(group_entries[group]) / cycle_count
        row["net_uw"] = row["saved_uw"] - row["gate_uw"] + row["mux_uw"]
        row["area"] = row["entries"] * gate_area - row["mux_area"]
        rows.append(row)
    rows.sort(key=lambda row: -row["net_uw"])
    for number, row in enumerate(rows, start=1):
        row["id"] = f"G{number}"

    # Sign-off's own figure for flops whose pins never toggle, against Liberty
    reference_flop = max(flop_cells, key=lambda cell: sum(cells[flop][0] == cell for flop in flops))
    still = [flop for flop in flops if cells[flop][0] == reference_flop
             and all(activity.get(f"{flop}.{pin}", (1.0, 0.0))[0] == 0 for pin in ("D", "SI", "QN"))
             and activity.get(f"{flop}.CLK", (0.0, 0.0))[0] > 0]
    still_energy = (sum(instances[flop][1] / (activity[f"{flop}.CLK"][0] / 2) for flop in still) / len(still) * 1e15
                    if still else None)

    # Break-even width
    per_flop = flop_energy[reference_flop]
    break_even = {}
    per_flop += pin_energy_flop[reference_flop]
    for share in (0.0, 0.1, 0.25, 0.5, 0.75, 0.9):
        width = 1
        while width < 1000:
            cost = ((1 - share) * gate_disabled + gate_pin
                    + share * (gate_enabled + gate_output(width * flop_capacitance[reference_flop]) + enable_energy))
            if width * (1 - share) * per_flop >= cost:
                break
            width += 1
        break_even[share] = width

    context = dict(name=name, run=run, report=report, figures=figures, sums=sums, classes=classes, units=units,
                   rows=rows, idle_share=idle_share, clock_edges=clock_edges, changes=changes, cycles=cycles,
                   flop_energy=flop_energy, gate_disabled=gate_disabled, gate_enabled=gate_enabled,
                   enable_energy=enable_energy, gate_area=gate_area, break_even=break_even, per_flop=per_flop,
                   slew=slew, voltage=voltage, reference_flop=reference_flop, gate_pin=gate_pin, still=still,
                   still_energy=still_energy,
                   pin_energy_flop=pin_energy_flop, arguments=arguments, macro_count=macro_count, added=added,
                   flop_capacitance=flop_capacitance, gate_output=gate_output, areas=areas, seconds=seconds,
                   flops=flops, sinks=sinks, instances=instances, cells=cells, workload_cycles=workload_cycles)
    return write_report(context)


# Report

def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for number, cell in enumerate(row):
            lines.append(f"   {'*' if number == 0 else ' '} - {cell}")
    lines.append("")
    return lines


UNIT_ORDER = ([f"lane {lane}" for lane in range(8)]
              + ["coefficient input", "sequencer and type resolver", "transpose write", "bank logic",
                 "residual output", "register unit", "bridge and AHB slave", "clock tree", "spares", "rest"])
CLASS_ORDER = ["flops", "clock gates", "clock buffers", "combinational"]


def write_report(context):
    name, figures, sums, classes = context["name"], context["figures"], context["sums"], context["classes"]
    units, rows = context["units"], context["rows"]
    lines = [f".. Generated by scripts/power_breakdown.py from sign-off run {name}; do not edit.", ""]

    cell_sum = sum(classes[kind] for kind in CLASS_ORDER)
    lines += list_table(f"Power by class, workload at TT (run {name})",
                        ["class", "from the instance table (mW)", "report.json figure", "report.json (mW)"],
                        [["flops", f"{classes['flops']:.3f}", "``sequential_power_mw``", f"{figures['sequential_power_mw']:.3f}"],
                         ["clock gates", f"{classes['clock gates']:.3f}", "", ""],
                         ["clock buffers", f"{classes['clock buffers']:.3f}", "", ""],
                         ["clock network", f"{classes['clock gates'] + classes['clock buffers']:.3f}",
                          "``clock_power_mw``", f"{figures['clock_power_mw']:.3f}"],
                         ["combinational", f"{classes['combinational']:.3f}", "``combinational_power_mw``",
                          f"{figures['combinational_power_mw']:.3f}"],
                         ["standard cells", f"{cell_sum:.3f}", "sum of the three",
                          f"{figures['sequential_power_mw'] + figures['clock_power_mw'] + figures['combinational_power_mw']:.3f}"],
                         ["SRAM macros", f"{classes['SRAM macros']:.3f}", "``macro_power_mw``", f"{figures['macro_power_mw']:.3f}"],
                         ["whole block", f"{sums['power_mw']:.3f}", "``power_mw``", f"{figures['power_mw']:.3f}"]],
                        [22, 26, 30, 22])

    unit_rows = []
    totals = defaultdict(float)
    for unit in UNIT_ORDER + sorted(set(units) - set(UNIT_ORDER) - {"SRAM macros"}):
        row = units.get(unit, {})
        values = [row.get(kind, 0.0) for kind in CLASS_ORDER]
        for kind, value in zip(CLASS_ORDER, values):
            totals[kind] += value
        unit_rows.append([unit] + [f"{value:.3f}" for value in values] + [f"{sum(values):.3f}"])
    unit_rows.append(["standard cells"] + [f"{totals[kind]:.3f}" for kind in CLASS_ORDER]
                     + [f"{sum(totals.values()):.3f}"])
    lines += list_table(f"Standard-cell power by unit and class in mW (run {name})",
                        ["unit", "flops", "clock gates", "clock buffers", "combinational", "total"], unit_rows,
                        [30, 14, 14, 14, 14, 14])

    lines += [f"SRAM macros: {classes['SRAM macros']:.3f} mW, of which "
              + ", ".join(f"{count} x {float(context['added'].get(cell, 0.0)):.2f} mW" for cell, count in
                          sorted(context["macro_count"].items()))
              + " is added by the configuration to the macros' Liberty figures.", ""]

    energies = context["flop_energy"]
    seconds = context["seconds"]
    core_rate = context["cycles"]["clk_core"] / seconds
    lines += list_table(f"Clock pin of each flop cell with the data held, TT Liberty at {context['slew']:.0f} ps "
                        f"clock slew and {context['voltage']} V",
                        ["cell", "internal energy per cycle (fJ)", f"clock-pin power at {core_rate / 1e9:.3f} GHz (uW)",
                         "pin capacitance (fF)", "pin switching per cycle (fJ)"],
                        [[f"``{cell}``", f"{energy:.4f}", f"{energy * core_rate * 1e-15 * UW:.3f}",
                          f"{context['flop_capacitance'][cell]:.4f}", f"{context['pin_energy_flop'][cell]:.4f}"]
                         for cell, energy in sorted(energies.items())],
                        [30, 18, 20, 16, 16])

    if context["still"]:
        lines += [f"Check: the {len(context['still'])} ``{context['reference_flop']}`` flops whose data, scan and "
                  f"output pins never toggle on the workload draw {context['still_energy']:.4f} fJ of internal "
                  f"energy per clock cycle in sign-off's instance table, against "
                  f"{energies[context['reference_flop']]:.4f} fJ from Liberty above.", ""]
    else:
        lines += ["Check: no flop of the most common cell keeps all its pins still on the workload, so the "
                  "Liberty figure was not compared with sign-off's table.", ""]

    gate = context["arguments"].gate
    enable = context["arguments"].enable_cell
    width_load = context["flop_capacitance"][context["reference_flop"]]
    lines += list_table(f"Cost of one gate, TT Liberty at {context['slew']:.0f} ps clock slew",
                        ["item", "energy (fJ)"],
                        [[f"``{gate}`` clock pin, internal, per disabled cycle", f"{context['gate_disabled']:.4f}"],
                         [f"``{gate}`` clock pin, internal, per enabled cycle", f"{context['gate_enabled']:.4f}"],
                         [f"``{gate}`` clock pin, switching, per cycle", f"{context['gate_pin']:.4f}"],
                         [f"``{gate}`` gated clock, internal, per enabled cycle, 16 flops",
                          f"{context['gate_output'](16 * width_load):.4f}"],
                         [f"``{gate}`` gated clock, internal, per enabled cycle, 64 flops",
                          f"{context['gate_output'](64 * width_load):.4f}"],
                         [f"enable (``{enable}`` output and the gate's enable pin), per load",
                          f"{context['enable_energy']:.4f}"],
                         ["area of a gate and its enable cell (um2)", f"{context['gate_area']:.4f}"]],
                        [75, 25])

    lines += list_table(f"Break-even width in ``{context['reference_flop']}`` flops "
                        f"({context['per_flop']:.4f} fJ per idle cycle each)",
                        ["entry load share", "break-even width"],
                        [[f"{share:.2f}", f"{width}"] for share, width in context["break_even"].items()], [50, 50])

    lines += [f"Clock-gating efficiency: {context['idle_share'] * 100:.1f}% of the "
              f"{context['clock_edges']:.0f} flop clock edges of the workload reach a flop whose value does not change "
              f"({context['changes']:.0f} edges load a new value).", ""]

    ranking = []
    for row in rows:
        ranking.append([row["id"], f"``{row['group']}``", f"{row['flops']}", f"{row['entries']} x {row['width']}",
                        row["root"], f"{row['arrive_share'] * 100:.1f}", f"{row['group_share'] * 100:.1f}",
                        f"{row['entry_share'] * 100:.1f}", f"{row['clock_uw']:.1f}", f"{row['saved_uw']:.1f}",
                        f"{row['gate_uw']:.1f}", f"{row['mux_uw']:.1f}", f"{row['net_uw']:.1f}", f"{row['area']:+.2f}"])
    lines += list_table(f"Register groups ranked by the saving of gating each entry (run {name})",
                        ["id", "group", "flops", "entries x width", "clock", "edges that arrive (%)",
                         "group load share (%)", "entry load share (%)", "clock-pin power (uW)",
                         "clock-pin saving (uW)", "gate cost (uW)", "hold mux (uW)", "net saving (uW)",
                         "area change (um2)"],
                        ranking, [4, 22, 5, 7, 6, 6, 6, 6, 6, 6, 6, 6, 7, 7])

    paying = [row for row in rows if row["net_uw"] > 0]
    lines += [f"The {len(paying)} groups with a positive net saving add up to "
              f"{sum(row['net_uw'] for row in paying) / 1000:.3f} mW with {sum(row['entries'] for row in paying)} gates "
              f"and an area change of {sum(row['area'] for row in paying):+.1f} um2, of which rows "
              f"{rows[0]['id']} and {rows[1]['id']} give {sum(row['net_uw'] for row in rows[:2]) / 1000:.3f} mW "
              f"and {sum(row['area'] for row in rows[:2]):+.1f} um2.", ""]

    summary = [f"classes: flops {classes['flops']:.3f}, clock network "
               f"{classes['clock gates'] + classes['clock buffers']:.3f}, combinational {classes['combinational']:.3f}, "
               f"SRAM macros {classes['SRAM macros']:.3f}, whole {sums['power_mw']:.3f} mW (report.json "
               f"{figures['sequential_power_mw']:.3f}, {figures['clock_power_mw']:.3f}, "
               f"{figures['combinational_power_mw']:.3f}, {figures['macro_power_mw']:.3f}, {figures['power_mw']:.3f})",
               f"gating efficiency: {context['idle_share'] * 100:.1f}% of flop clock edges reach a flop that holds",
               f"groups that pay: {len(paying)}, {sum(row['net_uw'] for row in paying) / 1000:.3f} mW, "
               f"{sum(row['area'] for row in paying):+.1f} um2",
               "break-even width: " + ", ".join(f"{width} flops at load share {share:.2f}"
                                                 for share, width in context["break_even"].items())]
    for row in rows[:15]:
        summary.append(f"{row['id']} {row['group']} {row['flops']} flops, entry load share "
                       f"{row['entry_share'] * 100:.1f}%, net saving {row['net_uw']:.1f} uW, area {row['area']:+.2f} um2")
    return lines, summary


if __name__ == "__main__":
    sys.exit(main())
