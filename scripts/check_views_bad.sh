#!/usr/bin/env bash
# View check on broken views

set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 VIEWS ROUTED SIGNOFF_REPORT" >&2
  exit 2
fi
views=$(realpath "$1")
routed=$2
report=$3
design=chenab_itx
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Run the check on one broken copy, which must fail with the given message
# $1 case name, $2 message the check must print, $3 command that breaks the copy in $case_dir
run_case() {
  local name=$1 expected=$2 breaker=$3
  case_dir=$work/$name
  mkdir -p "$case_dir"
  for file in "$views"/*; do
    ln -s "$file" "$case_dir/$(basename "$file")"
  done
  eval "$breaker"
  echo "check views bad: $name"
  python3 scripts/check_views.py --views "$case_dir" --netlist "$routed/6_final.v" --spef "$routed/6_final.spef" \
    --gds "$routed/6_final.gds" --def "$routed/6_final.def" $extra_options > "$work/$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q -- "$expected" "$work/$name.log"; then
    echo "check views bad: ok $name failed as it must ($(grep -m1 -- "$expected" "$work/$name.log"))"
    passed=$((passed + 1))
  else
    echo "check views bad: FAIL $name exited $status without '$expected'"
    tail -5 "$work/$name.log"
    failed=$((failed + 1))
  fi
  extra_options=
}

# Replace a linked view with an edited copy
edit_copy() {
  local file=$1 script=$2
  rm "$case_dir/$file"
  sed -e "$script" "$views/$file" > "$case_dir/$file"
}
extra_options=

# Break the abstract
run_case lef_pin_missing "FAIL LEF pins equal the ports" \
  'edit_copy $design.lef "/^  PIN resid_valid$/,/^  END resid_valid$/d"'
run_case lef_direction "FAIL LEF pin directions" \
  'edit_copy $design.lef "/^  PIN coef_ready$/,/^  END coef_ready$/s/DIRECTION OUTPUT/DIRECTION INPUT/"'
run_case lef_supply_layer "FAIL VDD is a power pin on M9" \
  'edit_copy $design.lef "/^  PIN VDD$/,/^  END VDD$/s/LAYER M9/LAYER M8/"'

# Give the fast view the slow clock-to-output, as a session with several corners does
run_case fast_view_slow "FAIL late clock-to-output of resid_valid is shorter at FF" \
  'rm $case_dir/${design}_ff.lib; sed -e "s/library (${design}_ss)/library (${design}_ff)/; s/nom_voltage : 0.63/nom_voltage : 0.77/" \
   $views/${design}_ss.lib > $case_dir/${design}_ff.lib'

# Give the fast view the slow minimum period alone, as the writer did with three corners loaded
run_case fast_view_slow_period "FAIL minimum period of clk_core is shorter at FF" \
  'edit_copy ${design}_ff.lib "s/values(\"510.44159\")/values(\"925.94507\")/"'

# Drop the arcs of one stream output
run_case output_arc_missing "FAIL ${design}_tt has arcs from clk_core" \
  'edit_copy ${design}_tt.lib "/pin(\"resid_last\")/,/pin(\"resid_ready\")/s/timing_type : rising_edge/timing_type : combinational/"'

# Cut a view short, remove one and hide the timer
run_case liberty_truncated "FAIL check views" \
  'rm $case_dir/${design}_ss.lib; head -c 300000 $views/${design}_ss.lib > $case_dir/${design}_ss.lib'
run_case view_missing "FAIL check views" 'rm $case_dir/${design}_tt.lib'
run_case timer_missing "FAIL OpenSTA" 'extra_options="--sta no-such-timer"'

# Change the netlist copy
run_case netlist_changed "FAIL $design.v equals" \
  'rm $case_dir/$design.v; sed -e "1s/^/\/\/ changed\n/" $views/$design.v > $case_dir/$design.v'

# Run the stall figure on an edited sign-off report
# The report's source hashes are first set to the checkout, so that only the edit can fail it.
# $1 case name, $2 message it must print (empty: it must pass), $3 Python that edits the report held in data
run_report_case() {
  local name=$1 expected=$2 edit=$3
  echo "check views bad: $name"
  python3 -c "import hashlib, json, sys; data = json.load(open(sys.argv[1])); \
inputs = data['inputs']; \
inputs.update({key: hashlib.sha256(open(key, 'rb').read()).hexdigest() for key in inputs if key.startswith(('rtl/', 'tb/'))}); \
$edit; json.dump(data, open(sys.argv[2], 'w'))" "$report" "$work/$name.json" ||
    { echo "check views bad: FAIL $name could not edit $report"; failed=$((failed + 1)); return; }
  python3 scripts/stall_figure.py "$work/$name.json" --out "$work/$name.txt" > "$work/$name.log" 2>&1
  status=$?
  if [ -z "$expected" ] && [ $status -eq 0 ]; then
    echo "check views bad: ok $name passed, so the cases below fail by their edit alone"
    passed=$((passed + 1))
  elif [ -n "$expected" ] && [ $status -ne 0 ] && grep -q -- "$expected" "$work/$name.log"; then
    echo "check views bad: ok $name failed as it must ($(grep -m1 -- "$expected" "$work/$name.log"))"
    passed=$((passed + 1))
  else
    echo "check views bad: FAIL $name exited $status${expected:+ without '$expected'}"
    tail -5 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

# Break the sign-off report
run_report_case report_unchanged "" "pass"
run_report_case stalls_nonzero "limit: 0, FAIL" \
  "data['checks']['bench']['figures']['bench_array_stall_cycles']['value'] = 3.0"
run_report_case rtl_changed "ran other sources than the checkout" \
  "data['inputs']['rtl/itx_sequencer.sv'] = '0' * 64"
run_report_case alternating_failed "run/test=alternating is fail" \
  "[item.update(status='fail') for item in data['checks']['bench']['items'] if item['name'] == 'run/test=alternating']"
run_report_case bench_missing "has no bench check" "del data['checks']['bench']"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
