# Jute-RSG clock repairs on the routed database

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
# over 12 um, and each group gets a clock buffer at its centre. Returns the new buffers.
proc clock_eco_split_leaves {span} {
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
      lappend leaves [list $net $loads]
    }
  }
  set buffers {}
  foreach leaf $leaves {
    lassign $leaf net loads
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
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set name clock_leaf_split_[llength $buffers]
      lappend buffers [clock_eco_buffer $name $group [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      puts "clock_eco: $name drives [llength $group] of the [llength $loads] loads of [$net getName]"
    }
  }
  return $buffers
}

# Delay the SRAM clock pins that come too early
# Routed and extracted, the SRAM branch of the first 833 ps layout came 27 to 42 ps earlier
# than the tree stage's estimate, 213.5 ps at SS against a latest register of 298 ps, over
# the 80 ps skew limit. Each SRAM clock pin more than the window before the latest register
# at the slow corner gets a delay buffer in front of its own buffer. Returns the new buffers.
proc clock_eco_delay_srams {window} {
  set block [ord::get_db_block]
  set latest -1e9
  set srams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isSequential]} continue
    if {[string match ICG* [$master getName]]} continue
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] ne "CLOCK"} continue
      set arrival [get_property [sta::find_pin "[$inst getName]/[[$term getMTerm] getName]"] arrival_max_rise]
      if {[$master isBlock]} {
        lappend srams [list $term $arrival]
      } else {
        set latest [expr {max($latest, $arrival)}]
      }
    }
  }
  set buffers {}
  foreach entry $srams {
    lassign $entry term arrival
    if {$arrival >= $latest - $window} continue
    set sram_buffer [[[$term getNet] getFirstOutput] getInst]
    set input ""
    foreach pin [$sram_buffer getITerms] {
      if {[$pin isInputSignal]} {
        set input $pin
      }
    }
    lassign [$sram_buffer getLocation] x y
    set name clock_sram_delay_[llength $buffers]
    lappend buffers [clock_eco_buffer $name [list $input] $x [expr {$y + [[$sram_buffer getMaster] getHeight]}]]
    puts [format "clock_eco: %s in front of %s, whose pin came at %.1f ps against a latest register at %.1f ps" \
      $name [$sram_buffer getName] $arrival $latest]
  }
  return $buffers
}
