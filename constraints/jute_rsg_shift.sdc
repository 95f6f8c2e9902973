# Jute-RSG mode shift

set clock_period 10000
set west_budget 3000
set east_budget 3000
set south_budget 3000

# Hold test_mode high, which keeps the SRAM enables off. scan_en is left free on purpose:
# with SE held at 1 an ICG passes no edge in OpenSTA, so every register behind a clock gate
# would go unclocked and its chain links untimed.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] jute_rsg_ports.tcl]
