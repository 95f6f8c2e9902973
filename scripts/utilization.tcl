# Utilization and outline

if {![info exists ::env(UTILIZATION_DB)] || ![file readable $::env(UTILIZATION_DB)]} {
  puts "utilization: FAIL, UTILIZATION_DB must name a readable database"
  exit 1
}
set report [expr {[info exists ::env(UTILIZATION_REPORT)] ? $::env(UTILIZATION_REPORT) : "build/reports/utilization.rpt"}]

# Read the database
puts "utilization: reading $::env(UTILIZATION_DB)"
read_db $::env(UTILIZATION_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set rows [$block getRows]
if {[$die dx] <= 0 || [$die dy] <= 0 || [$core dx] <= 0 || [$core dy] <= 0 || [llength $rows] == 0} {
  puts "utilization: FAIL, $::env(UTILIZATION_DB) has no die or no rows, so no core"
  exit 1
}

# Sum the cell areas by class
set areas [dict create logic 0.0 tap 0.0 fill 0.0 macro 0.0]
set counts [dict create logic 0 tap 0 fill 0 macro 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set class macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set class tap
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set class fill
  } else {
    set class logic
  }
  dict set areas $class [expr {[dict get $areas $class] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  dict incr counts $class
}

# Work out the figures
# Fill and decap are left out, because they only take the room that the rest leaves free.
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set macro_area [dict get $areas macro]
set cell_area [expr {[dict get $areas logic] + [dict get $areas tap]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set density [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set lines {}
lappend lines [format "die          %8.2f x %8.2f um, %10.1f um2, aspect %.3f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] \
  [expr {[$die dx] * [$die dy] / $dbu / $dbu}] [expr {double([$die dx]) / [$die dy]}]]
lappend lines [format "core         %8.2f x %8.2f um, %10.1f um2, %d rows" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] \
  $core_area [llength $rows]]
foreach class {logic tap macro fill} label {{logic cells} {well taps} macros {fill, decap}} {
  lappend lines [format "%-12s %8d cells, %10.1f um2" $label [dict get $counts $class] [dict get $areas $class]]
}
lappend lines [format "utilization  %.1f%% (cells, taps and macros over the core)" $utilization]
lappend lines [format "density      %.1f%% (cells and taps over the core outside the macros)" $density]

file mkdir [file dirname $report]
set stream [open $report w]
puts $stream "Utilization of $::env(UTILIZATION_DB)"
puts $stream ""
foreach line $lines {
  puts $stream $line
}
close $stream

foreach line $lines {
  puts "utilization: $line"
}
puts "utilization: written to $report"
exit 0
