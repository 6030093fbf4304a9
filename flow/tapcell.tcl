# ------------------------------------------------------------------------------
# tapcell.tcl
# Well taps and end caps, rows cut round the macros
# ------------------------------------------------------------------------------

# Taps every 25 um in a row, staggered between rows, so that every cell has a
# tap within the kit's 30 um on both of its wells. Rows stop a halo short of
# each macro: wider on x, where the register files' pins are.
tapcell \
  -distance       25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y)
