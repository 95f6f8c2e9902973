# Jute-RSG global route settings

# Repair setup in full on the global-route parasitics
# In run 010 the tree stage met setup within 1.4 ps on placement parasitics, but global
# route read -92.5 ps on the fill writer's ready fanout, and a repair bound at -300 ps left
# it for detailed routing, where only flavour swaps remain.
set ::env(SETUP_SLACK_MARGIN) 0

# Keep more of M2 and M3 free for pin access
# The cells' pins are on M1 and are reached through M2 and M3. With the platform's flat 0.25,
# the first pass of detailed routing in run 007 ended with 24,105 markers, while global route
# had left M4 to M7 under half used. Reserving more of the two lower layers moves long wires up.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.25
