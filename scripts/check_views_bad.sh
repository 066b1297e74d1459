#!/usr/bin/env bash
# View check on broken views

set -uo pipefail

usage="usage: $0 --views DIR --routed DIR --report SIGNOFF_REPORT --top-sdc SDC --guide RST --design NAME
  --routed-design NAME --outline DEF --other-outline DEF [--lef-sha256 HASH] [--sources DIR]"
sources=
lef_sha256=
views= routed= report= top_sdc= guide= design= routed_design= outline= other_outline=
while [ $# -gt 0 ]; do
  if [ $# -lt 2 ]; then echo "$usage" >&2; exit 2; fi
  case $1 in
    --views) views=$(realpath "$2") ;;
    --routed) routed=$2 ;;
    --report) report=$2 ;;
    --top-sdc) top_sdc=$(realpath "$2") ;;
    --guide) guide=$(realpath "$2") ;;
    --design) design=$2 ;;
    --routed-design) routed_design=$2 ;;
    --outline) outline=$2 ;;
    --other-outline) other_outline=$2 ;;
    --lef-sha256) lef_sha256=$2 ;;
    --sources) sources=$2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
  shift 2
done
for value in "$views" "$routed" "$report" "$top_sdc" "$guide" "$design" "$routed_design" "$outline" "$other_outline"; do
  if [ -z "$value" ]; then echo "$usage" >&2; exit 2; fi
done
prefix=${sources:+${sources%/}/}
renamed=$([ "$design" != "$routed_design" ] && echo yes || echo no)
echo "check views bad: views $design of the routed $routed_design in $views, outline $outline"
routed_files="$routed/6_final.odb $routed/6_final.def $routed/6_final.v $routed/6_final.spef $routed/6_final.gds"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Judge one case from its exit status and log
# $1 case name, $2 message it must print (empty: it must pass), $3 exit status, $4 log
judge() {
  local name=$1 expected=$2 status=$3 log=$4
  if [ -z "$expected" ] && [ "$status" -eq 0 ]; then
    echo "check views bad: ok $name passed, so the cases below fail by their edit alone"
    passed=$((passed + 1))
  elif [ -n "$expected" ] && [ "$status" -ne 0 ] && grep -q -- "$expected" "$log"; then
    echo "check views bad: ok $name failed as it must ($(grep -m1 -- "$expected" "$log"))"
    passed=$((passed + 1))
  else
    echo "check views bad: FAIL $name exited $status${expected:+ without '$expected'}"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
}

# Run the check on one broken copy, which must fail with the given message
# $1 case name, $2 message the check must print, $3 command that breaks the copy in $case_dir
run_case() {
  local name=$1 expected=$2 breaker=$3
  case_dir=$work/$name
  mkdir -p "$case_dir"
  for file in "$views"/*; do
    ln -s "$file" "$case_dir/$(basename "$file")"
  done
  case_top_sdc=$top_sdc
  case_guide=$guide
  case_arc_flat="$views/arc/flat_ss.rpt $views/arc/flat_ff.rpt"
  extra_options=
  eval "$breaker"
  echo "check views bad: $name"
  python3 scripts/check_views.py --views "$case_dir" --top "$design" --routed-top "$routed_design" \
    --netlist "$routed/6_final.v" --spef "$routed/6_final.spef" --gds "$routed/6_final.gds" \
    --def "$routed/6_final.def" --arc-flat $case_arc_flat --top-sdc "$case_top_sdc" --doc "$case_guide" --outline-def "$outline" \
    ${lef_sha256:+--lef-sha256 $lef_sha256} $extra_options > "$work/$name.log" 2>&1
  judge "$name" "$expected" $? "$work/$name.log"
}

# Replace a linked view with an edited copy
edit_copy() {
  local file=$1 script=$2
  rm "$case_dir/$file"
  sed -E -e "$script" "$views/$file" > "$case_dir/$file"
}

# Check the unbroken views first
run_case unchanged "" ':'

# Break the abstract
run_case lef_pin_missing "FAIL LEF pins equal the ports" \
  'edit_copy $design.lef "/^  PIN resid_valid$/,/^  END resid_valid$/d"'
run_case lef_direction "FAIL LEF pin directions" \
  'edit_copy $design.lef "/^  PIN coef_ready$/,/^  END coef_ready$/s/DIRECTION OUTPUT/DIRECTION INPUT/"'
run_case lef_supply_layer "FAIL VDD is a power pin on M9" \
  'edit_copy $design.lef "/^  PIN VDD$/,/^  END VDD$/s/LAYER M9/LAYER M8/"'
run_case lef_pin_moved "FAIL LEF pin shapes equal the" \
  'edit_copy $design.lef "/^  PIN coef_valid$/,/^  END coef_valid$/s/RECT +0 /RECT  0.048 /"'

# Give the abstract the die of the other product
other_size=$(python3 -c "import sys; sys.path.insert(0, 'scripts'); from check_views import die_size; \
print('%g BY %g' % die_size(sys.argv[1]))" "$other_outline") ||
  { echo "check views bad: FAIL no die in $other_outline"; exit 1; }
run_case lef_other_die "FAIL LEF size equals the die of $outline" \
  'edit_copy $design.lef "s/^  SIZE .* ;$/  SIZE $other_size ;/"'

# Change the abstract by a comment alone, which only the byte comparison sees
if [ -n "$lef_sha256" ]; then
  run_case lef_bytes "FAIL $design.lef equals byte for byte" 'edit_copy $design.lef "\$a # edited"'
fi

# Give a view the area of its cells and SRAMs, as the writer does
run_case cell_area "FAIL ${design}_ss has the area" \
  'edit_copy ${design}_ss.lib "s/^(\s*)area : [0-9.]+;$/\1area : 9112.419;/"'

# Give the fast view the slow clock-to-output, as a session with several corners does
run_case fast_view_slow "FAIL late clock-to-output of resid_valid is shorter at FF" \
  'rm $case_dir/${design}_ff.lib; sed -e "s/library (${design}_ss)/library (${design}_ff)/; s/nom_voltage : 0.63/nom_voltage : 0.77/" \
   $views/${design}_ss.lib > $case_dir/${design}_ff.lib'

# Give the fast view the slow minimum period alone, as the writer did with three corners loaded
copy_period() {
  rm "$case_dir/${design}_ff.lib"
  python3 - "$views/${design}_ss.lib" "$views/${design}_ff.lib" "$case_dir/${design}_ff.lib" <<'EOF'
import re
import sys
pattern = re.compile(r'pin\("clk_core"\).*?timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([\d.]+)"\)', re.S)
slow, fast = (open(name).read() for name in sys.argv[1:3])
period = pattern.search(fast)
open(sys.argv[3], "w").write(fast[:period.start(1)] + pattern.search(slow).group(1) + fast[period.end(1):])
EOF
}
run_case fast_view_slow_period "FAIL minimum period of clk_core is shorter at FF" copy_period

# Drop the arcs of one stream output
run_case output_arc_missing "FAIL ${design}_tt has arcs from clk_core" \
  'edit_copy ${design}_tt.lib "/pin\(\"resid_last\"\)/,/pin\(\"resid_ready\"\)/s/timing_type : rising_edge/timing_type : combinational/"'

# Break the shift views
run_case shift_scan_en_unchecked "FAIL ${design}_shift_ss has setup and hold of scan_en" \
  'edit_copy ${design}_shift_ss.lib "/pin\(\"scan_en\"\)/,/^    bus\(/s/timing_type : setup_rising/timing_type : combinational/"'
run_case shift_scan_out_unarced "FAIL ${design}_shift_ff has arcs from the chain's clock" \
  'edit_copy ${design}_shift_ff.lib "/pin\(\"scan_out\[8\]\"\)/,/pin\(\"scan_out\[7\]\"\)/s/timing_type : rising_edge/timing_type : combinational/"'
run_case shift_fast_view_slow "FAIL late shift clock-to-output of scan_out\[0\] is shorter at FF" \
  'rm $case_dir/${design}_shift_ff.lib; sed -e "s/library (${design}_shift_ss)/library (${design}_shift_ff)/; s/nom_voltage : 0.63/nom_voltage : 0.77/" \
   $views/${design}_shift_ss.lib > $case_dir/${design}_shift_ff.lib'
run_case shift_view_missing "FAIL check views" 'rm $case_dir/${design}_shift_ff.lib'

# Break the arc comparison with the flat block
# The top first exempts the block's delays from its derate as well, then keeps its check derate on the block.
run_case top_delay_exempt "FAIL top resid_valid late arrival" \
  'case_top_sdc=$case_dir/top.sdc; { cat $top_sdc; echo "set_timing_derate -early -cell_delay 1.0 [get_lib_cells */$design]"; \
   echo "set_timing_derate -late -cell_delay 1.0 [get_lib_cells */$design]"; } > $case_top_sdc'
run_case top_check_derate_kept "FAIL top coef_valid hold slack" \
  'case_top_sdc=$case_dir/top.sdc; grep -v "cell_check 1.0 \[get_lib_cells" $top_sdc > $case_top_sdc'
run_case flat_report_missing "FAIL check views" 'case_arc_flat="$views/arc/flat_ss.rpt $case_dir/no-such-report.rpt"'
run_case flat_fast_report_missing "FAIL check views: flat timing at ss, where the comparison takes ss ff" \
  'case_arc_flat=$views/arc/flat_ss.rpt'
run_case guide_setting_missing "FAIL .* states the top's 2 derate lines" \
  'case_guide=$case_dir/guide.rst; sed -e "s/-late -cell_check 1.0/-late -cell_check 1.05/" $guide > $case_guide'

# Break the comparison at FF
# Each case changes one fast figure, as a session with the slow corner loaded or a writer
# that drops the early arc would.
run_case flat_fast_from_slow "FAIL top resid_valid late arrival at FF" \
  'case_arc_flat="$views/arc/flat_ss.rpt $case_dir/flat_ff.rpt"; sed -e "1s/^corner ss$/corner ff/" \
   $views/arc/flat_ss.rpt > $case_dir/flat_ff.rpt'

# Copy the tables of one timing group of a pin into another, value lists only
# $1 view to copy from, $2 pin, $3 group copied, $4 group replaced in the FF view
# A group is hold_rising, setup_rising, late (rising_edge) or early (rising_edge with sdf_cond).
copy_tables() {
  rm "$case_dir/${design}_ff.lib"
  python3 - "$1" "$views/${design}_ff.lib" "$case_dir/${design}_ff.lib" "$2" "$3" "$4" <<'EOF_PYTHON'
import re
import sys
source_file, fast_file, out_file, pin, copied, replaced = sys.argv[1:]

def block(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return start, position + 1
    raise SystemExit(f"unclosed group at {start}")

def group(text, kind):
    pin_start, pin_end = block(text, text.index(f'pin("{pin}")'))
    for match in re.finditer(r"timing\(\) \{", text[pin_start:pin_end]):
        start, end = block(text, pin_start + match.start())
        body = text[start:end]
        timing_type = re.search(r"timing_type : (\w+);", body).group(1)
        name = timing_type if timing_type != "rising_edge" else ("early" if "sdf_cond" in body else "late")
        if name == kind:
            return start, end
    raise SystemExit(f"{pin} has no {kind} group")

source = open(source_file).read()
fast = open(fast_file).read()
start, end = group(source, copied)
values = re.findall(r'values\((.*?)\);', source[start:end], re.S)
start, end = group(fast, replaced)
targets = list(re.finditer(r'values\((.*?)\);', fast[start:end], re.S))
def shape(value):
    return [len(row.split(",")) for row in re.findall(r'"([^"]*)"', value)]

# Take the copied group whole, with the replaced group's condition, where the
# two groups' tables have other indexes
if [shape(value) for value in values] != [shape(target.group(1)) for target in targets]:
    source_start, source_end = group(source, copied)
    body = source[source_start:source_end]
    condition = re.search(r"\n\s*sdf_cond : [^;]*;", fast[start:end])
    body = re.sub(r"\n\s*sdf_cond : [^;]*;", "", body)
    if condition:
        type_line = re.search(r"timing_type : \w+;", body)
        body = body[:type_line.end()] + condition.group(0) + body[type_line.end():]
    print(f"{pin} {copied} and {replaced} tables differ in shape, so the {copied} group is copied whole")
else:
    body = fast[start:end]
    for value, target in reversed(list(zip(values, targets))):
        body = body[:target.start(1)] + value + body[target.end(1):]
open(out_file, "w").write(fast[:start] + body + fast[end:])
EOF_PYTHON
}
run_case fast_hold_from_slow "FAIL top ahb_hsel hold slack at FF" \
  'copy_tables $views/${design}_ss.lib ahb_hsel hold_rising hold_rising'
run_case fast_early_arc_dropped "FAIL top irq early arrival at FF" \
  'copy_tables $views/${design}_ff.lib irq late early'

# Cut a view short, remove one and hide the timer
run_case liberty_truncated "FAIL check views" \
  'rm $case_dir/${design}_ss.lib; head -c 300000 $views/${design}_ss.lib > $case_dir/${design}_ss.lib'
run_case view_missing "FAIL check views" 'rm $case_dir/${design}_tt.lib'
run_case timer_missing "FAIL OpenSTA" 'extra_options="--sta no-such-timer"'

# Change the netlist copy
run_case netlist_changed "FAIL $design.v equals" \
  'rm $case_dir/$design.v; sed -e "1s/^/\/\/ changed\n/" $views/$design.v > $case_dir/$design.v'

# Name another design in the constraints
other_design=$([ $renamed = yes ] && echo "$routed_design" || echo "${design}_other")
run_case sdc_other_design "FAIL ${design}_func.sdc names no design other than $design" \
  'edit_copy ${design}_func.sdc "1a current_design $other_design"'

# Leave the routed block's name in one view of the renamed copy, or change a renamed file
if [ $renamed = yes ]; then
  run_case netlist_old_module "FAIL check views: .*no module $design" \
    'rm $case_dir/$design.v; cp $routed/6_final.v $case_dir/$design.v'
  run_case spef_old_design "FAIL $design.spef equals $routed/6_final.spef but for its \*DESIGN line" \
    'rm $case_dir/$design.spef; cp $routed/6_final.spef $case_dir/$design.spef'
  run_case spef_changed "FAIL $design.spef equals $routed/6_final.spef but for its \*DESIGN line" \
    'edit_copy $design.spef "s/^\*DATE \"\"$/*DATE \"edited\"/"'
  run_case gds_old_top "FAIL $design.gds has the one top cell $design" \
    'rm $case_dir/$design.gds; cp $routed/6_final.gds $case_dir/$design.gds'
  drop_shape() {
    rm "$case_dir/$design.gds"
    ${PYTHON_EXE:-python3} - "$views/$design.gds" "$case_dir/$design.gds" <<'EOF_PYTHON'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
layer = next(index for index in layout.layer_indexes() if not top.shapes(index).is_empty())
shapes = top.shapes(layer)
shapes.erase(next(iter(shapes.each())))
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(sys.argv[2], options)
print(f"dropped one shape of {top.name} on layer {layout.get_info(layer)}")
EOF_PYTHON
  }
  run_case gds_shape_dropped "FAIL $design.gds equals $routed/6_final.gds in cells, shapes and instances" drop_shape
  run_case lef_old_foreign "FAIL LEF holds the one macro $design, FOREIGN $design" \
    'edit_copy $design.lef "s/^  FOREIGN $design /  FOREIGN $routed_design /"'
  run_case liberty_old_cell "FAIL ${design}_tt.lib names $routed_design nowhere" \
    'edit_copy ${design}_tt.lib "s/^  cell \(\"$design\"\) \{/  cell (\"$routed_design\") {/"'
  run_case liberty_old_library "FAIL ${design}_shift_ss.lib names $routed_design nowhere" \
    'edit_copy ${design}_shift_ss.lib "s/^library \(${design}_shift_ss\)/library (${routed_design}_shift_ss)/"'
fi

# Rename routed files that are already renamed, which the copy step must refuse
# $1 case name, $2 message it must print, $3 netlist, $4 parasitics, $5 GDS
run_rename_case() {
  local name=$1 expected=$2
  echo "check views bad: $name"
  ${PYTHON_EXE:-python3} scripts/handoff_rename.py --old "$routed_design" --new "$design" \
    --netlist "$3" "$work/$name.v" --spef "$4" "$work/$name.spef" --gds "$5" "$work/$name.gds" > "$work/$name.log" 2>&1
  judge "$name" "$expected" $? "$work/$name.log"
  rm -f "$work/$name.v" "$work/$name.spef" "$work/$name.gds"
}
if [ $renamed = yes ]; then
  run_rename_case rename_netlist_twice "FAIL handoff rename: .* has 0 module lines of $routed_design" \
    "$views/$design.v" "$routed/6_final.spef" "$routed/6_final.gds"
  run_rename_case rename_spef_twice "FAIL handoff rename: .* has 0 \*DESIGN lines of $routed_design" \
    "$routed/6_final.v" "$views/$design.spef" "$routed/6_final.gds"
  run_rename_case rename_gds_twice "FAIL handoff rename: .* not $routed_design alone" \
    "$routed/6_final.v" "$routed/6_final.spef" "$views/$design.gds"
fi

# Write the stall document from an edited sign-off report
# The report's source hashes are first set to the checkout, so that only the edit can fail it.
# $1 case name, $2 message it must print (empty: it must pass), $3 Python that edits the report held in data
run_report_case() {
  local name=$1 expected=$2 edit=$3
  echo "check views bad: $name"
  python3 -c "import hashlib, json, sys; data = json.load(open(sys.argv[1])); \
inputs = data['inputs']; \
inputs.update({key: hashlib.sha256(open(key, 'rb').read()).hexdigest() for key in inputs if key.startswith(('${prefix}rtl/', '${prefix}tb/'))}); \
$edit; json.dump(data, open(sys.argv[2], 'w'))" "$report" "$work/$name.json" ||
    { echo "check views bad: FAIL $name could not edit $report"; failed=$((failed + 1)); return; }
  python3 scripts/stall_figure.py "$work/$name.json" --routed $routed_files --sources "$sources" \
    --design-file "${DESIGN_FILE:-design.json}" --out "$work/$name.rst" \
    > "$work/$name.log" 2>&1
  judge "$name" "$expected" $? "$work/$name.log"
}

# Break the sign-off report
run_report_case report_unchanged "" "pass"
run_report_case stalls_nonzero "limit 0, FAIL" \
  "data['checks']['bench']['figures']['bench_array_stall_cycles']['value'] = 3.0"
run_report_case rtl_changed "ran other sources than the checkout" \
  "data['inputs']['${prefix}rtl/itx_sequencer.sv'] = '0' * 64"
run_report_case rtl_unread "did not read" \
  "del data['inputs']['${prefix}' + json.load(open('${DESIGN_FILE:-design.json}'))['files'][-1]]"
run_report_case layout_changed "read another layout than the routed block" \
  "data['inputs']['$routed/6_final.def'] = '0' * 64"
run_report_case alternating_failed "run/test=alternating is fail" \
  "[item.update(status='fail') for item in data['checks']['bench']['items'] if item['name'] == 'run/test=alternating']"
run_report_case bench_missing "has no bench check" "del data['checks']['bench']"

# Write the loop document from an edited copy of the loop report
# $1 case name, $2 message it must print (empty: it must pass), $3 command that breaks the copy in $loop_dir
run_loop_case() {
  local name=$1 expected=$2 breaker=$3
  loop_dir=$work/$name
  cp -r "$views/own/acc_loop" "$loop_dir"
  eval "$breaker"
  echo "check views bad: $name"
  python3 scripts/acc_loop_document.py --loop "$loop_dir" --routed $routed_files --out "$work/$name.rst" \
    > "$work/$name.log" 2>&1
  judge "$name" "$expected" $? "$work/$name.log"
}

# Break the loop report
run_loop_case loop_unchanged "" ':'
run_loop_case loop_register_missing "registers, expected 240" \
  'sed -i -e "/^g_lane\[5\]\.u_lane\.accumulator\[7\]/d" $loop_dir/acc_loop_SS_arrivals.txt'
run_loop_case loop_lane_failed "negative slack in lane 3 at FF" \
  'sed -i -E -e "s/^(   3 +FF .*)PASS$/\1FAIL/" $loop_dir/acc_loop_FF.txt'
run_loop_case loop_lane_missing "lanes \[0, 1, 2, 3, 4, 5, 6\]" \
  'sed -i -E -e "/^   7 +SS /d" $loop_dir/acc_loop_SS.txt'
run_loop_case loop_other_layout "which is not a routed file given" \
  'sed -i -e "s|^acc loop: SS corner, setup check, .*|acc loop: SS corner, setup check, build/flow/5_route.def|" $loop_dir/SS.log'

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
