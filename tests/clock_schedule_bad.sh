#!/usr/bin/env bash
# Clock schedule check on a good and a broken tree
#
# Runs scripts/clock_schedule_check.tcl on the tree stage's database as built, where it must
# pass, and again with u_buffer.u_bank_a3's clock pin hung back on the latest register leaf,
# as release 1.0 hung the SRAMs, where it must fail and name the broken rules. Fails when the
# check passes the broken tree, fails the good one, or cannot run.

set -u
cd "$(dirname "$0")/.."

database=${SCHEDULE_DB:-build/flow/results/asap7/jute_rsg/lanes2/4_cts.odb}
out=${SCHEDULE_OUT:-build/own/clock_schedule}
mkdir -p "$out"
if [ ! -f "$database" ]; then
    echo "clock_schedule_bad: FAIL, no database $database"
    exit 1
fi
command -v openroad > /dev/null || { echo "clock_schedule_bad: FAIL, openroad not found"; exit 1; }

echo "clock_schedule_bad: the tree as built, $database"
SCHEDULE_DB=$database openroad -no_init -no_splash -threads 4 -exit scripts/clock_schedule_check.tcl \
    > "$out/good.log" 2>&1
good=$?
if [ $good -ne 0 ] || ! grep -q "^clock_schedule_check: PASS" "$out/good.log"; then
    tail -5 "$out/good.log"
    echo "clock_schedule_bad: FAIL, the check does not pass the tree as built (see $out/good.log)"
    exit 1
fi

echo "clock_schedule_bad: the same tree with one SRAM clock pin on the latest register leaf"
SCHEDULE_DB=$database SCHEDULE_BREAK=late_sram openroad -no_init -no_splash -threads 4 -exit \
    scripts/clock_schedule_check.tcl > "$out/bad.log" 2>&1
bad=$?
if [ $bad -eq 0 ] || ! grep -q "^clock_schedule_check: FAIL, .* rules of the schedule broken" "$out/bad.log"; then
    tail -5 "$out/bad.log"
    echo "clock_schedule_bad: FAIL, the check did not fail the broken tree (see $out/bad.log)"
    exit 1
fi
grep "^clock_schedule_check: " "$out/bad.log" | grep -v "FAIL," | sed 's/^/  /'
echo "clock_schedule_bad: PASS, the good tree passes and the broken tree fails"
