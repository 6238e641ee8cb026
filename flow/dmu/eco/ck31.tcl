# ----------------------------------------------------------------------
# ck31.tcl             Sign-off ECO of top run ck31
# ----------------------------------------------------------------------

# Slew at SS of u_test/rebuffer19624/A: 0.339 ns against 0.32 ns in every
# mode. Its net runs 150 um from the centre channel at y = 142 um down to
# the south channel. The router's timer reads 226 ps there and sign-off's
# 339 ps, so the slew stage, which judges by the router's timer, left it.
# A buffer in the centre channel at y = 40 um takes the far load, and the
# four reset bypass muxes at y = 70 to 110 um keep the driver.
eco_buffer_loads net19623 {u_test/rebuffer19624/A} 313.0 40.0

# Setup in func and bist at SS, -4.7 ps: the head lockup latch of chain 21
# (transparent while clk_core is low) to u_slice_5/scan_in[1], half a
# cycle. The latch stands by the scan input in the south channel, and the
# slice's scan pins face the mid channel, so the path runs 300 um. The
# latch's leaf buffer drives only the latch. Its input moves from the bin
# root to the root's input, the output of the bin's last pad, so that the
# latch opens about 25 ps sooner. Two pads earlier it came 30 ps before
# the top's earliest register, 465.1 ps at SS, and the derated skew across
# both levels read 116.6 ps against 100 ps.
eco_move_input clkbuf_leaf_6_clock_bin_5_4_0_0_out A clock_pad_894_out29877
