#!/usr/bin/env bash
# Floorplan check on broken inputs

set -u
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/jute_rsg/lanes${LANES:-4}
placed=${FLOORPLAN_CHECK_DB:-}
if [ -z "$placed" ]; then
    for name in 3_place.odb 3_5_place_dp.odb 3_3_place_gp.odb; do
        if [ -f "$results/$name" ]; then
            placed=$results/$name
            break
        fi
    done
fi
if [ -z "$placed" ] || [ ! -f "$placed" ]; then
    echo "check_floorplan_bad: FAIL, no placed database (set FLOORPLAN_CHECK_DB or run the flow)"
    exit 1
fi
results=$(dirname "$placed")
start=${FLOORPLAN_CHECK_START_DB:-$results/2_floorplan.odb}
chains=${FLOORPLAN_CHECK_CHAINS:-$results/scan_chains.txt}
sites=${SLICE_SITES:-$results/slice_sites.txt}
work=${TEST_WORK:-build/tests}/check_floorplan_bad
rm -rf "$work"
mkdir -p "$work"

run_check() {
    FLOORPLAN_CHECK_DB=$1 FLOORPLAN_CHECK_START_DB=$start FLOORPLAN_CHECK_CHAINS=$2 \
        openroad -no_splash -exit scripts/check_floorplan.tcl > "$3" 2>&1
}

# Run the check on the good input
echo "check_floorplan_bad: checking $placed"
run_check "$placed" "$chains" "$work/good.log"
grep -E '^(PASS|FAIL) ' "$work/good.log"

# Rotate the westmost north macro, move m_axis_tvalid to the west edge
cat > "$work/break.tcl" <<'EOF'
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]

if {$::env(BREAK) eq "macro"} {
  set target ""
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] > $middle} {
      if {$target eq "" || [$box xMin] < [[$target getBBox] xMin]} {
        set target $inst
      }
    }
  }
  lassign [$target getLocation] x y
  $target setPlacementStatus PLACED
  $target setOrient MX
  $target setLocation $x $y
  $target setPlacementStatus FIRM
  puts "rotated [$target getName] to MX"
}

if {$::env(BREAK) eq "pin"} {
  set port [$block findBTerm m_axis_tvalid]
  set pin [lindex [$port getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set height [$box getDY]
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $layer [$die xMin] $middle [expr {[$die xMin] + $width}] [expr {$middle + $height}]
  $pin setPlacementStatus PLACED
  puts "moved m_axis_tvalid to the west edge"
}

if {$::env(BREAK) eq "register"} {
  set stream [open $::env(SITES)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^([^#\s]\S*)\s} $line -> name]} {
      break
    }
  }
  close $stream
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 3 * [$block getDefUnits]}] $y
  puts "moved $name by 3 um"
}

write_db $::env(BAD_DB)
EOF

passed=0
failed=0
expect_failure() {
    local check=$1 log=$2 status=$3
    if ! grep -q "^PASS $check:" "$work/good.log"; then
        echo "check_floorplan_bad: $check does not pass on the good input, so a failure proves nothing"
        failed=$((failed + 1))
    elif [ "$status" -ne 0 ] && grep -q "^FAIL $check:" "$log"; then
        echo "check_floorplan_bad: $check fails as it must: $(grep "^FAIL $check:" "$log")"
        passed=$((passed + 1))
    else
        echo "check_floorplan_bad: $check did not fail on the broken input (exit $status)"
        failed=$((failed + 1))
    fi
}

for defect in macro pin; do
    echo "check_floorplan_bad: breaking the $defect"
    GOOD_DB=$placed BAD_DB=$work/$defect.odb BREAK=$defect \
        openroad -no_splash -exit "$work/break.tcl" > "$work/break_$defect.log" 2>&1
    run_check "$work/$defect.odb" "$chains" "$work/$defect.log"
    echo $? > "$work/$defect.status"
done
expect_failure macro_orientation "$work/macro.log" "$(cat "$work/macro.status")"
expect_failure pin_sides "$work/pin.log" "$(cat "$work/pin.status")"

# Drop the last flop of the chain list
echo "check_floorplan_bad: dropping one flop from the chains"
grep -v '^#' "$chains" | sed '$d' > "$work/chains.txt"
run_check "$placed" "$work/chains.txt" "$work/chains.log"
expect_failure scan_chains "$work/chains.log" $?

# Move one sliced register off its site
echo "check_floorplan_bad: moving one sliced register by 3 um"
GOOD_DB=$placed BAD_DB=$work/register.odb BREAK=register SITES=$sites \
    openroad -no_splash -exit "$work/break.tcl" > "$work/break_register.log" 2>&1
SLICE_DB=$placed SLICE_SITES=$sites SLICE_REPORT=$work/slice_good.txt \
    openroad -no_splash -exit scripts/slice_report.tcl > "$work/slice_good.log" 2>&1
good_status=$?
SLICE_DB=$work/register.odb SLICE_SITES=$sites SLICE_REPORT=$work/slice_bad.txt \
    openroad -no_splash -exit scripts/slice_report.tcl > "$work/slice_bad.log" 2>&1
bad_status=$?
if [ "$good_status" -ne 0 ]; then
    echo "check_floorplan_bad: slice_report does not pass on the good input, so a failure proves nothing"
    failed=$((failed + 1))
elif [ "$bad_status" -ne 0 ] && grep -q "^slice_report: 1 over" "$work/slice_bad.log"; then
    echo "check_floorplan_bad: slice_report fails as it must: $(grep "^slice_report: 1 over" "$work/slice_bad.log")"
    passed=$((passed + 1))
else
    echo "check_floorplan_bad: slice_report did not fail on the moved register (exit $bad_status)"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
