#!/usr/bin/env bash
# Time a command and sample the machine's memory in use while it runs
# Usage: run_measured.sh NAME OUT_FILE COMMAND...
# Memory in use is MemTotal less MemAvailable, read every five seconds, so the
# peak counts every process of the run and anything else on the machine.
set -u
name=$1
out=$2
shift 2

used_kib() {
  awk '/^MemTotal:/ {total = $2} /^MemAvailable:/ {available = $2} END {print total - available}' /proc/meminfo
}

mkdir -p "$(dirname "$out")"
before=$(used_kib)
peak=$before
start=$(date +%s)
"$@" &
pid=$!
while kill -0 "$pid" 2>/dev/null; do
  now=$(used_kib)
  [ "$now" -gt "$peak" ] && peak=$now
  sleep 5
done
wait "$pid"
status=$?
elapsed=$(( $(date +%s) - start ))
awk -v name="$name" -v elapsed="$elapsed" -v status="$status" -v peak="$peak" -v before="$before" 'BEGIN {
  printf "%s: %d s (%d min), exit %d, peak memory in use %.1f GiB, %.1f GiB before the run\n",
    name, elapsed, elapsed / 60, status, peak / 1048576, before / 1048576 }' | tee "$out"
exit $status
