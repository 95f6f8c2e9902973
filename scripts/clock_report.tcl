# Clock tree report

set insertion_limit 350.0
set skew_limit 80.0
if {[info exists ::env(CLOCK_INSERTION_LIMIT_PS)]} {
  set insertion_limit $::env(CLOCK_INSERTION_LIMIT_PS)
}
if {[info exists ::env(CLOCK_SKEW_LIMIT_PS)]} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)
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
if {$corner ni {ss ff}} {
  fail "CLOCK_CORNER must be ss or ff"
}
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/jute_rsg_func.sdc"}]
if {![file readable $sdc]} {
  fail "cannot read $sdc"
}
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne "" && ![file readable $spef]} {
  fail "cannot read $spef"
}
foreach limit [list $insertion_limit $skew_limit] {
  if {![string is double -strict $limit]} {
    fail "limit $limit is not a number"
  }
}
set mode [file rootname [file tail $sdc]]
regsub {^jute_rsg_} $mode {} mode
set report [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "build/reports/clock_${corner}_${mode}.rpt"}]

# Load the corner's libraries
# Only one corner is loaded, so every arrival belongs to it.
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set corner_tag [string toupper $corner]
suppress_message STA 1212
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner_tag}_nldm_220122.lib.gz \
                  OA_${vt}VT_${corner_tag}_nldm_211120.lib.gz SEQ_${vt}VT_${corner_tag}_nldm_220123.lib \
                  SIMPLE_${vt}VT_${corner_tag}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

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
set frontier [list [list [$port getNet] 0 0]]
set visited [dict create]
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net depth inversions
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [$inst getMaster]
      set pin "[$inst getName]/[[$term getMTerm] getName]"
      lappend tree_pins $pin
      if {![$term isInputSignal] && [[$term getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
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
            lappend next [list [$output getNet] [expr {$depth + $step}] [expr {$inversions + $flip}]]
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
if {$insertion > $insertion_limit} {
  lappend problems [format "insertion %.1f ps over %.1f ps" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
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
set slew_limit ""
set stream [open $written]
while {[gets $stream line] >= 0} {
  if {[regexp {^set_max_transition\s+(.*)\s+\[get_clocks} $line -> arguments] && "-clock_path" in $arguments} {
    set value [lindex $arguments end]
    set slew_limit [expr {$slew_limit eq "" ? $value : min($slew_limit, $value)}]
  }
}
close $stream
file delete $written

# Read the slew at every pin of the tree
set slew_rows {}
if {$slew_limit ne ""} {
  foreach name [concat [list clk] [lsort -unique $tree_pins]] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend slew_rows [list $name $slew]
  }
  set slew_rows [lsort -real -decreasing -index 1 $slew_rows]
  set over 0
  foreach row $slew_rows {
    if {[lindex $row 1] > $slew_limit} {
      incr over
    }
  }
  set worst_slew [lindex $slew_rows 0 1]
  if {$over} {
    lappend problems [format "%d clock pins over the %.1f ps slew limit, worst %.1f ps at %s" $over $slew_limit $worst_slew [lindex $slew_rows 0 0]]
  }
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
puts $stream [format "insertion %.1f ps (limit %.1f), skew over flops and macros %.1f ps (limit %.1f)" $insertion $insertion_limit $skew $skew_limit]
if {$slew_limit ne ""} {
  puts $stream [format "slew at %d tree pins, worst %.1f ps (limit %.1f)" [llength $slew_rows] $worst_slew $slew_limit]
} else {
  puts $stream "slew not checked: the constraints set no clock slew limit"
}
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
if {$slew_limit ne ""} {
  puts $stream ""
  puts $stream [format "%9s  %s" slew_ps pin]
  foreach row $slew_rows {
    puts $stream [format "%9.1f  %s" [lindex $row 1] [lindex $row 0]]
  }
}
close $stream

# Print the summary and the worst sinks
foreach line $summary {
  puts "clock_report: $line"
}
puts [format "clock_report: insertion %.1f ps (limit %.1f), skew %.1f ps (limit %.1f)" $insertion $insertion_limit $skew $skew_limit]
if {$slew_limit ne ""} {
  puts [format "clock_report: slew at %d tree pins, worst %.1f ps (limit %.1f)" [llength $slew_rows] $worst_slew $slew_limit]
} else {
  puts "clock_report: the constraints set no clock slew limit"
}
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
puts "clock_report: written to $report"
if {[llength $problems]} {
  foreach problem $problems {
    puts "clock_report: FAIL, $problem"
  }
  exit 1
}
puts "clock_report: PASS at $corner in $mode"
exit 0
