# Taps and end caps

# Cut rows under the macro keep-outs
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 1.62 \
  -halo_width_y 1.62
