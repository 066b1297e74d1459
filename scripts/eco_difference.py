"""Functional difference of two synthesized netlists, as a patch for a routed database"""

import argparse
import glob
import gzip
import hashlib
import os
import re
import subprocess
import sys

WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1
STATE = re.compile(r"^(DFF|SDF|ICG|fakeram)")
REPEATER = re.compile(r"^(BUF|HB)")


class NetlistError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist written from the routed database")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell used")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for pin directions")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE, inputs held in functional mode")
    parser.add_argument("--prefix", required=True, help="prefix of the new gates and nets")
    parser.add_argument("--endpoint-timeout-ms", type=int, default=300, help="solver time for one unchanged endpoint")
    parser.add_argument("--reuse-timeout-ms", type=int, default=5000, help="solver time for one reused net")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--report", required=True, help="text report of the difference")
    parser.add_argument("--complements", help="list of old nets that carry the complement of each new net")
    parser.add_argument("--find", nargs="*", default=[],
                        help="LABEL=EXPRESSION, a function of registers (reg('NAME')) and input ports (port('NAME')) "
                             "with ~ & | ^, whose nets in the routed design are listed in --found")
    parser.add_argument("--found", help="list of the routed design's nets that carry each --find function")
    parser.add_argument("--complement-count", type=int, default=4, help="candidates tried for one complement")
    return parser.parse_args()


def read_directions(paths):
    """{master: {pin: INPUT or OUTPUT}} from cell LEFs."""
    directions = {}
    for path in paths:
        master = pin = None
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_functions(paths):
    """{cell: {output pin: Python expression over its input pins}} from Liberty."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt", encoding="utf-8") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    functions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    text = found.group(1)
                    if re.search(r"[^\w\s()!*+&|^]", text):
                        raise NetlistError(f"{path}: function of {cell}/{pin} is not plain logic: {text}")
                    functions[cell][pin] = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return functions


def read_netlist(path):
    """(ports {name: direction}, instances {name: (master, {pin: net})}) of a flat netlist."""
    with open(path, encoding="utf-8") as handle:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.S)
    if text.count("module ") != 1:
        raise NetlistError(f"{path}: not one flat module")
    header_end = text.index(");") + 2
    ports = {}
    instances = {}
    for statement in text[header_end:].split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        words = statement.split()
        if words[0] in ("input", "output"):
            found = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not found:
                raise NetlistError(f"{path}: unparsed port '{statement[:60]}'")
            if found.group(2):
                high, low = int(found.group(3)), int(found.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{found.group(5)}[{bit}]"] = found.group(1)
            else:
                ports[found.group(5)] = found.group(1)
            continue
        if words[0] in ("wire", "endmodule"):
            continue
        if words[0] == "assign":
            raise NetlistError(f"{path}: assign statements are not handled: '{statement[:60]}'")
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not found:
            raise NetlistError(f"{path}: unparsed statement '{statement[:60]}'")
        master, name, body = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit[1:] if bit.startswith("\\") else bit
            elif net:
                pins[pin] = net[1:] if net.startswith("\\") else net
        instances[name[1:].replace("\\", "") if name.startswith("\\") else name] = (master, pins)
    return ports, instances


class Logic:
    """Random-pattern signatures of every net, with leaves named by register, macro pin or port."""

    def __init__(self, ports, instances, directions, functions, held):
        self.ports = ports
        self.held = held
        self.instances = instances
        self.directions = directions
        self.functions = functions
        self.driver = {}
        for name, (master, pins) in instances.items():
            if master not in directions:
                raise NetlistError(f"no LEF for {master}")
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
        self.signature = {}

    @staticmethod
    def leaf(*words):
        seed = hashlib.sha256(" ".join(words).encode()).digest()
        stream = hashlib.shake_256(seed).digest(WIDTH // 8)
        return int.from_bytes(stream, "big") & MASK

    def is_state(self, master):
        return bool(STATE.match(master))

    def value(self, net):
        """Signature of a net, found by walking its fan-in without recursion."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.signature:
                stack.pop()
                continue
            if top not in self.driver:
                if top in self.held:
                    self.signature[top] = MASK * self.held[top]
                elif self.ports.get(top) == "input":
                    self.signature[top] = self.leaf("port", top)
                else:
                    self.signature[top] = self.leaf("open", top)
                stack.pop()
                continue
            name, pin = self.driver[top]
            master, pins = self.instances[name]
            if self.is_state(master):
                self.signature[top] = self.leaf("state", name, pin)
                stack.pop()
                continue
            if master not in self.functions or pin not in self.functions[master]:
                raise NetlistError(f"no Liberty function for {master}/{pin}")
            inputs = [pins[other] for other, kind in self.directions[master].items() if kind == "INPUT" and other in pins]
            waiting = [other for other in inputs if other not in self.signature]
            if waiting:
                stack.extend(waiting)
                continue
            values = {other: self.signature[pins[other]] for other, kind in self.directions[master].items()
                      if kind == "INPUT" and other in pins}
            expression = self.functions[master][pin]
            if expression in ("0", "1"):
                result = MASK * int(expression)
            else:
                result = eval(expression, {"__builtins__": {}}, values) & MASK
            self.signature[top] = result
            stack.pop()
        return self.signature[net]

    def endpoints(self):
        """{(instance or port, pin): net} for every input of a state element and every output port."""
        found = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_state(master):
                continue
            for pin, net in pins.items():
                if self.directions[master].get(pin) == "INPUT" and pin not in ("CLK", "clk"):
                    found[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[(port, "")] = port
        return found


def smt_function(text, terms):
    """SMT-LIB form of a Liberty function, with pins replaced by terms."""
    words = re.findall(r"[A-Za-z_]\w*|[01]|[~&|^()]", text)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def primary():
        word = take()
        if word == "~":
            return f"(not {primary()})"
        if word == "(":
            inner = either()
            if take() != ")":
                raise NetlistError(f"unbalanced function {text}")
            return inner
        if word in ("0", "1"):
            return "true" if word == "1" else "false"
        if word not in terms:
            raise NetlistError(f"function {text} names {word}, which has no net")
        return terms[word]

    def chain(lower, operator, name):
        parts = [lower()]
        while peek() == operator:
            take()
            parts.append(lower())
        return parts[0] if len(parts) == 1 else f"({name} {' '.join(parts)})"

    def both():
        return chain(primary, "&", "and")

    def exclusive():
        return chain(both, "^", "xor")

    def either():
        return chain(exclusive, "|", "or")

    result = either()
    if position != len(words):
        raise NetlistError(f"unparsed function {text}")
    return result


class Prover:
    """Equality of nets of two netlists over their shared leaves, decided by an SMT solver."""

    def __init__(self, logics):
        self.logics = logics
        self.decided = {}

    @staticmethod
    def leaf_term(logic, net, label):
        if net in logic.held:
            return "true" if logic.held[net] else "false"
        if net not in logic.driver:
            return f"|port {net}|" if logic.ports.get(net) == "input" else f"|{label} open {net}|"
        name, pin = logic.driver[net]
        return f"|state {name} {pin}|"

    def definitions(self, label, net, done, lines, leaves):
        """Define a net and its cone once, in order."""
        logic = self.logics[label]
        stack = [(net, False)]
        while stack:
            top, ready = stack.pop()
            key = (label, top)
            if key in done:
                continue
            driver = logic.driver.get(top)
            if top in logic.held or driver is None or logic.is_state(logic.instances[driver[0]][0]):
                done[key] = self.leaf_term(logic, top, label)
                if done[key].startswith("|"):
                    leaves.add(done[key])
                continue
            name, pin = driver
            master, pins = logic.instances[name]
            inputs = [other for other, kind in logic.directions[master].items() if kind == "INPUT" and other in pins]
            if not ready:
                stack.append((top, True))
                stack.extend((pins[other], False) for other in inputs)
                continue
            terms = {other: done[(label, pins[other])] for other in inputs}
            symbol = f"|{label} {top}|"
            lines.append(f"(define-fun {symbol} () Bool {smt_function(logic.functions[master][pin], terms)})")
            done[key] = symbol

    def prove_complement(self, pairs, timeout_ms):
        """{(new net, old net): True where the old net is proved to be the new one's complement}."""
        verdicts = {}
        if not pairs:
            return verdicts
        done, lines, leaves, checks = {}, [], set(), []
        for new_net, old_net in pairs:
            self.definitions("new", new_net, done, lines, leaves)
            self.definitions("old", old_net, done, lines, leaves)
            checks.append(f"(push 1)(assert (= {done[('new', new_net)]} {done[('old', old_net)]}))(check-sat)(pop 1)")
        script = [f"(set-option :timeout {timeout_ms})"]
        script += [f"(declare-const {leaf} Bool)" for leaf in sorted(leaves)] + lines + checks
        result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(script), capture_output=True, text=True,
                                timeout=3600)
        answers = result.stdout.split()
        if len(answers) != len(pairs) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
            raise NetlistError(f"the solver gave {len(answers)} answers to {len(pairs)} questions: "
                               f"{(result.stdout + result.stderr)[:300]}")
        for pair, answer in zip(pairs, answers):
            verdicts[pair] = answer == "unsat"
        return verdicts

    def prove(self, pairs, timeout_ms):
        """{(new net, old net): True for equal, False for different, None for undecided}."""
        asked = [pair for pair in dict.fromkeys(pairs) if pair not in self.decided]
        if asked:
            done, lines, leaves, checks = {}, [], set(), []
            for new_net, old_net in asked:
                self.definitions("new", new_net, done, lines, leaves)
                self.definitions("old", old_net, done, lines, leaves)
                checks.append(f"(push 1)(assert (distinct {done[('new', new_net)]} {done[('old', old_net)]}))(check-sat)(pop 1)")
            script = [f"(set-option :timeout {timeout_ms})"]
            script += [f"(declare-const {leaf} Bool)" for leaf in sorted(leaves)] + lines + checks
            result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(script), capture_output=True, text=True,
                                    timeout=3600)
            answers = result.stdout.split()
            if len(answers) != len(asked) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
                raise NetlistError(f"the solver gave {len(answers)} answers to {len(asked)} questions: "
                                   f"{(result.stdout + result.stderr)[:300]}")
            for pair, answer in zip(asked, answers):
                self.decided[pair] = {"unsat": True, "sat": False}.get(answer)
        return {pair: self.decided[pair] for pair in pairs}


class Term:
    """A function of the routed design's leaves, as a signature and an SMT-LIB term."""

    def __init__(self, signature, smt, leaves):
        self.signature = signature
        self.smt = smt
        self.leaves = leaves

    def __invert__(self):
        return Term(MASK ^ self.signature, f"(not {self.smt})", self.leaves)

    def combine(self, other, operator, name):
        return Term(operator(self.signature, other.signature), f"({name} {self.smt} {other.smt})",
                    self.leaves | other.leaves)

    def __and__(self, other):
        return self.combine(other, lambda left, right: left & right, "and")

    def __or__(self, other):
        return self.combine(other, lambda left, right: left | right, "or")

    def __xor__(self, other):
        return self.combine(other, lambda left, right: left ^ right, "xor")


def find_functions(logic, prover, finds, by_signature, timeout_ms, path):
    """List the nets of the routed design that carry, or invert, each named function."""

    def register(name):
        matches = [instance for instance in logic.instances
                   if instance == name or instance.startswith(name + "$")]
        if len(matches) != 1:
            raise NetlistError(f"register {name} matches {len(matches)} instances")
        master, pins = logic.instances[matches[0]]
        if "QN" in pins:
            leaf = f"|state {matches[0]} QN|"
            return ~Term(logic.leaf("state", matches[0], "QN"), leaf, {leaf})
        leaf = f"|state {matches[0]} Q|"
        return Term(logic.leaf("state", matches[0], "Q"), leaf, {leaf})

    def port(name):
        if logic.ports.get(name) != "input":
            raise NetlistError(f"{name} is not an input port")
        leaf = f"|port {name}|"
        return Term(logic.leaf("port", name), leaf, {leaf})

    with open(path, "w", encoding="utf-8") as listing:
        listing.write("# Generated by scripts/eco_difference.py, do not edit\n")
        for text in finds:
            label, _, expression = text.partition("=")
            target = eval(expression, {"__builtins__": {}}, {"reg": register, "port": port})
            for polarity, signature in (("equal", target.signature), ("inverted", MASK ^ target.signature)):
                candidates = by_signature.get(signature, [])
                proved = []
                if candidates:
                    done, lines, leaves, checks = {}, [], set(target.leaves), []
                    for net in candidates:
                        prover.definitions("old", net, done, lines, leaves)
                        relation = "distinct" if polarity == "equal" else "="
                        checks.append(f"(push 1)(assert ({relation} {target.smt} {done[('old', net)]}))(check-sat)(pop 1)")
                    script = [f"(set-option :timeout {timeout_ms})"]
                    script += [f"(declare-const {leaf} Bool)" for leaf in sorted(leaves)] + lines + checks
                    result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(script), capture_output=True,
                                            text=True, timeout=3600)
                    answers = result.stdout.split()
                    if len(answers) != len(candidates):
                        raise NetlistError(f"the solver gave {len(answers)} answers to {len(candidates)} questions: "
                                           f"{(result.stdout + result.stderr)[:300]}")
                    proved = [net for net, answer in zip(candidates, answers) if answer == "unsat"]
                for net in proved:
                    name, pin = logic.driver[net]
                    loads = sum(1 for _, pins in logic.instances.values() for other in pins.values() if other == net) - 1
                    listing.write(f"{label} {polarity} {net} driven by {name}/{pin} "
                                  f"({logic.instances[name][0]}), {loads} loads\n")
                if not proved:
                    listing.write(f"{label} {polarity} none\n")
            print(f"eco difference: searched for {label}")


def tcl_word(text):
    return "{" + text + "}"


def main():
    arguments = parse_arguments()
    directions = read_directions(arguments.lef)
    functions = read_functions(arguments.liberty)
    print(f"eco difference: {len(functions)} cells with Liberty functions, {len(directions)} with pin directions")
    held = {}
    for pair in arguments.hold:
        port, _, value = pair.partition("=")
        held[port] = int(value)
    old = Logic(*read_netlist(arguments.old), directions, functions, held)
    new = Logic(*read_netlist(arguments.new), directions, functions, held)
    print(f"eco difference: {len(old.instances)} instances in the routed netlist, {len(new.instances)} in the new one")
    if old.ports != new.ports:
        raise NetlistError("the ports differ, which an ECO on a frozen outline cannot take")

    # Compare every endpoint by the function of its net
    # Pins that only the routed design has, such as the scan inputs of its flops, are not compared.
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    old_states = {name for name, _ in old_ends}
    new_states = {name for name, _ in new_ends}
    added = sorted(key for key in new_ends if key[0] not in old_states)
    removed = sorted(name for name in old_states - new_states if name in old.instances)
    missing = sorted(key for key in new_ends if key[0] in old_states and key not in old_ends)
    if missing:
        raise NetlistError(f"{len(missing)} endpoint pins are not in the routed netlist, such as {missing[0]}")
    changed = sorted(key for key in new_ends if key in old_ends
                     and new.value(new_ends[key]) != old.value(old_ends[key]))
    print(f"eco difference: {len(new_ends)} endpoints, {len(added)} added, {len(removed)} removed, {len(changed)} changed")

    # Index the nets of the routed design by function
    # A net that a gate drives comes before one that a repeater drives, so that new logic
    # does not hang on hold or repair buffers. Input ports are left out, because each one
    # must keep its single port buffer.
    def repeated(net):
        return bool(REPEATER.match(old.instances[old.driver[net][0]][0]))

    by_signature = {}
    for net in sorted(old.driver, key=lambda net: (repeated(net), net)):
        by_signature.setdefault(old.value(net), []).append(net)

    # List the routed design's nets of each named function
    prover = Prover({"old": old, "new": new})
    if arguments.find:
        if not arguments.found:
            raise NetlistError("--find needs --found")
        find_functions(old, prover, arguments.find, by_signature, arguments.reuse_timeout_ms, arguments.found)

    # Prove each unchanged endpoint that the solver can decide in time
    # An endpoint that it cannot decide keeps the verdict of the signatures, and the
    # equivalence checks of the final netlist then stand behind it.
    same = [key for key in new_ends if key in old_ends and key not in changed]
    verdicts = prover.prove([(new_ends[key], old_ends[key]) for key in same], arguments.endpoint_timeout_ms)
    disproved = sorted(key for key in same if verdicts[(new_ends[key], old_ends[key])] is False)
    undecided = sorted(key for key in same if verdicts[(new_ends[key], old_ends[key])] is None)
    changed = sorted(changed + disproved)
    print(f"eco difference: {len(same) - len(undecided) - len(disproved)} unchanged endpoints proved, "
          f"{len(disproved)} found changed, {len(undecided)} undecided in {arguments.endpoint_timeout_ms} ms each")

    # Collect the new cells back from each added or changed endpoint
    # Every reuse of an old net is proved, and a candidate that the solver cannot prove
    # equal is dropped, until the collection no longer asks for a new proof.
    new_registers = sorted({name for name, _ in added if name in new.instances})
    refused = set()
    while True:
        gates = {}
        reused = {}
        fresh = set()
        asked = []
        work = [new_ends[key] for key in added + changed]
        work += [net for name in new_registers for pin, net in new.instances[name][1].items()
                 if directions[new.instances[name][0]].get(pin) == "INPUT"]
        while work:
            net = work.pop()
            if net in reused or net in fresh:
                continue
            candidates = [other for other in by_signature.get(new.value(net), []) if (net, other) not in refused]
            if candidates:
                reused[net] = candidates[0]
                asked.append((net, candidates[0]))
                continue
            if net not in new.driver:
                raise NetlistError(f"net {net} has no driver and no equal in the old netlist")
            name, _ = new.driver[net]
            master, pins = new.instances[name]
            if new.is_state(master) and name not in new_registers:
                raise NetlistError(f"net {net} comes from {name}, which the old netlist does not have")
            fresh.add(net)
            if name in new_registers or name in gates:
                continue
            gates[name] = (master, pins)
            work += [other for pin, other in pins.items() if directions[master].get(pin) == "INPUT"]
        verdicts = prover.prove(asked, arguments.reuse_timeout_ms)
        failed = {pair for pair, verdict in verdicts.items() if not verdict}
        if not failed:
            break
        refused |= failed
        print(f"eco difference: {len(failed)} reuses not proved, collecting again")

    # Name every net of the patch as old or new
    def mapped(net):
        if net in reused:
            return "old " + reused[net]
        if net in fresh:
            return "new " + arguments.prefix + net
        return "none"

    with open(arguments.out, "w", encoding="utf-8") as out:
        out.write(f"# Generated by scripts/eco_difference.py from {arguments.old} and {arguments.new}, do not edit\n")
        out.write(f"set eco_prefix {arguments.prefix}\n")
        out.write("set eco_registers {\n")
        for name in new_registers:
            master, pins = new.instances[name]
            connections = " ".join(f"{pin} {tcl_word(mapped(net))}" for pin, net in sorted(pins.items()) if pin not in ("CLK",))
            out.write(f"  {{{tcl_word(name)} {master} {{{connections}}}}}\n")
        out.write("}\nset eco_gates {\n")
        for name in sorted(gates):
            master, pins = gates[name]
            connections = " ".join(f"{pin} {tcl_word(mapped(net))}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl_word(arguments.prefix + name)} {master} {{{connections}}}}}\n")
        out.write("}\nset eco_endpoints {\n")
        for name, pin in changed:
            out.write(f"  {{{tcl_word(name)} {pin} {tcl_word(mapped(new_ends[(name, pin)]))}}}\n")
        out.write("}\nset eco_removed {\n")
        for name in removed:
            out.write(f"  {tcl_word(name)}\n")
        out.write("}\nset eco_reused {\n")
        for net in sorted(set(reused.values())):
            driver = old.driver[net]
            out.write(f"  {{{tcl_word(net)} {tcl_word(driver[0])} {driver[1]}}}\n")
        out.write("}\n")

    with open(arguments.report, "w", encoding="utf-8") as report:
        report.write(f"endpoints {len(new_ends)}\nadded {len(added)}\nremoved {len(removed)}\nchanged {len(changed)}\n")
        report.write(f"new_registers {len(new_registers)}\nnew_gates {len(gates)}\nreused_nets {len(set(reused.values()))}\n")
        report.write(f"unchanged_proved {len(same) - len(undecided) - len(disproved)}\nunchanged_undecided {len(undecided)}\n")
        report.write(f"refused_reuses {len(refused)}\n")
        for name, pin in undecided:
            report.write(f"undecided {name} {pin}\n")
        for name, pin in added:
            report.write(f"added {name} {pin}\n")
        for name in removed:
            report.write(f"removed {name}\n")
        for name, pin in changed:
            report.write(f"changed {name} {pin}\n")
    # List the old nets that carry the complement of each new net
    # A spare cell has one output polarity, so an inverted net of the routed design
    # can save an inverter where the patch is rebuilt on spare cells.
    if arguments.complements:
        pairs = []
        for net in sorted(fresh):
            for other in by_signature.get(MASK ^ new.value(net), [])[:arguments.complement_count]:
                pairs.append((net, other))
        inverted = {}
        for net, other in pairs:
            inverted.setdefault(net, []).append(other)
        verdicts = prover.prove_complement(pairs, arguments.reuse_timeout_ms)
        with open(arguments.complements, "w", encoding="utf-8") as listing:
            listing.write(f"# Generated by scripts/eco_difference.py from {arguments.old} and {arguments.new}, do not edit\n")
            for net in sorted(fresh):
                driver = new.driver.get(net)
                source = f"{driver[0]} {new.instances[driver[0]][0]}" if driver else "no driver"
                found = [other for other in inverted.get(net, []) if verdicts[(net, other)]]
                listing.write(f"{arguments.prefix}{net} ({source}): inverted by {' '.join(found) if found else 'none'}\n")
        print(f"eco difference: complements of {len(fresh)} new nets in {arguments.complements}")

    print(f"eco difference: {len(new_registers)} new registers, {len(gates)} new gates, "
          f"{len(set(reused.values()))} old nets reused, patch in {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        sys.exit(f"eco difference: {error}")
