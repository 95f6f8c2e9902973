# Scan chain ends: the stitch's rule on a placed database, and on a bad input
#
# On the database of global placement (SCAN_ENDS_DB) with its chain list (SCAN_ENDS_CHAINS):
#  1. The registers of the RTL that no unit reset sets are outside the set that
#     flow/scripts/scan_ends.tcl finds, and some of them carry a name that synthesis gives
#     to registers with a constant on their input multiplexer ($_SDFF_ or $_SDFFE_).
#  2. Every chain ends at a register of that set.
#  3. Bad input: each chain's registers, with one such register put on its scan_out pin,
#     are given to the stitch's choice of end (scan_end_candidate). It must pass that
#     register over and take one of the set. A rule by cell name takes it.

set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
source scripts/corner_libraries.tcl
read_corner_libraries SS
read_db $::env(SCAN_ENDS_DB)
source flow/scripts/scan_ends.tcl
set block [ord::get_db_block]
set failures 0
proc fail {text} {
  puts "scan_ends: FAIL, $text"
  incr ::failures
}

set reset_set [scan_ends_reset_set $block]
puts "scan_ends: unit reset registers: [join [dict get $::scan_ends_counts unit_names] {, }]"
puts "scan_ends: [dict get $::scan_ends_counts reset] of [dict get $::scan_ends_counts registers] registers\
  are set by them; [dict get $::scan_ends_counts constant] more are constant without them"

# 1. Registers with no unit reset (rtl/shaper_output.sv: the packed lanes, zeroed only as a
#    beat completes at position 1, and the saturation stage's outputs; rtl/dft_engine.sv:
#    the fill radix and the stride; the twiddle fetch's first base, cleared by start)
set unreset_patterns {u_shaper?lane* u_shaper?real7* u_shaper?imag7* u_shaper?gain4*
  u_engine?fill_radix* u_engine?stride* u_engine?u_twiddle_fetch?first_base*}
set unreset {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![llength [scan_ends_register $inst]]} continue
  foreach pattern $unreset_patterns {
    if {[string match $pattern $name]} {
      lappend unreset $inst
      break
    }
  }
}
set named 0
set taken 0
foreach inst $unreset {
  if {[regexp {\$_SDFFE?_} [$inst getName]]} {
    incr named
  }
  if {[dict exists $reset_set [$inst getName]]} {
    fail "[$inst getName] has no unit reset in the RTL but is in the set"
    incr taken
  }
}
puts "scan_ends: [llength $unreset] registers with no unit reset, $named of them named \$_SDFF_ or \$_SDFFE_, $taken in the set"
if {[llength $unreset] == 0 || $named == 0} {
  fail "no register with no unit reset and a reset-like name to test with"
}

# 2. The chain ends of the database
set chains [dict create]
set stream [open $::env(SCAN_ENDS_CHAINS)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {![regexp {^(\d+)\s+(\d+)\s+(\S+)$} [string trim $line] -> chain position name]} {
    fail "unreadable line in $::env(SCAN_ENDS_CHAINS): $line"
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$name of chain $chain is not in the database"
    continue
  }
  dict lappend chains $chain $inst
}
close $stream
if {[dict size $chains] != 16} {
  fail "[dict size $chains] chains in $::env(SCAN_ENDS_CHAINS), not 16"
}
set good_ends 0
dict for {chain members} $chains {
  set end [lindex $members end]
  if {[dict exists $reset_set [$end getName]]} {
    incr good_ends
  } else {
    fail "chain $chain ends at [$end getName], which no unit reset sets"
  }
}
puts "scan_ends: $good_ends of [dict size $chains] chains end at a register that a unit reset sets"

# 3. Bad input: a register with no unit reset and a reset-like name on each scan_out pin
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set decoy ""
foreach inst $unreset {
  if {[regexp {\$_SDFFE?_} [$inst getName]]} {
    set decoy $inst
    break
  }
}
set passed_over 0
set name_rule_taken 0
if {$decoy ne ""} {
  dict for {chain members} $chains {
    set port_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set list {}
    foreach inst $members {
      if {$inst ne $decoy} {
        lappend list [list {*}[centre $inst] $inst]
      }
    }
    lappend list [list [$port_box xMin] [$port_box yMin] $decoy]
    lassign [scan_end_candidate $list $port_box $reset_set] index distance
    set chosen [expr {$index < 0 ? "" : [lindex $list $index 2]}]
    if {$chosen eq ""} {
      fail "chain $chain: no end chosen"
    } elseif {$chosen eq $decoy} {
      fail "chain $chain: the end chosen is [$decoy getName], placed on scan_out\[$chain\] with no unit reset"
    } elseif {![dict exists $reset_set [$chosen getName]]} {
      fail "chain $chain: the end chosen, [$chosen getName], is not in the set"
    } else {
      incr passed_over
    }
    # The rule by cell name on the same input
    foreach member $list {
      if {[regexp {\$_SDFFE?_} [[lindex $member 2] getName]]} {
        set name_best [lindex $member 2]
        set name_distance [expr {abs([lindex $member 0] - [$port_box xMin]) + abs([lindex $member 1] - [$port_box yMin])}]
        if {$name_distance == 0} {
          incr name_rule_taken
          break
        }
      }
    }
  }
}
puts "scan_ends: with [expr {$decoy eq "" ? "no register" : [$decoy getName]}] on each scan_out pin,\
  the stitch's choice passed it over in $passed_over of [dict size $chains] chains;\
  a choice by cell name would take it in $name_rule_taken"

if {$failures} {
  puts "scan_ends: FAIL ($failures)"
  exit 1
}
puts "scan_ends: PASS"
