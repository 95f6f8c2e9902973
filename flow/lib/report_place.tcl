# Jute-RSG placement reports

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Report slack; setup binds at the slow corner and hold at the fast one
set timing $::env(REPORTS_DIR)/3_place_timing.rpt
puts "report: timing into $timing"
report_wns -max > $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
report_checks -path_delay max -group_path_count 10 -format end >> $timing
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $timing

# Report area and utilization
report_design_area

# Estimate congestion with a short global route of the placed cells
set congestion $::env(REPORTS_DIR)/3_place_congestion.rpt
puts "report: congestion into $congestion"
global_route -allow_congestion -verbose -congestion_iterations 5 -congestion_report_file $congestion

# Save a picture of the placement
set picture [file join $::env(WORK_HOME) jute_rsg_$::env(FLOW_VARIANT)_placed.png]
puts "report: picture into $picture"
gui::show "source [file join [file dirname [info script]] picture.tcl]; save_image -resolution 0.2 $picture" false
