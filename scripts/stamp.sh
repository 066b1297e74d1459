#!/usr/bin/env bash
# Content stamp

set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 OUT [FILES...]" >&2
  exit 2
fi
out=$1
shift

# Hash every input, failing on a missing one
list=$(mktemp)
trap 'rm -f "$list"' EXIT
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: $file is missing" >&2
    exit 1
  fi
  sha256sum "$file" >> "$list"
done

# Replace the stamp only when the list changed, so that make sees a new date only then
if [ -f "$out" ] && cmp -s "$list" "$out"; then
  exit 0
fi
mkdir -p "$(dirname "$out")"
cp "$list" "$out"
echo "stamp: $out changed"
