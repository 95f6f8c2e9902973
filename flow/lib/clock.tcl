# Jute-RSG clock settings

# Estimate clock wires on M5. The platform default assumes 51 ohm/um, M5 has 19, and the
# tree is routed there on its upper levels.
set_wire_rc -clock -layer M5
