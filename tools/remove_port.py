#!/usr/bin/env python3
"""Netlist copy without one output port of the top."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: remove_port.py NETLIST TOP PORT OUTPUT")
    source, top, port, target = sys.argv[1:]
    text = open(source).read()

    # Find the top module
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"remove_port: no module {top} in {source}")
    end = text.find("endmodule", start.end())
    head_end = text.find(";", start.end())
    head = text[start.start():head_end + 1]
    body = text[head_end + 1:end]

    # Drop the port from the header
    name = re.escape(port)
    listed = re.compile(r"(,\s*\\?" + name + r"\b\s*(?=[,)]))|(\\?" + name + r"\b\s*,\s*)")
    new_head, found = listed.subn("", head, count=1)
    if not found:
        sys.exit(f"remove_port: {port} is not in the port list of {top}")

    # Turn its declaration into a wire
    declared = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?\\?" + name + r"\b)", re.M)
    new_body, found = declared.subn(r"\1wire\2", body, count=1)
    if not found:
        sys.exit(f"remove_port: no output declaration of {port} in {top}")

    with open(target, "w") as out:
        out.write(text[:start.start()] + new_head + new_body + text[end:])
    print(f"remove_port: {port} taken off {top} in {target}")


if __name__ == "__main__":
    main()
