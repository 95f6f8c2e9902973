# Jute-RSG hold ECO on the routed database
#
# Reads the routed database of the eco stage (5_4_eco.odb) with the parasitics that stage
# extracted from the same wiring (5_4_eco.spef), repairs hold at the fast corner with
# buffers, places the new buffers only, routes the nets whose pins changed, and extracts
# again. Every cell that was there keeps its place and master, the sliced registers among
# them. Writes 5_5_hold.odb with 5_5_hold.sdc, 5_5_hold.spef and the report 5_5_hold.rpt.
# Fails if setup at the slow corner went below zero, if the router left violations or
# unrouted nets, or if any cell but the new buffers moved or changed.
#
# The stage does not extract before the repair: extraction rewrites the wire of every net
# in the session's database (3.7 million wire entries became 0.68 million on pass3), and
# this database is routed and written. 5_4_eco.spef holds the extraction of exactly this
# wiring, since the eco stage only swaps flavours, whose pins and footprint are the same.
#
# Settings, in ps (the libraries' time unit), from the environment:
#   HOLD_ECO_MARGIN        hold slack the repair aims at on every endpoint (11: the
#                          specification asks 6 ps at sign-off, and in run 016 an SRAM data
#                          pin that the repair had taken to 6.1 ps on estimated wires read
#                          1.1 ps once the new buffers were routed and extracted)
#   HOLD_ECO_INPUT_MARGIN  hold slack it aims at on paths from inputs (17), and
#   HOLD_ECO_OUTPUT_MARGIN on paths to outputs (57): the parent times the block flat and
#                          reads hold 4 to 6 ps worse there, and release 1.2 keeps the port hold
#                          of release 1.1 (inputs +22.0 ps in the views' check, outputs +56.3 ps
#                          at sign-off). On run 026's database the views' check read inputs
#                          10.8 ps above this stage's figure (+18.7 against +7.9 ps) and sign-off
#                          read outputs 3.4 ps above it (+54.8 against +51.4 ps); each target is
#                          that figure less the offset, with 3 ps for extraction
#   HOLD_ECO_SETUP_MARGIN  setup slack that no hold buffer may take a path below (2)
#   HOLD_ECO_DELAY_CELL    cell for the endpoints that repair_timing leaves (BUFx2_ASAP7_75t_R,
#                          the slowest buffer outside DONT_USE_CELLS)
#   HOLD_ECO_DRT_ROUNDS    detailed-route runs at most (3)
#   HOLD_ECO_DRT_END_ITER  iterations of each run (DETAILED_ROUTE_END_ITERATION)
#   HOLD_ECO_RELEASE_PINS  largest held net that may be routed again beside a new cell (8)
#   HOLD_ECO_REPAIR_TIMING 0 leaves every endpoint to the delay cells (1)
#   HOLD_ECO_REMEASURE_BUDGETS  0 reads 5_route.sdc and keeps its port budgets (1)
#   HOLD_ECO_STOP_AFTER_PLACE  1 ends the stage after placement, writing nothing
#   HOLD_ECO_LEAF_SPAN     half-perimeter (um) over which a clock leaf's loads are split into
#                          groups with a buffer each (80; flow/lib/clock_eco.tcl)
#   HOLD_ECO_SRAM_WINDOW   how far before the latest register an SRAM clock pin may come at
#                          SS before it gets delay buffers (68; flow/lib/clock_eco.tcl)
#   HOLD_ECO_SRAM_STEP     delay of one such buffer with its wire at SS (12), and
#   HOLD_ECO_SRAM_FF_STEP  at FF (8), as run 026's database extracted them

set stage_start [clock seconds]
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Load the design
# Port budgets count from the register nearest the mean clock arrival, which the
# constraints choose when they are sourced: the flow did so after the clock tree, on
# estimated parasitics, and 5_route.sdc keeps that register. Sign-off chooses on the
# extracted tree, and on pass3 read the worst input path 13 ps tighter (setup at SS from
# m_axis_tready: +3.9 ps against +17.0 with 5_route.sdc). So the constraints (CTS_SDC) are
# sourced here on the extracted parasitics, as post_cts.tcl does, and the parasitics read
# again after them, since a load set later is timed wrongly until then. 5_route.sdc is not
# read first: OpenSTA crashes some time after an input delay with a reference pin is
# replaced (/opt/signoff/sdc.tcl), so its ports must get their delays once.
source $::env(SCRIPTS_DIR)/load.tcl
set remeasure [env_or HOLD_ECO_REMEASURE_BUDGETS 1]
if {$remeasure} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/5_4_eco.odb
  if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  source $::env(LAYER_PARASITICS_FILE)
} else {
  load_design 5_4_eco.odb 5_route.sdc
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set hold_margin [env_or HOLD_ECO_MARGIN 11]
set input_margin [env_or HOLD_ECO_INPUT_MARGIN 17]
set output_margin [env_or HOLD_ECO_OUTPUT_MARGIN 57]
set setup_margin [env_or HOLD_ECO_SETUP_MARGIN 2]
set delay_cell [env_or HOLD_ECO_DELAY_CELL BUFx2_ASAP7_75t_R]
set drt_rounds [env_or HOLD_ECO_DRT_ROUNDS 3]
set slow_corner [lindex $::env(CORNERS) 0]
set fast_corner [lindex $::env(CORNERS) end]

set report $::env(REPORTS_DIR)/5_5_hold.rpt
close [open $report w]
proc say {text} {
  puts "hold_eco: $text"
  set stream [open $::report a]
  puts $stream $text
  close $stream
}
proc elapsed {} {
  set seconds [expr {[clock seconds] - $::stage_start}]
  return [format "%d:%02d" [expr {$seconds / 60}] [expr {$seconds % 60}]]
}

# Parasitics
proc read_spef_by_corner {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
set before_spef $::env(RESULTS_DIR)/5_4_eco.spef
if {![file readable $before_spef]} {
  utl::error FLW 940 "hold_eco: $before_spef is missing; the eco stage writes it"
}

# Slack
# Times are in the libraries' unit, ps. The SDC names no unit of its own.
proc worst_slack {corner min_max} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
}
proc total_negative_slack {corner min_max} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $min_max]]
}
# Worst hold slack at the fast corner over the paths that find_timing_paths selects
proc worst_path_slack {args} {
  set paths [find_timing_paths -path_delay min -scenes $::fast_corner -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}
# Hold endpoints at the fast corner with a slack below the limit, as {pin slack} pairs
proc hold_endpoints_below {limit} {
  set result {}
  foreach path [find_timing_paths -path_delay min -scenes $::fast_corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $limit] {
    lappend result [list [get_property $path endpoint] [get_property $path slack]]
  }
  return $result
}
proc report_slack {title} {
  say "== $title ([elapsed])"
  foreach corner $::env(CORNERS) {
    say [format "  %-5s setup worst %8.2f ps  tns %10.2f ps    hold worst %8.2f ps  tns %10.2f ps" \
      $corner [worst_slack $corner max] [total_negative_slack $corner max] \
      [worst_slack $corner min] [total_negative_slack $corner min]]
  }
  say "  $::fast_corner hold from inputs [worst_path_slack -from [all_inputs]] ps,\
    to outputs [worst_path_slack -to [all_outputs]] ps"
  set counts {}
  foreach limit [list 0 $::hold_margin] {
    lappend counts "[llength [hold_endpoints_below $limit]] below $limit ps"
  }
  say "  $::fast_corner hold endpoints: [join $counts {, }]"
}

# Timing before
if {$remeasure} {
  read_spef_by_corner $before_spef
  set ::clock_tree_built 1
  source $::env(CTS_SDC)
}
set_propagated_clock [all_clocks]
read_spef_by_corner $before_spef
say "Hold ECO of $::env(DESIGN_NAME), [clock format [clock seconds] -format {%Y-%m-%d %H:%M}]"
say "targets: hold $hold_margin ps on every endpoint, $input_margin ps on paths from inputs and\
  $output_margin ps on paths to outputs, at the $fast_corner corner; setup margin $setup_margin ps"
report_slack "routed, before the hold ECO, port budgets\
  [expr {$remeasure ? "from the extracted tree" : "of 5_route.sdc"}]"

# Port constraints
# Paths from inputs and to outputs get a larger target by lowering their minimum input and
# output delays by the difference while the repair runs; the written SDC keeps the originals.
set budget_sdc $::env(OBJECTS_DIR)/5_5_hold_budgets.sdc
write_sdc -no_timestamp $budget_sdc
# Each is set again without -add_delay, which replaces the value in place: a second -min
# value given with -add_delay does not replace a larger first one, and unsetting a delay
# with a reference pin is what OpenSTA crashes after.
set port_min_delays {}
set stream [open $budget_sdc]
while {[gets $stream line] >= 0} {
  if {[regexp {^(set_(?:input|output)_delay) (\S+) (.* -min .*)$} $line -> command value rest]} {
    regsub { -add_delay} $rest {} rest
    lappend port_min_delays [list $command $value $rest]
  }
}
close $stream
proc set_port_min_delays {input_tighten output_tighten} {
  foreach entry $::port_min_delays {
    lassign $entry command value rest
    set tighten [expr {$command eq "set_input_delay" ? $input_tighten : $output_tighten}]
    eval [list $command [expr {$value - $tighten}]] $rest
  }
}

set before_worst [dict create]
foreach corner $::env(CORNERS) {
  foreach min_max {max min} {
    dict set before_worst $corner $min_max [worst_slack $corner $min_max]
  }
}

# Global routes for the resizer, and the layer settings of the global-route stage
# On a routed database global_route takes its routes from the wires, which it leaves alone.
source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && [file exists $::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route
estimate_parasitics -global_routing
# The extracted values stand for every net that the repair leaves alone
read_spef_by_corner $before_spef

# Remove the fill, and record every cell
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  set terms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER" || [$iterm getSigType] eq "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    lappend terms [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus] [[$inst getMaster] getName] $terms]
}
say "cells before the ECO, fill removed: [dict size $before]"

# Repair hold
global_route -start_incremental

# Bring early SRAM clock pins back into the schedule's window
# The tree stage schedules the SRAM pins on estimated parasitics; routed and extracted, run
# 026's SRAM branch came 27 to 42 ps earlier than that estimate and the registers about 20 ps
# earlier, 103.6 ps of skew at SS against the limit of 80 ps. The pins are measured once, on
# the extracted parasitics, before any clock net changes, and each early one gets its delay
# buffers (flow/lib/clock_eco.tcl).
source [file join [file dirname [info script]] clock_eco.tcl]
set sram_buffers [clock_eco_delay_srams [env_or HOLD_ECO_SRAM_WINDOW 68] [env_or HOLD_ECO_SRAM_STEP 12] \
  [env_or HOLD_ECO_SRAM_FF_STEP 8] 4]
say "SRAM clock pins: [llength $sram_buffers] delay buffers added"
if {[llength $sram_buffers]} {
  estimate_parasitics -placement
  read_spef_by_corner $before_spef
}

# Split clock leaves whose loads lie far apart, before the repair sees their clocks
# The new buffers are placed and routed with the repair's cells. The nets that they change
# are estimated from the placement until the stage extracts them at its end.
set leaf_buffers [clock_eco_split_leaves [env_or HOLD_ECO_LEAF_SPAN 80]]
say "clock leaves: [llength $leaf_buffers] buffers added"
if {[llength $leaf_buffers]} {
  estimate_parasitics -placement
  read_spef_by_corner $before_spef
}

set_dont_use $::env(DONT_USE_CELLS)
set_port_min_delays [expr {$input_margin - $hold_margin}] [expr {$output_margin - $hold_margin}]
say "port paths at the $fast_corner corner with their targets raised by [expr {$input_margin - $hold_margin}] ps\
  from inputs and [expr {$output_margin - $hold_margin}] ps to outputs:\
  from inputs [worst_path_slack -from [all_inputs]] ps, to outputs [worst_path_slack -to [all_outputs]] ps"
if {[env_or HOLD_ECO_REPAIR_TIMING 1]} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
}

# Place the new cells only
# Every cell that was there is locked, so that legalization moves none of them: the
# placed ones, and the FIRM ones (the sliced registers and the macros) too. Each gets its
# own status back after. The placement also readies the placer for insert_buffer below,
# which legalizes each cell it adds and crashes (SIGFPE in Opendp::pointOffMacro) before.
foreach name [dict keys $before] {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# Split the loads of nets over their slew limit
# Routing can lengthen a net past what its repair allowed for: in run 013 a BUFx24 that
# drives the scan enables of 101 butterfly flops reached 335 ps of slew at SS on the
# extracted parasitics, against 320 ps. Each such net gets a buffer that takes the half of
# its loads farthest from the driver.
set split_master [lindex [get_lib_cells */BUFx12f_ASAP7_75t_L] 0]
source [file join [file dirname [info script]] slew_violators.tcl]
set split_nets [dict create]
dict for {pin_name entry} [slew_violator_pins] {
  lassign $entry kind iterm
  if {$kind ne "cell" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  if {[$net getSigType] ne "CLOCK" && ![$net isDoNotTouch] && [$net getFirstOutput] ne "NULL"} {
    dict set split_nets [$net getName] 1
  }
}
set split 0
foreach net_name [dict keys $split_nets] {
  set net [$block findNet $net_name]
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
  }
  set loads [lsort -real -decreasing -index 0 $loads]
  set far [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
  if {[llength $far] == 0} {
    say "slew: $net_name has [llength $loads] load, which no split helps"
    continue
  }
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    set iterm [lindex $entry 1]
    lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  incr split
  insert_buffer -buffer_cell [get_full_name $split_master] -load_pins $pins -buffer_name slew_split_$split \
    -net_name slew_split_net_$split -location [list [expr {double($sum_x) / [llength $far] / $dbu}] \
    [expr {double($sum_y) / [llength $far] / $dbu}]]
  say "slew: $net_name split, [llength $far] of [llength $loads] loads on slew_split_$split"
}
if {$split} {
  detailed_placement
}

# Mend what repair_timing left (RSZ-0064) with a delay cell in front of the endpoint
# Each round puts one more cell before every endpoint still under the target, as long as
# the endpoint's setup slack at the slow corner keeps room for it: the setup margin and
# the cell's delay there, which HOLD_ECO_DELAY_ROOM bounds (40 ps; a BUFx2 of RVT with
# its wire takes about 25 ps at the slow corner).
set delay_room [env_or HOLD_ECO_DELAY_ROOM 40]
set delay_master [[ord::get_db] findMaster $delay_cell]
if {$delay_master eq "NULL"} {
  utl::error FLW 941 "hold_eco: no cell $delay_cell"
}
set mended 0
set skipped {}
for {set round 1} {$round <= 4} {incr round} {
  # Judge every endpoint on this round's timing before adding any cell
  set targets {}
  set left [hold_endpoints_below $hold_margin]
  foreach entry $left {
    lassign $entry pin slack
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
      lappend skipped "$name (not a cell pin)"
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup < $setup_margin + $delay_room} {
      lappend skipped "$name (setup slack $setup ps)"
      continue
    }
    lappend targets [list $pin $iterm]
  }
  foreach target $targets {
    lassign $target pin iterm
    lassign [[$iterm getInst] getLocation] x y
    incr mended
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name hold_eco_$mended \
      -net_name hold_eco_net_$mended -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  if {[llength $left]} {
    say "delay cells, round $round: [llength $targets] added for [llength $left] endpoints under $hold_margin ps"
  }
  if {[llength $targets] == 0} {
    break
  }
}
if {$mended} {
  detailed_placement
}
set skipped [lsort -unique $skipped]
foreach entry $skipped {
  say "  left for want of room: $entry"
}
set_port_min_delays 0 0

# Find the new cells and every net whose pins changed
set new_insts {}
set changed_nets [dict create]
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend new_insts $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "POWER" && [$iterm getSigType] ne "GROUND" && [$iterm getNet] ne "NULL"} {
        dict set changed_nets [[$iterm getNet] getName] 1
      }
    }
    continue
  }
  lassign [dict get $before $name] x y orient status master terms
  if {[[$inst getMaster] getName] ne $master} {
    lappend changed_cells "$name: $master to [[$inst getMaster] getName]"
  }
  set now {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER" || [$iterm getSigType] eq "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    lappend now [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  # Only the nets of the pins that changed count, not those of the cell's other pins
  if {$now ne $terms} {
    set was [dict create {*}$terms]
    dict for {pin net} [dict create {*}$now] {
      set old_net [expr {[dict exists $was $pin] ? [dict get $was $pin] : ""}]
      if {$net eq $old_net} {
        continue
      }
      foreach changed [list $old_net $net] {
        if {$changed ne ""} {
          dict set changed_nets $changed 1
        }
      }
    }
  }
}
set removed [expr {[dict size $before] - ([llength [$block getInsts]] - [llength $new_insts])}]
if {$removed != 0} {
  utl::error FLW 942 "hold_eco: the repair removed $removed cells"
}
if {[llength $changed_cells]} {
  utl::error FLW 943 "hold_eco: the repair changed existing cells: [join $changed_cells {; }]"
}
foreach inst $new_insts {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match HB* $master]} {
    utl::error FLW 944 "hold_eco: the repair added [$inst getName], a $master, which is no buffer"
  }
}

# Give every cell that was there its own status back
dict for {name entry} $before {
  [$block findInst $name] setPlacementStatus [lindex $entry 3]
}
check_placement

# Check that no cell but the new ones moved
set moved {}
dict for {name entry} $before {
  lassign $entry x y orient status
  set inst [$block findInst $name]
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  utl::error FLW 945 "hold_eco: [llength $moved] existing cells moved, first [lrange $moved 0 4]"
}

# The sliced registers stay at their sites
set slice_sites $::env(RESULTS_DIR)/slice_sites.txt
set sliced 0
set slice_worst 0.0
if {[file readable $slice_sites]} {
  set stream [open $slice_sites]
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)} $line -> name site_x site_y] || [string match "#*" $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 946 "hold_eco: sliced register $name is missing"
    }
    lassign [$inst getLocation] x y
    set distance [expr {hypot(double($x) / $dbu - $site_x, double($y) / $dbu - $site_y)}]
    set slice_worst [expr {max($slice_worst, $distance)}]
    incr sliced
  }
  close $stream
  say [format "sliced registers: %d, largest distance from the site %.3f um" $sliced $slice_worst]
} else {
  say "sliced registers: no $slice_sites to check"
}

# The new cells
set stream [open $report a]
puts $stream "== added cells"
puts $stream [format "%-28s %-24s %9s %9s  %s" cell master x_um y_um "input net -> output net"]
set masters [dict create]
foreach inst $new_insts {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output [[$iterm getNet] getName]
    } else {
      set input [[$iterm getNet] getName]
    }
  }
  lassign [$inst getLocation] x y
  set master [[$inst getMaster] getName]
  dict incr masters $master
  puts $stream [format "%-28s %-24s %9.3f %9.3f  %s -> %s" [$inst getName] $master \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $input $output]
}
close $stream
dict for {master count} $masters {
  say "added $count $master"
}
say "cells added: [llength $new_insts] (repair_timing [expr {[llength $new_insts] - $mended}],\
  delay cells $mended); existing cells moved: 0"
set wireless 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL"} {
    incr wireless
  }
}
say "nets with changed pins: [dict size $changed_nets], of which without wire: $wireless"

# HOLD_ECO_STOP_AFTER_PLACE=1 ends here, for trying margins without the detailed route
if {[env_or HOLD_ECO_STOP_AFTER_PLACE 0]} {
  report_slack "placed, on global-route estimates for the changed nets"
  say "stopped after placement ([elapsed])"
  exit
}

# Route the changed nets
# Their wires go, and the global router routes them again for the detailed router's guides.
set destroyed 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental
set unwired 0
set others {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
    if {![dict exists $changed_nets [$net getName]]} {
      lappend others [$net getName]
    }
  }
}
say "wires destroyed: $destroyed, signal nets without wire before detailed route: $unwired,\
  of which with unchanged pins: [llength $others] [lrange $others 0 19]"

# Hold the wiring of every other net
# detailed_route reroutes every net that is not special: on pass3 its first iteration alone
# passed 18 GB at 15%, as the full route of the route stage had (28 GB). So each routed net
# that the ECO leaves alone is held as special for the detailed route: its wire is detached
# and kept, its shapes (segments, vias and the router's patches) stand as special wires,
# which the router keeps and routes around, and its guides are set aside, since the router
# rejects guides on special nets (DRT-0218). After routing each gets its wire and guides back.
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set wire_decoder [odb::dbWireDecoder]
set held [dict create]
# The new cells and their pins by row, for finding held shapes over them: on M1 over the
# cell, where its obstructions are, and on M2 over a pin, where its access is
set tech [[ord::get_db] getTech]
set m1 [$tech findRoutingLayer 1]
set m2 [$tech findRoutingLayer 2]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set new_cell_rows [dict create]
proc add_by_row {kind box} {
  for {set row [expr {[$box yMin] / $::row_height}]} {$row * $::row_height < [$box yMax]} {incr row} {
    dict lappend ::new_cell_rows "$kind $row" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst $new_insts {
  add_by_row cell [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      add_by_row pin [$iterm getBBox]
    }
  }
}
set crossing {}
proc check_new_cells {net layer x1 y1 x2 y2} {
  if {$layer eq $::m1} {
    set kind cell
  } elseif {$layer eq $::m2} {
    set kind pin
  } else {
    return
  }
  for {set row [expr {$y1 / $::row_height}]} {$row * $::row_height < $y2} {incr row} {
    if {![dict exists $::new_cell_rows "$kind $row"]} {
      continue
    }
    foreach cell [dict get $::new_cell_rows "$kind $row"] {
      lassign $cell cx1 cy1 cx2 cy2
      if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
        lappend ::crossing $net
        return
      }
    }
  }
}
proc hold_net {net} {
  set wire [$net getWire]
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  # Segments, with their widths and extensions
  $::path_iterator begin $wire
  while {[$::path_iterator getNextPath $::wire_path]} {
    while {[$::path_iterator getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      if {![$shape isVia]} {
        set layer [$shape getTechLayer]
        odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        check_new_cells $net $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  # Vias at their points, and patches (RECT, offsets from the last point), which the path
  # iterator leaves out. The decoder gives no patch's offsets, so they come from the raw
  # entries: opcode 0x0e with three operands after it.
  set patches {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 0x0e} {
      lappend patches [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  $::wire_decoder begin $wire
  set x ""
  set y ""
  set patch 0
  while {[set op [$::wire_decoder next]] != 12} {
    switch -- $op {
      4 { lassign [$::wire_decoder getPoint] x y }
      5 { lassign [$::wire_decoder getPoint_ext] x y }
      1 - 2 - 3 { set x ""; set y "" }
      6 - 7 {
        if {$x eq ""} {
          utl::error FLW 951 "hold_eco: via without a point in the wire of [$net getName]"
        }
        set via [expr {$op == 7 ? [$::wire_decoder getTechVia] : [$::wire_decoder getVia]}]
        set box [odb::dbSBox_create $swire $via $x $y NONE]
        check_new_cells $net [$via getBottomLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      8 {
        if {$x eq "" || $patch >= [llength $patches]} {
          utl::error FLW 952 "hold_eco: cannot place a patch of the wire of [$net getName]"
        }
        lassign [lindex $patches $patch] dx1 dy1 dx2 dy2
        incr patch
        set layer [$::wire_decoder getLayer]
        odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
          [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
        check_new_cells $net $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]
      }
    }
  }
  if {$patch != [llength $patches]} {
    utl::error FLW 953 "hold_eco: [llength $patches] patches in the wire of [$net getName], $patch placed"
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  dict set ::held $net [list $wire $guides]
}
# Give a held net its guides back, and its wire, or no wire if it is to be routed again
proc release_net {net keep_wire} {
  lassign [dict get $::held $net] wire guides
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  foreach entry $guides {
    lassign $entry layer via_layer box congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
  $wire attach $net
  if {!$keep_wire} {
    odb::dbWire_destroy $wire
  }
  dict unset ::held $net
}
proc wire_fingerprint {} {
  set nets 0
  set entries 0
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr nets
      incr entries [$wire length]
    }
  }
  return [list $nets $entries]
}
set held_before [wire_fingerprint]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    hold_net $net
  }
}
say "nets held as special for the detailed route: [dict size $held] ([elapsed])"

# A held net with shapes on M1 over a new cell, or on M2 over one of its pins, is routed
# again with the changed nets. On M1 it would meet the cell's obstructions, which the router
# does not check against fixed shapes; on M2 it can take the track that the pin's access
# needs, and the router, unable to move it, then ends with a short (pass3: buffer_wdata[76]
# over hold24407). Releasing every net on M2 over the new cells (97 nets) doubled the pins
# that the router's pin access took on (to 183,000) and its memory (to 15 GB).
# Clock nets stay as they are, so that the tree's skew does not change, and so do nets of
# more than HOLD_ECO_RELEASE_PINS pins (8): on pass3 the router's pin access took on 110,000
# more pins and its memory passed 18 GB once some 20 nets of 15 to 70 pins (scan enables,
# repair buffers' fanouts) were among those routed again, though they had only 1,021 pins.
# Holding must be settled before the first detailed_route: a net released for a second
# one in the same session stops the router with DRT-0218 (guide not connected), though
# the same guides route in a fresh session. The router keeps its design between runs.
set release_pins [env_or HOLD_ECO_RELEASE_PINS 8]
set released {}
set kept_clocks {}
set kept_large {}
foreach net [lsort -unique $crossing] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend kept_clocks [$net getName]
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > $release_pins} {
    lappend kept_large [$net getName]
  } else {
    lappend released $net
  }
}
# Release the held nets that a failed attempt of this stage named
# The router cannot clear an end-of-line or spacing violation against a held net, so the
# stage writes those nets to 5_5_hold_release.txt before it fails, and the flow runs it once
# more with them routed again from the start.
set release_file $::env(RESULTS_DIR)/5_5_hold_release.txt
if {[file exists $release_file]} {
  set stream [open $release_file]
  foreach name [split [string trim [read $stream]] "\n"] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [dict exists $held $net] && $net ni $released} {
      lappend released $net
    }
  }
  close $stream
  say "held nets named by the previous attempt, routed again: [llength $released] in all"
}
set names {}
foreach net $released {
  lappend names [$net getName]
  release_net $net 0
}
say "held nets with shapes on M1 over a new cell or on M2 over its pins, routed again: [llength $released]\
  (kept: [llength $kept_clocks] clock nets, [llength $kept_large] of more than $release_pins pins)"
if {[llength $names]} {
  say "  [join $names {, }]"
}

# Detailed route with the flow's settings (ORFS detail_route.tcl)
set drt_args {}
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set end_iter [env_or HOLD_ECO_DRT_END_ITER [env_or DETAILED_ROUTE_END_ITERATION 64]]
set drc_report $::env(REPORTS_DIR)/5_5_hold_drc.rpt
lappend drt_args -verbose 1 -drc_report_iter_step 5 -output_drc $drc_report

# Nets named in a text: the router's DRC report ("net:NAME") and its messages ("INST/PIN")
proc nets_named_in {text} {
  set nets {}
  foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  foreach line [split $text "\n"] {
    if {![string match "*DRT-1231*" $line]} {
      continue
    }
    foreach word [split $line " "] {
      set word [string trimright [string trimleft $word "("] ".,:;)"]
      set cut [string last "/" $word]
      if {$cut <= 0} {
        continue
      }
      set prefix [string range $word 0 [expr {$cut - 1}]]
      set pin [string range $word [expr {$cut + 1}] end]
      set net NULL
      set inst [$::block findInst $prefix]
      if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
        set net [[$inst findITerm $pin] getNet]
      } elseif {$prefix eq "PIN" && [$::block findBTerm $pin] ne "NULL"} {
        set net [[$::block findBTerm $pin] getNet]
      }
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  set result {}
  foreach net [lsort -unique $nets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend result $net
    }
  }
  return $result
}
proc count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  return [llength [regexp -all -inline -line {^violation type:} $text]]
}

# Route in rounds. A round that ends with violations among routed nets alone is followed
# by another, up to HOLD_ECO_DRT_ROUNDS. Violations against held nets, or DRT-1231 (a pin
# without access point) on a net that the ECO did not touch, end the stage with their
# names, since no net can be released once the router has run (above).
set drt_log $::env(LOG_DIR)/5_5_hold_drt.log
set drt_runs 0
set drc_markers 0
set blocking {}
while {$drt_runs < $drt_rounds} {
  incr drt_runs
  file delete $drc_report
  # The database keeps the access points of the route stage's pin access. With nets held
  # as special, the router's writer crashed on them after a clean route (signal 11 in
  # dbITerm::setAccessPoint, from updateDbAccessPoints); without them it writes its own.
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }
  utl::teeFileBegin $drt_log
  set failed [catch {detailed_route {*}$drt_args -droute_end_iter $end_iter} message]
  utl::teeFileEnd
  if {$failed} {
    set stream [open $drt_log]
    set text "$message\n[read $stream]"
    close $stream
    if {![string match "*DRT-1231*" $text]} {
      utl::error FLW 947 "hold_eco: detailed_route failed ($message)"
    }
    set drc_markers -1
  } else {
    set drc_markers [count_markers $drc_report]
    say "detailed route, round $drt_runs: $drc_markers violations ([elapsed])"
    if {$drc_markers == 0} {
      break
    }
    set stream [open $drc_report]
    set text [read $stream]
    close $stream
  }
  set blocking {}
  set unwire {}
  foreach net [nets_named_in $text] {
    if {[dict exists $held $net]} {
      lappend blocking [$net getName]
    } elseif {$failed && [$net getWire] ne "NULL"} {
      lappend unwire $net
    }
  }
  if {[llength $blocking]} {
    break
  }
  if {$failed} {
    if {[llength $unwire] == 0} {
      break
    }
    set names {}
    foreach net $unwire {
      lappend names [$net getName]
      odb::dbWire_destroy [$net getWire]
    }
    say "detailed route, round $drt_runs: stopped with DRT-1231; routed again: [join $names {, }]"
  }
}

# Give the held nets their wires and guides back, and check that they are as they were
dict for {net entry} $held {
  release_net $net 1
}
set held_after [wire_fingerprint]
say "held nets given back their wires: wired nets [lindex $held_after 0], wire entries\
  [lindex $held_after 1] (before holding [lindex $held_before 0] and [lindex $held_before 1],\
  then [llength $released] released and [dict size $changed_nets] changed nets routed)"
if {[llength $blocking]} {
  set stream [open $release_file a]
  puts $stream [join $blocking "\n"]
  close $stream
  utl::error FLW 948 "hold_eco: detailed route left violations against held nets, which a\
    second run cannot release: [join $blocking {, }] ($drc_report)"
}
if {$drc_markers < 0} {
  utl::error FLW 949 "hold_eco: detailed_route still stops with DRT-1231 after $drt_runs rounds"
}
say "detailed route: $drt_runs rounds, violations left: $drc_markers ([elapsed])"
set routed [design_is_routed]
check_antennas -report_file $::env(REPORTS_DIR)/5_5_hold_antennas.log

# Fill again
filler_placement $::env(FILL_CELLS)
check_placement

# Write the result before extracting: extraction rewrites the wires
write_db $::env(RESULTS_DIR)/5_5_hold.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_hold.sdc

# Timing after, on the new wiring
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_hold.spef
read_spef_by_corner $::env(RESULTS_DIR)/5_5_hold.spef
report_slack "routed, after the hold ECO"
set stream [open $report a]
puts $stream "== worst paths after"
close $stream
report_checks -path_delay min -scenes $fast_corner -group_path_count 20 -endpoint_path_count 1 \
  -slack_max 1e6 -format end >> $report
report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -endpoint_path_count 1 \
  -slack_max 1e6 -format end >> $report
report_checks -path_delay min -scenes $fast_corner -fields {slew cap fanout} >> $report
report_checks -path_delay max -scenes $slow_corner -fields {slew cap fanout} >> $report

# Slew on the new wiring
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_after [sta::redirect_string_end]
set slew_misses [regexp -all {\(VIOLATED\)} $slew_after]
say "pins over their slew limit after the ECO: $slew_misses"
if {$slew_misses} {
  say $slew_after
}

# Summary
say "== summary, worst slack in ps, before -> after"
foreach corner $::env(CORNERS) {
  say [format "  %-5s setup %8.2f -> %8.2f    hold %8.2f -> %8.2f" $corner \
    [dict get $before_worst $corner max] [worst_slack $corner max] \
    [dict get $before_worst $corner min] [worst_slack $corner min]]
}
say "  cells added [llength $new_insts], nets routed [expr {[dict size $changed_nets] + [llength $released]}]\
  ([dict size $changed_nets] changed, [llength $released] released), DRC violations $drc_markers"

# Verdict
set setup_after [worst_slack $slow_corner max]
set hold_after [worst_slack $fast_corner min]
set failures {}
if {$setup_after < 0} {
  lappend failures [format "setup at the %s corner is %.2f ps" $slow_corner $setup_after]
}
if {$drc_markers > 0} {
  lappend failures "detailed route left $drc_markers violations ($drc_report)"
}
if {!$routed} {
  lappend failures "the design has unrouted nets"
}
if {$hold_after < 0} {
  lappend failures [format "hold at the %s corner is still %.2f ps" $fast_corner $hold_after]
}
if {$hold_after < $hold_margin - 1} {
  utl::warn FLW 954 [format "hold_eco: hold at the %s corner is %.2f ps, under the target of %s ps" \
    $fast_corner $hold_after $hold_margin]
}
say "runtime [elapsed]"
if {[llength $failures]} {
  say "FAIL: [join $failures {; }]"
  utl::error FLW 950 "hold_eco: [join $failures {; }]"
}
say "PASS"
