# Jute-RSG constraints for the flow

# Time the functional period of the faster grade (1.2 GHz) with scan_en and test_mode free,
# so that placement and repair see the shift paths too and the chain links get hold repair.
# Shift needs nothing more: its 10 ns period with 3.0 ns budgets is looser than func for
# setup, and hold does not depend on the period. The layout made at 833 ps serves the
# 1.125 GHz grade as well.
set clock_period 833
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

# scan_en is quasi-static: two cycles for setup, hold unchanged
# scan_en only changes while the chains shift, at the tester's 10 ns period, and it settles
# before the capture edge that follows it. In functional operation it is held low. The paths
# from scan_en to the scan enables (SE) and the clock gates' test enables are therefore timed
# by sign-off in mode shift, one 10 ns cycle less the 3.0 ns budget, and mode func holds
# scan_en at 0 by case analysis, so no sign-off mode times them at the functional period.
# Proof that this exception hides nothing that sign-off needs: its only startpoint is the
# scan_en port; the setup it allows (2 x 833 ps less the 355 ps budget) is tighter than the
# shift mode's (10,000 ps less 3,000), and the hold check stays at the same edge
# (-hold 1 returns it to zero cycles). At 833 ps, with one cycle, these paths would read
# -41 ps on release 1.1's layout, and repair would spend flavour swaps and buffers on
# 631 scan enables that no mode needs fast. The chain links (QN to SI) keep the single cycle.
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]
