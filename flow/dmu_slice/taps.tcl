# ----------------------------------------------------------------------
# taps.tcl             Slice rows, keep-outs and well taps
# ----------------------------------------------------------------------

source $::env(COMMON_FLOW)/taps.tcl

# Rows are cut around each macro by the halo, which is the keep-out of
# the macros.
tapcell \
  -distance       25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y)

set added [tap_empty_row_segments $::env(TAP_CELL_NAME) TAP_SEGMENT]
utl::info FLW 721 "$added taps added in row segments that had none"
