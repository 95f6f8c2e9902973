# Jute-RSG repair after the clock tree

set block [ord::get_db_block]

# Follow the tree from a net through buffers and inverters, and return the nets that drive registers
proc leaf_nets {root} {
  set leaves {}
  set frontier [list $root]
  set visited [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $visited [$net getName]]} continue
      dict set visited [$net getName] 1
      set registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[$master isSequential]} {
          incr registers
        }
      }
      if {$registers} {
        lappend leaves $net
      }
    }
    set frontier $next
  }
  return $leaves
}

# Give each SRAM clock pin a leaf buffer of its own
# The buffer is fed from the net above the nearest register leaf, so the macro sits at the
# leaf level. The pin's 25 fF on a shared leaf made the macros up to 50 ps later than the flops.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set leaves [dict create]
foreach entry $::sram_clock_pins {
  set net_name [lindex $entry 2]
  if {![dict exists $leaves $net_name]} {
    dict set leaves $net_name [leaf_nets [$block findNet $net_name]]
  }
}
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Find the nearest register leaf and the net that feeds it
  set best ""
  set best_distance 0
  foreach net [dict get $leaves $net_name] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 911 "no leaf of $net_name for $inst_name/$pin_name"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent ""
  foreach input [$leaf_buffer getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set parent [$input getNet]
    }
  }

  # Place the buffer in the channel beside the pin, outside the macro's halo
  # The clock pin sits at the macro's outer end, where the channel's grid is weakest: in
  # run 013 the buffers there dropped VDD by up to 17 mV. At the macro's middle height the
  # channel lies between M8 straps of both nets, and the pin is about 20 um of wire away.
  set macro_box [$macro getBBox]
  set gap [expr {3 * $dbu}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $gap - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  set y [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
  set name sram_clock_buffer_$index
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} {
      $term connect $parent
    } elseif {[$term isOutputSignal]} {
      $term connect $net
    }
  }
  $iterm connect $net
  puts [format "post_cts: %s/%s on %s, fed from %s beside the leaf %s" $inst_name $pin_name $name \
    [$parent getName] [$best getName]]
  incr index
}
global_connect

# Move the tree's buffers out of the channels between facing SRAMs
# Each channel has one strap of each net on M5 and M7, and in run 013 a BUFx12f tree buffer
# and a dummy load in the mouth of one dropped VDD by 19 mV (2.7%). The soft blockages keep
# out global placement only, so the tree's cells are moved into the open rows beyond the
# channel's end, where detailed placement legalizes them.
set mouth [expr {7 * $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set channels {}
foreach left $macros {
  foreach right $macros {
    set gap [expr {[$right xMin] - [$left xMax]}]
    if {[$right yMin] == [$left yMin] && $gap > 0 && $gap <= 12 * $dbu} {
      lappend channels [list [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
    }
  }
}
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf_|clkload|delaybuf_)} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  foreach channel $channels {
    lassign $channel left bottom right top
    if {$x + [[$inst getMaster] getWidth] <= $left || $x >= $right || $y >= $top || $y < $bottom} continue
    if {$bottom > $core_middle} {
      set y [expr {$bottom - $mouth - [[$inst getMaster] getHeight]}]
    } else {
      set y [expr {$top + $mouth}]
    }
    $inst setLocation $x $y
    puts "post_cts: [$inst getName] moved out of the channel to y = [expr {$y / double($dbu)}] um"
    incr moved
  }
}
puts "post_cts: $moved tree cells moved out of the SRAM channels"

# Read the constraints again on the built tree
# The port budgets now count from the mean arrival of the tree. SDC_FILE is unset in this
# stage, so the flow passes the path as CTS_SDC.
set ::clock_tree_built 1
source $::env(CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "post_cts: before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min

# Repair hold fully and setup on the worst tenth of the failing endpoints
# Setup misses come from long paths in the logic, which repair cannot close here. The bound
# keeps the stage to a reasonable run time.
repair_timing_helper -setup -repair_tns 10
repair_timing_helper -hold

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# List the pins over their slew limit, one net each
proc slew_violator_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set iterm [[ord::get_db_block] findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::warn FLW 913 "slew miss at $pin_name, which is not a cell pin"
      continue
    }
    dict set nets [[$iterm getNet] getName] $pin_name
  }
  return $nets
}

# Buffer the slew misses that repair_design passes over
# repair_design leaves a net alone when timing analysis finds it constant, such as one fed
# by tied inputs of a kept module, but sign-off still judges its slew. In run 010 such a net
# had one AO21x1 driving 17 loads 110 um away at 504 ps. Each net still over the limit gets
# a strong buffer beside its driver.
set slew_buffer [lindex [get_lib_cells */BUFx6f_ASAP7_75t_L] 0]
set buffered 0
set treated {}
dict for {net_name pin_name} [slew_violator_nets] {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {[$net getSigType] eq "CLOCK" || $driver eq "NULL" || [$net isDoNotTouch]} {
    utl::warn FLW 914 "slew miss on $net_name ($pin_name) left to the tree or the port budget"
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -net $net_name -buffer_cell [get_full_name $slew_buffer] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name slew_buffer_$buffered -net_name slew_net_$buffered
  puts "post_cts: slew_buffer_$buffered on $net_name, which drove $pin_name over the limit"
  lappend treated $net_name slew_net_$buffered
  incr buffered
}
if {$buffered} {
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  set left 0
  foreach net_name [dict keys [slew_violator_nets]] {
    if {$net_name in $treated} {
      incr left
    }
  }
  if {$left} {
    report_check_types -max_slew -violators
    utl::error FLW 915 "$left nets still miss their slew limit after buffering"
  }
}
puts "post_cts: $buffered nets buffered for slew"

# Give the upper levels of the tree double spacing
# Only nets that drive other clock buffers get the rule, so the register pins stay easy to
# reach. The width stays at the default because the kit's width table on M4 and M5 goes from
# 0.024 um straight to 0.12 um: wires of twice the width met their via pads in non-rectangular
# shapes, and about 1,100 rect-only markers on M4 and M5 did not clear in detailed routing.
create_ndr -name clock_double -spacing {M4:M7 *2}
set upper 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    }
  }
  if {$loads && $loads == $buffers} {
    assign_ndr -ndr clock_double -net [$net getName]
    incr upper
  }
}
puts "post_cts: double spacing on $upper upper clock nets"

# Report the repaired timing
set report $::env(REPORTS_DIR)/4_cts_repaired.rpt
puts "post_cts: timing into $report"
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $report
report_design_area
