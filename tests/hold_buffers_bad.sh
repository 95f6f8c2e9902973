#!/usr/bin/env bash
# Hold-buffer census on broken inputs
#
# Runs scripts/hold_buffers.tcl with a stage database left out, and on a database from
# before the clock tree, which holds no hold buffer. Each run must fail with its message and
# write no table. A last run on the intact inputs, named by absolute paths through the build
# link, must write a table that names no absolute path. Fails when the script passes a broken
# input, writes an absolute path or cannot run.

set -u
cd "$(dirname "$0")/.."

results=${HOLD_RESULTS:-build/flow/results/asap7/jute_rsg/lanes2}
out=${HOLD_OUT:-build/own/hold_buffers_bad}
mkdir -p "$out"
for name in 3_place.odb 4_cts.odb 5_1_grt.odb 6_final.odb 6_final.spef; do
    if [ ! -f "$results/$name" ]; then
        echo "hold_buffers_bad: FAIL, $results/$name is missing (set HOLD_RESULTS to a finished flow)"
        exit 1
    fi
done
command -v openroad > /dev/null || { echo "hold_buffers_bad: FAIL, openroad not found"; exit 1; }

passed=0
failed=0
census() {
    local name=$1
    shift
    rm -f "$out/$name.txt"
    env "$@" HOLD_REPORT="$out/$name.txt" openroad -no_init -no_splash -threads 4 -exit \
        scripts/hold_buffers.tcl > "$out/$name.log" 2>&1
}
expect_failure() {
    local name=$1 pattern=$2 status=$3
    if [ "$status" -ne 0 ] && grep -q "hold_buffers: FAIL, $pattern" "$out/$name.log" && [ ! -f "$out/$name.txt" ]; then
        echo "hold_buffers_bad: $name caught: $(grep 'hold_buffers: FAIL' "$out/$name.log")"
        passed=$((passed + 1))
    else
        echo "hold_buffers_bad: $name NOT caught (status $status, see $out/$name.log)"
        failed=$((failed + 1))
    fi
}

# The global-route database left out
census no_grt HOLD_DB="$results/6_final.odb" HOLD_STAGES="tree=$results/4_cts.odb" HOLD_SPEF="$results/6_final.spef"
expect_failure no_grt "HOLD_STAGES must name both" $?

# A placed database, before any hold repair
census placed HOLD_DB="$results/3_place.odb" HOLD_STAGES="tree=$results/4_cts.odb grt=$results/5_1_grt.odb" \
    HOLD_SPEF=placement
expect_failure placed "no hold buffer in" $?

# The intact inputs named by their absolute paths, through the build link
checkout=$(pwd)
case $results in
    /*) named=$results ;;
    *) named=$checkout/$results ;;
esac
resolved=$(cd "$results" && pwd -P)
census absolute HOLD_DB="$named/6_final.odb" HOLD_STAGES="tree=$named/4_cts.odb grt=$named/5_1_grt.odb" \
    HOLD_SPEF="$named/6_final.spef"
status=$?
leaks=$( { grep -H -F -e "$checkout/" -e "$resolved/" "$out/absolute.log" "$out/absolute.txt"
           grep -H -E "(^|[[:space:](=,'\"])/[[:alnum:]_.]" "$out/absolute.txt"; } 2>/dev/null | awk '!seen[$0]++')
if [ $status -eq 0 ] && [ -s "$out/absolute.txt" ] && [ -z "$leaks" ]; then
    echo "hold_buffers_bad: absolute paths kept out of the table: $(sed -n 1p "$out/absolute.txt")"
    passed=$((passed + 1))
else
    echo "hold_buffers_bad: absolute paths NOT kept out (status $status, see $out/absolute.log):"
    printf '%s\n' "$leaks" | sed 's/^/    /'
    failed=$((failed + 1))
fi

echo "hold_buffers_bad: $passed of $((passed + failed)) cases passed"
[ "$failed" -eq 0 ] || { echo "hold_buffers_bad: FAIL"; exit 1; }
echo "hold_buffers_bad: PASS"
