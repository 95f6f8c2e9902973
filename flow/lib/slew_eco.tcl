# Jute-RSG slew ECO on the finished routing
#
# Reads the database of the last detailed route (5_6_route.odb), extracts its parasitics,
# and swaps the driver of every net whose pins exceed SLEW_ECO_LIMIT (ps) at either corner
# to a faster flavour of the same cell (RVT to LVT, LVT to SLVT), and the output buffer of
# every output short of its hold aim to the slower RVT flavour. The flavours share their
# footprint and pins, so no wire changes and nothing is routed again. The swaps are applied to
# a fresh copy of the routed database, since extraction rewrites the session's wires. Writes
# 5_7_slew.odb, its parasitics 5_7_slew.spef and the report 5_7_slew.rpt.
#
# In run 020 the scan order by clock arrival had left a link from a scan flop in the engine
# to one in the bin reader across the die. The hold ECO split that net, but its new buffer
# stood at the far load, and after the last detailed route sign-off read 325.9 ps at the
# buffer's input at SS, over the library's 320 ps. The hold ECO checks slew before that
# route; this stage checks it after.
#
# Cells of paths still short of setup then move one flavour faster (below).
#
# A pin over SLEW_ECO_LIMIT whose driver has no faster flavour is left when it is under
# SLEW_ECO_HARD_LIMIT (ps), the library's limit: the first 833 ps layout had a BUFx10 of SLVT
# driving a long net to 302 ps at its far pin.
#
# Fails if a pin is still over the hard limit after three rounds, if hold at the fast corner falls
# below SLEW_ECO_HOLD_FLOOR (ps) on any endpoint or setup at the slow corner below zero, or
# if any cell but the swapped drivers changed.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_6_route.odb
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set limit [expr {[info exists ::env(SLEW_ECO_LIMIT)] ? $::env(SLEW_ECO_LIMIT) : 300.0}]
set hard_limit [expr {[info exists ::env(SLEW_ECO_HARD_LIMIT)] ? $::env(SLEW_ECO_HARD_LIMIT) : 320.0}]
set hold_floor [expr {[info exists ::env(SLEW_ECO_HOLD_FLOOR)] ? $::env(SLEW_ECO_HOLD_FLOOR) : 6.0}]
set slow_corner [lindex $::env(CORNERS) 0]
set fast_corner [lindex $::env(CORNERS) end]
set report $::env(REPORTS_DIR)/5_7_slew.rpt
set stream [open $report w]
close $stream
proc say {text} {
  puts "slew_eco: $text"
  set stream [open $::report a]
  puts $stream $text
  close $stream
}

# Extract the routed parasitics and read the constraints on them, as the hold ECO does
set spef $::env(RESULTS_DIR)/5_7_slew.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
proc read_spef_by_corner {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
read_spef_by_corner $spef
set ::clock_tree_built 1
source $::env(CTS_SDC)
set_propagated_clock [all_clocks]
read_spef_by_corner $spef

# Times are in the libraries' unit, ps
proc worst_slack {corner min_max} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
}

# The pins over the limit, as instance and pin
set_max_transition $limit [current_design]
source [file join [file dirname [info script]] slew_violators.tcl]
proc slew_violators {} {
  set found [dict create]
  dict for {pin_name entry} [slew_violator_pins] {
    lassign $entry kind term slew
    if {$kind eq "port"} {
      utl::error FLW 970 "slew_eco: the port $pin_name is over the limit"
    }
    set inst [$term getInst]
    dict set found "[$inst getName]/[[$term getMTerm] getName]" [list $inst [[$term getMTerm] getName] $slew]
  }
  return $found
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set setup_before [worst_slack $slow_corner max]
set hold_before [worst_slack $fast_corner min]
say [format "before: setup at %s %.2f ps, hold at %s %.2f ps" $slow_corner $setup_before $fast_corner $hold_before]

set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set swapped {}
set swaps [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set violators [slew_violators]
  say "round $round: [dict size $violators] pins over $limit ps"
  if {[dict size $violators] == 0} break
  set this_round {}
  dict for {name entry} $violators {
    lassign $entry inst mterm slew
    set net [[$inst findITerm $mterm] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 971 "slew_eco: $name is over the limit on a net without a driving cell"
    }
    set driver_inst [$driver getInst]
    # Several pins of one net name one driver, which is swapped once a round
    if {[$driver_inst getName] in $this_round} continue
    lappend this_round [$driver_inst getName]
    set master [$driver_inst getMaster]
    set old [$master getName]
    set new ""
    foreach {from to} $faster {
      if {[string match *$from $old]} {
        set new [string range $old 0 end-[string length $from]]$to
        break
      }
    }
    set target [expr {$new eq "" ? "NULL" : [$db findMaster $new]}]
    if {$target eq "NULL" || [$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]} {
      if {$slew <= $hard_limit} {
        say "  $name at $slew ps: driven by $old, which has no faster flavour; left under $hard_limit ps"
        continue
      }
      utl::error FLW 972 "slew_eco: $name ($slew ps) is driven by $old, which has no faster flavour"
    }
    if {![$driver_inst swapMaster $target]} {
      utl::error FLW 973 "slew_eco: swapMaster refused [$driver_inst getName] to $new"
    }
    lappend swapped [$driver_inst getName]
    dict set swaps [$driver_inst getName] $new
    say "  $name at $slew ps: [$driver_inst getName] from $old to $new"
  }
}
set left [slew_violators]
set over {}
dict for {name entry} $left {
  if {[lindex $entry 2] > $hard_limit} {
    lappend over $name
  }
}
if {[llength $over]} {
  utl::error FLW 974 "slew_eco: [llength $over] pins still over $hard_limit ps: $over"
}
say "[dict size $left] pins left between $limit ps and $hard_limit ps"

# Slow the output buffers of outputs short of their hold aim
# Run 020's first pass read +52.8 ps of hold at FF at m_axis_tdata[50], against release 1.0's
# +53.6 ps at its outputs, because the port budgets count from the mean clock arrival, which
# the clock schedule moved. Each output whose hold slack at the fast corner is under
# SLEW_ECO_OUTPUT_HOLD (ps) has its output buffer swapped to the slower RVT flavour; the
# outputs have over 200 ps of setup slack at SS.
set output_hold [expr {[info exists ::env(SLEW_ECO_OUTPUT_HOLD)] ? $::env(SLEW_ECO_OUTPUT_HOLD) : 57.0}]
proc port_hold_slack {port} {
  set paths [find_timing_paths -path_delay min -to [get_ports $port] -scenes $::fast_corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}
set slowed 0
set output_worst_before 1e9
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} continue
  set slack [port_hold_slack [$port getName]]
  if {$slack eq ""} continue
  set output_worst_before [expr {min($output_worst_before, $slack)}]
  if {$slack >= $output_hold} continue
  set driver [[$port getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  set old [[$buffer getMaster] getName]
  if {![string match BUF*_ASAP7_75t_L $old] || [llength [[$port getNet] getITerms]] != 1} {
    say [format "  output %s at %.2f ps is driven by %s (%s), which is no LVT buffer of the port alone" \
      [$port getName] $slack [$buffer getName] $old]
    continue
  }
  set new [regsub {_L$} $old {_R}]
  set target [$db findMaster $new]
  if {$target eq "NULL" || ![$buffer swapMaster $target]} {
    utl::error FLW 982 "slew_eco: cannot swap [$buffer getName] to $new"
  }
  lappend swapped [$buffer getName]
  dict set swaps [$buffer getName] $new
  say [format "  output %s at %.2f ps of hold: %s from %s to %s" [$port getName] $slack [$buffer getName] $old $new]
  incr slowed
}
set output_worst_after 1e9
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} continue
  set slack [port_hold_slack [$port getName]]
  if {$slack ne ""} {
    set output_worst_after [expr {min($output_worst_after, $slack)}]
  }
}
say [format "outputs: %d buffers slowed; worst output hold at %s %.2f ps before, %.2f ps after" $slowed \
  $fast_corner $output_worst_before $output_worst_after]
if {$output_worst_after < $output_worst_before} {
  utl::error FLW 983 "slew_eco: output hold fell to $output_worst_after ps"
}

# Speed up the cells of paths still short of setup
# The eco stage's repair re-estimates the wires of the nets that it touches, so on the first
# 833 ps layout it judged the m_axis_tready paths met at +0.7 ps while the extracted wires read
# -4.9 ps. Here every cell of a path under SLEW_ECO_SETUP_MARGIN (ps) at the slow corner moves
# one flavour faster (RVT to LVT, LVT to SLVT) on the extracted parasitics, for up to three
# rounds. Registers, hold buffers, clock cells and the output buffers slowed above are left.
set setup_margin [expr {[info exists ::env(SLEW_ECO_SETUP_MARGIN)] ? $::env(SLEW_ECO_SETUP_MARGIN) : 3.0}]
set setup_before [worst_slack $slow_corner max]
source [file join [file dirname [info script]] flavour_moves.tcl]
set moves [setup_flavour_moves $slow_corner $setup_margin 3 $swapped]
dict for {name new} $moves {
  dict set swaps $name $new
  lappend swapped $name
}
say [format "setup: %d cells moved one flavour faster, worst setup at %s %.2f ps before, %.2f ps after" \
  [dict size $moves] $slow_corner $setup_before [worst_slack $slow_corner max]]

# Check timing and that only the swapped drivers changed
set setup_after [worst_slack $slow_corner max]
set hold_after [worst_slack $fast_corner min]
say [format "after: setup at %s %.2f ps, hold at %s %.2f ps, %d drivers swapped" $slow_corner $setup_after \
  $fast_corner $hold_after [llength $swapped]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 975 "slew_eco: $name was added"
  }
  if {[dict get $before $name] ne [[$inst getMaster] getName] && $name ni $swapped} {
    utl::error FLW 976 "slew_eco: $name changed master"
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  utl::error FLW 977 "slew_eco: cells were removed"
}
if {$setup_after < 0} {
  utl::error FLW 978 "slew_eco: setup at $slow_corner is $setup_after ps"
}
if {[llength $swapped] && $hold_after < min($hold_floor, $hold_before)} {
  utl::error FLW 979 "slew_eco: hold at $fast_corner fell to $hold_after ps"
}
# Apply the swaps to a fresh copy of the routed database
# This session's database is not written: extraction rewrote its wires.
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $::env(RESULTS_DIR)/5_6_route.odb
set fresh_block [[$fresh getChip] getBlock]
proc wired_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set wired_before [wired_nets $fresh_block]
dict for {name master_name} $swaps {
  set target [$fresh_block findInst $name]
  set master [$fresh findMaster $master_name]
  if {$target eq "NULL" || $master eq "NULL" || ![$target swapMaster $master]} {
    utl::error FLW 980 "slew_eco: cannot swap $name to $master_name in the routed database"
  }
}
set wired_after [wired_nets $fresh_block]
if {$wired_after != $wired_before} {
  utl::error FLW 981 "slew_eco: $wired_after of $wired_before routed nets kept"
}
odb::write_db $fresh $::env(RESULTS_DIR)/5_7_slew.odb
say "swaps applied to 5_6_route.odb: [dict size $swaps], routed nets kept: $wired_after of $wired_before; written 5_7_slew.odb"
