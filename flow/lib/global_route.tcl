# Jute-RSG global route settings

# Repair setup only on paths that miss by more than 300 ps at this stage
# The worst paths at this stage (about -260 ps, led by clock gate enables) come from long
# logic paths in the RTL. Repair on global-route parasitics spent over 20 minutes on them
# without moving the worst slack. Hold and slew are still repaired in full.
set ::env(SETUP_SLACK_MARGIN) -300

# Keep more of M2 and M3 free for pin access
# The cells' pins are on M1 and are reached through M2 and M3. With the platform's flat 0.25,
# the first pass of detailed routing in run 007 ended with 24,105 markers, while global route
# had left M4 to M7 under half used. Reserving more of the two lower layers moves long wires up.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.25
