#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import os
import sys

from sim_runner import run_simulation


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", nargs="+", required=True, help="RTL files or a gate-level netlist")
    parser.add_argument("--sources", nargs="+", required=True, help="testbench, cell models and SRAM stub")
    parser.add_argument("--work", required=True, help="folder for the file list and the log")
    parser.add_argument("--command", required=True, help="simulator command, with {files} for the file list")
    parser.add_argument("--timeout", type=int, default=900, help="seconds the simulation may take")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    # List the files
    missing = [path for path in arguments.design + arguments.sources if not os.path.isfile(path)]
    if missing:
        print(f"FAIL reset sim: missing {' '.join(missing)}")
        return 1
    print(f"reset sim: {len(arguments.design)} design files, {len(arguments.sources)} other sources", flush=True)
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w", encoding="utf-8") as handle:
        for source in arguments.sources + arguments.design:
            handle.write(os.path.abspath(source) + "\n")

    # Simulate
    failures = run_simulation(arguments.command.format(files=file_list), os.path.join(arguments.work, "sim.log"),
                              "reset sim", arguments.timeout)
    for failure in failures:
        print(f"FAIL reset sim: {failure}")
    if failures:
        return 1
    print("PASS reset sim: no control output unknown after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
