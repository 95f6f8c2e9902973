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
# The nearest-first order strands a few registers until the end of a chain, and in run 020
# one such link crossed the die and broke the slew limit at SS. So every register on a link
# longer than SCAN_ORDER_MAX_LINK um is then moved to the cheapest place in its chain where
# both its new links are within the bound and keep the window. The order is written to
# scan_chains_cts.txt beside scan_chains.txt.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set window [expr {[info exists ::env(SCAN_ORDER_WINDOW)] ? $::env(SCAN_ORDER_WINDOW) : 12.0}]
set branch_cost [expr {([info exists ::env(SCAN_ORDER_BRANCH_COST)] ? $::env(SCAN_ORDER_BRANCH_COST) : 10.0) * $dbu}]
set max_link [expr {([info exists ::env(SCAN_ORDER_MAX_LINK)] ? $::env(SCAN_ORDER_MAX_LINK) : 40.0) * $dbu}]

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
# Total and longest link of a chain, register to register
proc scan_order_length {members} {
  set length 0
  set longest 0
  for {set i 1} {$i < [llength $members]} {incr i} {
    lassign [scan_order_centre [lindex $members [expr {$i - 1}]]] x0 y0
    lassign [scan_order_centre [lindex $members $i]] x1 y1
    set link [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    incr length $link
    set longest [expr {max($longest, $link)}]
  }
  return [list $length $longest]
}

# Move registers off links longer than the bound
# The first register, next to scan_in, and the end register stay where they are.
proc scan_order_distance {a b} {
  lassign [scan_order_centre $a] x0 y0
  lassign [scan_order_centre $b] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}
proc scan_order_relocate {order arrivals window bound} {
  for {set pass 0} {$pass < 3} {incr pass} {
    set moved 0
    for {set i 1} {$i < [llength $order] - 1} {incr i} {
      set register [lindex $order $i]
      set previous [lindex $order [expr {$i - 1}]]
      set next [lindex $order [expr {$i + 1}]]
      if {max([scan_order_distance $previous $register], [scan_order_distance $register $next]) <= $bound} continue
      if {[dict get $arrivals $next] > [dict get $arrivals $previous] + $window} continue
      if {[scan_order_distance $previous $next] > $bound} continue
      set arrival [dict get $arrivals $register]
      set rest [lreplace $order $i $i]
      set best -1
      set best_added 0
      for {set j 0} {$j < [llength $rest] - 1} {incr j} {
        set a [lindex $rest $j]
        set b [lindex $rest [expr {$j + 1}]]
        if {$arrival > [dict get $arrivals $a] + $window || [dict get $arrivals $b] > $arrival + $window} continue
        set to_a [scan_order_distance $a $register]
        set to_b [scan_order_distance $register $b]
        if {$to_a > $bound || $to_b > $bound} continue
        set added [expr {$to_a + $to_b - [scan_order_distance $a $b]}]
        if {$best < 0 || $added < $best_added} {
          set best $j
          set best_added $added
        }
      }
      if {$best < 0} continue
      set order [linsert $rest [expr {$best + 1}] $register]
      incr ::scan_order_relocated
      incr moved
    }
    if {$moved == 0} break
  }

  # Split the links still past the bound, the link into the end register among them
  # A register from elsewhere in the chain goes into the link where the longest of the three
  # links that the move makes (the two around it and the one that closes its old place) is
  # shortest, and shorter than the link split. The window gives way here: a rise at one link
  # costs a hold buffer, a long link the slew. A link that a move makes past the bound is
  # split on a later pass.
  for {set pass 0} {$pass < 3} {incr pass} {
    set split 0
    for {set i 1} {$i < [llength $order]} {incr i} {
      for {set tries 0} {$tries < 4} {incr tries} {
        set a [lindex $order [expr {$i - 1}]]
        set b [lindex $order $i]
        set link [scan_order_distance $a $b]
        if {$link <= $bound} break
        set best -1
        set best_span $link
        for {set k 1} {$k < [llength $order] - 1} {incr k} {
          if {$k == $i - 1 || $k == $i} continue
          set register [lindex $order $k]
          set span [expr {max([scan_order_distance $a $register], [scan_order_distance $register $b])}]
          if {$span >= $best_span} continue
          set previous [lindex $order [expr {$k - 1}]]
          set next [lindex $order [expr {$k + 1}]]
          set span [expr {max($span, [scan_order_distance $previous $next])}]
          if {$span >= $best_span} continue
          set best $k
          set best_span $span
        }
        if {$best < 0} break
        set register [lindex $order $best]
        set order [lreplace $order $best $best]
        if {$best < $i} {
          incr i -1
        }
        set order [linsert $order $i $register]
        incr i
        incr split
        incr ::scan_order_relocated
      }
    }
    if {$split == 0} break
  }
  return $order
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
set before_longest 0
set after_longest 0
set ::scan_order_relocated 0
set ::scan_order_near_starts 0
set starts [dict create]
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
  set driver [[[[lindex $members 0] findITerm SI] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [scan_order_centre [$driver getInst]] x y
  }
  dict set starts $chain [list $x $y]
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

    # Start within the bound of the scan_in driver
    # The link from scan_in is not split later, and the latest arrivals can lie across the
    # die from it, so the first register is the latest one within the bound, else the nearest.
    if {![llength $order] && $best_cost > $max_link} {
      set best_arrival ""
      set index 0
      foreach item $left {
        lassign $item arrival inst
        lassign [scan_order_centre $inst] ix iy
        set cost [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best_arrival eq "" && ($cost <= $max_link || $cost < $best_cost)} {
          set best $index
          set best_cost $cost
          if {$cost <= $max_link} {
            set best_arrival $arrival
          }
        }
        incr index
      }
      incr ::scan_order_near_starts
    }

    set inst [lindex $left $best 1]
    set left [lreplace $left $best $best]
    lappend order $inst
    lassign [scan_order_centre $inst] x y
    set current_branch [dict get $branch [$inst getName]]
  }
  lappend order $end
  set order [scan_order_relocate $order $arrivals $window $max_link]

  foreach {list_name members_list} [list before $members after $order] {
    lassign [scan_order_cost $members_list $arrivals] rises worst total
    incr ${list_name}_rises $rises
    set ${list_name}_worst [expr {max([set ${list_name}_worst], $worst)}]
    lassign [scan_order_length $members_list] length longest
    incr ${list_name}_length $length
    set ${list_name}_longest [expr {max([set ${list_name}_longest], $longest)}]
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
foreach chain [lsort -integer [dict keys $new_chains]] {
  set members [dict get $new_chains $chain]
  for {set i 1} {$i < [llength $members]} {incr i} {
    set from [lindex $members [expr {$i - 1}]]
    set to [lindex $members $i]
    set link [scan_order_distance $from $to]
    if {$link > $max_link} {
      puts [format "scan order: chain %d link %d of %d is %.1f um, %s (%.1f ps) to %s (%.1f ps)" $chain $i \
        [expr {[llength $members] - 1}] [expr {double($link) / $dbu}] [$from getName] [dict get $arrivals $from] \
        [$to getName] [dict get $arrivals $to]]
    }
  }
}
set first_longest 0
foreach chain [lsort -integer [dict keys $new_chains]] {
  lassign [dict get $starts $chain] x y
  lassign [scan_order_centre [lindex [dict get $new_chains $chain] 0]] ix iy
  set first_longest [expr {max($first_longest, abs($ix - $x) + abs($iy - $y))}]
}
puts [format "scan order: longest link from a scan_in driver %.1f um, %d chains started at the nearest register" \
  [expr {double($first_longest) / $dbu}] $::scan_order_near_starts]
puts [format "scan order: longest link %.1f -> %.1f um (bound %.1f um, %d registers moved off longer links)" \
  [expr {double($before_longest) / $dbu}] [expr {double($after_longest) / $dbu}] [expr {double($max_link) / $dbu}] \
  $::scan_order_relocated]
puts "scan order: chain order in $out_file"
