# Lane rows, taps and end caps

# Keep rows 2 um clear of every SRAM. The halo leaves the pin channels
# 24 um of rows, above the 14 um under which a row gets no tap.
set halo 2.0
set tap_master $::env(TAP_CELL_NAME)

tapcell -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $halo \
  -halo_width_y $halo
