# Tap and end cells

# Keep rows a margin away from the macros, and tap every row piece, short channel rows included.
# The 25 um step stays inside the kit's 30 um reach from any cell to a tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
