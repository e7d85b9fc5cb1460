# a tap at each row end and every 25 um in a checkerboard, so that no cell
# lies more than about 13 um from one along either well
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2
