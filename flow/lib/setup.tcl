# Jute-RSG session setup

# Load the platform's layer and via RC
source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the resistance of the extraction rules. The platform leaves them at zero,
# which stops power analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock wires on M5. The platform default assumes 51 ohm/um, M5 has 19, and the
# tree is routed there on its upper levels.
set_wire_rc -clock -layer M5
