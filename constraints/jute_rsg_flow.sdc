# Jute-RSG constraints for the flow

# Time the functional period with scan_en and test_mode free, so that placement and repair
# see the shift paths too and the chain links get hold repair. Shift needs nothing more:
# its 10 ns period with 3.0 ns budgets is looser than func for setup, and hold does not
# depend on the period.
set clock_period 889
set west_budget 355
set east_budget 400
set south_budget 355

# Find the port file beside this one. Synthesis reads a copy of this file from its results
# folder, so there the original is found through SDC_FILE.
set constraints [file dirname [info script]]
if {![file exists [file join $constraints jute_rsg_ports.tcl]]} {
  set constraints [file dirname $::env(SDC_FILE)]
}
source [file join $constraints jute_rsg_ports.tcl]
