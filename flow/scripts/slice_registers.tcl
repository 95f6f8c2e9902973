# Bit-sliced placement of the lane and butterfly registers

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Collect the lane and butterfly registers
# Names look like u_engine/gen_lane\[2\].u_lane/stage2_real_sum\[7\]$_DFF_P_,
# with dots in place of the slashes when synthesis flattens the hierarchy.
set groups [dict create butterfly {}]
set prefixes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFHQN)x} [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*[./]gen_lane\[(\d+)\][./]u_lane)[./](.+)$} $name -> prefix lane local]} {
    set group "lane$lane"
  } elseif {[regexp {^(.*[./]u_butterfly)[./](.+)$} $name -> prefix local]} {
    set group butterfly
  } else {
    continue
  }
  dict set prefixes $group $prefix
  # Strip only the flop suffix, since a name can hold a $ of its own ($22.left)
  regsub {\$_[^$]*$} $local "" local
  set base $local
  set bit 0
  regexp {^(.*)\[(\d+)\]$} $local -> base bit
  dict lappend groups $group [list $base $bit $inst]
}
set register_count [llength [concat {*}[dict values $groups]]]
if {$register_count == 0} {
  error "slice_registers: no lane or butterfly pipeline register found"
}

# Find each register's pipeline stage
# The stage is the N of a stageN_ name. Synthesis names a register after a
# port or alias that it drives (stage3_real becomes product_real), so such a
# register takes one more than the latest stage in its fan-in instead.
proc slice_stage {inst prefix} {
  if {[info exists ::slice_stages($inst)]} {
    return $::slice_stages($inst)
  }
  set ::slice_stages($inst) 0
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {[./](stage(\d+)_)[^./]*$} $name -> - stage]} {
    set ::slice_stages($inst) $stage
  } else {
    set ::slice_stages($inst) [expr {1 + [slice_net_stage [[$inst findITerm D] getNet] $prefix]}]
  }
  return $::slice_stages($inst)
}
proc slice_net_stage {net prefix} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[info exists ::slice_net_stages($net)]} {
    return $::slice_net_stages($net)
  }
  set ::slice_net_stages($net) 0
  set stage 0
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set name [string map {\\ ""} [$inst getName]]
    if {[string range $name 0 [expr {[string length $prefix] - 1}]] ne $prefix} {
      continue
    }
    if {[regexp {^(SDFH|DFFHQN)x} [[$inst getMaster] getName]]} {
      set stage [slice_stage $inst $prefix]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set stage [expr {max($stage, [slice_net_stage [$input getNet] $prefix])}]
        }
      }
    }
  }
  set ::slice_net_stages($net) $stage
  return $stage
}
if {[interp recursionlimit {}] < 5000} {
  interp recursionlimit {} 5000
}
array unset ::slice_stages
array unset ::slice_net_stages
set registers [dict create butterfly {}]
set renamed 0
dict for {group members} $groups {
  foreach member $members {
    lassign $member base bit inst
    set stage [slice_stage $inst [dict get $prefixes $group]]
    if {![regexp {^stage\d+_} $base]} {
      incr renamed
    }
    dict set registers $group $stage $base $bit $inst
  }
}
set lanes [lsort -dictionary [lsearch -all -inline [dict keys $groups] lane*]]
set butterfly_count [llength [dict get $groups butterfly]]
puts "slice_registers: [expr {$register_count - $butterfly_count}] registers in [llength $lanes] lanes,\
  $butterfly_count in the butterfly, $renamed staged by their fan-in"

# Find the band between the macro rows
set band_low [$core yMin]
set band_high [$core yMax]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margin [expr {$halo eq "NULL" ? 0 : max([$halo yMin], [$halo yMax])}]
  if {([$box yMin] + [$box yMax]) / 2 < $core_middle} {
    set band_low [expr {max($band_low, [$box yMax] + $margin)}]
  } else {
    set band_high [expr {min($band_high, [$box yMin] - $margin)}]
  }
}

# Leave the channel mouths and two microns more
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] <= $band_low && [$box yMax] > $band_low} {
    set band_low [$box yMax]
  }
  if {[$box yMax] >= $band_high && [$box yMin] < $band_high} {
    set band_high [$box yMin]
  }
}
set clearance [expr {2 * $dbu}]
set band_low [expr {$band_low + $clearance}]
set band_high [expr {$band_high - $clearance}]

# List the rows inside the band, each with its segments
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_low && [$box yMax] <= $band_high} {
    dict lappend segments [$box yMin] $row
  }
}
set rows {}
foreach y [lsort -integer [dict keys $segments]] {
  lappend rows [list $y [dict get $segments $y]]
}
set row_count [llength $rows]
puts "slice_registers: band [format %.2f [expr {double($band_low) / $dbu}]] to\
  [format %.2f [expr {double($band_high) / $dbu}]] um, $row_count rows"

# Mark fixed cells, macros with their halos, and blockages as taken
set blocked [dict create]
proc slice_block_box {x1 y1 x2 y2} {
  upvar blocked blocked rows rows
  foreach entry $rows {
    set y [lindex $entry 0]
    set row_box [[lindex $entry 1 0] getBBox]
    if {$y1 < [$row_box yMax] && $y2 > [$row_box yMin]} {
      dict lappend blocked $y [list $x1 $x2]
    }
  }
}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {[lsearch -exact {FIRM LOCKED COVER} $status] < 0 && ![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    slice_block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } else {
    slice_block_box [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  slice_block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Split the band into the lane strips
# Lane 0 is the bottom strip. The butterfly feeds every lane, so its strip
# takes the full band height on the west side of the lanes.
set lane_gap_rows 4
set lane_rows [expr {($row_count - ($lane_gap_rows * ([llength $lanes] - 1))) / [llength $lanes]}]
if {$lane_rows < 8} {
  error "slice_registers: the band holds only $row_count rows for [llength $lanes] lanes"
}

# Stack each group's registers into columns
# A register that is longer than a column is an array that synthesis made
# into one vector (stage1_real_row holds four 36-bit rows). It is cut into
# words of the widest register width of its group that divides its length,
# so that bit b of every word lands on the same row. Words fill columns
# bottom-up, a word that does not fit the rest of a column starts the next
# one, and stages follow each other west to east, one empty column apart.
proc slice_columns {stages height} {
  set lengths {}
  dict for {stage bases} $stages {
    dict for {base bits} $bases {
      set length [expr {[tcl::mathfunc::max {*}[dict keys $bits]] + 1}]
      if {$length <= $height} {
        lappend lengths $length
      }
    }
  }
  set columns {}
  set column {}
  set used 0
  foreach stage [lsort -integer [dict keys $stages]] {
    if {[llength $columns] > 0 || $used > 0} {
      if {$used > 0} {
        lappend columns $column
      }
      lappend columns {}
      set column {}
      set used 0
    }
    set bases [dict get $stages $stage]
    foreach base [lsort -dictionary [dict keys $bases]] {
      set bits [dict get $bases $base]
      set length [expr {[tcl::mathfunc::max {*}[dict keys $bits]] + 1}]
      set word $length
      if {$length > $height} {
        set word $height
        foreach candidate [lsort -integer -decreasing $lengths] {
          if {$candidate > 1 && $length % $candidate == 0} {
            set word $candidate
            break
          }
        }
      }
      for {set first 0} {$first < $length} {incr first $word} {
        set size [expr {min($word, $length - $first)}]
        if {$used + $size > $height && $used > 0} {
          lappend columns $column
          set column {}
          set used 0
        }
        foreach bit [lsort -integer [dict keys $bits]] {
          if {$bit >= $first && $bit < $first + $size} {
            lappend column [list [expr {$used + $bit - $first}] [dict get $bits $bit]]
          }
        }
        incr used $size
      }
    }
  }
  if {$used > 0} {
    lappend columns $column
  }
  return $columns
}
set butterfly_columns [slice_columns [dict get $registers butterfly] $row_count]
set lane_columns [dict create]
set widest_lane 0
foreach lane $lanes {
  dict set lane_columns $lane [slice_columns [dict get $registers $lane] $lane_rows]
  set widest_lane [expr {max($widest_lane, [llength [dict get $lane_columns $lane]])}]
}

# Spread the columns over the middle of the band
# The slices take 60% of the core width, so the logic between two stages
# lands in the columns' gaps and to both sides.
set span_fraction 0.6
set column_count [expr {[llength $butterfly_columns] + 1 + $widest_lane}]
set site_width [[lindex $rows 0 1 0] getSpacing]
set span [expr {$span_fraction * ([$core xMax] - [$core xMin])}]
set pitch [expr {int($span / $column_count / $site_width) * $site_width}]
set flop_width 0
foreach member [concat {*}[dict values $groups]] {
  set flop_width [expr {max($flop_width, [[[lindex $member 2] getMaster] getWidth])}]
}
set pitch [expr {max($pitch, $flop_width + $site_width)}]
set west [expr {([$core xMin] + [$core xMax] - $pitch * $column_count) / 2}]
puts "slice_registers: $column_count columns at a pitch of\
  [format %.3f [expr {double($pitch) / $dbu}]] um from x = [format %.2f [expr {double($west) / $dbu}]] um"

# Find the row segment that takes a register at x, or nothing if x is taken
proc slice_segment {inst x row_index} {
  upvar blocked blocked rows rows
  lassign [lindex $rows $row_index] y segments
  set width [[$inst getMaster] getWidth]
  set row ""
  foreach segment $segments {
    set box [$segment getBBox]
    if {$x >= [$box xMin] && $x + $width <= [$box xMax]} {
      set row $segment
    }
  }
  if {$row eq "" || ![dict exists $blocked $y]} {
    return $row
  }
  foreach interval [dict get $blocked $y] {
    if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} {
      return ""
    }
  }
  return $row
}

proc slice_fix {inst x row_index row} {
  upvar blocked blocked rows rows
  set y [lindex $rows $row_index 0]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend blocked $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
}

# Place a column at the free x nearest to its target
# The whole column moves together, so that a tap in one of its rows does not
# break the column. A column that finds no common x within 20 um is placed
# register by register.
proc slice_place_column {entries x bottom} {
  upvar blocked blocked rows rows
  set first [lindex $rows 0 1 0]
  set origin [[$first getBBox] xMin]
  set site [$first getSpacing]
  set x [expr {$origin + (($x - $origin) / $site) * $site}]
  set reach [expr {20 * [[ord::get_db_block] getDefUnits] / $site}]
  for {set step 0} {$step < $reach} {incr step} {
    foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
      set targets {}
      foreach entry $entries {
        lassign $entry offset inst
        set row [slice_segment $inst $candidate [expr {$bottom + $offset}]]
        if {$row eq ""} {
          set targets {}
          break
        }
        lappend targets [list $inst [expr {$bottom + $offset}] $row]
      }
      if {[llength $targets] == [llength $entries]} {
        foreach target $targets {
          lassign $target inst row_index row
          slice_fix $inst $candidate $row_index $row
        }
        return
      }
    }
  }
  foreach entry $entries {
    lassign $entry offset inst
    set row_index [expr {$bottom + $offset}]
    set placed 0
    for {set step 0} {$step < 2 * $reach && !$placed} {incr step} {
      foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
        set row [slice_segment $inst $candidate $row_index]
        if {$row ne ""} {
          slice_fix $inst $candidate $row_index $row
          set placed 1
          break
        }
      }
    }
    if {!$placed} {
      error "slice_registers: no free site for [$inst getName] near row $row_index"
    }
  }
}

# Place the butterfly strip
set column_index 0
foreach column $butterfly_columns {
  slice_place_column $column [expr {$west + $column_index * $pitch}] 0
  incr column_index
}

# Place the lane strips east of the butterfly
set lane_west [expr {$west + ([llength $butterfly_columns] + 1) * $pitch}]
set lane_index 0
foreach lane $lanes {
  set bottom [expr {$lane_index * ($lane_rows + $lane_gap_rows)}]
  set column_index 0
  foreach column [dict get $lane_columns $lane] {
    slice_place_column $column [expr {$lane_west + $column_index * $pitch}] $bottom
    incr column_index
  }
  incr lane_index
}

# Write the site list
set site_file [file join $::env(RESULTS_DIR) slice_sites.txt]
set stream [open $site_file w]
puts $stream "# Generated by flow/scripts/slice_registers.tcl"
puts $stream "# instance x_um y_um"
foreach group [dict keys $groups] {
  foreach member [dict get $groups $group] {
    set inst [lindex $member 2]
    lassign [$inst getLocation] x y
    puts $stream [format "%s %.3f %.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
close $stream
puts "slice_registers: $register_count registers fixed, sites in $site_file"
