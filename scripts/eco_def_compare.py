"""DEF comparison of a metal-only ECO with its start."""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_wires  # noqa: E402

def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the routed database before the ECO")
    parser.add_argument("--final", required=True, help="DEF that the ECO stage wrote")
    parser.add_argument("--nets", required=True, help="the ECO's nets, one a line, as the DEF names them")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--report", help="file for the list of differences")
    parser.add_argument("--whole", nargs="*", default=[], help="existing listed nets that the stage routed whole")
    return parser.parse_args()


def component_change(was, now):
    """Words for a changed component: resized, moved or otherwise changed."""
    old, new = was.split(), now.split()
    words = []
    if old[2] != new[2]:
        words.append(f"resized from {old[2]} to {new[2]}")
    places = [re.search(r"\+ (?:PLACED|FIXED|COVER|UNPLACED)[^;+]*", text) for text in (was, now)]
    old_place, new_place = (" ".join(place[0].split()) if place else "unplaced" for place in places)
    if old_place != new_place:
        words.append(f"moved from {old_place[2:]} to {new_place[2:]}")
    return ", ".join(words) or "changed"


def net_parts(text):
    """Connections and wiring of a NETS statement."""
    wiring = re.search(r"\s\+ (ROUTED|FIXED|COVER|NOSHIELD)\s", text)
    head = text[:wiring.start()] if wiring else text
    return " ".join(head.split()), text[wiring.start():] if wiring else ""


def compare_listed_wiring(arguments, start_def, final_def, listed):
    """Shapes kept, removed and added of each listed net, and what is wrong with them."""
    tech = eco_wires.Tech(arguments.lef, start_def.dbu)
    start_def.add_vias(tech)
    # The via definitions of both DEFs are compared as a section above
    final_tech = tech
    problems = []
    for name in listed:
        if name not in final_def.nets:
            continue
        final_net = eco_wires.Net(name, final_def.nets[name])
        new_keys = Counter(eco_wires.element_key(line) for line in final_net.elements)
        words = []
        if name in start_def.nets:
            start_net = eco_wires.Net(name, start_def.nets[name])
            old_keys = Counter(eco_wires.element_key(line) for line in start_net.elements)
            released = [pin for pin in start_net.pins if pin not in final_net.pins]
            remaining = [pin for pin in start_net.pins if pin in final_net.pins]
            stub_keys = Counter()
            if released and start_net.elements:
                wiring = eco_wires.net_wiring(start_def, tech, start_net)
                stub_keys = Counter(eco_wires.element_key(start_net.elements[index])
                                    for index in eco_wires.stub(wiring, released, remaining))
            kept, removed, added = old_keys & new_keys, old_keys - new_keys, new_keys - old_keys
            lost = removed - stub_keys
            words.append(f"shapes kept {sum(kept.values())}, removed {sum(removed.values())} "
                         f"(stub of released pins {sum((removed & stub_keys).values())}), added {sum(added.values())}")
            if name in arguments.whole:
                words.append("routed whole as asked")
            elif lost:
                problems.append(f"net {name} lost {sum(lost.values())} shapes that are no stub of a released pin, "
                                f"such as {sorted(lost)[0]}")
            if released:
                touching = eco_wires.net_wiring(final_def, final_tech, final_net, pins=final_net.pins + released)
                for pin in released:
                    found = eco_wires.contacts(touching, [pin])
                    if found:
                        problems.append(f"net {name}: a wire still touches released pin {eco_wires.pin_name(pin)}: "
                                        f"{eco_wires.element_key(final_net.elements[found[0]])}")
        else:
            words.append(f"new net, shapes added {sum(new_keys.values())}")
        # The final wiring must join every pin of the net, with no loose piece
        wiring = eco_wires.net_wiring(final_def, final_tech, final_net)
        present = set(wiring.nodes)
        groups = wiring.pin_groups(present, final_net.pins)
        if len(final_net.pins) > 1 and groups != 1:
            problems.append(f"net {name} is open: its {len(final_net.pins)} pins are in {groups} groups of wire")
        loose = wiring.unconnected(present)
        if loose:
            problems.append(f"net {name} has {len(loose)} shapes that reach no pin, such as "
                            f"{eco_wires.element_key(final_net.elements[sorted(loose)[0][1]])}")
        length = sum(map(eco_wires.element_length, final_net.elements)) / final_def.dbu
        words.append(f"{length:.2f} um of wire")
        print(f"compare: listed net {name}: {', '.join(words)}; {len(final_net.pins)} pins joined in "
              f"{groups} group{'s' if groups != 1 else ''}")
    return problems


def main():
    arguments = parse_arguments()
    with open(arguments.nets) as file:
        listed = [line.strip() for line in file if line.strip()]
    print(f"compare: {arguments.final} against {arguments.start}, {len(listed)} listed nets")
    start_def = eco_wires.Def(arguments.start)
    final_def = eco_wires.Def(arguments.final)
    start_header, start = start_def.header, start_def.sections
    final_header, final = final_def.header, final_def.sections
    differences = []

    # Compare the lines outside the sections
    for words, here, there in (("gone", start_header, final_header), ("new", final_header, start_header)):
        for line, count in (Counter(here) - Counter(there)).items():
            differences.append(f"header line {words}: {line[:100]}")

    # Compare every section but the nets, statement by statement
    for section in sorted(start.keys() | final.keys()):
        if section == "NETS":
            continue
        if section not in start or section not in final:
            differences.append(f"section {section} is only in the {'start' if section in start else 'final'} DEF")
            continue
        was = Counter(text for _, text in start[section])
        now = Counter(text for _, text in final[section])
        if was == now:
            print(f"compare: {section}, {len(start[section])} statements, equal")
            continue
        if section == "COMPONENTS":
            old = dict(start[section])
            new = dict(final[section])
            for name in sorted(old.keys() | new.keys()):
                if name not in new:
                    differences.append(f"component {name} removed")
                elif name not in old:
                    differences.append(f"component {name} added")
                elif old[name] != new[name]:
                    differences.append(f"component {name} {component_change(old[name], new[name])}")
        else:
            for words, here, there in (("gone from", was, now), ("new in", now, was)):
                for text in here - there:
                    differences.append(f"{section} statement {words} the final DEF: {' '.join(text.split())[:100]}")

    # Compare the nets, where only the listed ones may change
    old = dict(start.get("NETS", []))
    new = dict(final.get("NETS", []))
    changed = {}
    for name in sorted(old.keys() | new.keys()):
        if name not in new:
            changed[name] = "removed"
        elif name not in old:
            changed[name] = "added"
        elif old[name] != new[name]:
            old_pins, old_wires = net_parts(old[name])
            new_pins, new_wires = net_parts(new[name])
            changed[name] = " and ".join(
                words for words, differs in (("connections", old_pins != new_pins), ("wiring", old_wires != new_wires))
                if differs) + " changed"
    for name in listed:
        print(f"compare: listed net {name}: {changed.get(name, 'unchanged')}")
        if name not in changed:
            differences.append(f"listed net {name} is unchanged")
    differences.extend(compare_listed_wiring(arguments, start_def, final_def, listed))
    unlisted = [name for name in changed if name not in listed]
    for name in unlisted:
        differences.append(f"net {name} is not listed and {changed[name]}")
    print(f"compare: NETS, {len(old)} in the start, {len(new)} in the final DEF, "
          f"{len(changed)} changed, {len(unlisted)} of them not listed")

    # Report
    if arguments.report:
        with open(arguments.report, "w") as file:
            file.writelines(line + "\n" for line in differences)
    for line in differences[:40]:
        print(f"compare: {line}")
    if len(differences) > 40:
        print(f"compare: {len(differences) - 40} more differences")
    if differences:
        print(f"FAIL compare: {len(differences)} differences beyond the listed nets or faults of their wiring")
        return 1
    print(f"PASS compare: only the {len(listed)} listed nets changed, every cell is where it was, "
          f"kept nets lost only released stubs, and every listed net is joined")
    return 0


if __name__ == "__main__":
    sys.exit(main())
