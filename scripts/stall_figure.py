#!/usr/bin/env python3
# Alternating-run stall count

import argparse
import json
import os
import sys
from pathlib import Path

from handoff_release import checkout, layout_section, paragraph, sha256, table, validate

FIGURE = "bench_array_stall_cycles"
RUN = "run/test=alternating"
LIMIT = 0


def main():
    parser = argparse.ArgumentParser(description="Write the alternating-run stall count of a sign-off report")
    parser.add_argument("report", help="report.json of a sign-off run that ran the bench")
    parser.add_argument("--routed", nargs="+", required=True, help="files of the routed block")
    parser.add_argument("--out", required=True, help="document to write")
    parser.add_argument("--sources", default="", help="folder that holds the run's rtl/ and tb/, if not the checkout's")
    parser.add_argument("--design-file", default="design.json", help="the product's design file, whose RTL the run must read")
    args = parser.parse_args()
    root = args.sources.rstrip("/") + "/" if args.sources else ""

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
    print(f"stall figure: {args.report}, bench {bench.get('status')}, {RUN} pass", flush=True)

    # Match the run's RTL and bench with the checkout
    inputs = report.get("inputs", {})
    sources = sorted(name for name in inputs if name.startswith((root + "rtl/", root + "tb/")))
    if not any(name.startswith(root + "rtl/") for name in sources):
        raise ValueError(f"{args.report} lists no RTL among its inputs")
    changed = [name for name in sources if not Path(name).is_file() or sha256(name) != inputs[name]]
    if changed:
        raise ValueError(f"{args.report} ran other sources than the checkout: {' '.join(changed)}")
    design_files = json.loads(Path(args.design_file).read_text()).get("files", [])
    if not design_files:
        raise ValueError(f"{args.design_file} lists no files")
    unlisted = sorted(root + name for name in design_files if root + name not in inputs)
    if unlisted:
        raise ValueError(f"{args.report} did not read {' '.join(unlisted)}")
    print(f"stall figure: {len(sources)} RTL and bench files equal the checkout", flush=True)

    # Match the run's layout with the routed block
    # A run may read other layouts too, such as the start of a frozen check, so
    # only the routed block's own paths are compared.
    routed = {os.path.normpath(path): path for path in args.routed}
    layout = sorted(name for name in inputs if os.path.normpath(name) in routed)
    differ = [name for name in layout if sha256(routed[os.path.normpath(name)]) != inputs[name]]
    if differ:
        raise ValueError(f"{args.report} read another layout than the routed block: {' '.join(differ)}")
    print(f"stall figure: {len(layout)} layout files equal the routed block", flush=True)
    commit, changed_files = checkout()

    # Write the document
    stalls = figure["value"]
    verdict = report.get("verdict", "unknown")
    others = []
    for name, check in sorted(report.get("checks", {}).items()):
        if check.get("status") in ("pass", "n/a"):
            continue
        texts = [item.get("text", "") for item in check.get("items", []) if item.get("status") not in ("pass", "n/a")]
        others.append(f"``{name}`` ({check.get('status')}{': ' + texts[0] if texts else ''})")
    lines = ["Chenab-ITX array stalls of the alternating run", "==============================================", ""]
    lines += paragraph(
        "The alternating run of the testbench (``test=alternating``) streams 4x4, 32x32 DST-7 and 64x64 "
        "blocks through ``chenab_itx`` in turn, checks every output block against the reference model and "
        "then reads ``ARRAY_STALL_CYCLES`` over AHB-Lite. The specification's limit for that count is "
        f"{LIMIT}.")
    lines += table(["figure", "value", "limit", "result"],
                   [["``ARRAY_STALL_CYCLES`` after the alternating run", f"{stalls:g}", str(LIMIT),
                     "pass" if stalls <= LIMIT else "fail"]])
    lines += ["Run", "---", ""]
    lines += paragraph(
        f"The count is the figure ``{FIGURE}`` of the bench check in ``{args.report}`` "
        f"(SHA-256 ``{sha256(args.report)}``), written by sign-off version {report.get('version', 'unknown')}. "
        f"The bench check's status is {bench.get('status')}, and its run ``{RUN}`` passed. Only that run "
        "reports the figure.")
    not_run = report.get("not_run", [])
    lines += paragraph(
        f"The run's verdict is {verdict}."
        + (f" It ran {', '.join(f'``{name}``' for name in report.get('checks', {}))} alone and left the other "
           f"{len(not_run)} checks out." if not_run else "")
        + (f" The checks that did not pass are {'; '.join(others)}." if others else
           " Every check that it ran passed or had nothing to judge."))
    lines += paragraph(
        f"The run read {len(sources)} RTL and testbench files, and each equals the checkout, so the count "
        "holds for this release. The hand-off stops with an error when any of them differs.")
    lines += table(["source", "SHA-256"], [[f"``{name}``", f"``{inputs[name]}``"] for name in sources],
                   widths=[30, 70])
    lines += layout_section(args.routed, commit, changed_files, {Path(name).name for name in layout})
    lines += paragraph(
        (f"The sign-off run read {' and '.join(f'``{Path(name).name}``' for name in layout)} of this routed "
         "block, with the SHA-256 given above. The bench itself runs the RTL and reads no layout.")
        if layout else
        "The sign-off run read no layout file, so the count rests on the RTL and the testbench alone.")
    text = "\n".join(lines)
    validate(text, args.out)
    Path(args.out).write_text(text)
    print(f"stall figure: FIGURE array_stall_cycles {stalls:g}, limit {LIMIT}, "
          f"{'PASS' if stalls <= LIMIT else 'FAIL'}; wrote {args.out}", flush=True)
    return 0 if stalls <= LIMIT else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL stall figure: {error}", flush=True)
        sys.exit(1)
