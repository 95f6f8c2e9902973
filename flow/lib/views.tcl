# Jute-RSG hand-off views

set step $::env(VIEWS_STEP)
if {$step ni {abstract parasitics ss ff constraints chains}} {
  puts "views: FAIL, unknown step $step"
  exit 1
}
set views $::env(VIEWS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $views

proc fail {message} {
  puts "views: FAIL, $message"
  exit 1
}

# Load the libraries of a corner, into a named corner where several are defined
proc read_corner {corner {label ""}} {
  set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [string toupper $corner]
  set option [expr {$label eq "" ? {} : [list -corner $label]}]
  foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                    OA_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib \
                    SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
      read_liberty {*}$option $library/asap7sc7p5t_$name
    }
  }
  read_liberty {*}$option $library/fakeram_256x64.lib
}

suppress_message STA 1212
if {$step in {ss ff}} {
  read_corner $step
} elseif {$step eq "constraints"} {
  define_corners ss ff
  read_corner ss ss
  read_corner ff ff
} else {
  read_corner ss
}

# Read the routed database
puts "views: reading $::env(VIEWS_DB)"
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  fail "$::env(VIEWS_DB) has no routed nets"
}
set dbu [$block getDbUnitsPerMicron]

# Print a length in microns
proc um {value} {
  set text [format %.4f [expr {double($value) / $::dbu}]]
  set text [string trimright [string trimright $text 0] .]
  return [expr {$text in {"" "-"} ? 0 : $text}]
}

proc rect {x0 y0 x1 y1} {
  return "RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# Write the abstract and the netlist
if {$step eq "abstract"} {
  set die [$block getDieArea]
  set width [$die xMax]
  set height [$die yMax]
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    fail "the die does not start at the origin"
  }

  # Read the parent's feed points from the sign-off configuration
  set stream [open $::env(VIEWS_POWER_CONFIG)]
  set config [read $stream]
  close $stream
  set feeds {}
  foreach net {VDD VSS} {
    if {![regexp "\nsources\\.$net = \\\[(.*?)\n\\\]" $config -> list]} {
      fail "no sources.$net in $::env(VIEWS_POWER_CONFIG)"
    }
    foreach {- layer x y} [regexp -all -inline {\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]} $list] {
      if {$layer ne "M9"} {
        fail "feed point of $net on $layer, the abstract has supply pins on M9 only"
      }
      dict lappend feeds $net [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    }
  }

  # Collect the mesh straps on M8 and M9
  set straps {}
  foreach net {VDD VSS} {
    dict set straps "$net M8" {}
    dict set straps "$net M9" {}
    set supply [$block findNet $net]
    if {$supply eq "NULL"} {
      fail "no net $net"
    }
    foreach swire [$supply getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer in {M8 M9}} {
          dict lappend straps "$net $layer" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # Make one pin window per feed, across the strap that carries it
  # A feed is the run of points 8 um apart on one strap, under one pad.
  set windows {}
  foreach net {VDD VSS} {
    set strap_feeds {}
    foreach point [dict get $feeds $net] {
      lassign $point x y
      set found ""
      foreach strap [dict get $straps "$net M9"] {
        lassign $strap x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set found $strap
          break
        }
      }
      if {$found eq ""} {
        fail "feed point of $net at [um $x] [um $y] is on no M9 strap of $net"
      }
      dict lappend strap_feeds $found $y
    }
    foreach strap [lsort -dictionary [dict keys $strap_feeds]] {
      lassign $strap x0 y0 x1 y1
      set run {}
      foreach y [concat [lsort -integer [dict get $strap_feeds $strap]] end] {
        if {[llength $run] && ($y eq "end" || $y - [lindex $run end] > 8 * $dbu + 1)} {
          set bottom [lindex $run 0]
          set top [lindex $run end]
          set pad [expr {max(0, ($x1 - $x0) - ($top - $bottom)) / 2}]
          dict lappend windows $net [list $x0 [expr {max($y0, $bottom - $pad)}] $x1 [expr {min($y1, $top + $pad)}]]
          set run {}
        }
        lappend run $y
      }
    }
  }

  # Write the abstract
  puts "views: abstract into $views/jute_rsg.lef"
  set stream [open $views/jute_rsg.lef w]
  puts $stream "VERSION 5.8 ;"
  puts $stream "BUSBITCHARS \"\[\]\" ;"
  puts $stream "DIVIDERCHAR \"/\" ;"
  puts $stream ""
  puts $stream "MACRO jute_rsg"
  puts $stream "  CLASS BLOCK ;"
  puts $stream "  ORIGIN 0 0 ;"
  puts $stream "  FOREIGN jute_rsg 0 0 ;"
  puts $stream "  SIZE [um $width] BY [um $height] ;"
  set signals {}
  foreach bterm [$block getBTerms] {
    if {![[$bterm getNet] isSpecial]} {
      lappend signals [$bterm getName]
    }
  }
  foreach name [lsort -dictionary $signals] {
    set bterm [$block findBTerm $name]
    puts $stream "  PIN $name"
    puts $stream "    DIRECTION [$bterm getIoType] ;"
    puts $stream "    USE [$bterm getSigType] ;"
    foreach bpin [$bterm getBPins] {
      puts $stream "    PORT"
      foreach box [$bpin getBoxes] {
        puts $stream "      LAYER [[$box getTechLayer] getName] ;"
        puts $stream "        [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
      }
      puts $stream "    END"
    }
    puts $stream "  END $name"
  }
  foreach net {VDD VSS} use {POWER GROUND} {
    puts $stream "  PIN $net"
    puts $stream "    DIRECTION INOUT ;"
    puts $stream "    USE $use ;"
    puts $stream "    PORT"
    puts $stream "      LAYER M9 ;"
    foreach window [lsort -dictionary [dict get $windows $net]] {
      puts $stream "        [rect {*}$window]"
    }
    puts $stream "    END"
    puts $stream "  END $net"
  }

  # Cover the signal layers whole, and the mesh by its straps
  # M9 outside the pin windows is obstruction, so that the parent connects only where it feeds.
  puts $stream "  OBS"
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    puts $stream "    LAYER $layer ;"
    puts $stream "      [rect 0 0 $width $height]"
  }
  puts $stream "    LAYER M8 ;"
  foreach strap [lsort -dictionary [concat [dict get $straps "VDD M8"] [dict get $straps "VSS M8"]]] {
    puts $stream "      [rect {*}$strap]"
  }
  puts $stream "    LAYER M9 ;"
  foreach net {VDD VSS} {
    foreach strap [lsort -dictionary [dict get $straps "$net M9"]] {
      lassign $strap x0 y0 x1 y1
      set bottom $y0
      foreach window [lsort -integer -index 1 [dict get $windows $net]] {
        lassign $window wx0 wy0 wx1 wy1
        if {$wx0 == $x0 && $wx1 == $x1 && $wy0 >= $y0 && $wy1 <= $y1} {
          if {[lindex $window 1] > $bottom} {
            puts $stream "      [rect $x0 $bottom $x1 [lindex $window 1]]"
          }
          set bottom [lindex $window 3]
        }
      }
      if {$y1 > $bottom} {
        puts $stream "      [rect $x0 $bottom $x1 $y1]"
      }
    }
  }
  puts $stream "  END"
  puts $stream "END jute_rsg"
  puts $stream ""
  puts $stream "END LIBRARY"
  close $stream
  puts "views: [llength $signals] signal pins, [llength [dict get $windows VDD]] VDD and [llength [dict get $windows VSS]] VSS feed windows"

  # Write the netlist without taps and fill
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  puts "views: netlist into $views/jute_rsg.v"
  write_verilog -remove_cells $physical $views/jute_rsg.v
  exit 0
}

# Extract the parasitics
# ASAP7 has one set of extraction rules, so this serves both corners.
if {$step eq "parasitics"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  puts "views: parasitics into $views/jute_rsg.spef"
  write_spef $views/jute_rsg.spef
  exit 0
}

# Write the timing model of a corner
# The constraints are read before the tree counts as built, so the port delays refer to the
# clock pin and no timing runs before the model is written. A model written after a timing
# update with parasitics counts the constraints' port loads into every output table.
if {$step in {ss ff}} {
  set spef $views/jute_rsg_$step.spef
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  read_spef $spef
  puts "views: timing model into $views/jute_rsg_$step.lib"
  write_timing_model -library_name jute_rsg_$step -cell_name jute_rsg $views/jute_rsg_$step.lib
  exit 0
}

# Write the constraints of a mode as one file
# Both corners are loaded, so the reference pin is the register nearest the mean clock
# arrival at SS and at FF together. The parasitics go in first, because the constraints
# measure the tree while they are read.
if {$step eq "constraints"} {
  read_spef -corner ss $views/jute_rsg_ss.spef
  read_spef -corner ff $views/jute_rsg_ff.spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set mode $::env(VIEWS_MODE)
  set written $views/jute_rsg_$mode.sdc
  puts "views: constraints of $mode into $written"
  write_sdc -no_timestamp $written

  # Find the reference pin
  set stream [open $written]
  set text [read $stream]
  close $stream
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
  if {[llength $references] != 1} {
    fail "expected one reference pin in $written, found [llength $references]"
  }
  regexp {\{([^\}]+)\}} [lindex $references 0] -> reference

  # Refuse what the parent could not read on its own
  foreach pattern [list $::env(FLOW_HOME) /opt/ {(^|\n)\s*source\s} at_mean_arrival] {
    if {[regexp -- $pattern $text]} {
      fail "$written still holds $pattern"
    }
  }

  # Put the units and the reference in front
  # write_sdc gives times in ps and loads in fF, as the constraints set them, but leaves out set_units.
  set stream [open $written w]
  puts $stream "# Jute-RSG constraints, mode $mode"
  puts $stream "# Port delays count from the clock pin $reference,"
  puts $stream "# the register nearest the mean clock arrival at SS and FF."
  puts $stream "set_units -time ps -capacitance fF"
  puts -nonewline $stream [regsub {^#+\n# Created by write_sdc\n#+\n} $text ""]
  close $stream
  puts "views: port delays count from $reference"
  exit 0
}

# Trace the scan chains from scan_out back to scan_in
# Buffers pass the data, inverters and the scan flops' QN invert it.
proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

set chains {}
set summary {}
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  set inversions 0
  while {1} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"} {
      break
    }
    set term [driver $net]
    if {$term eq ""} {
      fail "chain $chain stops at net [$net getName], which has no driver"
    }
    set inst [$term getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^SDF} $cell]} {
      lappend flops [$inst getName]
      set input SI
      incr inversions
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set input A
    } elseif {[regexp {^INV} $cell]} {
      set input A
      incr inversions
    } else {
      fail "chain $chain passes $cell ([$inst getName]), neither buffer, inverter nor scan flop"
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain: [$inst getName]/$input is unconnected"
    }
  }
  lappend summary [list $chain [llength $flops] $inversions]
  set position 0
  foreach flop [lreverse $flops] {
    lappend chains "$chain $position $flop"
    incr position
  }
}
if {![llength $summary]} {
  fail "no scan_out ports"
}
puts "views: traced [llength $summary] chains, [llength $chains] flops"

# Compare with the flow's own list
set stream [open $::env(VIEWS_CHAINS)]
set listed {}
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} [string trim $line] -> chain position flop]} {
    fail "unreadable line in $::env(VIEWS_CHAINS): $line"
  }
  lappend listed "$chain $position $flop"
}
close $stream
if {$listed ne $chains} {
  set index 0
  while {[lindex $listed $index] eq [lindex $chains $index]} {
    incr index
  }
  fail "the database and $::env(VIEWS_CHAINS) differ at entry $index: '[lindex $chains $index]' against '[lindex $listed $index]'"
}

# Write the chain list
set written $views/jute_rsg_scan_chains.txt
set stream [open $written w]
puts $stream "# Jute-RSG scan chains"
puts $stream "# Shift with test_mode and scan_en high. Chain i runs from scan_in\[i\] (position 0) to"
puts $stream "# scan_out\[i\]. A bit reaches scan_out after one clock per flop, inverted once per"
puts $stream "# inversion counted below (each scan flop drives the next from QN)."
puts $stream "#"
puts $stream "# chain flops inversions scan_out"
foreach row $summary {
  lassign $row chain length inversions
  puts $stream [format "# %5d %5d %10d %s" $chain $length $inversions [expr {$inversions % 2 ? "inverted" : "not inverted"}]]
}
puts $stream "#"
puts $stream "# chain position instance"
foreach line $chains {
  puts $stream $line
}
close $stream
puts "views: chain list into $written"
exit 0
