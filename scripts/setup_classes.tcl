# Setup misses by path class
#
# Times a database at one corner against a constraints file and sorts every failing setup
# endpoint into a path class, with the count, the worst slack (WNS) and the total (TNS) of
# each class, and the threshold-voltage mix of the data cells on its worst paths. Used to
# plan closure at a tighter period: the classes name the lever that fits each kind of path.
#
# The classes, taken in this order:
#   scan_en, test_mode  the path starts at that port
#   m_axis_tready       the path starts at the m_axis_tready port
#   west inputs         the path starts at any other input port
#   east outputs        the path ends at an m_axis output port
#   west outputs        the path ends at any other output port
#   sram read           the path starts at an SRAM
#   sram write/address  the path ends at an SRAM pin
#   clock gate enable   the path ends at a clock gate
#   butterfly           the capturing register is in u_engine/u_butterfly
#   multiplier lanes    the capturing register is in a u_engine/gen_lane[*].u_lane
#   twiddle unfold      the capturing register is in u_twiddle (the unfold and its table)
#   other <module>      any other register, named by its top-level instance
#
# Environment:
#   CLASS_DB       database to time (required)
#   CLASS_SPEF     its parasitics (required), or "placement" to estimate them from placement
#   CLASS_SDC      constraints (required)
#   CLASS_CORNER   ss, ff or tt (ss)
#   CLASS_MARGIN   count endpoints with a slack below this (ps, 0)
#   CLASS_PATHS    worst paths of each class whose cells are counted by flavour (20)
#   CLASS_REPORT   the table (build/own/setup_classes.txt)
#   CLASS_TITLE    a first line for the table, such as the run and commit (none)
# Fails when an input is missing, when the design has no clock, or when a path has no
# startpoint or endpoint.

proc fail {message} {
  puts "setup_classes: FAIL, $message"
  exit 1
}
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

foreach name {CLASS_DB CLASS_SPEF CLASS_SDC} {
  if {[env_or $name ""] eq ""} {
    fail "$name must be set"
  }
}
foreach name {CLASS_DB CLASS_SDC} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}
if {$::env(CLASS_SPEF) ne "placement" && ![file readable $::env(CLASS_SPEF)]} {
  fail "cannot read $::env(CLASS_SPEF)"
}
set corner [string tolower [env_or CLASS_CORNER ss]]
if {$corner ni {ss ff tt}} {
  fail "CLASS_CORNER must be ss, ff or tt"
}
set margin [env_or CLASS_MARGIN 0]
set worst_count [env_or CLASS_PATHS 20]
set report [env_or CLASS_REPORT build/own/setup_classes.txt]
set title [env_or CLASS_TITLE ""]

# Load the corner's libraries, the design, its constraints and parasitics
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
source scripts/corner_libraries.tcl
read_corner_libraries [string toupper $corner]
read_db $::env(CLASS_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
if {[llength [all_clocks]] == 0} {
  fail "$::env(CLASS_SDC) defines no clock"
}
set_propagated_clock [all_clocks]
if {$::env(CLASS_SPEF) eq "placement"} {
  source flow/lib/setup.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(CLASS_SPEF)
}

# The class of one path
proc pin_master {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [[$inst getMaster] getName]
}
proc path_class {start end} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[$start is_top_level_port]} {
    switch -glob -- $start_name {
      scan_en { return scan_en }
      test_mode { return test_mode }
      m_axis_tready { return m_axis_tready }
      default { return "west inputs" }
    }
  }
  if {[$end is_top_level_port]} {
    if {[string match m_axis_* $end_name]} {
      return "east outputs"
    }
    return "west outputs"
  }
  if {[string match fakeram* [pin_master $start]]} {
    return "sram read"
  }
  set end_master [pin_master $end]
  if {[string match fakeram* $end_master]} {
    return "sram write/address"
  }
  if {[string match ICG* $end_master]} {
    return "clock gate enable"
  }
  switch -regexp -- $end_name {
    {^u_engine/u_butterfly/} { return butterfly }
    {^u_engine/gen_lane\[[0-9]+\]\.u_lane/} { return "multiplier lanes" }
    {^u_twiddle[./]} { return "twiddle unfold" }
  }
  if {[regexp {^(u_[a-z_]+)(/(u_[a-z_]+))?} $end_name -> top - inner]} {
    return "other [expr {$inner eq {} ? $top : "$top/$inner"}]"
  }
  return "other top"
}

# Collect the failing endpoints, one path each
# find_timing_paths takes -slack_max in the libraries' time unit (ps) and converts it itself;
# the path ends then give their slack in seconds.
set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $margin -sort_by_slack]
set classes [dict create]
foreach path_end $ends {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set end [$path_end pin]
  if {$start eq "" || $start eq "NULL" || $end eq "" || $end eq "NULL"} {
    fail "a path without a startpoint or endpoint"
  }
  set slack [expr {[$path_end slack] * 1e12}]
  set class [path_class $start $end]
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create count 0 wns 1e9 tns 0.0 paths {} mix {L 0 R 0 SL 0 other 0}]
  }
  dict with classes $class {
    incr count
    set wns [expr {min($wns, $slack)}]
    set tns [expr {$tns + min(0.0, $slack)}]
    if {[llength $paths] < $worst_count} {
      lappend paths [list [get_full_name $start] [get_full_name $end] $slack]
      # Count the data cells of the path: each output pin after the startpoint
      foreach pin [lrange [$path pins] 1 end] {
        if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
        set cell [pin_master $pin]
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour]} {
          dict incr mix $flavour
        } else {
          dict incr mix other
        }
      }
    }
  }
}

# The table
file mkdir [file dirname $report]
set out [open $report w]
if {$title ne ""} {
  puts $out $title
}
puts $out "Setup endpoints with slack below $margin ps at [string toupper $corner]"
puts $out "Database: [file tail $::env(CLASS_DB)]  Constraints: [file tail $::env(CLASS_SDC)]  Parasitics: [expr {$::env(CLASS_SPEF) eq "placement" ? "placement estimate" : [file tail $::env(CLASS_SPEF)]}]"
puts $out ""
puts $out [format "%-28s %9s %10s %12s   %s" class endpoints "WNS (ps)" "TNS (ps)" "flavours of the data cells on the worst $worst_count paths (LVT/RVT/SLVT/other)"]
set total 0
set total_tns 0.0
set order [lsort -real -index 1 [lmap class [dict keys $classes] {list $class [dict get $classes $class wns]}]]
foreach item $order {
  set class [lindex $item 0]
  dict with classes $class {
    puts $out [format "%-28s %9d %10.1f %12.1f   %d/%d/%d/%d" $class $count $wns $tns \
      [dict get $mix L] [dict get $mix R] [dict get $mix SL] [dict get $mix other]]
    incr total $count
    set total_tns [expr {$total_tns + $tns}]
  }
}
puts $out [format "%-28s %9d %10s %12.1f" total $total "" $total_tns]
puts $out ""
puts $out "Worst paths of each class"
foreach item $order {
  set class [lindex $item 0]
  puts $out "  $class"
  foreach path [lrange [dict get $classes $class paths] 0 4] {
    lassign $path from to slack
    puts $out [format "    %8.1f  %s -> %s" $slack $from $to]
  }
}
close $out
puts "setup_classes: $total endpoints below $margin ps in [dict size $classes] classes, table in $report"
