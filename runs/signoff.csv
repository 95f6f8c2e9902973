name,figure,value
jute_rsg,bench_pilot_cycles_1620,6139
jute_rsg,bench_pilot_cycles_max,6139
jute_rsg,cell_area_um2,11031.8
jute_rsg,core_area_um2,32762.4
jute_rsg,die_area_um2,33162.6
jute_rsg,excepted_endpoints,0
jute_rsg,exceptions,3
jute_rsg,hold_slack_ns,0.002311
jute_rsg,period_ns,0.889
jute_rsg,power_mw,62.7068
jute_rsg,setup_slack_ns,0.058651
jute_rsg,synth_cells,75612
jute_rsg,timed_endpoints,46917
jute_rsg,wire_length_um,574661
jute_rsg_1200,bench_pilot_cycles_1620,6139
jute_rsg_1200,bench_pilot_cycles_max,6139
jute_rsg_1200,cell_area_um2,11031.8
jute_rsg_1200,core_area_um2,32762.4
jute_rsg_1200,die_area_um2,33162.6
jute_rsg_1200,excepted_endpoints,0
jute_rsg_1200,exceptions,3
jute_rsg_1200,hold_slack_ns,0.002311
jute_rsg_1200,period_ns,0.833
jute_rsg_1200,power_mw,66.8242
jute_rsg_1200,setup_slack_ns,0.002651
jute_rsg_1200,synth_cells,75612
jute_rsg_1200,timed_endpoints,46917
jute_rsg_1200,wire_length_um,574661
