# Jute-RSG repair after the clock tree

set block [ord::get_db_block]

# Give each SRAM clock pin a branch of its own from the clock pin
# The schedule (flow/lib/clock_schedule.tcl) wants the SRAM clock pins early in the skew
# window. Hung on the register tree, they came about 63 ps after the net above their leaf
# (run 016: 287.9 to 317.8 ps at SS, the latest sinks), and the tree stage put 3,354 of its
# 6,640 hold buffers on their inputs (scripts/hold_buffers.tcl). A feed from the register
# tree's upper levels would load the nets of every register below them, so the SRAMs get a
# branch from the clock pin: a root buffer beside the pin, one trunk buffer a row, and one
# buffer beside each macro, which run 013's IR fix keeps at the macro's middle height in the
# channel. The branch as built is early; the schedule below adds delay buffers at its head
# and in front of single macros' buffers until each pin is in its window.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster [lindex $::env(CTS_BUF_LIST) 0]]
proc schedule_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} {
      $term connect $input_net
    } elseif {[$term isOutputSignal]} {
      $term connect $net
    }
  }
  return $net
}
set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
set core [$block getCoreArea]
set root_x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [$port_box xMin]))}]
set root_y [expr {[$core yMin] + 2 * $dbu}]
set sram_root_net [schedule_buffer sram_clock_root $buffer_master $root_x $root_y [$clock_port getNet]]

# Place the buffer beside each pin, outside the macro's halo, and group them by row
# The clock pin sits at the macro's outer end, where the channel's grid is weakest: in
# run 013 the buffers there dropped VDD by up to 17 mV. At the macro's middle height the
# channel lies between M8 straps of both nets, and the pin is about 20 um of wire away.
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set rows [dict create]
set index 0
set gap [expr {3 * $dbu}]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set macro_box [$macro getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $gap - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  set y [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
  set row [expr {$y > $core_middle ? "north" : "south"}]
  dict lappend rows $row [list $index $x $y $iterm $macro_box]
  incr index
}

# One trunk buffer a row, at the row's mean x, in the open rows 7 um inside the row's inner edge
set mouth [expr {7 * $dbu}]
dict for {row members} $rows {
  set sum_x 0
  set inner [expr {$row eq "north" ? [$core yMax] : [$core yMin]}]
  foreach member $members {
    lassign $member member_index x y iterm macro_box
    incr sum_x $x
    if {$row eq "north"} {
      set inner [expr {min($inner, [$macro_box yMin])}]
    } else {
      set inner [expr {max($inner, [$macro_box yMax])}]
    }
  }
  set trunk_x [expr {$sum_x / [llength $members]}]
  if {$row eq "north"} {
    set trunk_y [expr {$inner - $mouth - [$buffer_master getHeight]}]
  } else {
    set trunk_y [expr {$inner + $mouth}]
  }
  set trunk_net [schedule_buffer sram_clock_trunk_$row $buffer_master $trunk_x $trunk_y $sram_root_net]
  foreach member $members {
    lassign $member member_index x y iterm macro_box
    set net [schedule_buffer sram_clock_buffer_$member_index $buffer_master $x $y $trunk_net]
    $iterm connect $net
    puts [format "post_cts: %s/%s on sram_clock_buffer_%d, %s row" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $member_index $row]
  }
}
global_connect

# Move the tree's buffers out of the channels between facing SRAMs
# Each channel has one strap of each net on M5 and M7, and in run 013 a BUFx12f tree buffer
# and a dummy load in the mouth of one dropped VDD by 19 mV (2.7%). The soft blockages keep
# out global placement only, so the tree's cells are moved into the open rows beyond the
# channel's end, where detailed placement legalizes them. A leaf buffer whose registers lie
# nearer the channel's middle height than that end goes to the middle height instead, where
# the SRAM clock buffers stand between M8 straps of both nets: moved to the end, the leaf of
# u_buffer's write registers beside banks B2 and B3 stood 40 um from its loads in run 026,
# 120 ps of clock-pin slew at TT and 23 ps later than the schedule at SS.
proc leaf_load_centre {inst} {
  set output ""
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set output [$term getNet]
    }
  }
  if {$output eq "" || $output eq "NULL"} {
    return {}
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach term [$output getITerms] {
    if {![$term isInputSignal]} continue
    set master [[$term getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      return {}
    }
    lassign [[$term getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
proc move_out_of_channels {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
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
    if {![regexp {^(clkbuf_|clkload|delaybuf_|sram_clock_(root|trunk_|delay_)|write_clock_delay_|early_leaf_delay_|clock_leaf_split_)} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    foreach channel $channels {
      lassign $channel left bottom right top
      if {$x + [[$inst getMaster] getWidth] <= $left || $x >= $right || $y >= $top || $y < $bottom} continue
      if {$bottom > $core_middle} {
        set out_y [expr {$bottom - $mouth - [[$inst getMaster] getHeight]}]
      } else {
        set out_y [expr {$top + $mouth}]
      }
      set middle_y [expr {($bottom + $top - [[$inst getMaster] getHeight]) / 2}]
      set centre [leaf_load_centre $inst]
      if {[llength $centre] && abs([lindex $centre 1] - $middle_y) < abs([lindex $centre 1] - $out_y)} {
        if {$y == $middle_y} continue
        set y $middle_y
        set where "to the channel's middle height, nearer its registers,"
      } else {
        set y $out_y
        set where "out of the channel"
      }
      $inst setLocation $x $y
      puts "post_cts: [$inst getName] moved $where to y = [expr {$y / double($dbu)}] um"
      incr moved
    }
  }
  puts "post_cts: $moved tree cells moved in or out of the SRAM channels"
}

# Split clock leaves whose loads lie far apart, before the schedule measures them
# In run 026 the hold ECO split two such leaves on the routed database, one buffer below the
# leaf, so the write registers of banks B2 and B3 came at up to 317.1 ps at SS, 23 ps after
# the latest other register. Here, once the tree's cells are out of the channels, far groups
# of a leaf's registers get copies of the leaf buffer at the same depth, and a leaf with one
# group moves to its registers (flow/lib/clock_eco.tcl); the copies that land in a channel
# are then placed as the other tree cells are.
move_out_of_channels
source [file join [file dirname $::env(POST_CTS_TCL)] clock_eco.tcl]
set leaf_splits [clock_eco_split_leaves [expr {[info exists ::env(CTS_LEAF_SPAN)] ? $::env(CTS_LEAF_SPAN) : 80}] \
  clock_leaf_split_cts_ 1]
puts "post_cts: [llength $leaf_splits] copies of leaf buffers for registers that lie far apart"
move_out_of_channels

# Read the constraints again on the built tree
# The port budgets now count from the mean arrival of the tree. SDC_FILE is unset in this
# stage, so the flow passes the path as CTS_SDC.
set ::clock_tree_built 1
source $::env(CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Set the clock schedule around the SRAMs
# First the write registers are made late: delay buffers after the two write clock gates of
# u_buffer while their latest register stays before the latest other register. Then the
# window's floor is the latest register less the skew aim, and the SRAM pins are brought up
# to it: delay buffers at the head of their branch while the latest SRAM pin is before it,
# then in front of each macro's own buffer while its pin is. Each step is measured on the
# estimated parasitics. The stage fails if the schedule's rules are broken at the end.
source [file join [file dirname $::env(POST_CTS_TCL)] clock_schedule.tcl]
set targets [schedule_targets]
set groups [schedule_groups]
set measured [schedule_measure $groups]
schedule_print "as built" $measured
proc schedule_delay_before {name iterm} {
  # Put a new buffer between iterm (an output pin) and the net it drives
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x [expr {$y + [$master getHeight]}]
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $new_net
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} {
      $term connect $new_net
    } elseif {[$term isOutputSignal]} {
      $term connect $net
    }
  }
}
proc schedule_delay_after_port {name} {
  # Put a new buffer between the clock pin and the head of the SRAM branch
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set head [$block findInst sram_clock_root]
  set head_input ""
  foreach term [$head getITerms] {
    if {[$term isInputSignal]} {
      set head_input $term
    }
  }
  # Follow the chain of delay buffers already in front of the root
  while {[[$head_input getNet] getName] ne [[[$block findBTerm clk] getNet] getName]} {
    set driver [[[$head_input getNet] getFirstOutput] getInst]
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set head_input $term
      }
    }
  }
  set port_net [$head_input getNet]
  lassign [[$head_input getInst] getLocation] x y
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x + [$master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  $head_input disconnect
  $head_input connect $new_net
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} {
      $term connect $port_net
    } elseif {[$term isOutputSignal]} {
      $term connect $new_net
    }
  }
}
proc schedule_delay_in_front {name inst} {
  # Put a new buffer in front of a buffer's input, beside it
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set input ""
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      set input $term
    }
  }
  set net [$input getNet]
  lassign [$inst getLocation] x y
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x [expr {$y + [$master getHeight]}]
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  $input disconnect
  $input connect $new_net
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} {
      $term connect $net
    } elseif {[$term isOutputSignal]} {
      $term connect $new_net
    }
  }
}
proc schedule_gate_pins {gclk} {
  # Clock pins of the registers below a clock gate's output, through buffers
  set pins {}
  set frontier [list [$gclk getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach term [$net getITerms] {
        if {![$term isInputSignal] && [[$term getMTerm] getSigType] ne "CLOCK"} continue
        set inst [$term getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[[$inst getMaster] isSequential]} {
          lappend pins "[$inst getName]/[[$term getMTerm] getName]"
        }
      }
    }
    set frontier $next
  }
  return $pins
}
proc schedule_step {} {
  # Re-estimate the parasitics of the moved or added cells and measure again
  upvar 1 groups groups
  move_out_of_channels
  estimate_parasitics -placement
  return [schedule_measure $groups]
}

# Write registers late: a delay buffer after each write clock gate while its registers stay
# before the latest other register
set write_delays 0
foreach name {u_buffer.u_gate_a.u_icg u_buffer.u_gate_b.u_icg} {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    utl::error FLW 933 "clock schedule: no clock gate $name"
  }
  set gclk [$gate findITerm GCLK]
  set pins [schedule_gate_pins $gclk]
  if {[llength $pins] == 0} {
    utl::error FLW 935 "clock schedule: no register below $name"
  }
  for {set step 0} {$step < [dict get $targets write_steps_max]} {incr step} {
    set latest [lindex [schedule_range [schedule_arrivals $pins max]] 2]
    if {$latest + [dict get $targets step] > [lindex [dict get $measured flop max] 2]} break
    schedule_delay_before write_clock_delay_[regsub -all {[^a-z]} [regsub {\.u_icg$} $name {}] {_}]_$step $gclk
    incr write_delays
    set measured [schedule_step]
  }
}
puts "post_cts: $write_delays delay buffers after the write clock gates"

# SRAM pins early, but not before the window: delay buffers at the head of the branch while
# the latest SRAM pin is before the window's floor, then in front of each macro's buffer
# while its pin is
proc schedule_floor {measured targets} {
  set latest [expr {max([lindex [dict get $measured flop max] 2], [lindex [dict get $measured write max] 2])}]
  return [expr {$latest - [dict get $targets skew_aim]}]
}
set sram_delays 0
while {[lindex [dict get $measured sram max] 2] < [schedule_floor $measured $targets] && $sram_delays < 8} {
  schedule_delay_after_port sram_clock_delay_$sram_delays
  incr sram_delays
  set measured [schedule_step]
}
puts "post_cts: $sram_delays delay buffers at the head of the SRAM branch"
# A second pass catches a pin that the others' delay buffers and moves put back under the floor
# (247.5 ps against 251.8 ps on the 833 ps placement).
set trimmed 0
set steps [dict create]
for {set pass 0} {$pass < 2} {incr pass} {
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name
    set pin "$inst_name/$pin_name"
    set buffer [[[[$block findInst $inst_name] findITerm $pin_name] getNet] getFirstOutput]
    set buffer [$buffer getInst]
    while {![dict exists $steps $pin] || [dict get $steps $pin] < 3} {
      if {[schedule_arrivals [list $pin] max] >= [schedule_floor $measured $targets]} break
      dict incr steps $pin
      schedule_delay_in_front sram_clock_delay_[$buffer getName]_[expr {[dict get $steps $pin] - 1}] $buffer
      incr trimmed
      set measured [schedule_step]
    }
  }
}
puts "post_cts: $trimmed delay buffers in front of single SRAM buffers"

# Early leaves later: a delay buffer in front of each leaf buffer with a register before the
# window's floor, unless its latest register would then pass the latest of all
# On the 833 ps placement the tree put a few free-branch leaves at 246.6 ps at SS, 5 ps before
# the floor, which broke the skew aim by itself.
proc leaf_latest {leaf} {
  set latest -1e9
  foreach term [[[$leaf findITerm Y] getNet] getITerms] {
    if {![$term isInputSignal] || [[$term getMTerm] getSigType] ne "CLOCK"} continue
    set pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
    set latest [expr {max($latest, [lindex [schedule_arrivals [list $pin] max] 0])}]
  }
  return $latest
}
set early_leaves 0
for {set round 0} {$round < 2} {incr round} {
  set floor [schedule_floor $measured $targets]
  set latest [expr {$floor + [dict get $targets skew_aim]}]
  set leaves [dict create]
  set pins [dict get $groups flop]
  foreach pin $pins late [schedule_arrivals $pins max] {
    if {$late >= $floor} continue
    regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm
    set driver [[[[$block findInst $inst_name] findITerm $mterm] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    dict set leaves [[$driver getInst] getName] [$driver getInst]
  }
  set added 0
  dict for {name leaf} $leaves {
    if {[leaf_latest $leaf] + [dict get $targets step] > $latest} continue
    schedule_delay_in_front early_leaf_delay_$early_leaves $leaf
    incr early_leaves
    incr added
  }
  if {$added == 0} break
  set measured [schedule_step]
}
puts "post_cts: $early_leaves delay buffers in front of early leaves"
move_out_of_channels
estimate_parasitics -placement
set measured [schedule_measure $groups]
schedule_print "scheduled" $measured
set problems [schedule_problems $measured $targets skew_aim]
foreach problem $problems {
  puts "clock schedule: FAIL, $problem"
}
if {[llength $problems]} {
  utl::error FLW 934 "clock schedule: [llength $problems] rules broken at the tree stage"
}
puts "clock schedule: PASS"

# Order the scan chains by clock arrival
source [file join [file dirname $::env(POST_CTS_TCL)] scan_order.tcl]
estimate_parasitics -placement

puts "post_cts: before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min

# Lift RVT cells on critical cones to LVT
source [file join [file dirname $::env(POST_CTS_TCL)] vt_lift.tcl]
vt_lift [expr {[info exists ::env(VT_LIFT_SLACK)] ? $::env(VT_LIFT_SLACK) : 20.0}] 3
puts "post_cts: after the flavour lift"
report_worst_slack -max
report_tns -max

# Repair setup and hold on every failing endpoint
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# List the nets over their slew limit, one pin each
source [file join [file dirname $::env(POST_CTS_TCL)] slew_violators.tcl]
proc slew_violator_nets {} {
  set nets [dict create]
  dict for {pin_name entry} [slew_violator_pins] {
    lassign $entry kind term
    if {$kind eq "port"} {
      utl::warn FLW 914 "slew miss at the port $pin_name left to the port budget"
      continue
    }
    if {[$term getNet] ne "NULL"} {
      dict set nets [[$term getNet] getName] $pin_name
    }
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
