#!/usr/bin/env bash
# Own checks on bad inputs

set -uo pipefail
make_command=${1:?usage: own_checks_bad.sh MAKE_COMMAND}
product=${PRODUCT:?PRODUCT names the product whose layout is checked}
flow=${FLOW_RESULTS:?FLOW_RESULTS names the layout folder of the product}
bad=${OWN_DIR:?OWN_DIR names the own check folder of the product}/bad
def_file=${OWN_DEF:-$flow/3_place.def}
chains=${OWN_CHAINS:-$flow/scan_chains.txt}
spares=${OWN_SPARES:-$flow/spare_clusters.txt}
threads=${THREADS:-4}
dropin=chenab_itx_g12
rm -rf "$bad"
mkdir -p "$bad"
cases=0
missed=0
unmade=0
echo "bad input: $product, layout in $flow"

# Run make on the product's layout
# A PRODUCT or FLOW_RESULTS among the arguments overrides these, because the last one given wins.
run_make() {
    $make_command PRODUCT="$product" FLOW_RESULTS="$flow" "$@"
}

# Count an input that could not be made, which fails the script
not_made() {
    echo "bad input: MISSED, $1"
    unmade=$((unmade + 1))
}

# Check that the layout files the cases start from are there
for input in "$def_file" "$chains" "$spares" "$flow/2_1_floorplan.def" "$flow/3_place.def"; do
    [ -f "$input" ] || not_made "$input is missing"
done

# Run one target on a bad input, which must fail
expect_failure() {
    local name=$1
    shift
    cases=$((cases + 1))
    echo "bad input: $name"
    if run_make "$@" > "$bad/$name.log" 2>&1; then
        echo "bad input: MISSED, $name passed, see $bad/$name.log"
        missed=$((missed + 1))
    else
        grep -E "^FAIL|: FAIL" "$bad/$name.log" | head -3 | sed 's/^/    /'
    fi
}

# Run one target on a bad input, which must fail on a line that names the fault
expect_failure_on() {
    local name=$1 pattern=$2
    shift 2
    cases=$((cases + 1))
    echo "bad input: $name"
    if run_make "$@" > "$bad/$name.log" 2>&1; then
        echo "bad input: MISSED, $name passed, see $bad/$name.log"
        missed=$((missed + 1))
    elif ! grep -qE "^FAIL $pattern" "$bad/$name.log"; then
        echo "bad input: MISSED, $name failed, but on no line 'FAIL $pattern', see $bad/$name.log"
        missed=$((missed + 1))
    else
        grep -E "^FAIL $pattern" "$bad/$name.log" | head -3 | sed 's/^/    /'
    fi
}

# Tighter SLVT limit
expect_failure slvt_limit slvt SLVT_LIMIT_PCT=1

# DEF cut off inside its components
head -c 2000000 "$def_file" > "$bad/truncated.def"
expect_failure slvt_truncated slvt OWN_DEF="$bad/truncated.def"
expect_failure utilization_truncated utilization OWN_DEF="$bad/truncated.def"

# DEF with a cell that no LEF gives
sed '0,/ BUFx2_ASAP7_75t_R / s// BUFx2_UNKNOWN_R /' "$def_file" > "$bad/unknown_cell.def"
expect_failure utilization_unknown_cell utilization OWN_DEF="$bad/unknown_cell.def"

# Core clock at 500 ps, so the accumulator loop misses setup
mkdir -p "$bad/constraints"
cp constraints/*.sdc "$bad/constraints/"
sed -i 's/^set core_period 833$/set core_period 500/' "$bad/constraints/func.sdc"
grep -q "core_period 500" "$bad/constraints/func.sdc" || not_made "the core period was not changed"
expect_failure acc_loop_period acc-loop OWN_SDC="$bad/constraints/func.sdc" OWN_DIR="$bad/own"

# One accumulator flop of lane 3 renamed, so the lane has 29
sed 's/g_lane\\\[3\\\]\.u_lane\.accumulator\\\[7\\\]/g_lane\\[3\\].u_lane.spare\\[7\\]/g' "$def_file" \
    > "$bad/renamed_flop.def"
cmp -s "$def_file" "$bad/renamed_flop.def" && not_made "no accumulator flop of lane 3 was renamed"
expect_failure acc_loop_renamed acc-loop OWN_DEF="$bad/renamed_flop.def" OWN_DIR="$bad/own"

# Chain files with the last flop of chain 3 moved to chain 4, and with two neighbours swapped
python3 - "$chains" "$bad" <<'EOF' || not_made "the chain files were not written"
import sys
source, bad = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines()
headers = {int(line.split()[1]): number for number, line in enumerate(lines) if line.startswith("chain ")}
moved = list(lines)
flop = moved.pop(headers[4] - 1)
moved.insert(headers[4] + int(lines[headers[4]].split()[-1]), flop)
for chain, change in ((3, -1), (4, 1)):
    words = moved[headers[chain] - (chain == 4)].split()
    words[-1] = str(int(words[-1]) + change)
    moved[headers[chain] - (chain == 4)] = " ".join(words)
open(f"{bad}/chains_moved.txt", "w").write("\n".join(moved) + "\n")
swapped = list(lines)
first = headers[3] + 100
swapped[first], swapped[first + 1] = swapped[first + 1], swapped[first]
open(f"{bad}/chains_swapped.txt", "w").write("\n".join(swapped) + "\n")
EOF
expect_failure scan_moved scan-shift OWN_CHAINS="$bad/chains_moved.txt" OWN_DIR="$bad/own"
expect_failure scan_swapped scan-shift OWN_CHAINS="$bad/chains_swapped.txt" OWN_DIR="$bad/own"

# Layouts with one spare cluster missing or moved 5.4 um east, one with a spare flop on the fabric
# clock, and a chain file with that flop in the fabric chain
# Each takes the first cluster on clk_core at the register unit, whose registers are all on clk_core.
python3 - "$def_file" "$flow/3_place.def" "$spares" "$chains" "$bad" <<'EOF' || not_made "the spare inputs were not made"
import re
import sys

def_file, placed_def, spares, chains, bad = sys.argv[1:]
clusters = [line.split() for line in open(spares) if line.startswith("cluster ")]
cluster = next(words[1] for words in clusters if words[6] == "clk_core" and words[7] == "regs")
flop = f"{cluster}_dff0"


def split(text):
    head, rest = text.split("\nCOMPONENTS ", 1)
    components, rest = rest.split("\nEND COMPONENTS\n", 1)
    middle, rest = rest.split("\nNETS ", 1)
    nets, tail = rest.split("\nEND NETS\n", 1)
    return [head, components, middle, nets, tail]


def join(parts):
    head, components, middle, nets, tail = parts
    return f"{head}\nCOMPONENTS {components}\nEND COMPONENTS\n{middle}\nNETS {nets}\nEND NETS\n{tail}"


def recount(section, change):
    count, rest = section.split(" ", 1)
    return f"{int(count) + change} {rest}"


# Remove the cells, their pins on every net and the tie nets
def without_cluster(text):
    parts = split(text)
    parts[1], cells = re.subn(rf"\n\s*- {cluster}_\w+ [^;\n]*;", "", parts[1])
    parts[3], ties = re.subn(rf"\n\s*- {cluster}_(lo|hi) [^;]*;", "", parts[3])
    parts[3], pins = re.subn(rf"\( {cluster}_\w+ \w+ \) ?", "", parts[3])
    if cells != 14 or ties != 2 or pins < 8:
        sys.exit(f"bad input: {cluster} lost {cells} cells, {ties} tie nets and {pins} pins")
    parts[1] = recount(parts[1], -cells)
    parts[3] = recount(parts[3], -ties)
    return join(parts)


# Shift every cell of the cluster east
def moved_cluster(text, step):
    parts = split(text)
    pattern = rf"(\n\s*- {cluster}_\w+ \S+ \+ FIXED \( )(\d+) "
    parts[1], cells = re.subn(pattern, lambda match: f"{match.group(1)}{int(match.group(2)) + step} ", parts[1])
    if cells != 14:
        sys.exit(f"bad input: moved {cells} cells of {cluster}")
    return join(parts)


# Take one flop's clock pin to the net of the clk_fabric port
def flop_on_fabric(text):
    parts = split(text)
    pin = f"( {flop} CLK )"
    if parts[3].count(pin) != 1:
        sys.exit(f"bad input: {pin} is on {parts[3].count(pin)} nets")
    parts[3] = parts[3].replace(pin, "")
    port = "( PIN clk_fabric )"
    if parts[3].count(port) != 1:
        sys.exit("bad input: no single net on the clk_fabric port")
    parts[3] = parts[3].replace(port, f"{port} {pin}")
    return join(parts)


routed = open(def_file).read()
placed = open(placed_def).read()
open(f"{bad}/spare_missing.def", "w").write(without_cluster(routed))
open(f"{bad}/spare_wrong_clock.def", "w").write(flop_on_fabric(routed))
open(f"{bad}/placed_spare_missing.def", "w").write(without_cluster(placed))
open(f"{bad}/placed_spare_moved.def", "w").write(moved_cluster(placed, 5400))

# Move the flop from its chain to the head of the fabric chain
chain_list = []
for line in open(chains).read().splitlines():
    if line.startswith("chain "):
        chain_list.append([line.split(), []])
    elif line and not line.startswith("#"):
        chain_list[-1][1].append(line)
for header, members in chain_list:
    if flop in members:
        members.remove(flop)
        header[-1] = str(len(members))
    if header[2] == "clk_fabric":
        members.insert(0, flop)
        header[-1] = str(len(members))
with open(f"{bad}/chains_spare_fabric.txt", "w") as handle:
    for header, members in chain_list:
        handle.write(" ".join(header) + "\n" + "".join(member + "\n" for member in members))
print(f"bad input: {cluster} removed, moved, and {flop} put on clk_fabric")
EOF
expect_failure_on spare_missing "(cluster spare_[0-9_]+:|spare count)" spare-report \
    OWN_DEF="$bad/spare_missing.def" OWN_SPARES="$spares" OWN_DIR="$bad/own"
expect_failure_on spare_wrong_clock "cluster spare_[0-9_]+ clock" spare-report \
    OWN_DEF="$bad/spare_wrong_clock.def" OWN_SPARES="$spares" OWN_DIR="$bad/own"
expect_failure_on floorplan_spare_missing "spare clusters whole" -o "$flow/3_place.odb" check-floorplan \
    FLOW_RESULTS="$flow" CHECK_PLACED_DEF="$bad/placed_spare_missing.def"
expect_failure_on floorplan_spare_moved "spare clusters in place" -o "$flow/3_place.odb" check-floorplan \
    FLOW_RESULTS="$flow" CHECK_PLACED_DEF="$bad/placed_spare_moved.def"
expect_failure_on scan_spare_fabric "scan shift: [0-9]+ spare flops" scan-shift \
    OWN_CHAINS="$bad/chains_spare_fabric.txt" OWN_SPARES="$spares" OWN_DIR="$bad/own"

# Layout and cluster list without the grid cluster at the northwest corner, so that the logic
# cells in that corner lie beyond reach. A cluster inside the grid has others on four sides,
# which still reach its place within 15 um.
python3 - "$def_file" "$spares" "$bad" <<'EOF' || not_made "the reach case was not made"
import re
import sys

def_file, spares, bad = sys.argv[1:]
lines = open(spares).read().splitlines()
grid = [line.split() for line in lines if line.startswith("cluster ") and line.split()[7] == "grid"]
west = min(float(words[2]) for words in grid)
north = max(float(words[3]) for words in grid)
cluster = min(grid, key=lambda words: float(words[2]) - west + north - float(words[3]))[1]

# Remove the cells, their pins on every net and the tie nets
head, rest = open(def_file).read().split("\nCOMPONENTS ", 1)
components, rest = rest.split("\nEND COMPONENTS\n", 1)
middle, rest = rest.split("\nNETS ", 1)
nets, tail = rest.split("\nEND NETS\n", 1)
components, cells = re.subn(rf"\n\s*- {cluster}_\w+ [^;\n]*;", "", components)
nets, ties = re.subn(rf"\n\s*- {cluster}_(lo|hi) [^;]*;", "", nets)
nets, pins = re.subn(rf"\( {cluster}_\w+ \w+ \) ?", "", nets)
if cells != 14 or ties != 2:
    sys.exit(f"bad input: {cluster} lost {cells} cells and {ties} tie nets")
count, body = components.split(" ", 1)
components = f"{int(count) - cells} {body}"
count, body = nets.split(" ", 1)
nets = f"{int(count) - ties} {body}"
with open(f"{bad}/spare_gone.def", "w") as handle:
    handle.write(f"{head}\nCOMPONENTS {components}\nEND COMPONENTS\n{middle}\nNETS {nets}\nEND NETS\n{tail}")
with open(f"{bad}/spare_gone_clusters.txt", "w") as handle:
    handle.write("".join(line + "\n" for line in lines if not line.startswith(f"cluster {cluster} ")))
print(f"bad input: {cluster} removed from the layout and the cluster list")
EOF
expect_failure_on spare_reach "distance to the nearest cluster" spare-report \
    OWN_DEF="$bad/spare_gone.def" OWN_SPARES="$bad/spare_gone_clusters.txt" OWN_DIR="$bad/own"

# Floorplan whose rows all sit one row higher, so that the core leaves the frozen outline
python3 - "$flow/2_1_floorplan.def" "$bad/floorplan_row_up.def" <<'EOF' || not_made "the moved rows were not made"
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
rows = re.findall(r"^ROW \S+ \S+ \d+ (\d+) ", text, flags=re.M)
levels = sorted({int(y) for y in rows})
if len(levels) < 2:
    sys.exit(f"bad input: {len(levels)} row levels in {source}")
step = levels[1] - levels[0]
text = re.sub(r"^(ROW \S+ \S+ \d+ )(\d+)", lambda match: f"{match.group(1)}{int(match.group(2)) + step}", text,
              flags=re.M)
open(target, "w").write(text)
print(f"bad input: {len(rows)} rows moved up by {step} database units")
EOF
expect_failure_on floorplan_row_up "floorplan (core|rows)" -o "$flow/3_place.odb" check-floorplan \
    FLOW_RESULTS="$flow" CHECK_FLOORPLAN_DEF="$bad/floorplan_row_up.def"

# Floorplan with the VSS straps on M7 drawn on M6, so that no SRAM has a VSS strap on M7
python3 - "$flow/2_1_floorplan.def" "$bad/floorplan_m7_vss.def" <<'EOF' || not_made "the floorplan without VSS straps on M7 was not made"
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
start = text.index("\nSPECIALNETS")
end = text.index("\nEND SPECIALNETS")
nets = re.split(r"(?=\n    - )", text[start:end])
count = 0
for index, net in enumerate(nets):
    if net.startswith("\n    - VSS "):
        nets[index], count = re.subn(r"\b(ROUTED|NEW) M7 (\d+) \+ SHAPE STRIPE", r"\1 M6 \2 + SHAPE STRIPE", net)
if count == 0:
    sys.exit("bad input: no VSS strap on M7 in the floorplan")
open(target, "w").write(text[:start] + "".join(nets) + text[end:])
print(f"bad input: {count} VSS straps moved from M7 to M6")
EOF
expect_failure_on floorplan_m7_vss "SRAM M7 straps" -o "$flow/3_place.odb" check-floorplan \
    FLOW_RESULTS="$flow" CHECK_FLOORPLAN_DEF="$bad/floorplan_m7_vss.def"

# Floorplan that lost one SRAM, from which the start of the frozen check must not be made
# Only a product whose frozen check starts from an outline file without cells has this case.
frozen_start=$($make_command --no-print-directory -s PRODUCT="$product" print-FROZEN_START 2>/dev/null)
if [ -n "$frozen_start" ]; then
    python3 - "$flow/2_1_floorplan.def" "$bad/floorplan_sram_lost.def" <<'EOF' || not_made "the floorplan without one SRAM was not made"
import sys

source, target = sys.argv[1:]
lines = open(source).read().split("\n")
kept = [line for line in lines if not line.startswith("    - g_bank\\[1\\].u_bank.g_macro\\[3\\].u_sram.u_macro ")]
if len(kept) != len(lines) - 1:
    sys.exit("bad input: the floorplan holds no SRAM g_bank[1].g_macro[3]")
open(target, "w").write("\n".join(kept))
print("bad input: SRAM g_bank[1].g_macro[3] removed from the floorplan")
EOF
    expect_failure_on frozen_start_sram_lost "frozen start" frozen-start \
        FROZEN_FLOORPLAN_DEF="$bad/floorplan_sram_lost.def" FROZEN_START="$bad/frozen_start.def"
fi

# Floorplan with two neighbouring pins in the middle of the west edge swapped along it
# Only the coordinate along the edge is swapped, so that each pin keeps its own layer and reach.
python3 - "$flow/2_1_floorplan.def" "$bad/floorplan_pins_swapped.def" "$bad/floorplan_pins_swapped.pattern" \
    <<'EOF' || not_made "the swapped pins were not made"
import re
import sys

sys.path.insert(0, "scripts")
from check_floorplan import read_def, signal_pins_by_edge

source, target, pattern_file = sys.argv[1:]
_, places = signal_pins_by_edge(read_def(source))
order = [name for _, name in places["west"]]
position = len(order) // 2
first, second = order[position], order[position + 1]
text = open(source).read()
spots = {}
for name in (first, second):
    found = re.findall(rf"\n\s*- {re.escape(name)} \+ NET [^;]*?\+ PLACED \( (-?\d+) (-?\d+) \)", text)
    if len(found) != 1:
        sys.exit(f"bad input: {len(found)} placed statements for pin {name}")
    spots[name] = found[0]


def moved(match):
    name = match.group(2)
    other = second if name == first else first
    return f"{match.group(1)}{match.group(3)} {spots[other][1]} )"


text, count = re.subn(rf"(\n\s*- ({re.escape(first)}|{re.escape(second)}) \+ NET [^;]*?\+ PLACED \( )(-?\d+) (-?\d+) \)",
                      moved, text)
if count != 2:
    sys.exit(f"bad input: {count} pins swapped")
open(target, "w").write(text)
open(pattern_file, "w").write(f"floorplan pin order: .*{re.escape(second)} is pin {position + 1} from the south end "
                              f"of the west edge, where release 1.0 has {re.escape(first)}")
print(f"bad input: {first} and {second}, pins {position + 1} and {position + 2} of the west edge, swapped")
EOF
pins_pattern=$(cat "$bad/floorplan_pins_swapped.pattern" 2>/dev/null) || pins_pattern="pin order of the swapped pins"
expect_failure_on floorplan_pins_swapped "$pins_pattern" -o "$flow/3_place.odb" check-floorplan \
    CHECK_FLOORPLAN_DEF="$bad/floorplan_pins_swapped.def"

# A derivative's checks on the drop-in's placement, whose die is release 1.0's
if [ "$product" != "$dropin" ]; then
    dropin_build=$($make_command -s --eval 'product-build: ; @echo $(PRODUCT_BUILD)' product-build PRODUCT=$dropin)
    dropin_placed=$dropin_build/flow/3_place.def
    [ -f "$dropin_placed" ] || not_made "no placement of the drop-in at $dropin_placed"
    expect_failure_on mixed_product "placed die" -o "$flow/3_place.odb" check-floorplan \
        CHECK_PLACED_DEF="$dropin_placed"
else
    echo "bad input: the mixed-product case runs on the derivatives"
fi

# Compare copies with the layout of the product's release, which must fail on each file named
product_value() {
    $make_command -s --eval "product-value: ; @echo \$($1)" product-value PRODUCT="$product"
}
release=$(product_value RELEASE_REFERENCE_NAME)

expect_release_failure() {
    local name=$1 folder=$2 file
    shift 2
    cases=$((cases + 1))
    echo "bad input: $name"
    if run_make release-compare FLOW_RESULTS="$folder" RELEASE_FILES="$*" > "$bad/$name.log" 2>&1; then
        echo "bad input: MISSED, $name passed, see $bad/$name.log"
        missed=$((missed + 1))
        return
    fi
    for file in "$@"; do
        if ! grep -qF "release compare: $file differs from $release's" "$bad/$name.log"; then
            echo "bad input: MISSED, $name failed, but $file was not found to differ, see $bad/$name.log"
            missed=$((missed + 1))
            return
        fi
    done
    grep -E "^release compare|^FAIL" "$bad/$name.log" | sed 's/^/    /'
}

if [ -n "$release" ]; then
    # Floorplans with the array centre as set and moved east by 0.01 of the core
    # The unchanged one must equal the release's, or the moved one proves nothing.
    product_settings=$(product_value PRODUCT_SETTINGS)
    centre_x=$(awk '$1 == "set" && $2 == "array_centre_x" {value = $3 + 0.01} END {print value}' \
        flow/settings.tcl $product_settings)
    [ -n "$centre_x" ] || not_made "no array_centre_x in flow/settings.tcl $product_settings"
    mkdir -p "$bad/release_centre"
    printf '# Settings with the array centre moved\nset array_centre_x %s\n' "$centre_x" \
        > "$bad/release_centre/settings.tcl"
    for variant in same centre; do
        folder=$bad/release_$variant/flow
        if [ "$variant" = same ]; then
            extra=()
        else
            extra=(PRODUCT_SETTINGS="$product_settings $bad/release_centre/settings.tcl")
        fi
        echo "bad input: floorplan of $product in $folder"
        run_make floorplan "${extra[@]}" FLOW_RESULTS="$folder" THREADS="$threads" > "$bad/release_$variant.log" 2>&1 ||
            not_made "the floorplan in $folder was not built, see $bad/release_$variant.log"
    done
    if run_make release-compare FLOW_RESULTS="$bad/release_same/flow" RELEASE_FILES=2_1_floorplan.def \
        > "$bad/release_same_compare.log" 2>&1; then
        grep "^PASS" "$bad/release_same_compare.log" | sed 's/^/    unchanged settings: /'
    else
        not_made "the floorplan with the settings as they are differs from $release's, see $bad/release_same_compare.log"
    fi
    corridors=$(grep -h "^floorplan: trunk corridor" "$bad"/release_{same,centre}/flow/logs/2_1_floorplan.log 2>/dev/null |
        sort -u | wc -l)
    [ "$corridors" -eq 2 ] || not_made "the moved centre did not change the trunk corridor of the floorplan"
    expect_release_failure release_centre_moved "$bad/release_centre/flow" 2_1_floorplan.def

    # Copies of the final DEF, netlist and GDS with one byte changed in each
    # The product's own files must equal the release's first.
    final_files=(6_final.def 6_final.v 6_final.gds)
    if run_make release-compare RELEASE_FILES="${final_files[*]}" > "$bad/release_same_final.log" 2>&1; then
        grep "^PASS" "$bad/release_same_final.log" | sed 's/^/    unchanged files: /'
    else
        not_made "the final files of $product differ from $release's, see $bad/release_same_final.log"
    fi
    mkdir -p "$bad/release_byte"
    python3 - "$flow" "$bad/release_byte" "${final_files[@]}" <<'EOF' || not_made "the changed copies were not made"
import shutil
import sys

source, target, *names = sys.argv[1:]
for name in names:
    shutil.copyfile(f"{source}/{name}", f"{target}/{name}")
    with open(f"{target}/{name}", "r+b") as handle:
        middle = handle.seek(0, 2) // 2
        handle.seek(middle)
        byte = handle.read(1)[0]
        handle.seek(middle)
        handle.write(bytes([byte ^ 1]))
    print(f"bad input: byte {middle} of {name} changed from {byte:#04x} to {byte ^ 1:#04x}")
EOF
    expect_release_failure release_byte_changed "$bad/release_byte" "${final_files[@]}"
else
    echo "bad input: $product has no earlier release, so no layout comparison"
fi

# Placement in which the first clock gate's enable is taken from the coef_valid port
python3 - "$flow/3_place.def" "$bad/gate_from_port.def" <<'EOF' || not_made "the port-driven enable was not planted"
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
gate = re.search(r"^\s*- (\S+) ICG\w+ ", text, flags=re.M)
if gate is None:
    sys.exit(f"bad input: no clock gate in {source}")
pin = f"( {gate.group(1)} ENA )"
port = "( PIN coef_valid )"
if text.count(pin) != 1 or text.count(port) != 1:
    sys.exit(f"bad input: {pin} on {text.count(pin)} nets, {port} on {text.count(port)}")
text = text.replace(pin, "").replace(port, f"{port} {pin}")
open(target, "w").write(text)
print(f"bad input: {gate.group(1)}/ENA taken to coef_valid")
EOF
expect_failure_on gate_enable_port "clock-gate enable from a port" path-classes CLASS_STAGE=place \
    CLASS_DEF_FILE="$bad/gate_from_port.def" CLASS_REPORT="$bad/path_classes_place.txt"

# Layout in which registers nearest the cluster on clk_fabric are moved to clk_core until the
# vote of its eight nearest registers is four against four, a tie that goes to clk_core as in
# the spares stage. The memory derivative has no cluster on clk_fabric, and a tie on a
# clk_core cluster goes to its own clock, so there five of the eight registers nearest the
# first cluster with all eight on clk_core are moved to clk_fabric, which then wins the vote.
python3 - "$def_file" "$spares" "$bad/spare_tie_vote.def" "$bad/spare_tie_vote.pattern" \
    <<'EOF_PY' || not_made "the tied vote was not planted"
import math
import os
import sys

sys.path.insert(0, "scripts")
from layout_files import read_lefs
from spare_report import Netlist, cell_box, centre, read_clusters, read_layout, read_pin_directions

def_file, spares, target, pattern_file = sys.argv[1:]
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
library = read_lefs(lefs)
directions = {}
for path in lefs:
    read_pin_directions(path, directions)
design = read_layout(def_file)
netlist = Netlist(design, directions)
registers = [(centre(cell_box(component, library, design["units"])), component["name"])
             for component in design["components"]
             if component["master"].startswith("SDFH") and not component["name"].startswith("spare_")]


def nearest(listed):
    point = centre(listed["box"])
    return [name for _, name in sorted((math.dist(place, point), name) for place, name in registers)[:8]]


clusters = read_clusters(spares)
chosen = None
for wanted in ("clk_fabric", "clk_core"):
    for name, listed in clusters.items():
        if listed["clock"] != wanted:
            continue
        own = [register for register in nearest(listed) if netlist.clock_root(register) == wanted]
        if len(own) >= 4 and (wanted == "clk_fabric" or len(own) == 8):
            chosen = (name, wanted, own)
            break
    if chosen:
        break
if chosen is None:
    sys.exit("bad input: no cluster with four or more of its nearest registers on its own clock")
cluster, clock, own = chosen
other = "clk_core" if clock == "clk_fabric" else "clk_fabric"
text = open(def_file).read()
port = f"( PIN {other} )"
if text.count(port) != 1:
    sys.exit(f"bad input: no single net on the {other} port")
moved = own[:len(own) - 4] if clock == "clk_fabric" else own[:5]
for name in moved:
    pin = f"( {name} CLK )"
    if text.count(pin) != 1:
        sys.exit(f"bad input: {pin} is on {text.count(pin)} nets")
    text = text.replace(pin, "").replace(port, f"{port} {pin}")
open(target, "w").write(text)
if clock == "clk_fabric":
    pattern = rf"cluster {cluster} clock: .*clk_core \(4\), clk_fabric \(4\), a tie that goes to clk_core"
else:
    pattern = rf"cluster {cluster} clock: .*clk_core \(3\), clk_fabric \(5\), mostly clk_fabric"
open(pattern_file, "w").write(pattern)
print(f"bad input: {len(moved)} registers near {cluster} ({clock}) moved to {other}")
EOF_PY
tie_line=$(cat "$bad/spare_tie_vote.pattern" 2>/dev/null || echo "no pattern: the vote was not planted")
expect_failure_on spare_tie_vote "$tie_line" spare-report \
    OWN_DEF="$bad/spare_tie_vote.def" OWN_SPARES="$spares" OWN_DIR="$bad/own"

# The spare report's change-list cases (a dropped tie, an input on another net, no list,
# the ECO checks run on to the end, a flop load on a scan net) judged the drill's ECO of
# the routed 2.1 layout. That change list named nets of the 2.1 netlist and stays at
# release 2.2's commit, so those five cases are not run on the tree.

# Hold uncertainty of 100 ps, so the scan input paths miss hold
sed -i '$a set_clock_uncertainty -hold 100 [all_clocks]' "$bad/constraints/shift.sdc" "$bad/constraints/func.sdc"
routed_def=${OWN_ROUTED_DEF:-$flow/6_final.def}
routed_spef=${OWN_ROUTED_SPEF:-$flow/6_final.spef}
[ -f "$routed_def" ] && [ -f "$routed_spef" ] || not_made "no routed DEF and parasitics for the hold case"
expect_failure hold_uncertainty hold-paths OWN_SDC="$bad/constraints/func.sdc" OWN_DIR="$bad/own" \
    OWN_DEF="$routed_def" OWN_SPEF="$routed_spef"

# RTL copy whose resid_valid register has no reset
mkdir -p "$bad/rtl"
cp rtl/*.sv "$bad/rtl/"
python3 - "$bad/rtl/itx_resid_out.sv" <<'EOF' || not_made "the resid_valid reset was not removed"
import sys
path = sys.argv[1]
text = open(path).read()
old = "    if (!rst_n) begin\n      resid_valid <= 1'b0;\n"
if old not in text:
    sys.exit("bad input: no resid_valid reset found in " + path)
open(path, "w").write(text.replace(old, "    if (!rst_n) begin\n"))
EOF
expect_failure reset_removed reset-sim OWN_RTL="$(ls "$bad"/rtl/*.sv | tr '\n' ' ')" OWN_DIR="$bad/own"

echo "bad input: $cases cases on $product, $missed missed, $unmade inputs not made"
[ "$missed" -eq 0 ] && [ "$unmade" -eq 0 ]
