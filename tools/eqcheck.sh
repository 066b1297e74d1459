#!/usr/bin/env bash
# Chenab-ITX equivalence check
set -euo pipefail

if [ $# -lt 5 ]; then
    echo "usage: eqcheck.sh NETLIST STAGES FOLDER THREADS BUDGET_S RTL..." >&2
    exit 2
fi
netlist=$1
stages=$2
folder=$3
threads=$4
budget=$5
shift 5
sources=("$@")
tools=$(cd "$(dirname "$0")" && pwd)

# Check the inputs
for file in "$netlist" "$stages/ladder.txt" "${sources[@]}"; do
    if [ ! -s "$file" ]; then
        echo "eqcheck: missing input $file" >&2
        exit 2
    fi
done

# Work in the real folder, with the inputs one folder below it
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in" "$folder/job.yaml" "$folder/report.json" "$folder/eqcheck.log"
mkdir -p "$folder/in"

# Write the reference without the scan outputs, which the RTL drives low
echo "eqcheck: writing the reference from ${#sources[@]} RTL files"
gatesyn ref --top chenab_itx $(printf -- '--lib %s ' $LIBERTY_SS $LIBERTY_MACRO) \
    --remove-port scan_out --findings "$folder/in/reference.findings" \
    -o "$folder/in/reference.v" "${sources[@]}"
if [ -s "$folder/in/reference.findings" ]; then
    echo "eqcheck: reference findings by kind:"
    cut -f1 -d' ' "$folder/in/reference.findings" | sort | uniq -c | sed 's/^/  /'
fi

# Copy the netlist without its scan outputs, and the synthesis stages
python3 "$tools/remove_port.py" "$netlist" chenab_itx scan_out "$folder/in/netlist.v"
cp -r "$stages" "$folder/in/stages"

# Write the job
liberty=$(printf "'%s', " $LIBERTY_SS $LIBERTY_MACRO)
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    "$tools/eqcheck.job" > "$folder/job.yaml"

# Prove the netlist equal to the RTL
echo "eqcheck: proving $netlist against the RTL, $threads threads, at most $budget s"
cd "$folder"
status=0
eqcheck --config job.yaml || status=$?

# Allow only cells without a function to be dropped
# The checker drops cells that no library describes and passes all the same,
# so a logic cell missing from the libraries must fail here instead.
if [ $status -eq 0 ]; then
    dropped=$({ grep -o 'instances dropped: [0-9]* in the golden, [0-9]* in the candidate' eqcheck.log || true; } \
        | tail -1 | sed 's/.*golden, \([0-9]*\) in the candidate/\1/')
    dropped=${dropped:-0}
    physical=$(grep -cE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* ' in/netlist.v || true)
    if [ "$dropped" != "$physical" ]; then
        echo "eqcheck: $dropped cells were dropped from the netlist, but it has $physical tap, fill and decap cells" >&2
        status=3
    fi
fi

case $status in
    0) echo "eqcheck: PASS, $netlist is equivalent to the RTL" ;;
    1) echo "eqcheck: FAIL, $netlist differs from the RTL (see $folder/eqcheck.log)" ;;
    *) echo "eqcheck: FAIL, no verdict (exit $status, see $folder/eqcheck.log)" ;;
esac
exit $status
