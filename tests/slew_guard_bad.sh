#!/usr/bin/env bash
# Slew guard on bracketed names and broken reports
set -euo pipefail
cd "$(dirname "$0")/.."

db=${GUARD_DB:-build/flow/results/asap7/jute_rsg/lanes2/3_3_place_gp.odb}
if [ ! -r "$db" ]; then
  echo "slew_guard_bad: FAIL, no database $db"
  exit 1
fi
echo "slew_guard_bad: checking the guard's lookup on $db"
GUARD_DB=$db GUARD_LIMIT=${GUARD_LIMIT:-20} openroad -no_init -no_splash -threads 4 -exit tests/slew_guard/slew_guard.tcl 2>&1 \
  | grep '^slew_guard' | tee /tmp/slew_guard_bad.$$.log
grep -q '^slew_guard: PASS' /tmp/slew_guard_bad.$$.log || { rm -f /tmp/slew_guard_bad.$$.log; exit 1; }
rm -f /tmp/slew_guard_bad.$$.log
