"""Faults planted in a copy of an ECO's DEF."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_wires  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kind", required=True, choices=["lost_shape", "touch_released", "open_branch"])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    start = eco_wires.Def(arguments.start)
    final = eco_wires.Def(arguments.final)
    tech = eco_wires.Tech(arguments.lef, start.dbu)
    start.add_vias(tech)
    for name in eco_wires.read_list(arguments.nets):
        if name not in start.nets or name not in final.nets:
            continue
        old = eco_wires.Net(name, start.nets[name])
        new = eco_wires.Net(name, final.nets[name])
        old_keys = [eco_wires.element_key(line) for line in old.elements]
        new_keys = [eco_wires.element_key(line) for line in new.elements]
        elements = None
        if arguments.kind == "lost_shape":
            kept = [index for index, key in enumerate(new_keys) if key in old_keys]
            if kept:
                elements = [line for index, line in enumerate(new.elements) if index != kept[0]]
                words = f"deleted kept shape {new_keys[kept[0]]}"
        elif arguments.kind == "touch_released":
            released = [pin for pin in old.pins if pin not in new.pins]
            if released and old.elements:
                wiring = eco_wires.net_wiring(start, tech, old)
                landing = [index for index in eco_wires.contacts(wiring, released) if old_keys[index] not in new_keys]
                if landing:
                    elements = new.elements + [old.elements[index] for index in landing]
                    words = f"put back {', '.join(old_keys[index] for index in landing)}"
        else:
            gained = [pin for pin in new.pins if pin not in old.pins]
            added = [index for index, key in enumerate(new_keys) if key not in old_keys]
            if gained and added and old.elements:
                wiring = eco_wires.net_wiring(final, tech, new)
                landing = [index for index in eco_wires.contacts(wiring, gained) if index in added]
                if landing:
                    elements = [line for index, line in enumerate(new.elements) if index not in landing]
                    words = f"deleted {', '.join(new_keys[index] for index in landing)}"
        if elements is not None:
            eco_wires.write_def(final, {name: new.text(elements)}, arguments.out)
            print(f"plant: {arguments.kind} in {name}: {words}")
            return 0
    print(f"plant: no listed net allows {arguments.kind}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
