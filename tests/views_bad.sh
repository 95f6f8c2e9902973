#!/usr/bin/env bash
# Hand-off view checks on broken inputs

set -u
cd "$(dirname "$0")/.."

views=${VIEWS_DIR:-build/views}
database=${VIEWS_DB:-}
if [ -z "$database" ] || [ ! -f "$database" ] || [ ! -f "$views/jute_rsg.lef" ]; then
    echo "views_bad: FAIL, build the views first and set VIEWS_DIR and VIEWS_DB"
    exit 1
fi
results=$(dirname "$database")
work=${TEST_WORK:-build/tests}/views_bad
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

# Expect a broken input to fail with a given line that the good input does not print
expect_failure() {
    local name=$1 pattern=$2 log=$3 status=$4 good=${5:-}
    if [ -n "$good" ] && grep -qE "$pattern" "$good"; then
        echo "views_bad: $name: the good input already prints '$pattern', so a failure proves nothing"
        failed=$((failed + 1))
    elif [ "$status" -ne 0 ] && grep -qE "$pattern" "$log"; then
        echo "views_bad: $name fails as it must: $(grep -m1 -E "$pattern" "$log")"
        passed=$((passed + 1))
    else
        echo "views_bad: $name did not fail as expected (exit $status), see $log"
        failed=$((failed + 1))
    fi
}

readback() {
    python3 scripts/lef_readback.py --lef "$1" --gds "$2" --db "$database" > "$3" 2>&1
}

# Read the good abstract back
echo "views_bad: reading the abstract back against the layout"
readback "$views/jute_rsg.lef" "$views/jute_rsg.gds" "$work/lef_good.log"
good_status=$?
if [ "$good_status" -ne 0 ]; then
    echo "views_bad: lef_readback does not pass on the good abstract, so a failure proves nothing"
    failed=$((failed + 1))
fi

# Move m_axis_tlast up by 10 um
echo "views_bad: moving pin m_axis_tlast by 10 um"
awk '/^  PIN m_axis_tlast$/ { pin = 1 }
     pin && $1 == "RECT" { printf "        RECT %s %s %s %s ;\n", $2, $3 + 10, $4, $5 + 10; pin = 0; next }
     { print }' "$views/jute_rsg.lef" > "$work/moved.lef"
readback "$work/moved.lef" "$views/jute_rsg.gds" "$work/lef_moved.log"
expect_failure "lef_readback, moved pin" "FAIL pin m_axis_tlast: shape" "$work/lef_moved.log" $? "$work/lef_good.log"

# Make the block 1 um wider
echo "views_bad: widening the block by 1 um"
awk '$1 == "SIZE" { printf "  SIZE %s BY %s ;\n", $2 + 1, $4; next } { print }' "$views/jute_rsg.lef" > "$work/wide.lef"
readback "$work/wide.lef" "$views/jute_rsg.gds" "$work/lef_wide.log"
expect_failure "lef_readback, wider block" "FAIL size" "$work/lef_wide.log" $? "$work/lef_good.log"

# Leave out the layout
echo "views_bad: reading the abstract back without its layout"
readback "$views/jute_rsg.lef" "$work/missing.gds" "$work/lef_missing.log"
expect_failure "lef_readback, missing layout" "FAIL, cannot read" "$work/lef_missing.log" $?

# Run the timing model check on a good and a broken model
liberty_check() {
    LIBERTY_CHECK_CORNER=ss LIBERTY_CHECK_LIB=$1 LIBERTY_CHECK_DB=$database LIBERTY_CHECK_SPEF=$views/jute_rsg_ss.spef \
        LIBERTY_CHECK_SDC=$views/model/jute_rsg_func.sdc LIBERTY_CHECK_REPORT=$2.rpt \
        openroad -no_init -no_splash -threads 2 -exit scripts/liberty_check.tcl > "$2.log" 2>&1
}

echo "views_bad: timing model check on the good model"
liberty_check "$views/jute_rsg_ss.lib" "$work/liberty_good"

# Ease the setup of s_axis_tdata[0] by 5 ps
echo "views_bad: easing the setup of s_axis_tdata[0] by 5 ps"
awk '/pin\("s_axis_tdata\[0\]"\)/ { pin = 1 }
     pin && /timing_type : setup_rising/ { setup = 1 }
     pin && setup && /values\(/ { match($0, /"[^"]+"/); value = substr($0, RSTART + 1, RLENGTH - 2);
         printf "          values(\"%.5f\");\n", value - 5; pin = 0; setup = 0; next }
     { print }' "$views/jute_rsg_ss.lib" > "$work/eased.lib"
liberty_check "$work/eased.lib" "$work/liberty_eased"
expect_failure "liberty_check, eased setup" "over tolerance: s_axis_tdata\[0\] setup_rise" "$work/liberty_eased.log" $? \
    "$work/liberty_good.log"

# Leave out the model
echo "views_bad: timing model check without a model"
liberty_check "$work/missing.lib" "$work/liberty_missing"
expect_failure "liberty_check, missing model" "FAIL, cannot read" "$work/liberty_missing.log" $?

# Drop the last flop of the chain list
echo "views_bad: dropping one flop from the flow's chain list"
sed '$d' "$results/scan_chains_cts.txt" > "$work/chains.txt"
VIEWS_STEP=chains VIEWS_DB=$database VIEWS_DIR=$work/chains VIEWS_CHAINS=$work/chains.txt \
    openroad -no_init -no_splash -exit flow/lib/views.tcl > "$work/chains.log" 2>&1
expect_failure "chain list, dropped flop" "FAIL, the database and .* differ" "$work/chains.log" $?

# Leave out the slice sites
echo "views_bad: slice report without its sites"
SLICE_DB=$database SLICE_SITES=$work/missing_sites.txt SLICE_REPORT=$work/slice.rpt \
    openroad -no_init -no_splash -exit scripts/slice_report.tcl > "$work/slice.log" 2>&1
expect_failure "slice_report, missing sites" "FAIL, cannot read" "$work/slice.log" $?

# Cut the layout inside a record
echo "views_bad: zeroing the dates of a cut layout"
head -c 1000001 "$results/6_final.gds" > "$work/cut.gds"
python3 scripts/gds_dates.py "$work/cut.gds" "$work/cut_dated.gds" > "$work/gds_cut.log" 2>&1
expect_failure "gds_dates, cut layout" "FAIL, .*(record|ENDLIB)" "$work/gds_cut.log" $?

# Build the views from a flow result that does not exist
echo "views_bad: make views from a missing database"
make --no-print-directory views VIEWS_RESULTS="$work/none" VIEWS_DIR="$work/none_views" > "$work/make.log" 2>&1
expect_failure "make views, missing database" "No rule to make target" "$work/make.log" $?

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
