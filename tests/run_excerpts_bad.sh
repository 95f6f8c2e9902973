#!/usr/bin/env bash
# Report excerpts on broken inputs

set -u
cd "$(dirname "$0")/.."

build=${EXCERPT_BUILD:-build}
variant=${EXCERPT_VARIANT:-lanes2}
inputs="own/clock_ss_func.rpt own/clock_ff_func.rpt own/clock_ff_shift.rpt own/clock_tt_func.rpt own/clock-schedule.log
        flow/logs/asap7/jute_rsg/$variant/5_1_grt.log
        signoff/jute_rsg/report.json
        signoff/jute_rsg/ir/VDD.voltage.csv signoff/jute_rsg/ir/VSS.voltage.csv
        signoff/jute_rsg/timing/func/SS/setup.rpt signoff/jute_rsg/timing/func/FF/hold.rpt"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Copy the inputs of a finished build
echo "run_excerpts_bad: copying the inputs of $build"
for name in $inputs; do
    if [ ! -f "$build/$name" ]; then
        echo "run_excerpts_bad: FAIL, $build/$name is missing (set EXCERPT_BUILD to a finished build)"
        exit 1
    fi
    mkdir -p "$work/build/$(dirname "$name")"
    cp "$build/$name" "$work/build/$name"
done

passed=0
failed=0

# Run the script into a fresh output folder
excerpts() {
    rm -rf "$work/out"
    python3 scripts/run_excerpts.py --run 999 --commit 0000000 --build "$work/build" --out "$work/out" \
        --variant "$variant" > "$work/$1.log" 2>&1
}

# Require a failure with the given message and no excerpt written
expect_failure() {
    local name=$1 pattern=$2 status=$3
    if [ "$status" -ne 0 ] && grep -qE "$pattern" "$work/$name.log" && [ -z "$(ls -A "$work/out" 2>/dev/null)" ]; then
        echo "run_excerpts_bad: $name fails as it must: $(grep -m1 -E "$pattern" "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "run_excerpts_bad: $name did not fail as expected (exit $status), output:"
        sed 's/^/    /' "$work/$name.log"
        ls "$work/out" 2>/dev/null | sed 's/^/    wrote /'
        failed=$((failed + 1))
    fi
}

# Run on the intact copy
echo "run_excerpts_bad: intact inputs"
excerpts good
if [ $? -eq 0 ] && [ "$(ls "$work/out" | wc -l)" -eq 5 ]; then
    echo "run_excerpts_bad: intact inputs give five excerpts"
else
    echo "run_excerpts_bad: FAIL, the intact inputs do not give five excerpts, so a failure proves nothing"
    sed 's/^/    /' "$work/good.log"
    exit 1
fi

# Remove the hold report
echo "run_excerpts_bad: without hold.rpt"
hold=$work/build/signoff/jute_rsg/timing/func/FF/hold.rpt
mv "$hold" "$hold.saved"
excerpts missing_hold
expect_failure missing_hold "FAIL, cannot read .*hold\.rpt" $?
mv "$hold.saved" "$hold"

# Drop the congestion report from the global route log
echo "run_excerpts_bad: global route log without its congestion report"
grt=$work/build/flow/logs/asap7/jute_rsg/$variant/5_1_grt.log
cp "$grt" "$grt.saved"
awk '/^\[INFO GRT-0096\]/ { skip = 1 } skip && /^Total / { skip = 0; next } !skip' "$grt.saved" > "$grt"
excerpts no_congestion
expect_failure no_congestion "FAIL, .*no final congestion report" $?
mv "$grt.saved" "$grt"

# Drop the total row of the congestion table
echo "run_excerpts_bad: congestion table without its total row"
cp "$grt" "$grt.saved"
awk '/^Total / && !done { done = 1; next } { print }' "$grt.saved" > "$grt"
excerpts no_total
expect_failure no_total "FAIL, .*total row expected" $?
mv "$grt.saved" "$grt"

# Spoil one voltage in the VDD rail
echo "run_excerpts_bad: VDD voltages with an unparsable line"
vdd=$work/build/signoff/jute_rsg/ir/VDD.voltage.csv
cp "$vdd" "$vdd.saved"
awk -F, -v OFS=, 'NR == 1000 { $6 = "0.69x" } { print }' "$vdd.saved" > "$vdd"
excerpts bad_voltage
expect_failure bad_voltage "FAIL, .*VDD\.voltage\.csv:1000: cannot parse" $?
mv "$vdd.saved" "$vdd"

# Remove the insertion and skew line from the slow clock report
echo "run_excerpts_bad: clock report without its insertion line"
clock=$work/build/own/clock_ss_func.rpt
cp "$clock" "$clock.saved"
sed '/^insertion /d' "$clock.saved" > "$clock"
excerpts no_insertion
expect_failure no_insertion "FAIL, .*clock_ss_func\.rpt:[0-9]+: sink summary or insertion and skew expected" $?
mv "$clock.saved" "$clock"

# Remove the write registers' line from the clock schedule's log
echo "run_excerpts_bad: clock schedule log without its write group"
schedule=$work/build/own/clock-schedule.log
cp "$schedule" "$schedule.saved"
sed '/^clock schedule: *write /d' "$schedule.saved" > "$schedule"
excerpts no_write_group
expect_failure no_write_group "FAIL, .*clock-schedule\.log:[0-9]+: write group expected" $?
mv "$schedule.saved" "$schedule"

# Name the finished build by its absolute path, through its link
echo "run_excerpts_bad: build named by its absolute path"
checkout=$(pwd)
case $build in
    /*) named=$build ;;
    *) named=$checkout/$build ;;
esac
resolved=$(cd "$build" && pwd -P)
rm -rf "$work/out"
python3 scripts/run_excerpts.py --run 999 --commit 0000000 --build "$named" --out "$work/out" \
    --variant "$variant" > "$work/absolute.log" 2>&1
status=$?
leaks=$( { grep -H -F -e "$checkout/" -e "$resolved/" "$work/absolute.log" "$work"/out/*.txt
           grep -H -E "(^|[[:space:](=,'\"])/[[:alnum:]_.]" "$work"/out/*.txt; } 2>/dev/null | awk '!seen[$0]++')
if [ $status -eq 0 ] && [ "$(ls "$work/out" | wc -l)" -eq 5 ] && [ -z "$leaks" ]; then
    echo "run_excerpts_bad: absolute build path kept out of the excerpts and the log"
    passed=$((passed + 1))
else
    echo "run_excerpts_bad: absolute build path written (exit $status):"
    printf '%s\n' "$leaks" | sed "s|^$work/||; s/^/    /"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
