# Well taps

# Taps every 25 um in each row, and an endcap tap at both ends of every row, also where a row stops at a macro
# halo, so no cell is more than 30 um from a tap along either well
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
