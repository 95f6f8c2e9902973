# Scan chain ends set by a unit reset

# Register pins: {D output inverts CLK}, or {} for another cell
proc scan_ends_register {inst} {
  set d [$inst findITerm D]
  set clk [$inst findITerm CLK]
  if {$d eq "NULL" || $clk eq "NULL"} {
    return {}
  }
  foreach name {QN Q} inverts {1 0} {
    set out [$inst findITerm $name]
    if {$out ne "NULL"} {
      return [list $d $out $inverts $clk]
    }
  }
  return {}
}

# Timer pin of a database pin
proc scan_ends_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "scan_ends: the timer has no pin $name"
  }
  return $pin
}

# Simulated value: 0, 1, X or a transition
proc scan_ends_value {iterm} {
  return [sta::pin_sim_logic_value [scan_ends_pin $iterm]]
}

# Check the clock gates up to the clock port
# A register behind a clock gate takes the reset only while the gate is enabled. Any driver
# other than a buffer, an inverter or a clock gate fails the walk.
proc scan_ends_clock_enabled {clk_iterm} {
  set net [$clk_iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          return 1
        }
      }
      return 0
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      if {[scan_ends_value [$inst findITerm ENA]] ne "1" && [scan_ends_value [$inst findITerm SE]] ne "1"} {
        return 0
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return 0
    }
  }
  return 0
}

# Hold a port by case analysis
proc scan_ends_port_case {block name value} {
  if {[$block findBTerm $name] eq "NULL"} {
    error "scan_ends: the design has no port $name"
  }
  set_case_analysis $value [get_ports $name]
}

# Find the registers set by a unit reset
# The timer's logic simulation gives a pin a constant only where its inputs decide it
# whatever the other inputs are. rst_n at 0 makes the D input of reset_sync's first stage
# constant, and that stage's output then the unit reset registers', which gives their
# asserted values from the netlist itself. A register qualifies when those values, with
# scan_en and test_mode low, make its D input constant, when the constant goes once they are
# let go, and when every clock gate in front of it is enabled. The cell name is not used,
# because synthesis names a register $_SDFF_ whenever a constant stands on one side of its
# input multiplexer, whatever selects it. Returns a dict of instance name to reset value.
proc scan_ends_reset_set {block} {
  set reset_registers {}
  set others {}
  foreach inst [$block getInsts] {
    set register [scan_ends_register $inst]
    if {![llength $register]} continue
    if {[regexp {^u_reset[./]} [$inst getName]]} {
      lappend reset_registers [list $inst {*}$register]
    } else {
      lappend others [list $inst {*}$register]
    }
  }
  if {![llength $reset_registers]} {
    error "scan_ends: no register of reset_sync (u_reset.*) in the database"
  }

  # Hold the first stage, then the unit reset registers
  foreach name {rst_n scan_en test_mode} {
    scan_ends_port_case $block $name 0
  }
  set held {}
  set stages {}
  foreach step {1 2} {
    set found {}
    foreach item $reset_registers {
      lassign $item inst d out inverts clk
      if {[lsearch -exact $held $out] >= 0} continue
      set value [scan_ends_value $d]
      if {$value ni {0 1}} continue
      lappend found [list $out [expr {$value ^ $inverts}] [$inst getName]]
    }
    if {![llength $found]} {
      foreach name {rst_n scan_en test_mode} {
        unset_case_analysis [get_ports $name]
      }
      foreach out $held {
        unset_case_analysis [scan_ends_pin $out]
      }
      error "scan_ends: step $step found no register of reset_sync with a constant D input"
    }
    foreach item $found {
      lassign $item out value
      set_case_analysis $value [scan_ends_pin $out]
      lappend held $out
    }
    lappend stages $found
  }
  lassign $stages first units
  unset_case_analysis [get_ports rst_n]
  foreach item $first {
    unset_case_analysis [scan_ends_pin [lindex $item 0]]
  }

  # Check every other register
  set candidates {}
  foreach item $others {
    lassign $item inst d out inverts clk
    set value [scan_ends_value $d]
    if {$value ni {0 1}} continue
    if {![scan_ends_clock_enabled $clk]} continue
    lappend candidates [list [$inst getName] $d $value]
  }
  foreach item $units {
    unset_case_analysis [scan_ends_pin [lindex $item 0]]
  }
  set result [dict create]
  set without_reset 0
  foreach item $candidates {
    lassign $item name d value
    if {[scan_ends_value $d] in {0 1}} {
      incr without_reset
      continue
    }
    dict set result $name $value
  }
  foreach name {scan_en test_mode} {
    unset_case_analysis [get_ports $name]
  }
  set ::scan_ends_counts [dict create first [llength $first] units [llength $units] \
    registers [llength $others] reset [dict size $result] constant $without_reset \
    unit_names [lmap item $units {lindex $item 2}]]
  return $result
}

# Pick the end nearest a port among {x y inst} members, or -1
proc scan_end_candidate {members port_box reset_set} {
  set best -1
  set best_distance 0
  set index 0
  foreach member $members {
    if {[dict exists $reset_set [[lindex $member 2] getName]]} {
      set distance [expr {abs([lindex $member 0] - [$port_box xMin]) + abs([lindex $member 1] - [$port_box yMin])}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  return [list $best $best_distance]
}
