# Jute-RSG timing ECO on the routed database
#
# Reads the routed and filled database, extracts its parasitics and repairs setup by
# swapping cells between the LVT, RVT and SLVT flavours only. The flavours of one cell share
# their footprint and pins, so the wiring stands unchanged and no net is routed again.
# The script fails if any cell is added or removed or changes size. Writes 5_4_eco.odb and
# the report 5_4_eco.rpt.

# Load the design without 5_route.sdc
# Port budgets count from the register nearest the mean clock arrival, which the constraints
# choose when they are sourced. 5_route.sdc keeps the choice made on the tree stage's
# estimated parasitics, which read m_axis_tready 13 ps looser than sign-off in run 015. So
# the constraints (CTS_SDC) are sourced below on the extracted parasitics, as the hold ECO
# does, and the swaps repair against the budgets that sign-off reads.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Read a SPEF into each corner
proc read_spef_by_corner {spef} {
  if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# Append slack to the ECO report
proc report_slack {report title} {
  set stream [open $report a]
  puts $stream "== $title"
  close $stream
  report_worst_slack -max >> $report
  report_tns -max >> $report
  report_worst_slack -min >> $report
  report_tns -min >> $report
  puts "eco: $title"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
}

# Extract the routed parasitics
# Global route runs first: the resizer tells the global router of every cell it swaps, which
# crashes without routes, and it re-estimates the swapped cells' nets from them. The
# extracted values stand for every other net. The database keeps the detailed wiring.
set report $::env(REPORTS_DIR)/5_4_eco.rpt
close [open $report w]
set spef $::env(RESULTS_DIR)/5_4_eco.spef
global_route
estimate_parasitics -global_routing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef_by_corner $spef
set ::clock_tree_built 1
source $::env(CTS_SDC)
set_propagated_clock [all_clocks]
read_spef_by_corner $spef
report_slack $report "routed, before the ECO, port budgets from the extracted tree"

# Record every cell's master and footprint
set before [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight]]
}

# Swap flavours on the failing paths
set_dont_use $::env(DONT_USE_CELLS)
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -verbose

# Move the cells of paths still under the margin one flavour faster
# repair_timing re-estimates the wires of the nets that it touches, so on the first 833 ps
# layout it judged the m_axis_tready paths met at +0.7 ps while the extracted wires read
# -4.9 ps. These moves are judged on the extracted parasitics, read again first.
read_spef_by_corner $spef
source [file join [file dirname [info script]] flavour_moves.tcl]
set moves [setup_flavour_moves [lindex $::env(CORNERS) 0] $setup_margin 3 {}]
puts "eco: [dict size $moves] cells moved one flavour faster on the extracted wiring"

# Check that only flavours changed
set swapped 0
set count 0
foreach inst [$block getInsts] {
  incr count
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $before $name]} {
    utl::error FLW 920 "eco: the repair added $name, which would need routing"
  }
  lassign [dict get $before $name] old_master width height
  if {[$master getWidth] != $width || [$master getHeight] != $height} {
    utl::error FLW 921 "eco: $name changed size from $old_master to [$master getName]"
  }
  if {[$master getName] ne $old_master} {
    incr swapped
  }
}
if {$count != [dict size $before]} {
  utl::error FLW 922 "eco: the repair removed [expr {[dict size $before] - $count}] cells"
}
set stream [open $report a]
puts $stream "cells swapped to another flavour: $swapped"
close $stream
puts "eco: $swapped cells swapped to another flavour"

# Report on the extracted parasitics, which still hold for the unchanged wiring
read_spef_by_corner $spef
report_slack $report "routed, after the ECO"
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report

# Apply the swaps to a fresh copy of the routed database
# This session's database is not written: the global router drops the detailed wires of
# every net on a swapped cell, and extraction drops the router's patches.
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $::env(RESULTS_DIR)/5_3_fillcell.odb
set fresh_block [[$fresh getChip] getBlock]
set wired_before 0
foreach net [$fresh_block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired_before
  }
}
set applied 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[lindex [dict get $before $name] 0] eq $master_name} continue
  set target [$fresh_block findInst $name]
  set master [$fresh findMaster $master_name]
  if {$target eq "NULL" || $master eq "NULL"} {
    utl::error FLW 923 "eco: cannot swap $name to $master_name in the routed database"
  }
  if {![$target swapMaster $master]} {
    utl::error FLW 924 "eco: swapMaster refused $name to $master_name"
  }
  incr applied
}
set wired_after 0
foreach net [$fresh_block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired_after
  }
}
if {$applied != $swapped || $wired_after != $wired_before} {
  utl::error FLW 925 "eco: $applied of $swapped swaps applied, $wired_after of $wired_before routed nets kept"
}
set stream [open $report a]
puts $stream "swaps applied to 5_3_fillcell.odb: $applied, routed nets kept: $wired_after of $wired_before"
close $stream
puts "eco: $applied swaps applied, $wired_after of $wired_before routed nets kept"
odb::write_db $fresh $::env(RESULTS_DIR)/5_4_eco.odb
