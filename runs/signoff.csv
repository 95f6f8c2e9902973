name,figure,value
jute_rsg,bench_pilot_cycles_1620,6139
jute_rsg,bench_pilot_cycles_max,6139
jute_rsg,cell_area_um2,10835.7
jute_rsg,core_area_um2,32762.4
jute_rsg,die_area_um2,33162.6
jute_rsg,excepted_endpoints,0
jute_rsg,exceptions,3
jute_rsg,hold_slack_ns,0.007949
jute_rsg,period_ns,0.889
jute_rsg,power_mw,92.2377
jute_rsg,setup_slack_ns,0.004545
jute_rsg,synth_cells,75612
jute_rsg,timed_endpoints,46917
jute_rsg,wire_length_um,574240
