# Floorplan and scan check

set utilization_target 54.0
set utilization_window 2.0
set aspect_target 1.5
set macro_master fakeram_256x64
set macro_count 10
set chain_count 16
set sliver_min_um 14.0

set passed 0
set failed 0
proc report {name ok detail} {
  upvar passed passed failed failed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

proc finish {} {
  upvar passed passed failed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 ? 1 : 0}]
}

proc um {value} {
  upvar dbu dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

# Find the inputs
if {![info exists ::env(FLOORPLAN_CHECK_DB)] || ![file readable $::env(FLOORPLAN_CHECK_DB)]} {
  report inputs 0 "FLOORPLAN_CHECK_DB must name the placed database"
  finish
}
set placed_db $::env(FLOORPLAN_CHECK_DB)
set results [file dirname $placed_db]
set inputs [dict create \
  start_db [file join $results 2_floorplan.odb] \
  chains [file join $results scan_chains.txt] \
  config flow/config.mk \
  limits signoff/jute_rsg.limits.toml]
foreach key [dict keys $inputs] {
  set variable FLOORPLAN_CHECK_[string toupper $key]
  if {[info exists ::env($variable)]} {
    dict set inputs $key $::env($variable)
  }
}
set missing {}
foreach key [dict keys $inputs] {
  if {![file readable [dict get $inputs $key]]} {
    lappend missing [dict get $inputs $key]
  }
}
report inputs [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "cannot read [join $missing {, }]" : "$placed_db and its floorplan, chains and settings"}]
if {[llength $missing]} {
  finish
}

# Read the flow settings
proc make_setting {file name} {
  set value ""
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=\\s*(\\S+)" $line -> found]} {
      set value $found
    }
  }
  close $stream
  return $value
}
proc toml_setting {file table name} {
  set value ""
  set current ""
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*\[([^\]]+)\]} $line -> current]} {
      continue
    }
    if {$current eq $table && [regexp "^\\s*$name\\s*=\\s*\"(\[^\"\]*)\"" $line -> found]} {
      set value $found
    }
  }
  close $stream
  return $value
}
set max_layer [make_setting [dict get $inputs config] MAX_ROUTING_LAYER]
set top_layer [toml_setting [dict get $inputs limits] routing top_layer]
set top_supply_layer [toml_setting [dict get $inputs limits] routing top_supply_layer]

# Measure utilization at the floorplan
# Taps and fill are left out, because the target sizes the core for the logic.
puts "check_floorplan: reading [dict get $inputs start_db]"
set start [odb::dbDatabase_create]
odb::read_db $start [dict get $inputs start_db]
set start_block [[$start getChip] getBlock]
set core [$start_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} [$master getType]] >= 0} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]
report utilization [expr {abs($utilization - $utilization_target) <= $utilization_window}] \
  [format "%.1f%% of the core at the floorplan, target %.0f%% +/- %.0f" $utilization $utilization_target $utilization_window]
odb::dbDatabase_destroy $start

# Read the placed database
puts "check_floorplan: reading $placed_db"
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Check the outline
set aspect [expr {double([$die dx]) / [$die dy]}]
report outline [expr {abs($aspect - $aspect_target) <= 0.01 * $aspect_target}] \
  [format "die %s x %s um, aspect %.3f, target 3:2" [um [$die dx]] [um [$die dy]] $aspect]

# Check macro placement
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "[$inst getName] outside the die"
  }
  if {$x % $grid || $y % $grid} {
    lappend problems "[$inst getName] off the manufacturing grid"
  }
  if {[lsearch -exact {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
    lappend problems "[$inst getName] not fixed"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[llength $macros] != $macro_count} {
  lappend problems "[llength $macros] macros, $macro_count expected"
}
report macro_placement [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems {; }] : "[llength $macros] macros inside the die, on the grid, fixed, apart"}]

# Check that macro pins sit on their routing tracks
# A flipped macro moves its pins by its own height, which is not a multiple
# of the M4 pitch, so the router cannot reach them unless the row is offset.
set problems {}
set track_cache [dict create]
foreach inst $macros {
  set off_track 0
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set layer_name [$layer getName]
    if {![dict exists $track_cache $layer_name]} {
      set tracks [$block findTrackGrid $layer]
      if {$tracks eq "NULL"} {
        dict set track_cache $layer_name {}
      } elseif {[$layer getDirection] eq "HORIZONTAL"} {
        dict set track_cache $layer_name [list y [$tracks getGridY]]
      } else {
        dict set track_cache $layer_name [list x [$tracks getGridX]]
      }
    }
    set grid [dict get $track_cache $layer_name]
    if {$grid eq {}} {
      lappend problems "no $layer_name tracks"
      break
    }
    set box [$term getBBox]
    if {[lindex $grid 0] eq "y"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[lsearch -integer -sorted [lindex $grid 1] $centre] < 0} {
      incr off_track
    }
  }
  if {$off_track > 0} {
    lappend problems "[$inst getName] at [$inst getOrient] has $off_track pins off their tracks"
  }
}
report macro_tracks [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems {; }] : "every macro signal pin on its routing track"}]

# Check macro orientation and facing pairs
# Macro pins are on the west edge at R0. The north row stands at R0 or MY and
# the south row is flipped (MX or R180). In each row, pairs face each other:
# the west macro's pins face east and the east macro's pins face west.
set problems {}
foreach row {north south} {
  set members {}
  foreach inst $macros {
    set box [$inst getBBox]
    set is_north [expr {([$box yMin] + [$box yMax]) / 2 > $die_middle_y}]
    if {($row eq "north") == $is_north} {
      lappend members [list [$box xMin] $inst]
    }
  }
  set allowed [expr {$row eq "north" ? {R0 MY} : {MX R180}}]
  set index 0
  foreach member [lsort -integer -index 0 $members] {
    set inst [lindex $member 1]
    set orient [$inst getOrient]
    set pins_east [expr {$orient eq "MY" || $orient eq "R180"}]
    if {[lsearch -exact $allowed $orient] < 0} {
      lappend problems "[$inst getName] at $orient in the $row row"
    } elseif {$pins_east != ($index % 2 == 0)} {
      lappend problems "[$inst getName] at $orient faces away from its pair"
    }
    incr index
  }
  if {$index % 2} {
    lappend problems "the $row row holds an odd number of macros"
  }
}
report macro_orientation [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems {; }] : "north row R0/MY, south row MX/R180, in facing pairs"}]

# Check the gaps between macros and the core edge
# Rows in a gap under 14 um get no tap of their own. A gap lower than a row
# holds no row, so a macro moved onto its tracks still counts as flush.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach gap [list [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}] \
                 [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}]] {
    if {$gap >= $row_height && $gap < $sliver_min_um * $dbu} {
      lappend problems "[$inst getName] leaves a [um $gap] um sliver"
    }
  }
}
report macro_edges [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems {; }] : "every macro is flush with the core edge or $sliver_min_um um from it"}]

# Check that the halos hold no row and no standard cell
# A macro without a halo of its own gets the flow's row halo. Cells are only
# checked once they are legalized, since global placement lets them overlap.
set halo_x [make_setting [dict get $inputs config] MACRO_ROWS_HALO_X]
set halo_y [make_setting [dict get $inputs config] MACRO_ROWS_HALO_Y]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] left bottom right top
  } elseif {$halo_x ne "" && $halo_y ne ""} {
    set left [expr {round($halo_x * $dbu)}]
    set right $left
    set bottom [expr {round($halo_y * $dbu)}]
    set top $bottom
  } else {
    set left 0
    set right 0
    set bottom 0
    set top 0
  }
  lappend keepouts [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}] [$inst getName]]
}
proc inside_keepout {box keepouts} {
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2 name
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      return $name
    }
  }
  return ""
}
set intruders {}
foreach row [$block getRows] {
  set name [inside_keepout [$row getBBox] $keepouts]
  if {$name ne ""} {
    lappend intruders "row [$row getName] in the halo of $name"
  }
}
set row_origins [dict create]
foreach row [$block getRows] {
  dict set row_origins [[$row getBBox] yMin] [list [[$row getBBox] xMin] [$row getSpacing]]
}
set legal 1
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {![dict exists $row_origins $y] || ($x - [lindex [dict get $row_origins $y] 0]) % [lindex [dict get $row_origins $y] 1]} {
    set legal 0
    break
  }
  lappend cells $inst
}
if {$legal} {
  foreach inst $cells {
    set name [inside_keepout [$inst getBBox] $keepouts]
    if {$name ne ""} {
      lappend intruders "[$inst getName] in the halo of $name"
    }
  }
  set scope "no row and no standard cell"
} else {
  set scope "no row (cells not legalized yet)"
}
report macro_halos [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] intruders, first [lindex $intruders 0]" : "$scope inside a macro or its halo"}]

# Check the pin sides
# The clock enters at the south-west corner. Scan inputs and controls sit in
# the west half of the south edge and scan outputs in the east half.
set rules {
  clk            south
  rst_n          west
  s_axis_*       west
  stat_*         west
  m_axis_*       east
  scan_en        south_west_half
  test_mode      south_west_half
  scan_in*       south_west_half
  scan_out*      south_east_half
}
set problems {}
set south_pins {}
set clk_x ""
set port_count 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] ne "SIGNAL" && [$port getSigType] ne "CLOCK"} {
    continue
  }
  incr port_count
  set expected ""
  foreach {pattern side} $rules {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  if {$expected eq ""} {
    lappend problems "$name has no planned side"
    continue
  }
  set pins [$port getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend problems "$name is not placed"
    continue
  }
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set edges {}
  if {[$box xMin] <= [$die xMin]} { lappend edges west }
  if {[$box xMax] >= [$die xMax]} { lappend edges east }
  if {[$box yMin] <= [$die yMin]} { lappend edges south }
  if {[$box yMax] >= [$die yMax]} { lappend edges north }
  set edge [lindex $edges 0]
  if {[llength $edges] != 1} {
    lappend problems "$name is not on exactly one edge ($edges)"
    continue
  }
  if {$edge eq "south"} {
    lappend south_pins [list $x $name]
  }
  if {$name eq "clk"} {
    set clk_x $x
  }
  switch $expected {
    south_west_half {
      set ok [expr {$edge eq "south" && $x < $die_middle_x}]
    }
    south_east_half {
      set ok [expr {$edge eq "south" && $x > $die_middle_x}]
    }
    default {
      set ok [expr {$edge eq $expected}]
    }
  }
  if {!$ok} {
    lappend problems "$name on the $edge edge at x = [um $x] um, planned $expected"
  }
}
if {$clk_x ne ""} {
  set westmost [lindex [lsort -integer -index 0 $south_pins] 0 1]
  if {$westmost ne "clk"} {
    lappend problems "$westmost lies west of clk on the south edge"
  }
}
report pin_sides [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] {; }] : "$port_count ports on their planned edges, clk westmost on the south edge"}]

# Read the scan chains
# Instance names keep their escapes, so lines are split by pattern, not as lists.
set chains [dict create]
set problems {}
set stream [open [dict get $inputs chains]]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\d+)\s+(\d+)\s+(\S+)$} $line -> chain position name]} {
    lappend problems "unreadable line: $line"
    continue
  }
  dict lappend chains $chain [list $position $name]
}
close $stream

# Check chain count, balance and coverage
set listed [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [expr {[dict exists $chains $chain] ? [dict get $chains $chain] : {}}]
  lappend lengths [llength $members]
  set index 0
  foreach member [lsort -integer -index 0 $members] {
    lassign $member position name
    if {$position != $index} {
      lappend problems "chain $chain has no position $index"
      break
    }
    if {[dict exists $listed $name]} {
      lappend problems "$name is listed twice"
    }
    dict set listed $name $chain
    incr index
  }
}
if {[dict size $chains] != $chain_count} {
  lappend problems "[dict size $chains] chains, $chain_count expected"
}
set sorted [lsort -integer $lengths]
if {[lindex $sorted end] - [lindex $sorted 0] > 1} {
  lappend problems "chain lengths from [lindex $sorted 0] to [lindex $sorted end]"
}
set flop_count 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $cell]} {
    continue
  }
  incr flop_count
  if {![string match SDFH* $cell]} {
    lappend problems "[$inst getName] is a $cell, not a scan flop"
  }
  if {![dict exists $listed [$inst getName]]} {
    lappend problems "[$inst getName] is in no chain"
  }
}
if {[dict size $listed] != $flop_count} {
  lappend problems "[dict size $listed] flops in the chains, $flop_count in the design"
}
report scan_chains [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] {; }] : "$chain_count chains of [lindex $sorted 0] to [lindex $sorted end] flops cover all $flop_count flops"}]

# Follow a net through buffers to the pins that it reaches
proc reached {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend pins [$port getName]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend pins "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  return $pins
}

# Check the chain connections in the database
set problems {}
set scan_enable_pins [reached [[$block findBTerm scan_en] getNet]]
set enabled [dict create]
foreach pin $scan_enable_pins {
  dict set enabled $pin 1
}
dict for {chain members} $chains {
  set driver [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach member [lsort -integer -index 0 $members] {
    set name [lindex $member 1]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name is not in the database"
      break
    }
    if {[lsearch -exact [reached $driver] "$name/SI"] < 0} {
      lappend problems "chain $chain is broken before $name"
      break
    }
    if {![dict exists $enabled "$name/SE"]} {
      lappend problems "$name/SE is not on scan_en"
    }
    set driver [[$inst findITerm QN] getNet]
  }
  if {[lsearch -exact [reached $driver] "scan_out\[$chain\]"] < 0} {
    lappend problems "chain $chain does not reach scan_out\[$chain\]"
  }
}
report scan_connections [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] {; }] : "every chain runs from scan_in to scan_out, every SE on scan_en"}]

# Check the routing layers
set problems {}
if {$max_layer eq ""} {
  lappend problems "no MAX_ROUTING_LAYER in [dict get $inputs config]"
} elseif {$max_layer ne $top_layer} {
  lappend problems "MAX_ROUTING_LAYER is $max_layer, the limits give $top_layer"
}
set tech [[ord::get_db] getTech]
set top_level 0
if {$max_layer ne "" && [$tech findLayer $max_layer] ne "NULL"} {
  set top_level [[$tech findLayer $max_layer] getRoutingLevel]
}
set decoder [odb::dbWireDecoder]
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  incr routed
  $decoder begin [$net getWire]
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend problems "[$net getName] routed on [$layer getName]"
      break
    }
  }
}
report routing_layers [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] {; }] : "MAX_ROUTING_LAYER $max_layer as in the limits, no wire above it on $routed routed nets"}]

# Check that the supply mesh owns the layers above the signal layers
set problems {}
if {$top_supply_layer eq "" || [$tech findLayer $top_supply_layer] eq "NULL"} {
  report supply_layers 0 "no valid top_supply_layer in [dict get $inputs limits]"
  finish
}
foreach net [$block getNets] {
  if {[lsearch -exact {POWER GROUND} [$net getSigType]] < 0} {
    continue
  }
  set layers [dict create]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} {
      lappend problems "[$net getName] has no straps on $layer"
    }
  }
  foreach layer [dict keys $layers] {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level > [[$tech findLayer $top_supply_layer] getRoutingLevel]} {
      lappend problems "[$net getName] uses $layer above $top_supply_layer"
    }
  }
}
report supply_layers [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems {; }] : "VDD and VSS straps on M8 and M9, nothing above $top_supply_layer"}]

finish
