# Jute-RSG detailed route over the ECO's wiring

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_hold.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Route the whole design once more with every net free
# The hold ECO routes its changed nets among nets held as special, and the router checks
# fewer rules against those: run 015's first database had four corner-spacing markers on M3
# and M4 beside the ECO's nets that the router never reported. A detailed route over the
# finished wiring, with every net as a normal net, mends such places and leaves the rest.
# Free the nets of pins that the router found without an access point
# On the finished wiring the router can stop with DRT-1231 at a pin of a net that the ECO did
# not touch (run 034: an SE pin beside a decap). The recipe then runs this script again with
# those pins, and their nets are routed again from their guides.
if {[info exists ::env(ROUTE_CLEAN_PINS)]} {
  foreach name [split [string trim $::env(ROUTE_CLEAN_PINS)]] {
    if {$name eq ""} continue
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 962 "route_clean: no connected pin $name"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "route_clean: wire of [$net getName] removed, for $name"
  }
}

set drt_args {}
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var drt_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/5_6_route_drc.rpt
detailed_route {*}$drt_args -verbose 1 -output_drc $drc_report

# Check the result
set markers 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set markers [regexp -all -line {^violation type:} [read $stream]]
  close $stream
}
if {$markers} {
  utl::error FLW 960 "route_clean: $markers violations left ($drc_report)"
}
if {![design_is_routed]} {
  utl::error FLW 961 "route_clean: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_6_route_antennas.log
puts "route_clean: no violations left"
write_db $::env(RESULTS_DIR)/5_6_route.odb
