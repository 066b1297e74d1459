"""DEF comparison of a metal-only ECO with its start."""

import argparse
import re
import sys
from collections import Counter

SECTION = re.compile(r"^([A-Z]+) (\d+) ;$")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the routed database before the ECO")
    parser.add_argument("--final", required=True, help="DEF that the ECO stage wrote")
    parser.add_argument("--nets", required=True, help="the ECO's nets, one a line, as the DEF names them")
    parser.add_argument("--report", help="file for the list of differences")
    return parser.parse_args()


def read_def(path):
    """Header lines, and for each section its statements in order as (name, text)."""
    header, sections = [], {}
    section = None
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            if section is None:
                match = SECTION.match(line)
                if match:
                    section = match[1]
                    sections[section] = []
                elif line.strip():
                    header.append(line)
                continue
            if line == f"END {section}":
                section = None
            elif re.match(r"^\s*- ", line):
                sections[section].append([line.split()[1], line])
            elif sections[section]:
                sections[section][-1][1] += "\n" + line
            else:
                raise SystemExit(f"compare: {path}: a line outside a statement in {section}: {line[:80]}")
    if section is not None:
        raise SystemExit(f"compare: {path} ends inside {section}")
    return header, sections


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


def main():
    arguments = parse_arguments()
    with open(arguments.nets) as file:
        listed = [line.strip() for line in file if line.strip()]
    print(f"compare: {arguments.final} against {arguments.start}, {len(listed)} listed nets")
    start_header, start = read_def(arguments.start)
    final_header, final = read_def(arguments.final)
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
        print(f"FAIL compare: {len(differences)} differences beyond the listed nets")
        return 1
    print(f"PASS compare: only the {len(listed)} listed nets changed, every cell is where it was")
    return 0


if __name__ == "__main__":
    sys.exit(main())
