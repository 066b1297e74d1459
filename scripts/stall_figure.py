#!/usr/bin/env python3
# Alternating-run stall count

import argparse
import hashlib
import json
import sys
from pathlib import Path

FIGURE = "bench_array_stall_cycles"
RUN = "run/test=alternating"


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Take the alternating-run stall count from a sign-off report")
    parser.add_argument("report", help="report.json of a sign-off run that ran the bench")
    parser.add_argument("--out", required=True, help="text report to write")
    args = parser.parse_args()

    # Read the bench check of the run
    report = json.loads(Path(args.report).read_text())
    bench = report.get("checks", {}).get("bench")
    if not bench:
        raise ValueError(f"{args.report} has no bench check")
    runs = {item["name"]: item["status"] for item in bench.get("items", [])}
    if runs.get(RUN) != "pass":
        raise ValueError(f"{args.report}: {RUN} is {runs.get(RUN, 'missing')}, not pass")
    figure = bench.get("figures", {}).get(FIGURE)
    if figure is None or not isinstance(figure.get("value"), (int, float)):
        raise ValueError(f"{args.report} has no figure {FIGURE}")

    # Match the run's RTL and bench with the checkout
    inputs = report.get("inputs", {})
    sources = sorted(name for name in inputs if name.startswith(("rtl/", "tb/")))
    if not any(name.startswith("rtl/") for name in sources):
        raise ValueError(f"{args.report} lists no RTL among its inputs")
    changed = [name for name in sources if not Path(name).is_file() or sha256(name) != inputs[name]]
    if changed:
        raise ValueError(f"{args.report} ran other sources than the checkout: {' '.join(changed)}")
    unlisted = sorted(str(path) for path in Path("rtl").glob("*.sv") if str(path) not in inputs)
    if unlisted:
        raise ValueError(f"{args.report} did not read {' '.join(unlisted)}")

    # Write the figure
    stalls = figure["value"]
    lines = [
        f"alternating-run stall count, from the bench check of {args.report}",
        f"sign-off verdict: {report.get('verdict', 'unknown')}",
        f"bench run {RUN}: pass",
        f"sources: {len(sources)} RTL and bench files, equal to the checkout",
        f"FIGURE array_stall_cycles {stalls:g}",
        f"limit: 0, {'PASS' if stalls == 0 else 'FAIL'}",
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"stall figure: {line}", flush=True)
    return 0 if stalls == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL stall figure: {error}", flush=True)
        sys.exit(1)
