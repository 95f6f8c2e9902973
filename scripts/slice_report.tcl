# Slice displacement report

set limit_um 2.0

foreach name {SLICE_DB SLICE_SITES SLICE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "slice_report: FAIL, $name is not set (SLICE_DB, SLICE_SITES and SLICE_REPORT are needed)"
    exit 1
  }
}
foreach name {SLICE_DB SLICE_SITES} {
  if {![file readable $::env($name)]} {
    puts "slice_report: FAIL, cannot read $::env($name)"
    exit 1
  }
}

# Read the database
puts "slice_report: reading $::env(SLICE_DB)"
read_db $::env(SLICE_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the sites
set sites {}
set stream [open $::env(SLICE_SITES)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lappend sites $line
}
close $stream
puts "slice_report: [llength $sites] sliced registers in $::env(SLICE_SITES)"
if {[llength $sites] == 0} {
  puts "slice_report: FAIL, the site list is empty"
  exit 1
}

# Measure each register's distance from its site
set rows {}
set missing 0
set over 0
set worst 0.0
set worst_name ""
foreach line $sites {
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)} $line -> name site_x site_y]} {
    puts "slice_report: FAIL, unreadable line: $line"
    exit 1
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend rows [format "%-70s %9s %9s %9s  missing" $name - - -]
    incr missing
    continue
  }
  lassign [$inst getLocation] x y
  set dx [expr {double($x) / $dbu - $site_x}]
  set dy [expr {double($y) / $dbu - $site_y}]
  set distance [expr {hypot($dx, $dy)}]
  set mark ""
  if {$distance > $limit_um} {
    set mark "  over"
    incr over
  }
  if {$distance >= $worst} {
    set worst $distance
    set worst_name $name
  }
  lappend rows [format "%-70s %9.3f %9.3f %9.3f%s" $name $dx $dy $distance $mark]
}

# Write the report
set verdict [expr {$missing == 0 && $over == 0 ? "PASS" : "FAIL"}]
file mkdir [file dirname $::env(SLICE_REPORT)]
set stream [open $::env(SLICE_REPORT) w]
puts $stream "Slice displacement"
puts $stream ""
puts $stream "database    $::env(SLICE_DB)"
puts $stream "sites       $::env(SLICE_SITES)"
puts $stream "limit       [format %.3f $limit_um] um"
puts $stream "registers   [llength $sites]"
puts $stream "missing     $missing"
puts $stream "over limit  $over"
puts $stream "maximum     [format %.3f $worst] um ($worst_name)"
puts $stream ""
puts $stream [format "%-70s %9s %9s %9s" instance dx_um dy_um distance_um]
foreach row $rows {
  puts $stream $row
}
puts $stream ""
puts $stream $verdict
close $stream

puts "slice_report: maximum displacement [format %.3f $worst] um ($worst_name)"
puts "slice_report: $over over [format %.1f $limit_um] um, $missing missing, report in $::env(SLICE_REPORT)"
if {$verdict eq "FAIL"} {
  puts "slice_report: FAIL"
  exit 1
}
puts "slice_report: PASS"
