# Clock tree report

set insertion_limit 350.0
set skew_limit 80.0
set pin_slew_limit 60.0
if {[info exists ::env(CLOCK_INSERTION_LIMIT_PS)]} {
  set insertion_limit $::env(CLOCK_INSERTION_LIMIT_PS)
}
if {[info exists ::env(CLOCK_SKEW_LIMIT_PS)]} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)
}
if {[info exists ::env(CLOCK_SLEW_LIMIT_PS)]} {
  set pin_slew_limit $::env(CLOCK_SLEW_LIMIT_PS)
}

proc fail {message} {
  puts "clock_report: FAIL, $message"
  exit 1
}

# Check the inputs
if {![info exists ::env(CLOCK_DB)] || ![file readable $::env(CLOCK_DB)]} {
  fail "CLOCK_DB must name a database with a built clock tree"
}
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? [string tolower $::env(CLOCK_CORNER)] : ""}]
if {$corner ni {ss ff tt}} {
  fail "CLOCK_CORNER must be ss, ff or tt"
}
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/jute_rsg_func.sdc"}]
if {![file readable $sdc]} {
  fail "cannot read $sdc"
}
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne "" && ![file readable $spef]} {
  fail "cannot read $spef"
}
foreach limit [list $insertion_limit $skew_limit $pin_slew_limit] {
  if {![string is double -strict $limit]} {
    fail "limit $limit is not a number"
  }
}
set mode [file rootname [file tail $sdc]]
regsub {^jute_rsg_} $mode {} mode
set report [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "build/reports/clock_${corner}_${mode}.rpt"}]

# Load the corner's libraries
# Only one corner is loaded, so every arrival belongs to it.
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
source scripts/corner_libraries.tcl
read_corner_libraries [string toupper $corner]

# Read the design and its constraints
puts "clock_report: reading $::env(CLOCK_DB) at $corner with $sdc"
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  puts "clock_report: parasitics from $spef"
  read_spef $spef
} else {
  puts "clock_report: parasitics estimated from the placement"
  source flow/lib/setup.tcl
  estimate_parasitics -placement
}

# Update timing before any pin is queried
# OpenSTA crashes on a pin property while the timing graph is still unbuilt.
report_worst_slack -max

# Trace the clock network from the port
# Buffers and clock gates are followed, and every clock pin of a flop, gate or macro is a sink.
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "the design has no connected clk port"
}
set sinks {}
set tree_pins {}
set buffers 0
set dummy_loads 0
set levels 0
set inverted {}
set others {}
set drivers [dict create]
set sink_nets [dict create]
set micron [[$block getTech] getDbUnitsPerMicron]
set frontier [list [list [$port getNet] 0 0 [list clk port ""]]]
set visited [dict create]
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net depth inversions source
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    set fanout 0
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [$inst getMaster]
      set pin "[$inst getName]/[[$term getMTerm] getName]"
      lappend tree_pins $pin
      if {![$term isInputSignal] && [[$term getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      incr fanout
      set cell [$master getName]
      if {[$master isBlock]} {
        set kind macro
      } elseif {[string match ICG* $cell]} {
        set kind gate
      } elseif {[$master isSequential]} {
        set kind flop
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
        set kind buffer
      } else {
        set kind other
      }
      if {$kind in {macro gate flop}} {
        lappend sinks [list $pin $kind $depth]
        dict set sink_nets $pin [$net getName]
        if {$inversions % 2} {
          lappend inverted $pin
        }
      } elseif {$kind eq "other"} {
        lappend others "$pin ($cell)"
      }
      if {$kind in {buffer gate}} {
        set step [expr {$kind eq "buffer" ? 1 : 0}]
        set flip [regexp {INV} $cell]
        set driven 0
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend tree_pins "[$inst getName]/[[$output getMTerm] getName]"
            lappend next [list [$output getNet] [expr {$depth + $step}] [expr {$inversions + $flip}] [list [$inst getName] $cell $pin]]
            incr driven
          }
        }
        if {$kind eq "buffer" && $driven} {
          incr buffers
          set levels [expr {max($levels, $depth + $step)}]
        } elseif {$kind eq "buffer"} {
          incr dummy_loads
        }
      }
    }

    # Note the driver, fanout and half-perimeter of the net
    set box [$net getTermBBox]
    set length [expr {double([$box dx] + [$box dy]) / $micron}]
    dict set drivers [$net getName] [list {*}$source $fanout $length]
  }
  set frontier $next
}
puts "clock_report: [llength $sinks] sinks behind $buffers clock buffers, up to $levels levels, $dummy_loads dummy loads"

# Stop where no tree has been built
if {$buffers == 0} {
  fail "no clock tree: clk drives [llength $sinks] sinks without a single clock buffer"
}

# Find flops and macros that the tree misses
set reached [dict create]
foreach sink $sinks {
  dict set reached [lindex $sink 0] 1
}
set missed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "CLOCK" && ![dict exists $reached "[$inst getName]/[[$term getMTerm] getName]"]} {
      lappend missed "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}

# Read the latency at every sink
# The late arrival is judged, derates included, so the figures bound the tree from above.
set rows {}
set unclocked {}
foreach sink $sinks {
  lassign $sink name kind depth
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    lappend unclocked $name
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    lappend unclocked $name
    continue
  }
  lappend rows [list $name $kind $depth $early $late]
}

# Sum up by kind
set summary {}
set register_latencies {}
foreach kind {flop gate macro} {
  set latencies {}
  foreach row $rows {
    if {[lindex $row 1] eq $kind} {
      lappend latencies [lindex $row 4]
    }
  }
  if {[llength $latencies]} {
    set sorted [lsort -real $latencies]
    lappend summary [format "%-6s %6d sinks, insertion %7.1f to %7.1f ps" $kind [llength $latencies] [lindex $sorted 0] [lindex $sorted end]]
    if {$kind ne "gate"} {
      lappend register_latencies {*}$latencies
    }
  } else {
    lappend summary [format "%-6s %6d sinks" $kind 0]
  }
}
set problems {}
if {[llength $register_latencies] == 0} {
  lappend problems "no flop or macro sink has a clock arrival"
  set insertion 0.0
  set skew 0.0
} else {
  set sorted [lsort -real $register_latencies]
  set skew [expr {[lindex $sorted end] - [lindex $sorted 0]}]
  set insertion 0.0
  foreach row $rows {
    set insertion [expr {max($insertion, [lindex $row 4])}]
  }
}

# Judge insertion and skew at the corners of the limits
# TT figures are reported only, since the limits are set at SS and FF.
set latency_judged [expr {$corner in {ss ff}}]
if {$latency_judged && $insertion > $insertion_limit} {
  lappend problems [format "insertion %.1f ps over %.1f ps" $insertion $insertion_limit]
}
if {$latency_judged && $skew > $skew_limit} {
  lappend problems [format "skew %.1f ps over %.1f ps" $skew $skew_limit]
}
if {[llength $missed]} {
  lappend problems "[llength $missed] clock pins off the tree, first [lindex $missed 0]"
}
if {[llength $unclocked]} {
  lappend problems "[llength $unclocked] sinks without a clock arrival, first [lindex $unclocked 0]"
}
if {[llength $inverted]} {
  lappend problems "[llength $inverted] sinks behind an odd number of inverters, first [lindex $inverted 0]"
}
if {[llength $others]} {
  lappend problems "[llength $others] clock loads that are no buffer, gate or register, first [lindex $others 0]"
}

# Find clock slew limits in the constraints
# OpenSTA writes every clock-path limit back with -clock_path, whichever way the SDC set it.
file mkdir [file dirname $report]
set written [file rootname $report].sdc
write_sdc $written
set tree_slew_limit ""
set stream [open $written]
while {[gets $stream line] >= 0} {
  if {[regexp {^set_max_transition\s+(.*)\s+\[get_clocks} $line -> arguments] && "-clock_path" in $arguments} {
    set value [lindex $arguments end]
    set tree_slew_limit [expr {$tree_slew_limit eq "" ? $value : min($tree_slew_limit, $value)}]
  }
}
close $stream
file delete $written

# Take the tighter of the clock pin limit and the constraints
if {$tree_slew_limit ne ""} {
  set pin_slew_limit [expr {min($pin_slew_limit, $tree_slew_limit)}]
}

# Read the slew at every pin of the tree
set slews [dict create]
foreach name [concat [list clk] [lsort -unique $tree_pins]] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {[string is double -strict $rise] && [string is double -strict $fall]} {
    dict set slews $name [expr {max($rise, $fall)}]
  }
}

# Check every tree pin against the constraints
set tree_rows {}
dict for {name slew} $slews {
  lappend tree_rows [list $name $slew]
}
set tree_rows [lsort -real -decreasing -index 1 $tree_rows]
set worst_tree_slew [expr {[llength $tree_rows] ? [lindex $tree_rows 0 1] : 0.0}]
if {$tree_slew_limit ne ""} {
  set over 0
  foreach row $tree_rows {
    if {[lindex $row 1] > $tree_slew_limit} {
      incr over
    }
  }
  if {$over} {
    lappend problems [format "%d clock pins over the %.1f ps slew limit, worst %.1f ps at %s" $over $tree_slew_limit $worst_tree_slew [lindex $tree_rows 0 0]]
  }
}

# Check the clock pins of flops, gates and macros
# The clock pin limit is judged at TT, where sign-off judges it. SS and FF slews are reported only.
set pin_rows {}
set unread {}
foreach sink $sinks {
  set name [lindex $sink 0]
  if {![dict exists $slews $name]} {
    lappend unread $name
    continue
  }
  lassign [dict get $drivers [dict get $sink_nets $name]] leaf cell input fanout length
  set input_slew [expr {[dict exists $slews $input] ? [dict get $slews $input] : "-"}]
  lappend pin_rows [list $name [dict get $slews $name] $leaf $cell $fanout $length $input_slew]
}
set pin_rows [lsort -real -decreasing -index 1 $pin_rows]
set pins_over 0
foreach row $pin_rows {
  if {[lindex $row 1] > $pin_slew_limit} {
    incr pins_over
  }
}
set slew_judged [expr {$corner eq "tt"}]
if {[llength $pin_rows] == 0} {
  lappend problems "no clock pin has a slew"
  set worst_pin_slew 0.0
} else {
  set worst_pin_slew [lindex $pin_rows 0 1]
}
if {[llength $unread]} {
  lappend problems "[llength $unread] clock pins without a slew, first [lindex $unread 0]"
}
if {$slew_judged && $pins_over} {
  lappend problems [format "%d of %d clock pins over the %.1f ps clock pin slew limit, worst %.1f ps at %s" \
                      $pins_over [llength $pin_rows] $pin_slew_limit $worst_pin_slew [lindex $pin_rows 0 0]]
}

# Rank the leaf drivers by their slowest clock pin
set leaves {}
set seen [dict create]
foreach row $pin_rows {
  lassign $row name slew leaf cell fanout length input_slew
  if {![dict exists $seen $leaf]} {
    dict set seen $leaf 1
    lappend leaves $row
  }
}

# Word the limits for this corner
if {$latency_judged} {
  set latency_note [format "limits %.1f and %.1f ps" $insertion_limit $skew_limit]
} else {
  set latency_note [format "limits %.1f and %.1f ps apply at ss and ff, reported only" $insertion_limit $skew_limit]
}
if {$slew_judged} {
  set slew_note [format "limit %.1f ps" $pin_slew_limit]
} else {
  set slew_note [format "limit %.1f ps applies at tt, reported only" $pin_slew_limit]
}
set latency_line [format "insertion %.1f ps, skew over flops and macros %.1f ps (%s)" $insertion $skew $latency_note]
set slew_line [format "clock pin slew worst %.1f ps, %d of %d pins over %.1f ps (%s)" \
                 $worst_pin_slew $pins_over [llength $pin_rows] $pin_slew_limit $slew_note]
if {$tree_slew_limit ne ""} {
  set tree_line [format "slew at %d tree pins, worst %.1f ps (constraint limit %.1f ps)" [llength $tree_rows] $worst_tree_slew $tree_slew_limit]
} else {
  set tree_line [format "slew at %d tree pins, worst %.1f ps (the constraints set no clock-path limit)" [llength $tree_rows] $worst_tree_slew]
}

# Format one clock pin with its leaf driver
proc pin_line {row} {
  lassign $row name slew leaf cell fanout length input_slew
  if {[string is double -strict $input_slew]} {
    set input_slew [format "%.1f ps" $input_slew]
  }
  return [format "%7.1f ps  %s  from %s (%s, fanout %d, span %.1f um, input %s)" $slew $name $leaf $cell $fanout $length $input_slew]
}

# Write the report
set rows [lsort -real -decreasing -index 4 $rows]
set stream [open $report w]
puts $stream "Clock tree of $::env(CLOCK_DB)"
puts $stream "Corner $corner, constraints $sdc, parasitics [expr {$spef ne {} ? $spef : {estimated from the placement}}]"
puts $stream ""
puts $stream "clock buffers $buffers, levels up to $levels, dummy loads $dummy_loads"
foreach line $summary {
  puts $stream $line
}
puts $stream $latency_line
puts $stream $slew_line
puts $stream $tree_line
foreach problem $problems {
  puts $stream "FAIL $problem"
}
puts $stream ""
puts $stream [format "%-8s %6s %9s %9s  %s" kind buffers early_ps late_ps sink]
foreach row $rows {
  lassign $row name kind depth early late
  puts $stream [format "%-8s %6d %9.1f %9.1f  %s" $kind $depth $early $late $name]
}
foreach name $unclocked {
  puts $stream [format "%-8s %6s %9s %9s  %s" unclocked - - - $name]
}
foreach name $missed {
  puts $stream [format "%-8s %6s %9s %9s  %s" off_tree - - - $name]
}
puts $stream ""
puts $stream "Clock pins by slew, with the leaf driver, its fanout, the half-perimeter of its net and its input slew"
foreach row $pin_rows {
  puts $stream [pin_line $row]
}
foreach name $unread {
  puts $stream [format "%7s ps  %s" - $name]
}
puts $stream ""
puts $stream "Tree pins by slew"
foreach row $tree_rows {
  puts $stream [format "%7.1f ps  %s" [lindex $row 1] [lindex $row 0]]
}
close $stream

# Print the summary and the worst sinks
foreach line $summary {
  puts "clock_report: $line"
}
puts "clock_report: $latency_line"
puts "clock_report: $slew_line"
puts "clock_report: $tree_line"
puts "clock_report: latest sinks"
foreach row [lrange $rows 0 9] {
  lassign $row name kind depth early late
  puts [format "  %7.1f ps  %-5s %s" $late $kind $name]
}
puts "clock_report: earliest flop or macro"
foreach row [lreverse $rows] {
  if {[lindex $row 1] ne "gate"} {
    puts [format "  %7.1f ps  %-5s %s" [lindex $row 4] [lindex $row 1] [lindex $row 0]]
    break
  }
}
puts "clock_report: slowest clock pins"
foreach row [lrange $pin_rows 0 9] {
  puts "  [pin_line $row]"
}
puts "clock_report: slowest leaf drivers, each by its slowest pin"
foreach row [lrange $leaves 0 9] {
  puts "  [pin_line $row]"
}
puts "clock_report: written to $report"
if {[llength $problems]} {
  foreach problem $problems {
    puts "clock_report: FAIL, $problem"
  }
  exit 1
}
puts "clock_report: PASS at $corner in $mode"
exit 0
