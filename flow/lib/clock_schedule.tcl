# Jute-RSG clock schedule around the SRAMs
#
# Sourced by post_cts.tcl once the tree is built and the constraints are read on it, and by
# scripts/clock_schedule_check.tcl on a finished database. The schedule sets three groups
# inside the skew limit (doc/specification.rst, Clock):
#   sram    the ten SRAM clock pins, early in the window, on a branch of their own from the
#           clock pin (sram_clock_root, then one trunk buffer a row, then one buffer beside
#           each macro)
#   write   the registers that launch into the sample-buffer SRAMs (u_buffer's gated write,
#           address and enable registers), late in the window, behind delay buffers after
#           their clock gates
#   flop    every other register
# Arrivals are the late arrival at SS and the early arrival at FF, each read with the
# constraints' derates. The targets come from the environment (CLOCK_SCHEDULE_*) or the
# defaults below, in ps. CLOCK_SCHEDULE_DUMP, when set, names a file to which every
# measurement appends each clock pin's arrivals.

proc schedule_setting {name default} {
  if {[info exists ::env(CLOCK_SCHEDULE_$name)] && $::env(CLOCK_SCHEDULE_$name) ne ""} {
    return $::env(CLOCK_SCHEDULE_$name)
  }
  return $default
}

# Targets, in ps
# skew        the specification's limit over every register and SRAM clock pin, at SS and FF
# skew_aim    the bound the schedule is built to at the tree stage, on estimated parasitics
# sram_span   how far after the window's floor (the latest register less skew_aim) the
#             latest SRAM pin may come at SS: one delay step and half a step, since a pin
#             just under the floor takes a whole step (18 ps cut one pin by 1.1 ps at 833 ps)
# write_lead  the least lead of the write registers' earliest early arrival at FF over the
#             latest SRAM pin's; it may be negative, and every ps below the hold budget
#             (doc/specification.rst, Clock) costs hold buffers at the SRAM inputs
# step        the delay of one BUFx12f stage at SS, as the schedule estimates it
# write_steps_max  delay stages after a write clock gate at most
proc schedule_targets {} {
  return [dict create \
    skew [schedule_setting SKEW 80.0] \
    skew_aim [schedule_setting SKEW_AIM 72.0] \
    sram_span [schedule_setting SRAM_SPAN 20.0] \
    write_lead [schedule_setting WRITE_LEAD -12.0] \
    step [schedule_setting STEP 13.0] \
    write_steps_max [schedule_setting WRITE_STEPS_MAX 4]]
}

# Sort the clock sinks into the schedule's groups
# Returns a dict of group to a list of clock pin names.
proc schedule_groups {} {
  set block [ord::get_db_block]
  set groups [dict create sram {} write {} flop {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isSequential]} continue
    if {[string match ICG* [$master getName]]} continue
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] ne "CLOCK"} continue
      set pin "[$inst getName]/[[$term getMTerm] getName]"
      if {[$master isBlock]} {
        dict lappend groups sram $pin
      } elseif {[regexp {^u_buffer\.bank_(we|addr|wdata)\\?\[} [$inst getName]]} {
        dict lappend groups write $pin
      } else {
        dict lappend groups flop $pin
      }
    }
  }
  return $groups
}

# Late arrival at SS (max) or early arrival at FF (min) of each pin, in ps
# With both corners loaded, the flow's session returns the slow corner's late arrival as
# arrival_max and the fast corner's early arrival as arrival_min; a session with one corner
# returns that corner's.
proc schedule_arrivals {pins edge} {
  set values {}
  foreach name $pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 930 "clock schedule: no pin $name"
    }
    set value [get_property $pin arrival_${edge}_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      utl::error FLW 931 "clock schedule: $name has no clock arrival"
    }
    lappend values $value
  }
  return $values
}
proc schedule_range {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

# Measure the groups
# Returns a dict: <group> <edge> {min mean max}, for edge max (SS late) and min (FF early).
proc schedule_measure {groups} {
  set result [dict create]
  foreach group {sram write flop} {
    if {[llength [dict get $groups $group]] == 0} {
      utl::error FLW 932 "clock schedule: group $group has no clock pin"
    }
    foreach edge {max min} {
      dict set result $group $edge [schedule_range [schedule_arrivals [dict get $groups $group] $edge]]
    }
  }
  return $result
}
proc schedule_print {title measured} {
  puts "clock schedule: $title"
  if {[info exists ::env(CLOCK_SCHEDULE_DUMP)] && $::env(CLOCK_SCHEDULE_DUMP) ne ""} {
    set stream [open $::env(CLOCK_SCHEDULE_DUMP) a]
    dict for {group pins} [schedule_groups] {
      foreach pin $pins late [schedule_arrivals $pins max] early [schedule_arrivals $pins min] {
        puts $stream "$title|$group|$pin|$late|$early"
      }
    }
    close $stream
  }
  foreach group {sram write flop} {
    lassign [dict get $measured $group max] ss_min ss_mean ss_max
    lassign [dict get $measured $group min] ff_min ff_mean ff_max
    puts [format "clock schedule:   %-5s SS late %6.1f %6.1f %6.1f   FF early %6.1f %6.1f %6.1f" \
      $group $ss_min $ss_mean $ss_max $ff_min $ff_mean $ff_max]
  }
}

# Check the schedule; returns a list of the rules it breaks
# skew_key names the skew bound: skew_aim at the tree stage, skew on the finished database.
proc schedule_problems {measured targets skew_key} {
  set problems {}
  set skew_bound [dict get $targets $skew_key]
  foreach edge {max min} corner {SS FF} {
    set low 1e9
    set high -1e9
    foreach group {sram write flop} {
      lassign [dict get $measured $group $edge] group_min group_mean group_max
      set low [expr {min($low, $group_min)}]
      set high [expr {max($high, $group_max)}]
    }
    set skew [expr {$high - $low}]
    if {$skew > $skew_bound} {
      lappend problems [format "skew at %s is %.1f ps, over %.1f ps" $corner $skew $skew_bound]
    }
  }
  lassign [dict get $measured sram max] sram_min sram_mean sram_max
  set latest [expr {max([lindex [dict get $measured flop max] 2], [lindex [dict get $measured write max] 2])}]
  set floor [expr {$latest - [dict get $targets skew_aim]}]
  if {$sram_max > $floor + [dict get $targets sram_span]} {
    lappend problems [format "SRAM clock pin at %.1f ps at SS, over %.1f ps after the window's floor of %.1f ps" \
      $sram_max [dict get $targets sram_span] $floor]
  }
  lassign [dict get $measured sram min] sram_ff_min sram_ff_mean sram_ff_max
  lassign [dict get $measured write min] write_ff_min write_ff_mean write_ff_max
  set lead [expr {$write_ff_min - $sram_ff_max}]
  if {$lead < [dict get $targets write_lead]} {
    lappend problems [format "write registers lead the latest SRAM pin by %.1f ps at FF, under %.1f ps" $lead [dict get $targets write_lead]]
  }
  return $problems
}
