#!/usr/bin/env bash
# Own checks on bad inputs

set -uo pipefail
make_command=${1:?usage: own_checks_bad.sh MAKE_COMMAND}
bad=${OWN_DIR:-build/own}/bad
def_file=${OWN_DEF:-build/flow/3_place.def}
chains=${OWN_CHAINS:-build/flow/scan_chains.txt}
rm -rf "$bad"
mkdir -p "$bad"
cases=0
missed=0

# Run one target on a bad input, which must fail
expect_failure() {
    local name=$1
    shift
    cases=$((cases + 1))
    echo "bad input: $name"
    if $make_command "$@" > "$bad/$name.log" 2>&1; then
        echo "bad input: MISSED, $name passed, see $bad/$name.log"
        missed=$((missed + 1))
    else
        grep -E "^FAIL|: FAIL" "$bad/$name.log" | head -3 | sed 's/^/    /'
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
grep -q "core_period 500" "$bad/constraints/func.sdc" || echo "bad input: the core period was not changed"
expect_failure acc_loop_period acc-loop OWN_SDC="$bad/constraints/func.sdc" OWN_DIR="$bad/own"

# One accumulator flop of lane 3 renamed, so the lane has 29
sed 's/g_lane\\\[3\\\]\.u_lane\.accumulator\\\[7\\\]/g_lane\\[3\\].u_lane.spare\\[7\\]/g' "$def_file" \
    > "$bad/renamed_flop.def"
expect_failure acc_loop_renamed acc-loop OWN_DEF="$bad/renamed_flop.def" OWN_DIR="$bad/own"

# Chain files with the last flop of chain 3 moved to chain 4, and with two neighbours swapped
python3 - "$chains" "$bad" <<'EOF'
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

# RTL copy whose resid_valid register has no reset
mkdir -p "$bad/rtl"
cp rtl/*.sv "$bad/rtl/"
python3 - "$bad/rtl/itx_resid_out.sv" <<'EOF'
import sys
path = sys.argv[1]
text = open(path).read()
old = "    if (!rst_n) begin\n      resid_valid <= 1'b0;\n"
if old not in text:
    sys.exit("bad input: no resid_valid reset found in " + path)
open(path, "w").write(text.replace(old, "    if (!rst_n) begin\n"))
EOF
expect_failure reset_removed reset-sim OWN_RTL="$(ls "$bad"/rtl/*.sv | tr '\n' ' ')" OWN_DIR="$bad/own"

echo "bad input: $cases cases, $missed passed"
[ "$missed" -eq 0 ]
