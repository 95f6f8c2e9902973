#!/usr/bin/env bash
# Scan chain ends on the placed database, and the stitch's choice of end on a bad input
set -euo pipefail
cd "$(dirname "$0")/.."

db=${SCAN_ENDS_DB:-build/flow/results/asap7/jute_rsg/lanes2/3_3_place_gp.odb}
chains=${SCAN_ENDS_CHAINS:-$(dirname "$db")/scan_chains.txt}
for file in "$db" "$chains"; do
  if [ ! -r "$file" ]; then
    echo "scan_ends_bad: FAIL, no $file"
    exit 1
  fi
done
log=$(mktemp)
trap 'rm -f "$log"' EXIT
echo "scan_ends_bad: the chain ends of $db"
SCAN_ENDS_DB=$db SCAN_ENDS_CHAINS=$chains openroad -no_init -no_splash -threads 4 -exit tests/scan_ends/scan_ends.tcl \
  > "$log" 2>&1 || true
grep '^scan_ends' "$log" || { tail -5 "$log"; echo "scan_ends_bad: FAIL, no report"; exit 1; }
grep -q '^scan_ends: PASS' "$log"
