# Jute-RSG scan chain order by clock arrival
#
# Sourced by post_cts.tcl after the clock schedule, with the constraints read on the built
# tree. Global placement stitched each chain through one strip of the core in placement
# order (flow/scripts/scan_stitch.tcl), and its links then ran between registers whose clocks
# arrived up to 60 ps apart: in run 016 the tree stage put 3,060 of its 6,640 hold buffers on
# scan inputs (scripts/hold_buffers.tcl). Each chain keeps its registers, its end register and its ports, so lengths stay
# balanced, but its order is made again here: from the scan_in end, the next register is the
# nearest one among those whose clock arrives at most SCAN_ORDER_WINDOW ps (at FF, early
# arrival) before the latest arrival still left. So every link launches from a register whose
# clock arrives no more than the window before its successor's, and a clock-gate branch is
# only left, at a cost of SCAN_ORDER_BRANCH_COST um, where placement gives no nearer choice.
# The order is written to scan_chains_cts.txt beside scan_chains.txt.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set window [expr {[info exists ::env(SCAN_ORDER_WINDOW)] ? $::env(SCAN_ORDER_WINDOW) : 12.0}]
set branch_cost [expr {([info exists ::env(SCAN_ORDER_BRANCH_COST)] ? $::env(SCAN_ORDER_BRANCH_COST) : 10.0) * $dbu}]

# Read the placement order
set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
if {![file readable $chain_file]} {
  utl::error FLW 940 "scan order: no $chain_file"
}
set chains [dict create]
set stream [open $chain_file]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {![regexp {^(\d+)\s+(\d+)\s+(\S+)$} [string trim $line] -> chain position name]} {
    utl::error FLW 941 "scan order: unreadable line in $chain_file: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 942 "scan order: $name of chain $chain is not in the database"
  }
  dict lappend chains $chain $inst
}
close $stream

# Name each register's clock-gate branch by following the tree from the clock pin
set branch [dict create]
set frontier [list [list [[$block findBTerm clk] getNet] free]]
set visited [dict create]
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net name
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal] && [[$term getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$term getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $cell] || [string match ICG* $cell]} {
        set below [expr {[string match ICG* $cell] ? [$inst getName] : $name}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] $below]
          }
        }
      } else {
        dict set branch [$inst getName] $name
      }
    }
  }
  set frontier $next
}

proc scan_order_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc scan_order_arrival {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 943 "scan order: [$inst getName] has no CLK pin"
  }
  set value [get_property $pin arrival_min_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    utl::error FLW 944 "scan order: [$inst getName] has no clock arrival"
  }
  return $value
}
# Sum of the arrival steps up the chain (capture later than launch), and the largest
proc scan_order_cost {members arrivals} {
  set rises 0
  set worst 0.0
  set total 0.0
  for {set i 1} {$i < [llength $members]} {incr i} {
    set step [expr {[dict get $arrivals [lindex $members $i]] - [dict get $arrivals [lindex $members [expr {$i - 1}]]]}]
    if {$step > 0} {
      incr rises
      set total [expr {$total + $step}]
    }
    set worst [expr {max($worst, $step)}]
  }
  return [list $rises $worst $total]
}
proc scan_order_length {members} {
  set length 0
  for {set i 1} {$i < [llength $members]} {incr i} {
    lassign [scan_order_centre [lindex $members [expr {$i - 1}]]] x0 y0
    lassign [scan_order_centre [lindex $members $i]] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# Order each chain
set arrivals [dict create]
set before_length 0
set after_length 0
set before_rises 0
set after_rises 0
set before_worst 0.0
set after_worst 0.0
set crossings_before 0
set crossings_after 0
set new_chains [dict create]
foreach chain [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $chain]
  foreach inst $members {
    dict set arrivals $inst [scan_order_arrival $inst]
  }
  set end [lindex $members end]
  set body [lrange $members 0 end-1]

  # Start from the scan_in port
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    utl::error FLW 945 "scan order: no port scan_in\[$chain\]"
  }
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set current_branch ""
  set left {}
  foreach inst $body {
    lappend left [list [dict get $arrivals $inst] $inst]
  }
  set left [lsort -real -decreasing -index 0 $left]
  set order {}
  while {[llength $left]} {
    set latest [lindex $left 0 0]
    set best -1
    set best_cost 0
    set index 0
    foreach item $left {
      lassign $item arrival inst
      if {$arrival < $latest - $window} break
      lassign [scan_order_centre $inst] ix iy
      set cost [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$current_branch ne "" && [dict get $branch [$inst getName]] ne $current_branch} {
        set cost [expr {$cost + $branch_cost}]
      }
      if {$best < 0 || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    set inst [lindex $left $best 1]
    set left [lreplace $left $best $best]
    lappend order $inst
    lassign [scan_order_centre $inst] x y
    set current_branch [dict get $branch [$inst getName]]
  }
  lappend order $end

  foreach {list_name members_list} [list before $members after $order] {
    lassign [scan_order_cost $members_list $arrivals] rises worst total
    incr ${list_name}_rises $rises
    set ${list_name}_worst [expr {max([set ${list_name}_worst], $worst)}]
    incr ${list_name}_length [scan_order_length $members_list]
    for {set i 1} {$i < [llength $members_list]} {incr i} {
      if {[dict get $branch [[lindex $members_list $i] getName]] ne [dict get $branch [[lindex $members_list [expr {$i - 1}]] getName]]} {
        incr crossings_${list_name}
      }
    }
  }
  dict set new_chains $chain $order
}

# Connect the new order: the scan_in net to the first SI, then QN to SI
set orphans {}
foreach chain [lsort -integer [dict keys $new_chains]] {
  set old [dict get $chains $chain]
  set new [dict get $new_chains $chain]
  set scan_in_net [[[lindex $old 0] findITerm SI] getNet]
  set sources [list $scan_in_net]
  foreach inst [lrange $new 0 end-1] {
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
      $qn connect $net
    }
    lappend sources [$qn getNet]
  }
  foreach inst $new source $sources {
    set si [$inst findITerm SI]
    set old_net [$si getNet]
    if {$old_net ne "NULL" && [$old_net getName] eq [$source getName]} continue
    $si disconnect
    $si connect $source
    if {$old_net ne "NULL"} {
      lappend orphans $old_net
    }
  }
}

# Remove buffers left without a load by the new links
set removed 0
while {[llength $orphans]} {
  set next {}
  foreach net $orphans {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set input_net ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set input_net [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input_net ne "" && $input_net ne "NULL"} {
      lappend next $input_net
    }
  }
  set orphans $next
}

# Write the order
set out_file [file join $::env(RESULTS_DIR) scan_chains_cts.txt]
set stream [open $out_file w]
puts $stream "# Generated by flow/lib/scan_order.tcl"
puts $stream "# Chain i runs from scan_in\[i\] to scan_out\[i\]. Position 0 is next to"
puts $stream "# scan_in, and every flop inverts, since the scan flop has only QN."
puts $stream "# Names are as in the database: without the backslashes they are the"
puts $stream "# escaped identifiers of the Verilog netlist."
puts $stream "# chain position instance"
foreach chain [lsort -integer [dict keys $new_chains]] {
  set position 0
  foreach inst [dict get $new_chains $chain] {
    puts $stream "$chain $position [$inst getName]"
    incr position
  }
}
close $stream
puts [format "scan order: links that rise in clock arrival %d -> %d, largest rise %.1f -> %.1f ps (window %.1f ps)" \
  $before_rises $after_rises $before_worst $after_worst $window]
puts [format "scan order: clock-gate branch crossings %d -> %d, link length %.0f -> %.0f um, %d buffers removed" \
  $crossings_before $crossings_after [expr {double($before_length) / $dbu}] [expr {double($after_length) / $dbu}] $removed]
puts "scan order: chain order in $out_file"
