#!/usr/bin/env bash
# Own checks on broken inputs

set -u
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/jute_rsg/lanes${LANES:-4}
work=build/own_checks_bad
rm -rf "$work"
mkdir -p "$work"

find_db() {
    for name in "$@"; do
        if [ -f "$results/$name" ]; then
            echo "$results/$name"
            return
        fi
    done
}
placed=${OWN_CHECK_PLACED_DB:-$(find_db 3_place.odb 3_5_place_dp.odb 3_3_place_gp.odb)}
tree=${OWN_CHECK_TREE_DB:-$(find_db 6_final.odb 5_route.odb 4_cts.odb)}
if [ -z "$placed" ] || [ ! -f "$placed" ]; then
    echo "own_checks_bad: FAIL, no placed database (set OWN_CHECK_PLACED_DB or run the flow)"
    exit 1
fi

passed=0
failed=0

# Run one script with its settings, output into a log
run() {
    local script=$1 log=$2
    shift 2
    env "$@" openroad -no_init -no_splash -threads 2 -exit "scripts/$script.tcl" > "$log" 2>&1
}

# Count a control run, which must pass
control() {
    if [ "$2" -eq 0 ]; then
        echo "own_checks_bad: $1 passes on the control input"
    else
        echo "own_checks_bad: $1 does not pass on the control input (exit $2), so a failure proves nothing: $(grep -m1 FAIL "$3")"
        failed=$((failed + 1))
    fi
}

# Count a run on a broken input, which must fail with the expected message
expect_failure() {
    if [ "$2" -ne 0 ] && grep -q "$4" "$3"; then
        echo "own_checks_bad: $1 fails as it must: $(grep -m1 "$4" "$3")"
        passed=$((passed + 1))
    else
        echo "own_checks_bad: $1 did not fail as it must (exit $2, see $3)"
        failed=$((failed + 1))
    fi
}

# Make the broken databases
cat > "$work/break.tcl" <<'EOF'
read_db $::env(GOOD_DB)
set db [ord::get_db]
set block [ord::get_db_block]

if {$::env(BREAK) eq "slvt"} {
  set swapped 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr cells
    if {[regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} twin]} {
      set target [$db findMaster $twin]
      if {$target ne "NULL" && [$inst swapMaster $target]} {
        incr swapped
      }
    }
  }
  puts "swapped $swapped of $cells cells to SLVT"
}

if {$::env(BREAK) eq "rows"} {
  set rows [$block getRows]
  foreach row $rows {
    odb::dbRow_destroy $row
  }
  puts "removed [llength $rows] rows"
}

if {$::env(BREAK) eq "leaf"} {
  set leaf NULL
  set most 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      set clock_pins 0
      foreach load [[$term getNet] getITerms] {
        if {[[$load getMTerm] getSigType] eq "CLOCK" && [[[$load getInst] getMaster] isSequential]} {
          incr clock_pins
        }
      }
      if {$clock_pins > $most} {
        set most $clock_pins
        set leaf $inst
      }
    }
  }
  if {$leaf eq "NULL"} {
    puts "no clock leaf buffer found"
    exit 1
  }
  set old [[$leaf getMaster] getName]
  regsub {^.*_ASAP7_75t_} $old {} vt
  set target [$db findMaster HB1xp67_ASAP7_75t_$vt]
  if {$target eq "NULL" || ![$leaf swapMaster $target]} {
    puts "cannot swap [$leaf getName] to HB1xp67_ASAP7_75t_$vt"
    exit 1
  }
  puts "swapped clock leaf [$leaf getName] from $old to [$target getName], driving $most flop clock pins"
}

write_db $::env(BAD_DB)
EOF
for defect in slvt rows; do
    echo "own_checks_bad: making $work/$defect.odb from $placed"
    GOOD_DB=$placed BAD_DB=$work/$defect.odb BREAK=$defect \
        openroad -no_init -no_splash -threads 2 -exit "$work/break.tcl" > "$work/break_$defect.log" 2>&1 \
        || echo "own_checks_bad: making $defect.odb failed, see $work/break_$defect.log"
done

# Run the clock report on a database without a tree
echo "own_checks_bad: clock report on $placed, which has no tree"
run clock_report "$work/clock_no_tree.log" CLOCK_DB="$placed" CLOCK_CORNER=ss CLOCK_REPORT="$work/clock_no_tree.rpt"
expect_failure "clock report without a tree" $? "$work/clock_no_tree.log" "FAIL, no clock tree"

# Run the clock report with limits below the tree's figures
if [ -n "$tree" ] && [ -f "$tree" ]; then
    echo "own_checks_bad: clock report on $tree"
    run clock_report "$work/clock_loose.log" CLOCK_DB="$tree" CLOCK_CORNER=ss CLOCK_REPORT="$work/clock_loose.rpt" \
        CLOCK_INSERTION_LIMIT_PS=100000 CLOCK_SKEW_LIMIT_PS=100000
    control "clock report with loose limits" $? "$work/clock_loose.log"
    run clock_report "$work/clock_insertion.log" CLOCK_DB="$tree" CLOCK_CORNER=ss CLOCK_REPORT="$work/clock_insertion.rpt" \
        CLOCK_INSERTION_LIMIT_PS=1 CLOCK_SKEW_LIMIT_PS=100000
    expect_failure "clock report with a 1 ps insertion limit" $? "$work/clock_insertion.log" "FAIL, insertion"
    run clock_report "$work/clock_skew.log" CLOCK_DB="$tree" CLOCK_CORNER=ff CLOCK_REPORT="$work/clock_skew.rpt" \
        CLOCK_INSERTION_LIMIT_PS=100000 CLOCK_SKEW_LIMIT_PS=0
    expect_failure "clock report with a 0 ps skew limit" $? "$work/clock_skew.log" "FAIL, skew"
    printf 'source %s\nset_max_transition -clock_path 1 [get_clocks clk]\n' "$PWD/constraints/jute_rsg_func.sdc" > "$work/tight_slew.sdc"
    run clock_report "$work/clock_slew.log" CLOCK_DB="$tree" CLOCK_CORNER=ss CLOCK_REPORT="$work/clock_slew.rpt" \
        CLOCK_SDC="$work/tight_slew.sdc" CLOCK_INSERTION_LIMIT_PS=100000 CLOCK_SKEW_LIMIT_PS=100000
    expect_failure "clock report with a 1 ps clock slew limit" $? "$work/clock_slew.log" "over the 1.0 ps slew limit"

    # Check the clock pin slew at tt on the good tree and on one with a starved leaf
    # The limit is set 10 ps above the good tree's own worst pin, so only the swapped leaf can break it.
    run clock_report "$work/clock_tt_measure.log" CLOCK_DB="$tree" CLOCK_CORNER=tt CLOCK_REPORT="$work/clock_tt_measure.rpt" \
        CLOCK_SLEW_LIMIT_PS=100000
    control "clock report at tt with a loose slew limit" $? "$work/clock_tt_measure.log"
    worst=$(sed -n 's/^clock_report: clock pin slew worst \([0-9.]*\) ps.*/\1/p' "$work/clock_tt_measure.log")
    if [ -z "$worst" ]; then
        echo "own_checks_bad: no clock pin slew in $work/clock_tt_measure.log, so the leaf case was not run"
        failed=$((failed + 1))
    else
        limit=$(awk -v worst="$worst" 'BEGIN { printf "%.1f", worst + 10 }')
        echo "own_checks_bad: worst clock pin slew at tt is $worst ps, limit for the leaf case $limit ps"
        run clock_report "$work/clock_tt_good.log" CLOCK_DB="$tree" CLOCK_CORNER=tt CLOCK_REPORT="$work/clock_tt_good.rpt" \
            CLOCK_SLEW_LIMIT_PS="$limit"
        control "clock report at tt with a $limit ps slew limit" $? "$work/clock_tt_good.log"
        run clock_report "$work/clock_tt_low.log" CLOCK_DB="$tree" CLOCK_CORNER=tt CLOCK_REPORT="$work/clock_tt_low.rpt" \
            CLOCK_SLEW_LIMIT_PS=1
        expect_failure "clock report at tt with a 1 ps clock pin slew limit" $? "$work/clock_tt_low.log" "FAIL, .* clock pin slew limit"
        echo "own_checks_bad: making $work/leaf.odb from $tree"
        if GOOD_DB=$tree BAD_DB=$work/leaf.odb BREAK=leaf \
            openroad -no_init -no_splash -threads 2 -exit "$work/break.tcl" > "$work/break_leaf.log" 2>&1; then
            echo "own_checks_bad: $(grep -m1 '^swapped clock leaf' "$work/break_leaf.log")"
            run clock_report "$work/clock_tt_leaf.log" CLOCK_DB="$work/leaf.odb" CLOCK_CORNER=tt CLOCK_REPORT="$work/clock_tt_leaf.rpt" \
                CLOCK_SLEW_LIMIT_PS="$limit"
            expect_failure "clock report at tt with a starved clock leaf" $? "$work/clock_tt_leaf.log" "FAIL, .* clock pin slew limit"
        else
            echo "own_checks_bad: making leaf.odb failed, see $work/break_leaf.log"
            failed=$((failed + 1))
        fi
    fi
else
    echo "own_checks_bad: no database with a clock tree yet, so the limit and slew cases were not run"
fi

# Run the Vt count on a database with every cell swapped to SLVT
echo "own_checks_bad: Vt share on $work/slvt.odb"
run vt_share "$work/vt_loose.log" VT_DB="$work/slvt.odb" VT_REPORT="$work/vt_loose.rpt" VT_SLVT_LIMIT_PCT=100
control "Vt share with a 100% limit" $? "$work/vt_loose.log"
run vt_share "$work/vt_slvt.log" VT_DB="$work/slvt.odb" VT_REPORT="$work/vt_slvt.rpt"
expect_failure "Vt share with every cell in SLVT" $? "$work/vt_slvt.log" "FAIL, SLVT"

# Run the utilization report on a database without rows
echo "own_checks_bad: utilization on $placed and on $work/rows.odb"
run utilization "$work/utilization_good.log" UTILIZATION_DB="$placed" UTILIZATION_REPORT="$work/utilization_good.rpt"
control "utilization" $? "$work/utilization_good.log"
run utilization "$work/utilization_rows.log" UTILIZATION_DB="$work/rows.odb" UTILIZATION_REPORT="$work/utilization_rows.rpt"
expect_failure "utilization without rows" $? "$work/utilization_rows.log" "FAIL, .* no core"

echo "own_checks_bad: $passed failed as they must, $failed did not"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
