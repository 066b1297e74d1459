#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import sys

from layout_files import ParseError, read_netlist
from sim_runner import run_simulation
from spare_report import FLOPS, SPARE_NAME, read_clusters

CHAIN_HEADER = re.compile(r"^chain (\d+) (clk_core|clk_fabric) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")
CHAIN_CLOCKS = {**{chain: "clk_core" for chain in range(8)}, 8: "clk_fabric"}
SPARE_LINE = re.compile(r"^scan shift: chain (\d+), (\d+) of (\d+) spare flops hold their bit")


def read_chains(path):
    """Return {chain: [flop names]} from the chain file, checking every line."""
    chains = {}
    current = None
    declared = {}
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}") from error
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        match = CHAIN_HEADER.match(line)
        if match:
            chain, clock, scan_in, scan_out, length = match.groups()
            current = int(chain)
            if int(scan_in) != current or int(scan_out) != current or current in chains:
                raise ParseError(f"{path}:{number}: chain {current} is repeated or takes another chain's ports")
            if CHAIN_CLOCKS.get(current) != clock:
                raise ParseError(f"{path}:{number}: chain {current} is on {clock}")
            chains[current] = []
            declared[current] = int(length)
        elif current is not None and re.fullmatch(r"\S+", line):
            chains[current].append(line.replace("\\", ""))
        else:
            raise ParseError(f"{path}:{number}: unparsed line '{line}'")
    if sorted(chains) != sorted(CHAIN_CLOCKS):
        raise ParseError(f"{path}: chains {sorted(chains)}, expected 0 to 8")
    for chain, flops in chains.items():
        if len(flops) != declared[chain]:
            raise ParseError(f"{path}: chain {chain} declares {declared[chain]} flops and lists {len(flops)}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain file written by global placement")
    parser.add_argument("--netlist", required=True, help="gate-level netlist with the stitched chains")
    parser.add_argument("--spares", required=True, help="spare cluster list written by the spares stage")
    parser.add_argument("--sources", nargs="+", required=True, help="testbench, cell models and SRAM stub")
    parser.add_argument("--work", required=True, help="folder for the generated files and the log")
    parser.add_argument("--command", required=True, help="simulator command, with {files} for the file list")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds the simulation may take")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    # Read the chains and the netlist
    try:
        print(f"scan shift: reading {arguments.chains}", flush=True)
        chains = read_chains(arguments.chains)
        print(f"scan shift: reading {arguments.netlist}", flush=True)
        cells = read_netlist(arguments.netlist)
        print(f"scan shift: reading {arguments.spares}", flush=True)
        clusters = read_clusters(arguments.spares)
    except ParseError as error:
        print(f"FAIL scan shift: {error}")
        return 1

    # Count the spare flops of each chain, each on its cluster's clock
    spares = {chain: [flop for flop in flops if flop.startswith("spare_")] for chain, flops in chains.items()}
    misplaced = []
    for chain, flops in sorted(spares.items()):
        print(f"scan shift: chain {chain} on {CHAIN_CLOCKS[chain]}, {len(chains[chain])} flops, {len(flops)} spare")
        for flop in flops:
            match = SPARE_NAME.match(flop)
            cluster = f"spare_{match.group(1)}_{match.group(2)}" if match else None
            if cluster not in clusters or match.group(3) not in FLOPS:
                misplaced.append(f"{flop} in chain {chain} is no flop of a listed cluster")
            elif clusters[cluster]["clock"] != CHAIN_CLOCKS[chain]:
                misplaced.append(f"{flop} in chain {chain} on {CHAIN_CLOCKS[chain]}, its cluster on "
                                 f"{clusters[cluster]['clock']}")
    chained = sum(len(flops) for flops in spares.values())
    expected = len(FLOPS) * len(clusters)
    netlist_spares = sum(1 for master, name in cells
                         if master.startswith("SDF") and name.lstrip("\\").startswith("spare_"))
    for problem in misplaced[:5]:
        print(f"scan shift: {problem}")
    if misplaced or not chained == expected == netlist_spares:
        print(f"FAIL scan shift: {chained} spare flops in the chains, {netlist_spares} in the netlist, {expected} in "
              f"{len(clusters)} clusters, {len(misplaced)} off their cluster's clock")
        return 1
    print(f"scan shift: {chained} spare flops in the chains, as in the netlist and the {len(clusters)} clusters")

    # Check that the chains hold every scan flop of the netlist exactly once
    scan_flops = {name.lstrip("\\") for master, name in cells if master.startswith("SDF")}
    listed = [flop for flops in chains.values() for flop in flops]
    repeated = len(listed) - len(set(listed))
    missing = scan_flops - set(listed)
    unknown = set(listed) - scan_flops
    print(f"scan shift: {len(scan_flops)} scan flops in the netlist, {len(listed)} in the chains")
    if repeated or missing or unknown:
        for name in sorted(missing)[:5]:
            print(f"scan shift: in no chain: {name}")
        for name in sorted(unknown)[:5]:
            print(f"scan shift: not a scan flop of the netlist: {name}")
        print(f"FAIL scan shift: {repeated} repeated, {len(missing)} unchained and {len(unknown)} unknown flops")
        return 1

    # Write the chain description for the testbench
    longest = max(len(flops) for flops in chains.values())
    header = os.path.join(arguments.work, "chains.svh")
    with open(header, "w", encoding="utf-8") as handle:
        handle.write(f"// Generated by scripts/scan_shift.py from {arguments.chains}\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int LONGEST = {longest};\n")
        lengths = ", ".join(str(len(chains[chain])) for chain in sorted(chains))
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        masks = []
        for chain in sorted(chains):
            mask = sum(1 << position for position, flop in enumerate(chains[chain]) if flop.startswith("spare_"))
            masks.append(f"{longest}'h{mask:x}")
        handle.write(f"localparam bit [LONGEST-1:0] SPARE_FLOPS [CHAINS] = '{{{', '.join(masks)}}};\n")
        handle.write("wire [LONGEST-1:0] chain_state [CHAINS];\n")
        for chain in sorted(chains):
            for position, flop in enumerate(chains[chain]):
                handle.write(f"assign chain_state[{chain}][{position}] = dut.\\{flop} .QN;\n")
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w", encoding="utf-8") as handle:
        handle.write(f"+incdir+{os.path.abspath(arguments.work)}\n")
        for source in arguments.sources + [arguments.netlist]:
            handle.write(os.path.abspath(source) + "\n")

    # Simulate
    failures = run_simulation(arguments.command.format(files=file_list), os.path.join(arguments.work, "sim.log"),
                              "scan shift", arguments.timeout)

    # Check that the bench saw every chain's spare flops hold their bits
    seen = {}
    with open(os.path.join(arguments.work, "sim.log"), encoding="utf-8", errors="replace") as log:
        for line in log:
            match = SPARE_LINE.match(line)
            if match:
                seen[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    short = [f"chain {chain}: {seen.get(chain)} of {len(flops)}" for chain, flops in sorted(spares.items())
             if seen.get(chain) != (len(flops), len(flops))]
    if short:
        failures.append(f"spare flops not seen holding their bits: {', '.join(short[:3])}")
    for failure in failures:
        print(f"FAIL scan shift: {failure}")
    if failures:
        return 1
    print(f"PASS scan shift: {len(chains)} chains, {len(listed)} flops, {chained} of them spare, every bit out intact")
    return 0


if __name__ == "__main__":
    sys.exit(main())
