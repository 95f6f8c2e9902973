# Timing model against flat timing

set tolerance_ps 1.0
set tolerance_share 0.01

proc fail {message} {
  puts "liberty_check: FAIL, $message"
  exit 1
}

# Check the inputs
foreach name {LIBERTY_CHECK_CORNER LIBERTY_CHECK_LIB LIBERTY_CHECK_DB LIBERTY_CHECK_SPEF LIBERTY_CHECK_SDC LIBERTY_CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {LIBERTY_CHECK_LIB LIBERTY_CHECK_DB LIBERTY_CHECK_SPEF LIBERTY_CHECK_SDC} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}
set corner [string tolower $::env(LIBERTY_CHECK_CORNER)]
if {$corner ni {ss ff}} {
  fail "LIBERTY_CHECK_CORNER must be ss or ff"
}

# Read the timing model
# Tables are kept by pin, timing type and table name, each as {index values}.
puts "liberty_check: reading $::env(LIBERTY_CHECK_LIB)"
set stream [open $::env(LIBERTY_CHECK_LIB)]
set model [dict create]
set pin ""
set type ""
set table ""
set index {}
set number 0
while {[gets $stream line] >= 0} {
  incr number
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set type ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
    if {$type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
      fail "line $number: timing type $type, which this check does not compare"
    }
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)";} $line -> related] && $related ne "clk"} {
    fail "line $number: arc of $pin from $related, not from clk"
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)\s*\{} $line -> table]} {
    set index {}
  } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]+)"\);} $line -> text]} {
    set index [lmap value [split $text ,] {string trim $value}]
  } elseif {$table ne "" && [regexp {^\s*values\("([^"]+)"\);} $line -> text]} {
    set values [lmap value [split $text ,] {string trim $value}]
    if {$pin eq "" || $type eq ""} {
      fail "line $number: table $table outside a pin's timing group"
    }
    if {[llength $index] ? [llength $index] != [llength $values] : [llength $values] != 1} {
      fail "line $number: table $table of $pin has [llength $values] values for [llength $index] points"
    }
    dict set model $pin $type $table [list $index $values]
    set table ""
  }
}
close $stream
if {![dict exists $model clk max_clock_tree_path]} {
  fail "the model gives no clock tree path at clk"
}
puts "liberty_check: [dict size $model] pins with arcs"

# Evaluate a table at one load
proc lookup {entry load} {
  lassign $entry index values
  if {![llength $index]} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($load - $x0) / ($x1 - $x0) * ($y1 - $y0)}]
}

# Load the corner's libraries
suppress_message STA 1212
source [file join [file dirname [info script]] corner_libraries.tcl]
set tag [string toupper $corner]
read_corner_libraries $tag

# Read the block and the model's constraints
# Read before the tree counts as built, the port delays refer to the clock pin. They are then
# set to zero, so that each port's slack gives its requirement at the pin.
puts "liberty_check: reading $::env(LIBERTY_CHECK_DB) at $tag with $::env(LIBERTY_CHECK_SDC)"
read_db $::env(LIBERTY_CHECK_DB)
read_sdc $::env(LIBERTY_CHECK_SDC)
set_propagated_clock [all_clocks]
set clock [get_clocks clk]
set period [get_property $clock period]
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ne "clk"} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock clk $inputs

# Leave out ports held by case analysis
# OpenSTA gives a slack of 0 at a constant port, and the model has no arc there.
set held {}
foreach port $inputs {
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
    lappend held [get_name $port]
  }
}
set kept {}
foreach port $inputs {
  if {[get_name $port] ni $held} {
    lappend kept $port
  }
}
set inputs $kept
set_output_delay 0 -clock clk [all_outputs]
read_spef $::env(LIBERTY_CHECK_SPEF)

# Find the reference pin of the constraints view
set reference ""
if {[info exists ::env(LIBERTY_CHECK_REFERENCE_SDC)] && $::env(LIBERTY_CHECK_REFERENCE_SDC) ne ""} {
  set stream [open $::env(LIBERTY_CHECK_REFERENCE_SDC)]
  set text [read $stream]
  close $stream
  if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> reference]} {
    fail "no reference pin in $::env(LIBERTY_CHECK_REFERENCE_SDC)"
  }
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# Measure every port, the clock arrivals and their mean
proc measure {inputs} {
  set figures [dict create]
  foreach port $inputs {
    set pin [sta::get_port_pin $port]
    foreach check {setup hold} side {max min} {
      foreach edge {rise fall} {
        set slack [get_property $pin slack_${side}_$edge]
        if {[finite $slack]} {
          dict set figures [get_name $port] ${check}_$edge [expr {$check eq "setup" ? $::period - $slack : -$slack}]
        }
      }
    }
  }
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    foreach side {max min} {
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${side}_$edge]
        if {[finite $arrival]} {
          dict set figures [get_name $port] ${side}_$edge $arrival
        }
      }
    }
  }
  set early {}
  set late {}
  foreach pin [all_registers -clock_pins] {
    set value [get_property $pin arrival_min_rise]
    if {[finite $value]} {
      lappend early $value
    }
    set value [get_property $pin arrival_max_rise]
    if {[finite $value]} {
      lappend late $value
    }
  }
  if {![llength $early] || ![llength $late]} {
    fail "no register has a clock arrival"
  }
  dict set figures clk early [tcl::mathfunc::min {*}$early]
  dict set figures clk late [tcl::mathfunc::max {*}$late]
  dict set figures clk mean [mean_clock_arrival clk]
  if {$::reference ne ""} {
    set pin [get_pins $::reference]
    dict set figures clk reference [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  return $figures
}

# Time the block as sign-off does, then without uncertainty, then without derates
# The model holds neither derates nor uncertainty, which the parent applies, so it is compared
# with the last.
puts "liberty_check: timing with the constraints' derates and uncertainty"
set signoff [measure $inputs]
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
puts "liberty_check: timing without uncertainty"
set derated [measure $inputs]
unset_timing_derate
puts "liberty_check: timing without derates"
set nominal [measure $inputs]

# Compare the model's arcs with the nominal figures
# Output tables are read at each port's load in the constraints.
set rows {}
set over {}
set unmatched {}
set worst_difference 0.0
proc compare {port arc model_value} {
  upvar rows rows over over unmatched unmatched worst_difference worst_difference
  if {![dict exists $::nominal $port $arc]} {
    lappend unmatched "$port $arc"
    return
  }
  set flat [dict get $::nominal $port $arc]
  set difference [expr {$model_value - $flat}]
  set allowed [expr {max($::tolerance_ps, $::tolerance_share * abs($flat))}]
  set ocv ""
  if {[dict exists $::derated $port $arc]} {
    set ocv [format %.1f [expr {[dict get $::derated $port $arc] - $flat}]]
  }
  set mark ""
  if {abs($difference) > $allowed} {
    set mark "  over"
    lappend over "$port $arc [format {%+.2f ps (allowed %.2f)} $difference $allowed]"
  }
  set worst_difference [expr {max($worst_difference, abs($difference))}]
  lappend rows [format "%-22s %-12s %9.2f %9.2f %7.2f %6.2f %7s%s" $port $arc $model_value $flat $difference $allowed $ocv $mark]
}

set outputs [all_outputs]
set above_minimum {-1e9 - -}
foreach port [concat $inputs $outputs] {
  set name [get_name $port]
  set load [expr {$port in $outputs ? [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]] : 0.0}]
  set arcs [expr {[dict exists $model $name] ? [dict get $model $name] : {}}]

  set measured [expr {[dict exists $nominal $name] ? [dict keys [dict get $nominal $name]] : {}}]
  foreach {type table arc} {setup_rising rise_constraint setup_rise setup_rising fall_constraint setup_fall
                            hold_rising rise_constraint hold_rise hold_rising fall_constraint hold_fall
                            rising_edge cell_rise max_rise rising_edge cell_fall max_fall} {
    if {[dict exists $arcs $type $table]} {
      compare $name $arc [lookup [dict get $arcs $type $table] $load]
    } elseif {$arc in $measured} {
      lappend unmatched "$name $arc, in flat timing but not in the model"
    }
  }

  # Note how far the single delay table lies above the flat minimum
  # The parent's hold check on an output uses the same table as its setup check.
  foreach table {cell_rise cell_fall} arc {min_rise min_fall} {
    if {[dict exists $arcs rising_edge $table] && [dict exists $nominal $name $arc]} {
      set above [expr {[lookup [dict get $arcs rising_edge $table] $load] - [dict get $nominal $name $arc]}]
      if {$above > [lindex $above_minimum 0]} {
        set above_minimum [list $above $name $arc]
      }
    }
  }
}

foreach name $held {
  if {[dict exists $model $name]} {
    lappend unmatched "$name, held by case analysis, has arcs in the model"
  }
}

# Compare the clock tree paths with the register clock arrivals
foreach type {min_clock_tree_path max_clock_tree_path} side {early late} {
  if {![dict exists $model clk $type cell_rise]} {
    fail "the model has no $type at clk"
  }
  compare clk $side [lookup [dict get $model clk $type cell_rise] 0]
}

# Sum up the margins of the ports
# Inputs and outputs that hold their data from the mean clock arrival on, as the minimum
# port delays of 0 ps allow, keep these hold margins in sign-off timing.
set mean [dict get $signoff clk mean]
set bus_hold [dict create]
proc note_hold {name margin} {
  upvar bus_hold bus_hold
  set bus [regsub {\[\d+\]$} $name ""]
  if {![dict exists $bus_hold $bus] || $margin < [lindex [dict get $bus_hold $bus] 0]} {
    dict set bus_hold $bus [list $margin $name]
  }
}
set input_hold {}
set hold_uncertainty ""
foreach port $inputs {
  set name [get_name $port]
  foreach arc {hold_rise hold_fall} {
    if {[dict exists $signoff $name $arc]} {
      set margin [expr {$mean - [dict get $signoff $name $arc]}]
      note_hold $name $margin
      if {![llength $input_hold] || $margin < [lindex $input_hold 0]} {
        set input_hold [list $margin $name]
      }
      set hold_uncertainty [expr {[dict get $signoff $name $arc] - [dict get $derated $name $arc]}]
    }
  }
}
set output_hold {}
foreach port [all_outputs] {
  set name [get_name $port]
  foreach arc {min_rise min_fall} {
    if {[dict exists $signoff $name $arc]} {
      set margin [expr {[dict get $signoff $name $arc] - $mean - $hold_uncertainty}]
      note_hold $name $margin
      if {![llength $output_hold] || $margin < [lindex $output_hold 0]} {
        set output_hold [list $margin $name]
      }
    }
  }
}
if {![llength $input_hold] || ![llength $output_hold]} {
  fail "no port has a hold figure"
}

# Write the report
set verdict [expr {[llength $over] || [llength $unmatched] ? "FAIL" : "PASS"}]
set clock_lines {}
foreach {label figures} [list "sign-off (derates, uncertainty)" $signoff "nominal (as the model)" $nominal] {
  set line [format "%-32s earliest %7.1f  mean %7.1f  latest %7.1f ps" $label \
              [dict get $figures clk early] [dict get $figures clk mean] [dict get $figures clk late]]
  if {$reference ne ""} {
    append line [format ", reference pin %+.1f ps from the mean" [expr {[dict get $figures clk reference] - [dict get $figures clk mean]}]]
  }
  lappend clock_lines $line
}
file mkdir [file dirname $::env(LIBERTY_CHECK_REPORT)]
set stream [open $::env(LIBERTY_CHECK_REPORT) w]
puts $stream "Timing model against flat timing, corner $tag"
puts $stream ""
puts $stream "model        $::env(LIBERTY_CHECK_LIB)"
puts $stream "parasitics   $::env(LIBERTY_CHECK_SPEF)"
puts $stream "constraints  $::env(LIBERTY_CHECK_SDC)"
puts $stream [format "period       %.1f ps" $period]
puts $stream [format "tolerance    %.1f ps or %.0f%% of the flat figure, whichever is larger" $tolerance_ps [expr {100 * $tolerance_share}]]
puts $stream ""
puts $stream "Clock arrival at the registers from the clk pin"
if {$reference ne ""} {
  puts $stream "  reference pin of the constraints view: $reference"
}
foreach line $clock_lines {
  puts $stream "  $line"
}
puts $stream [format "  model: min_clock_tree_path %.1f ps, max_clock_tree_path %.1f ps" \
                [lookup [dict get $model clk min_clock_tree_path cell_rise] 0] [lookup [dict get $model clk max_clock_tree_path cell_rise] 0]]
puts $stream ""
puts $stream "Hold margin at the ports in sign-off timing, data changing at the mean clock arrival"
puts $stream [format "  inputs   %7.1f ps (%s)" {*}$input_hold]
puts $stream [format "  outputs  %7.1f ps (%s)" {*}$output_hold]
foreach bus [lsort -dictionary [dict keys $bus_hold]] {
  puts $stream [format "  %-18s %7.1f ps (%s)" $bus {*}[dict get $bus_hold $bus]]
}
puts $stream [format "  the clock-to-output tables lie up to %.1f ps above the nominal flat minimum (%s %s)" {*}$above_minimum]
puts $stream ""
puts $stream "Arcs: setup and hold at the inputs and clock to output, in ps from the clk pin. The flat"
puts $stream "figure is nominal, without derates and uncertainty, as the model is written. The last"
puts $stream "column is what the constraints' derates add to the flat figure (the model leaves it out)."
puts $stream ""
puts $stream [format "%-22s %-12s %9s %9s %7s %6s %7s" port arc model flat diff allowed derates]
foreach row $rows {
  puts $stream $row
}
foreach item $unmatched {
  puts $stream "unmatched $item"
}
foreach name $held {
  puts $stream [format "%-22s held by case analysis, no arc expected" $name]
}
puts $stream ""
puts $stream [format "arcs compared %d, worst difference %.2f ps, over tolerance %d, unmatched %d" \
                [llength $rows] $worst_difference [llength $over] [llength $unmatched]]
puts $stream $verdict
close $stream

# Print the summary
foreach line $clock_lines {
  puts "liberty_check: clock $line"
}
puts [format "liberty_check: hold margin at the mean clock arrival, inputs %.1f ps (%s), outputs %.1f ps (%s)" \
        {*}$input_hold {*}$output_hold]
puts [format "liberty_check: clock-to-output tables up to %.1f ps above the nominal flat minimum (%s %s)" {*}$above_minimum]
puts [format "liberty_check: %d arcs compared, worst difference %.2f ps, tolerance %.1f ps or %.0f%%" \
        [llength $rows] $worst_difference $tolerance_ps [expr {100 * $tolerance_share}]]
foreach item $over {
  puts "liberty_check: over tolerance: $item"
}
foreach item $unmatched {
  puts "liberty_check: unmatched: $item"
}
puts "liberty_check: report in $::env(LIBERTY_CHECK_REPORT)"
if {$verdict eq "FAIL"} {
  puts "liberty_check: FAIL"
  exit 1
}
puts "liberty_check: PASS at $tag"
exit 0
