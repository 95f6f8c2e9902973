# SLVT share of the standard cells

set slvt_limit 28.0
if {[info exists ::env(VT_SLVT_LIMIT_PCT)]} {
  set slvt_limit $::env(VT_SLVT_LIMIT_PCT)
}
if {![string is double -strict $slvt_limit]} {
  puts "vt_share: FAIL, limit $slvt_limit is not a number"
  exit 1
}
if {![info exists ::env(VT_DB)] || ![file readable $::env(VT_DB)]} {
  puts "vt_share: FAIL, VT_DB must name a readable database"
  exit 1
}
set report [expr {[info exists ::env(VT_REPORT)] ? $::env(VT_REPORT) : "build/reports/vt_share.rpt"}]

# Read the database
puts "vt_share: reading $::env(VT_DB)"
read_db $::env(VT_DB)
set block [ord::get_db_block]

# Count cells and area by flavour
# Taps, fill and decap carry no logic and are left out, so the share counts logic cells only.
set flavours {SL SLVT L LVT R RVT SRAM SRAM}
set counts [dict create]
set areas [dict create]
set unknown {}
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> tag] && [dict exists $flavours $tag]} {
    set flavour [dict get $flavours $tag]
  } else {
    set flavour other
    lappend unknown [$master getName]
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {([dict exists $areas $flavour] ? [dict get $areas $flavour] : 0.0) + $area}]
  incr total
  set total_area [expr {$total_area + $area}]
}
if {$total == 0} {
  puts "vt_share: FAIL, $::env(VT_DB) holds no standard cells"
  exit 1
}

# Write the table
set dbu [$block getDefUnits]
set lines {}
lappend lines [format "%-6s %8s %7s %12s %7s" flavour cells share area_um2 share]
foreach flavour {LVT RVT SLVT SRAM other} {
  set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
  set area [expr {[dict exists $areas $flavour] ? [dict get $areas $flavour] : 0.0}]
  if {$count == 0 && $flavour in {SRAM other}} {
    continue
  }
  lappend lines [format "%-6s %8d %6.1f%% %12.1f %6.1f%%" $flavour $count [expr {100.0 * $count / $total}] \
    [expr {$area / $dbu / $dbu}] [expr {100.0 * $area / $total_area}]]
}
lappend lines [format "%-6s %8d %7s %12.1f" total $total "" [expr {$total_area / $dbu / $dbu}]]
set slvt_count [expr {[dict exists $counts SLVT] ? [dict get $counts SLVT] : 0}]
set slvt_share [expr {100.0 * $slvt_count / $total}]
set verdict [expr {$slvt_share <= $slvt_limit && [llength $unknown] == 0 ? "PASS" : "FAIL"}]
set result [format "SLVT %.2f%% of %d cells, limit %.1f%%" $slvt_share $total $slvt_limit]

file mkdir [file dirname $report]
set stream [open $report w]
puts $stream "Vt mix of $::env(VT_DB)"
puts $stream ""
foreach line $lines {
  puts $stream $line
}
puts $stream ""
puts $stream "$verdict $result"
close $stream

foreach line $lines {
  puts "vt_share: $line"
}
if {[llength $unknown]} {
  puts "vt_share: [llength $unknown] cells of no known flavour, first [lindex $unknown 0]"
}
puts "vt_share: written to $report"
puts "vt_share: $verdict, $result"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
