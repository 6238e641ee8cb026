# ----------------------------------------------------------------------
# tapcell.tcl          Well taps, one in every row segment
# ----------------------------------------------------------------------

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# The channels are made of short row segments, which the stock insertion
# may leave bare
source $::env(TOP_ROOT)/flow/common/taps.tcl
set added [tap_empty_row_segments $::env(TAP_CELL_NAME) TAP_CHANNEL]
puts "channel taps: [llength [[ord::get_db_block] getRows]] row segments, $added taps added"
