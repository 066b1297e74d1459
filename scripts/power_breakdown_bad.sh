#!/usr/bin/env bash
# Power breakdown on bad inputs

set -uo pipefail
make_command=${1:?usage: power_breakdown_bad.sh MAKE_COMMAND RUN}
run=$(realpath "${2:?usage: power_breakdown_bad.sh MAKE_COMMAND RUN}")
bad=build/power/bad
rm -rf "$bad"
mkdir -p "$bad"
cases=0
missed=0

# Make a copy of the run from links, with the named folders as real folders of links
copy_run() {
    local copy=$bad/$1
    shift
    mkdir -p "$copy"
    for item in report.json power activity layout; do
        ln -s "$run/$item" "$copy/$item"
    done
    for folder in "$@"; do
        rm "$copy/$folder"
        mkdir "$copy/$folder"
        ln -s "$run/$folder"/* "$copy/$folder/"
    done
    echo "$copy"
}

# Run the breakdown on one bad copy, which must fail on a line that names the fault
expect_failure_on() {
    local name=$1 pattern=$2 copy=$3
    cases=$((cases + 1))
    echo "bad input: $name"
    if $make_command power-breakdown POWER_RUN="$copy" POWER_DIR="$bad/$name.work" > "$bad/$name.log" 2>&1; then
        echo "bad input: MISSED, $name passed, see $bad/$name.log"
        missed=$((missed + 1))
    elif ! grep -qE "^FAIL power-breakdown: .*$pattern" "$bad/$name.log"; then
        echo "bad input: MISSED, $name failed, but on no line that matches '$pattern', see $bad/$name.log"
        missed=$((missed + 1))
    else
        grep -E "^FAIL power-breakdown" "$bad/$name.log" | head -3 | sed 's/^/    /'
    fi
}

# Activity file missing
copy=$(copy_run missing_activity activity)
rm "$copy/activity/activity.tcl"
expect_failure_on missing_activity "missing file .*activity.tcl" "$copy"

# Instance table cut off inside a line
copy=$(copy_run truncated_table power)
rm "$copy/power/instances.tsv"
head -c 9000000 "$run/power/instances.tsv" > "$copy/power/instances.tsv"
expect_failure_on truncated_table "instances.tsv:[0-9]+: unparsed line" "$copy"

# Instance table with one power figure that is not a number
copy=$(copy_run unparsed_line power)
rm "$copy/power/instances.tsv"
awk -F'\t' 'BEGIN { OFS = "\t" } NR == 1000 { $3 = "n/a" } { print }' "$run/power/instances.tsv" > "$copy/power/instances.tsv"
expect_failure_on unparsed_line "instances.tsv:1000: unparsed line" "$copy"

# Report whose flop figure is 0.01 mW above the instances' sum
copy=$(copy_run wrong_sum)
rm "$copy/report.json"
python3 - "$run/report.json" "$copy/report.json" <<'PYTHON'
import json
import sys
report = json.load(open(sys.argv[1]))
report["figures"]["sequential_power_mw"] += 0.01
json.dump(report, open(sys.argv[2], "w"))
PYTHON
expect_failure_on wrong_sum "sequential_power_mw sums to" "$copy"

echo "bad input: $((cases - missed)) of $cases cases failed as they must"
[ "$missed" -eq 0 ]
