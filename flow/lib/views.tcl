# Jute-RSG hand-off views

set step $::env(VIEWS_STEP)
if {$step ni {abstract ss ff constraints}} {
  puts "views: FAIL, unknown step $step"
  exit 1
}
set views $::env(VIEWS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# Load the libraries of one corner
# A session holds one corner only, because with two loaded the fast model takes the slow
# clock-to-output delays and hides hold at the top level.
set corner [expr {$step in {ss ff} ? $step : "ss"}]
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
  puts "views: FAIL, $::env(VIEWS_DB) has no routed nets"
  exit 1
}
file mkdir $views

# Write the abstract and the netlist
# Taps, fill and decap are physical only and stay out of the netlist.
if {$step eq "abstract"} {
  puts "views: abstract into $views/jute_rsg.lef"
  write_abstract_lef -bloat_occupied_layers $views/jute_rsg.lef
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

# Extract the parasitics of the corner
# ASAP7 has one set of extraction rules, so both corners get the same resistance and capacitance.
if {$step in {ss ff}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  puts "views: parasitics into $views/jute_rsg_$corner.spef"
  write_spef $views/jute_rsg_$corner.spef
  set spef $views/jute_rsg_$corner.spef
} else {
  set spef $views/jute_rsg_ss.spef
}

# Read the constraints with the tree's latencies
# The SPEF is read before the constraints, for the mean clock arrival that the port budgets
# count from, and again after them, because a load set later is otherwise timed wrongly.
set ::clock_tree_built 1
read_spef $spef
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# Write the timing model of the corner
if {$step in {ss ff}} {
  puts "views: timing model into $views/jute_rsg_$corner.lib"
  write_timing_model -library_name jute_rsg_$corner -cell_name jute_rsg $views/jute_rsg_$corner.lib
  exit 0
}

# Write the constraints of a mode as one file
# write_sdc gives times in ps and loads in fF, as the constraints set them, but leaves out set_units.
set mode $::env(VIEWS_MODE)
set written $views/jute_rsg_$mode.sdc
puts "views: constraints of $mode into $written"
write_sdc -no_timestamp $written
set stream [open $written]
set text [read $stream]
close $stream
set stream [open $written w]
puts $stream "set_units -time ps -capacitance fF"
puts -nonewline $stream $text
close $stream
