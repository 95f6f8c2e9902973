# Jute-RSG clock repairs on the routed database

set ::clock_eco_dir [file dirname [file normalize [info script]]]

# Put a new clock buffer in front of a group of load pins of a clock net
# The buffer stands at the given place and drives the pins on a net of its own; the driver
# keeps the rest. Placement and routing are left to the caller.
proc clock_eco_buffer {name iterms x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set net [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} {
      $term connect $net
    } elseif {[$term isOutputSignal]} {
      $term connect $new_net
    }
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new_net
  }
  return $buffer
}

# Split clock leaves whose loads lie far apart
# On the first 833 ps layout the tree stage moved a leaf buffer of the u_gate_b write
# registers out of an SRAM channel, 40 um from its 20 loads, which spread over 70 um beside
# two SRAMs: 120 ps of clock-pin slew at TT against the limit of 60 ps. The register loads
# of a leaf net whose half-perimeter is over the span are sorted by x and cut at every gap
# over 12 um. The group nearest the leaf buffer stays on it, and each other group gets a
# copy of the leaf buffer at its centre, fed from the leaf buffer's own input net, so that
# its registers keep the leaf's depth: run 026's hold ECO hung the groups one buffer below
# the leaf instead, which put them 20 ps after the latest other register at SS. A leaf whose
# loads form one group is moved to their centre where move is 1 (the tree stage), and left
# where it is 0 (the routed database, whose cells stay in place): a buffer below it would
# make its registers late. New cells are named from prefix. Returns the new buffers.
proc clock_eco_split_leaves {span {prefix clock_leaf_split_} {move 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![[[$iterm getInst] getMaster] isSequential] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set loads {}
        break
      }
      lappend loads $iterm
    }
    if {[llength $loads] < 2} continue
    lassign [$driver getLocation] x_min y_min
    set x_max $x_min
    set y_max $y_min
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set x_min [expr {min($x_min, $x)}]
      set x_max [expr {max($x_max, $x)}]
      set y_min [expr {min($y_min, $y)}]
      set y_max [expr {max($y_max, $y)}]
    }
    if {($x_max - $x_min) + ($y_max - $y_min) > $span * $dbu} {
      lappend leaves [list $net $driver $loads]
    }
  }
  set buffers {}
  foreach leaf $leaves {
    lassign $leaf net driver loads
    set sorted [lsort -integer -index 0 [lmap iterm $loads {list [lindex [[$iterm getInst] getLocation] 0] $iterm}]]
    set groups {}
    set group {}
    set last ""
    foreach entry $sorted {
      lassign $entry x iterm
      if {$last ne "" && $x - $last > 12 * $dbu} {
        lappend groups $group
        set group {}
      }
      lappend group $iterm
      set last $x
    }
    lappend groups $group

    # Each group's centre, and the group nearest the leaf buffer
    lassign [$driver getLocation] driver_x driver_y
    set centres {}
    set kept -1
    set kept_distance 0
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      set distance [expr {abs([lindex $centre 0] - $driver_x) + abs([lindex $centre 1] - $driver_y)}]
      if {$kept < 0 || $distance < $kept_distance} {
        set kept [llength $centres]
        set kept_distance $distance
      }
      lappend centres $centre
    }

    if {[llength $groups] == 1} {
      lassign [lindex $centres 0] x y
      if {$move} {
        $driver setLocation $x $y
        puts "clock_eco: [$driver getName] moved to the centre of its [llength $loads] loads"
      } else {
        puts "clock_eco: [$driver getName] left as it is: its [llength $loads] loads form one group"
      }
      continue
    }

    # A copy of the leaf buffer for each group but the nearest
    set input_net ""
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set input_net [$term getNet]
      }
    }
    set index -1
    foreach group $groups centre $centres {
      incr index
      if {$index == $kept} continue
      lassign $centre x y
      set name $prefix[llength $buffers]
      set buffer [odb::dbInst_create $block [$driver getMaster] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block ${name}_net]
      $new_net setSigType CLOCK
      foreach term [$buffer getITerms] {
        if {[$term isInputSignal]} {
          $term connect $input_net
        } elseif {[$term isOutputSignal]} {
          $term connect $new_net
        }
      }
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $new_net
      }
      lappend buffers $buffer
      puts "clock_eco: $name beside [$driver getName] drives [llength $group] of its [llength $loads] loads"
    }
  }
  return $buffers
}

# Delay the SRAM clock pins that come too early
# Routed and extracted, the SRAM branch of run 026 came 27 to 42 ps earlier than the tree
# stage's estimate (213.5 to 228.7 ps at SS, against registers up to 294.4 ps), where the
# registers' leaves came about 20 ps earlier: 103.6 ps of skew with the write registers
# that the hold ECO's leaf split had made late. Each SRAM clock pin more than the window
# before the latest register at the slow corner gets as many delay buffers in front of its
# own buffer as bring it into the window at step ps each, at most max_steps. Fewer are
# added where its early arrival at the fast corner, ff_step ps a buffer later, would lead
# the write registers' earliest by more than the schedule allows (write_lead of
# flow/lib/clock_schedule.tcl): that lead costs hold buffers at the SRAM inputs. The
# arrivals are read once from the session's timing, in which the slow corner gives the late
# arrival and the fast corner the early one: the new buffers' wires are not routed yet, and
# estimated from the placement they read several ps apart from the extraction. Returns the
# new buffers.
proc clock_eco_delay_srams {window step ff_step max_steps} {
  source [file join $::clock_eco_dir clock_schedule.tcl]
  set write_lead [dict get [schedule_targets] write_lead]
  set block [ord::get_db_block]
  set latest -1e9
  set write_early 1e9
  set srams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isSequential]} continue
    if {[string match ICG* [$master getName]]} continue
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] ne "CLOCK"} continue
      set pin [sta::find_pin "[$inst getName]/[[$term getMTerm] getName]"]
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {[$master isBlock]} {
        lappend srams [list $term $late $early]
      } else {
        set latest [expr {max($latest, $late)}]
        if {[regexp {^u_buffer\.bank_(we|addr|wdata)\\?\[} [$inst getName]]} {
          set write_early [expr {min($write_early, $early)}]
        }
      }
    }
  }
  set buffers {}
  foreach entry $srams {
    lassign $entry term late early
    set name [[$term getInst] getName]
    if {$late >= $latest - $window} continue
    set steps [expr {min($max_steps, int(ceil(($latest - $window - $late) / $step)))}]
    set ff_room [expr {int(floor(($write_early - $write_lead - $early) / $ff_step))}]
    if {$ff_room < $steps} {
      puts [format "clock_eco: %s/clk takes %d of %d delay buffers: at FF it comes at %.1f ps, and the write registers' earliest at %.1f ps (least lead %.1f ps)" \
        $name [expr {max(0, $ff_room)}] $steps $early $write_early $write_lead]
      set steps [expr {max(0, $ff_room)}]
    }
    set sram_buffer [[[$term getNet] getFirstOutput] getInst]
    lassign [$sram_buffer getLocation] x y
    for {set i 0} {$i < $steps} {incr i} {
      set input ""
      foreach pin [$sram_buffer getITerms] {
        if {[$pin isInputSignal]} {
          set input $pin
        }
      }
      set buffer_name clock_sram_delay_[llength $buffers]
      lappend buffers [clock_eco_buffer $buffer_name [list $input] $x [expr {$y + ($i + 1) * [[$sram_buffer getMaster] getHeight]}]]
    }
    if {$steps} {
      puts [format "clock_eco: %d delay buffers in front of %s, whose pin came at %.1f ps at SS against a latest register at %.1f ps" \
        $steps [$sram_buffer getName] $late $latest]
    }
  }
  return $buffers
}
