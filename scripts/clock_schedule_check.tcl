# Clock schedule check
#
# Measures the clock schedule around the SRAMs (flow/lib/clock_schedule.tcl) on a database
# with a built tree, with both corners loaded as in the flow: the late arrival at SS and the
# early arrival at FF. At the tree stage (parasitics estimated from the placement) it holds
# the schedule to its aim (skew_aim); on a routed database with extracted parasitics, to the
# specification's skew limit.
#
# Environment:
#   SCHEDULE_DB      database with a built clock tree (required)
#   SCHEDULE_SPEF    its parasitics, or "placement" to estimate them (placement)
#   SCHEDULE_SDC     constraints (constraints/jute_rsg_func.sdc)
#   SCHEDULE_BREAK   for the check's own test only: "late_sram" hangs u_buffer.u_bank_a3's
#                    clock pin back on the net of the latest register leaf before measuring,
#                    as release 1.0 hung it
# Prints PASS or FAIL with each broken rule, and exits 1 on FAIL or on any missing input.

proc fail {message} {
  puts "clock_schedule_check: FAIL, $message"
  exit 1
}
if {![info exists ::env(SCHEDULE_DB)] || ![file readable $::env(SCHEDULE_DB)]} {
  fail "SCHEDULE_DB must name a readable database"
}
set spef [expr {[info exists ::env(SCHEDULE_SPEF)] && $::env(SCHEDULE_SPEF) ne "" ? $::env(SCHEDULE_SPEF) : "placement"}]
if {$spef ne "placement" && ![file readable $spef]} {
  fail "cannot read $spef"
}
set sdc [expr {[info exists ::env(SCHEDULE_SDC)] && $::env(SCHEDULE_SDC) ne "" ? $::env(SCHEDULE_SDC) : "constraints/jute_rsg_func.sdc"}]
if {![file readable $sdc]} {
  fail "cannot read $sdc"
}
set break_kind [expr {[info exists ::env(SCHEDULE_BREAK)] ? $::env(SCHEDULE_BREAK) : ""}]
if {$break_kind ni {"" late_sram}} {
  fail "unknown SCHEDULE_BREAK $break_kind"
}

# Load both corners, as the flow does
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
suppress_message STA 1140
source scripts/corner_libraries.tcl
define_corners slow fast
read_corner_libraries SS slow
read_corner_libraries FF fast
read_db $::env(SCHEDULE_DB)
set block [ord::get_db_block]

# Break the schedule for the check's own test
if {$break_kind eq "late_sram"} {
  set macro [$block findInst u_buffer.u_bank_a3/u_macro]
  if {$macro eq "NULL"} {
    fail "no u_buffer.u_bank_a3/u_macro to break"
  }
  # The latest register leaf is found after timing is read, below
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$spef eq "placement"} {
  source flow/lib/setup.tcl
  estimate_parasitics -placement
  set skew_key skew_aim
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set skew_key skew
}
report_worst_slack -max

source flow/lib/clock_schedule.tcl
set targets [schedule_targets]
set groups [schedule_groups]
if {[llength [dict get $groups sram]] != 10} {
  fail "expected 10 SRAM clock pins, found [llength [dict get $groups sram]]"
}
if {$break_kind eq "late_sram"} {
  set latest ""
  set latest_arrival -1e9
  foreach pin [dict get $groups flop] value [schedule_arrivals [dict get $groups flop] max] {
    if {$value > $latest_arrival} {
      set latest $pin
      set latest_arrival $value
    }
  }
  set register [$block findInst [regsub {/[^/]+$} $latest {}]]
  set leaf_net [[$register findITerm CLK] getNet]
  set clock_pin [$macro findITerm clk]
  $clock_pin disconnect
  $clock_pin connect $leaf_net
  puts "clock_schedule_check: u_buffer.u_bank_a3/u_macro/clk moved to [$leaf_net getName], the leaf of $latest"
  if {$spef eq "placement"} {
    estimate_parasitics -placement
  }
}
set measured [schedule_measure $groups]
schedule_print "measured on $::env(SCHEDULE_DB) ($spef)" $measured
set problems [schedule_problems $measured $targets $skew_key]
foreach problem $problems {
  puts "clock_schedule_check: $problem"
}
if {[llength $problems]} {
  fail "[llength $problems] rules of the schedule broken"
}
puts "clock_schedule_check: PASS"
exit 0
