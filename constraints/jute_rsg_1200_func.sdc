# Jute-RSG mode func of the 1.2 GHz speed grade
# The same port budgets as the 1.125 GHz grade, at a period of 833 ps.

set clock_period 833
set west_budget 355
set east_budget 400
set south_budget 355

# Hold scan_en and test_mode low, as in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] jute_rsg_ports.tcl]
