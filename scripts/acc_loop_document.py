#!/usr/bin/env python3
# Accumulator loop document

import argparse
import re
import sys
from datetime import datetime, timezone
from pathlib import Path

from handoff_release import checkout, layout_section, paragraph, table, validate

LANES = 8
WIDTH = 30
CORNERS = {"SS": "setup", "FF": "hold"}
REGISTER = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.accumulator\[(\d+)\]\S*/CLK$")


def lane_table(path, corner):
    """Return {lane: row} of the loop table of one corner."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split()[:4] != ["lane", "corner", "check", "slack_ps"]:
        raise ValueError(f"{path}: no table head")
    rows = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 10 or fields[1] != corner or fields[2] != CORNERS[corner]:
            raise ValueError(f"{path}: cannot read the row '{line}'")
        lane = int(fields[0])
        if lane in rows:
            raise ValueError(f"{path}: lane {lane} stands twice")
        rows[lane] = {"slack": float(fields[3]), "endpoints": int(fields[4]), "early": float(fields[5]),
                      "late": float(fields[6]), "spread": float(fields[7]), "skew": float(fields[8]),
                      "result": fields[9]}
    if sorted(rows) != list(range(LANES)):
        raise ValueError(f"{path}: lanes {sorted(rows)}, expected 0 to {LANES - 1}")
    short = [lane for lane, row in rows.items() if row["endpoints"] != WIDTH]
    if short:
        raise ValueError(f"{path}: lanes {short} have fewer than {WIDTH} endpoints")
    return rows


def arrivals(path):
    """Return {(lane, bit): (early, late)} of the accumulator clock pins."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["flop", "early_ps", "late_ps"]:
        raise ValueError(f"{path}: no table head")
    found = {}
    for line in lines[1:]:
        fields = line.split()
        match = REGISTER.match(fields[0]) if len(fields) == 3 else None
        if not match:
            raise ValueError(f"{path}: cannot read the row '{line}'")
        found[int(match.group(1)), int(match.group(2))] = (float(fields[1]), float(fields[2]))
    expected = {(lane, bit) for lane in range(LANES) for bit in range(WIDTH)}
    if set(found) != expected:
        missing = sorted(expected - set(found))[:4]
        raise ValueError(f"{path}: {len(found)} registers, expected {len(expected)} (missing {missing})")
    return found


def session_inputs(path):
    """Return the DEF and SPEF that a loop session read."""
    text = Path(path).read_text()
    layout = re.search(r"^acc loop: \w+ corner, \w+ check, (\S+)$", text, re.M)
    parasitics = re.search(r"^acc loop: parasitics from (\S+)$", text, re.M)
    if not layout or not parasitics or "acc loop: clock tree found, clocks propagated" not in text:
        raise ValueError(f"{path}: the session names no layout, parasitics or propagated clocks")
    return layout.group(1), parasitics.group(1)


def main():
    parser = argparse.ArgumentParser(description="Write the accumulator loop report as a document")
    parser.add_argument("--loop", required=True, help="folder of the loop report")
    parser.add_argument("--routed", nargs="+", required=True, help="files of the routed block")
    parser.add_argument("--out", required=True, help="document to write")
    args = parser.parse_args()
    loop = Path(args.loop)

    # Read both corners
    lanes = {corner: lane_table(loop / f"acc_loop_{corner}.txt", corner) for corner in CORNERS}
    clock = {corner: arrivals(loop / f"acc_loop_{corner}_arrivals.txt") for corner in CORNERS}
    read = set()
    for corner in CORNERS:
        layout, parasitics = session_inputs(loop / f"{corner}.log")
        for name in (layout, parasitics):
            if not any(Path(name).resolve() == Path(path).resolve() for path in args.routed):
                raise ValueError(f"{loop / f'{corner}.log'}: the session read {name}, which is not a routed file given")
            read.add(Path(name).name)
    print(f"acc loop document: {LANES} lanes and {LANES * WIDTH} registers at {' and '.join(CORNERS)}", flush=True)
    commit, changed = checkout()
    written = datetime.fromtimestamp((loop / "acc_loop_SS.txt").stat().st_mtime, timezone.utc)

    # Write the document
    worst = {corner: min(rows.items(), key=lambda item: item[1]["slack"]) for corner, rows in lanes.items()}
    passed = all(row["result"] == "PASS" for rows in lanes.values() for row in rows.values())
    lines = ["Chenab-ITX accumulator loop timing", "==================================", ""]
    lines += paragraph(
        f"Each of the {LANES} lanes of ``chenab_itx`` holds a {WIDTH}-bit accumulator. Its loop runs from one "
        "accumulator register through the AND gate of the load flag and the 30-bit adder back to another, and "
        "must close in one ``clk_core`` period of 833 ps. The loop was timed on the routed block with its "
        "extracted parasitics and the functional constraints, setup at SS and hold at FF, each corner in a "
        "timer session of its own.")
    lines += paragraph(
        f"Every lane meets both checks. The worst setup slack is {worst['SS'][1]['slack']:.1f} ps (lane "
        f"{worst['SS'][0]}) and the worst hold slack is {worst['FF'][1]['slack']:.1f} ps (lane {worst['FF'][0]})."
        if passed else "At least one lane misses a check, as the table below shows.")
    lines += ["Worst slack by lane", "-------------------", ""]
    lines += paragraph(
        "Slack is the worst over the lane's accumulator registers. Clock arrival is the range of the "
        "``clk_core`` arrival at the lane's registers, early to late, with the 5% derates on cells and "
        "wires, and skew is the spread of their midpoints.")
    rows = []
    for lane in range(LANES):
        setup, hold = lanes["SS"][lane], lanes["FF"][lane]
        rows.append([str(lane), f"{setup['slack']:.1f}", f"{setup['early']:.1f} to {setup['late']:.1f}",
                     f"{setup['skew']:.1f}", f"{hold['slack']:.1f}", f"{hold['early']:.1f} to {hold['late']:.1f}",
                     f"{hold['skew']:.1f}", "pass" if setup["result"] == hold["result"] == "PASS" else "fail"])
    lines += table(["lane", "setup slack, SS (ps)", "clock arrival, SS (ps)", "skew, SS (ps)",
                    "hold slack, FF (ps)", "clock arrival, FF (ps)", "skew, FF (ps)", "result"], rows)
    lines += ["Clock arrival at each register", "------------------------------", ""]
    lines += paragraph(
        "The registers are ``g_lane[L].u_lane.accumulator[B]`` of the netlist, and the arrival is that of "
        "the rising ``clk_core`` edge at their clock pins, early and late.")
    rows = []
    for lane in range(LANES):
        for bit in range(WIDTH):
            ss, ff = clock["SS"][lane, bit], clock["FF"][lane, bit]
            rows.append([str(lane), str(bit), f"{ss[0]:.1f}", f"{ss[1]:.1f}", f"{ff[0]:.1f}", f"{ff[1]:.1f}"])
    lines += table(["lane", "bit", "SS early (ps)", "SS late (ps)", "FF early (ps)", "FF late (ps)"], rows)
    lines += layout_section(args.routed, commit, changed, read)
    lines += ["Run", "---", ""]
    lines += paragraph(
        f"The loop sessions ran in ``{loop}`` under ``make handoff`` and finished at "
        f"{written:%Y-%m-%d %H:%M} UTC. Their logs are ``SS.log`` and ``FF.log`` there, and the worst path "
        "of each lane is in ``acc_loop_SS_paths.rpt`` and ``acc_loop_FF_paths.rpt``.")
    text = "\n".join(lines)
    validate(text, args.out)
    Path(args.out).write_text(text)
    failed = [f"lane {lane} at {corner}" for corner, rows in lanes.items() for lane, row in rows.items()
              if row["result"] != "PASS"]
    if failed:
        print(f"FAIL acc loop document: negative slack in {', '.join(failed)}; wrote {args.out}", flush=True)
        return 1
    print(f"PASS acc loop document: {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL acc loop document: {error}", flush=True)
        sys.exit(1)
