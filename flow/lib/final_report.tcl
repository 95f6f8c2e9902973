# Jute-RSG final timing by corner

# Read the extracted parasitics into each corner
# The stock report reads them once, which leaves the fast corner's hold a few ps off.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Report setup and hold on the routed layout
set report $::env(REPORTS_DIR)/6_final_corners.rpt
puts "final: timing by corner into $report"
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $report
