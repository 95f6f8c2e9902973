# Hold-buffer census
#
# Counts the hold buffers of a routed database, names the repair that added each one, and
# sorts them by the endpoint they delay, with the launch and capture clock arrivals of each
# class at one corner. A hold buffer is a cell named hold<n> (repair_timing) or hold_eco_<n>
# (the routed-database ECO's delay cells).
#
# The repair is found by name: a buffer that the tree stage's database already holds came
# from the tree stage, one that first appears in the global-route database from global
# route, and the rest from the routed-database ECO.
#
# A buffer's endpoint is found by following its output through buffers to the first pin
# that is not a buffer input. The classes are:
#   sram <group>        an SRAM input: data (wd_in), mask (w_mask_in), address (addr_in),
#                       enables (ce_in, we_in)
#   scan <crossing>     a scan-in pin (SI); the crossing names the clock-gate branches of
#                       the launching and the capturing register, such as "free>u_gate_a"
#   func <crossing>     any other register data pin, with the same crossing
#   port                an output port
# Inverters and other gates on the way are followed too (up to sixty cells deep); a class
# reached through a gate other than a buffer or inverter is marked "through logic".
# The launch arrival is the clock arrival at the worst hold path's startpoint register.
#
# Environment:
#   HOLD_DB       routed database to count (required)
#   HOLD_STAGES   "tree=<db> grt=<db>": the tree-stage and global-route databases (required)
#   HOLD_SPEF     parasitics of HOLD_DB (required), or "placement" to estimate them from the
#                 placement, for a database before routing
#   HOLD_CORNER   ss, ff or tt (ff)
#   HOLD_SDC      constraints (constraints/jute_rsg_func.sdc)
#   HOLD_REPORT   the table (build/own/hold_buffers.txt)
#   HOLD_TITLE    a first line for the table, such as the run and commit (none)
# Fails when an input is missing, when a buffer has no endpoint, or when no hold buffer is
# found at all.

proc fail {message} {
  puts "hold_buffers: FAIL, $message"
  exit 1
}
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Name a path from the checkout's root
# A relative path is taken from the root. Links are not followed, because build/ is usually a link
# into a cache folder and the table must not name the machine. A path outside the checkout stays
# absolute, as given.
proc absolute_path {path base} {
  set parts {}
  foreach part [file split [file join $base $path]] {
    if {$part eq ".."} {
      if {[llength $parts] > 1} {
        set parts [lrange $parts 0 end-1]
      }
    } elseif {$part ne "."} {
      lappend parts $part
    }
  }
  return [file join {*}$parts]
}
set root [file dirname [file dirname [absolute_path [info script] [pwd]]]]
proc checkout_path {path} {
  set full [absolute_path $path $::root]
  if {$full eq $::root} {
    return .
  }
  if {[string first $::root/ $full] == 0} {
    return [string range $full [string length $::root/] end]
  }
  return $full
}
cd $root

# Check the inputs
foreach name {HOLD_DB HOLD_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name must be set"
  }
}
set database [checkout_path $::env(HOLD_DB)]
if {![file readable $database]} {
  fail "cannot read $database"
}
set parasitics $::env(HOLD_SPEF)
if {$parasitics ne "placement"} {
  set parasitics [checkout_path $parasitics]
  if {![file readable $parasitics]} {
    fail "cannot read $parasitics"
  }
}
set stage_dbs [dict create]
foreach item [env_or HOLD_STAGES ""] {
  if {![regexp {^(tree|grt)=(.+)$} $item -> stage path]} {
    fail "HOLD_STAGES entry '$item' is not tree=<db> or grt=<db>"
  }
  set path [checkout_path $path]
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  dict set stage_dbs $stage $path
}
if {[dict size $stage_dbs] != 2} {
  fail "HOLD_STAGES must name both the tree and the grt database"
}
set corner [string tolower [env_or HOLD_CORNER ff]]
if {$corner ni {ss ff tt}} {
  fail "HOLD_CORNER must be ss, ff or tt"
}
set sdc [checkout_path [env_or HOLD_SDC constraints/jute_rsg_func.sdc]]
if {![file readable $sdc]} {
  fail "cannot read $sdc"
}
set report [checkout_path [env_or HOLD_REPORT build/own/hold_buffers.txt]]
set title [env_or HOLD_TITLE ""]
set hold_pattern {(^|/)hold(_eco_)?[0-9]+$}

# Name the hold buffers of each earlier stage
# Each database is read into a database of its own, which is then destroyed.
set earlier [dict create]
foreach stage {tree grt} {
  set db [odb::dbDatabase_create]
  odb::read_db $db [dict get $stage_dbs $stage]
  set names [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[regexp $hold_pattern [$inst getName]]} {
      dict set names [$inst getName] 1
    }
  }
  dict set earlier $stage $names
  odb::dbDatabase_destroy $db
  puts "hold_buffers: [dict size $names] hold buffers in the $stage database"
}

# Load the corner's libraries, the design, its constraints and parasitics
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
source scripts/corner_libraries.tcl
read_corner_libraries [string toupper $corner]
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$parasitics eq "placement"} {
  source flow/lib/setup.tcl
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}
report_worst_slack -min

# Name the clock-gate branch of every register
# The clock net is followed from the port through buffers; a clock gate starts a branch.
set branch [dict create]
set frontier [list [list [[$block findBTerm clk] getNet] free]]
set visited [dict create]
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net name
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal] && [[$term getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$term getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $cell] || [string match ICG* $cell]} {
        set below $name
        if {[string match ICG* $cell]} {
          set below [$inst getName]
          regsub {\.u_icg$} $below {} below
          regsub {/u_icg$} $below {} below
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] $below]
          }
        }
      } else {
        dict set branch [$inst getName] $name
      }
    }
  }
  set frontier $next
}

# Classify one load pin of a buffer chain
proc sram_group {pin_name} {
  switch -regexp -- $pin_name {
    {^wd_in} { return data }
    {^w_mask_in} { return mask }
    {^addr_in} { return address }
    {^(ce_in|we_in)} { return enables }
  }
  return other
}
# The hold check takes the early arrival at the launching register and the late one at the
# capturing register, each with its derate.
proc clock_arrival {pin_name edge} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set value [get_property $pin arrival_${edge}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}
proc register_clock_pin {inst} {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "CLOCK"} {
      return "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
  return ""
}

# Follow each buffer to its endpoints
set path_cache [dict create]
set buffers 0
set counts [dict create]
set endpoints [dict create]
foreach inst [$block getInsts] {
  if {![regexp $hold_pattern [$inst getName]]} continue
  incr buffers
  if {[dict exists [dict get $earlier tree] [$inst getName]]} {
    set stage tree
  } elseif {[dict exists [dict get $earlier grt] [$inst getName]]} {
    set stage grt
  } else {
    set stage eco
  }
  set loads {}
  set through_logic 0
  set frontier [list $inst]
  set depth 0
  set seen [dict create]
  while {[llength $frontier] && $depth < 60} {
    incr depth
    set next {}
    foreach cell $frontier {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        foreach term [$net getITerms] {
          if {![$term isInputSignal]} continue
          set load [$term getInst]
          set master [$load getMaster]
          if {[$master isSequential] || [$master isBlock]} {
            lappend loads [list $load $term]
          } elseif {![dict exists $seen [$load getName]]} {
            dict set seen [$load getName] 1
            lappend next $load
            if {![regexp {^(BUF|HB|INV)} [$master getName]]} {
              set through_logic 1
            }
          }
        }
        foreach bterm [$net getBTerms] {
          lappend loads [list port $bterm]
        }
      }
    }
    set frontier $next
  }
  if {[llength $loads] == 0} {
    fail "[$inst getName] drives no endpoint"
  }

  # The buffer is charged to the class of its first load; the loads of one chain share a class
  # in every case the census has met, and any mix is counted apart below.
  set classes {}
  foreach item $loads {
    lassign $item load term
    if {$load eq "port"} {
      set class port
      set pin_name [$term getName]
    } else {
      set master [$load getMaster]
      set mterm [[$term getMTerm] getName]
      set pin_name "[$load getName]/$mterm"
      if {[$master isBlock]} {
        set class "sram [sram_group $mterm]"
      } elseif {[$master isSequential] && $mterm eq "SI"} {
        set class scan
      } elseif {[$master isSequential]} {
        set class func
      } else {
        fail "[$load getName] is neither a register, a macro nor a port"
      }
    }
    lappend classes [list $class $pin_name $load]
  }
  set first [lindex $classes 0]
  set class [lindex $first 0]
  set mixed 0
  foreach item $classes {
    if {[lindex $item 0] ne $class} {
      set mixed 1
    }
  }

  # Crossing and arrivals of the worst hold path through the first load
  set pin_name [lindex $first 1]
  set crossing ""
  set launch ""
  set capture ""
  if {[dict exists $path_cache $pin_name]} {
    lassign [dict get $path_cache $pin_name] crossing launch capture
  } else {
    if {$class eq "port"} {
      set paths [find_timing_paths -path_delay min -to [get_ports $pin_name] -group_path_count 1]
    } else {
      set paths [find_timing_paths -path_delay min -to [get_pins $pin_name] -group_path_count 1]
    }
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set start [get_property $path startpoint]
      set start_inst NULL
      if {[get_ports -quiet [get_full_name $start]] eq ""} {
        set start_inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
      }
      if {$start_inst ne "NULL"} {
        set launch [clock_arrival [register_clock_pin $start_inst] min]
        set launch_branch [expr {[dict exists $branch [$start_inst getName]] ? [dict get $branch [$start_inst getName]] : "?"}]
      } else {
        set launch_branch port
      }
      set end_inst [lindex $first 2]
      if {$end_inst ne "NULL" && $class ne "port"} {
        set capture [clock_arrival [register_clock_pin $end_inst] max]
        set capture_branch [expr {[dict exists $branch [$end_inst getName]] ? [dict get $branch [$end_inst getName]] : "?"}]
      } else {
        set capture_branch port
      }
      if {$class in {scan func}} {
        set crossing "$launch_branch>$capture_branch"
      }
    }
    dict set path_cache $pin_name [list $crossing $launch $capture]
  }
  set key [string trim "$class $crossing"]
  if {$through_logic} {
    set key "$key, through logic"
  }
  if {$mixed} {
    set key "$key (mixed loads)"
  }
  dict incr counts [list $key $stage]
  dict lappend endpoints $key [list $pin_name $launch $capture]
}
if {$buffers == 0} {
  fail "no hold buffer in $database"
}

# Write the table
proc summary {values} {
  set numbers {}
  foreach value $values {
    if {$value ne ""} {
      lappend numbers $value
    }
  }
  if {[llength $numbers] == 0} {
    return [format "%19s" "-"]
  }
  set sorted [lsort -real $numbers]
  set sum 0.0
  foreach value $numbers {
    set sum [expr {$sum + $value}]
  }
  return [format "%5.1f %5.1f %6.1f" [lindex $sorted 0] [expr {$sum / [llength $numbers]}] [lindex $sorted end]]
}
file mkdir [file dirname $report]
set out [open $report w]
# One row: the count of each repair from a dict keyed by {key stage}, their sum and the endpoints
proc table_row {out key counts endpoint_count {extra ""}} {
  set row {}
  set sum 0
  foreach stage {tree grt eco} {
    set count [expr {[dict exists $counts [list $key $stage]] ? [dict get $counts [list $key $stage]] : 0}]
    lappend row $count
    incr sum $count
  }
  puts $out [string trimright [format "%-44s %6d %6d %6d %6d %9d  %s" $key {*}$row $sum $endpoint_count $extra]]
}
if {$title ne ""} {
  puts $out $title
}
puts $out "Hold buffers of $database"
puts $out "Written by scripts/hold_buffers.tcl, corner $corner, constraints $sdc, parasitics $parasitics"
puts $out "Clock arrivals in ps at the launching register (early) and the capturing register (late) of the"
puts $out "worst hold path to each buffer's first endpoint (min, mean, max over the buffers of a class)."
puts $out ""
puts $out [format "%-44s %6s %6s %6s %6s %9s  %-19s  %-19s" class tree grt eco total endpoints "launch min/mean/max" "capture min/mean/max"]
set totals [dict create tree 0 grt 0 eco 0]
foreach key [lsort [dict keys $endpoints]] {
  foreach stage {tree grt eco} {
    if {[dict exists $counts [list $key $stage]]} {
      dict incr totals $stage [dict get $counts [list $key $stage]]
    }
  }
  set pins [dict create]
  set launches {}
  set captures {}
  foreach item [dict get $endpoints $key] {
    dict set pins [lindex $item 0] 1
    lappend launches [lindex $item 1]
    lappend captures [lindex $item 2]
  }
  table_row $out $key $counts [dict size $pins] "[summary $launches]  [summary $captures]"
}
puts $out [format "%-44s %6d %6d %6d %6d" total [dict get $totals tree] [dict get $totals grt] [dict get $totals eco] $buffers]

# Sum the classes up: SRAM pins by group, scan links by whether they stay in one clock-gate
# branch, register data pins by whether an input port launches them, and output ports
puts $out ""
puts $out "Summary"
puts $out [format "%-44s %6s %6s %6s %6s %9s" group tree grt eco total endpoints]
set summary [dict create]
set summary_pins [dict create]
foreach key [dict keys $endpoints] {
  set class [lindex [split $key ","] 0]
  regsub { \(mixed loads\)$} $class {} class
  set words [split $class " "]
  switch -- [lindex $words 0] {
    sram { set group "SRAM [lindex $words 1]" }
    port { set group "output port" }
    scan - func {
      lassign [split [lindex $words 1] ">"] from to
      if {[lindex $words 0] eq "scan"} {
        set group [expr {$from eq $to ? "scan link within one branch" : "scan link across branches"}]
      } else {
        set group [expr {$from eq "port" ? "register data pin from an input" : "register data pin"}]
      }
    }
    default { set group other }
  }
  foreach stage {tree grt eco} {
    if {[dict exists $counts [list $key $stage]]} {
      dict incr summary [list $group $stage] [dict get $counts [list $key $stage]]
    }
  }
  foreach item [dict get $endpoints $key] {
    dict set summary_pins $group [lindex $item 0] 1
  }
}
foreach group [lsort [dict keys $summary_pins]] {
  table_row $out $group $summary [dict size [dict get $summary_pins $group]]
}
puts $out [format "%-44s %6d %6d %6d %6d" total [dict get $totals tree] [dict get $totals grt] [dict get $totals eco] $buffers]
close $out
puts "hold_buffers: $buffers hold buffers (tree [dict get $totals tree], global route [dict get $totals grt],\
  ECO [dict get $totals eco]), table in $report"
