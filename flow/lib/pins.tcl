# Jute-RSG pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# List ports by pattern, bus bits in index order
proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      utl::error FLW 902 "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spread pins evenly over a span of one edge, from the low end to the high end
proc spread_pins {names edge from to} {
  set block [ord::get_db_block]
  set die_width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west { place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size {0.2 0.024} -force_to_die_boundary }
      east { place_pin -pin_name $name -layer M4 -location [list $die_width $position] -pin_size {0.2 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $position 0] -pin_size {0.024 0.2} -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

# Find the free spans beside the SRAMs
# West pins stay below the north row, south pins between the corners and the south row.
set west_top $core_top
set south_west_end [expr {$die_width / 2}]
set south_east_start [expr {$die_width / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  if {$left < $core_left + 1.0} {
    set west_top [expr {min($west_top, [$box yMin] / double($dbu) - 4.0)}]
  }
  if {[$box yMin] / double($dbu) < $core_bottom + 1.0} {
    if {$left < $die_width / 2} {
      set south_west_end [expr {min($south_west_end, $left - 4.0)}]
    } else {
      set south_east_start [expr {max($south_east_start, $right + 4.0)}]
    }
  }
}

# Place the clock at the south-west corner
spread_pins [ports clk] south $core_left [expr {$core_left + 2.0}]

# Place the west edge: reset at the south end, then s_axis and status
spread_pins [ports rst_n s_axis_tvalid s_axis_tlast s_axis_tready s_axis_tdata* stat_*] \
  west [expr {$core_bottom + 2.0}] $west_top

# Place the east edge: m_axis, with the handshake in the middle of the data
set data [ports m_axis_tdata*]
set control [ports m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser* m_axis_tkeep*]
spread_pins [concat [lrange $data 0 63] $control [lrange $data 64 end]] \
  east [expr {$core_bottom + 2.0}] [expr {$core_top - 2.0}]

# Place the south edge: scan inputs in the west half, scan outputs in the east half
spread_pins [ports scan_en test_mode scan_in*] south [expr {$core_left + 4.0}] $south_west_end
spread_pins [ports scan_out*] south $south_east_start [expr {$core_right - 2.0}]
