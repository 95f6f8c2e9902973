# Jute-RSG taps

# Insert taps 25 um apart in a checkerboard, which keeps every cell well inside the kit's
# 30 um reach along both wells. The end caps are taps too, so short row segments in the
# macro channels get their own.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
