# TAPS
# Taps every 25 um leave every cell within 12.5 um of one, against the 30 um rule.
# Rows within the macro halos are removed first, so the channels keep whole rows.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
