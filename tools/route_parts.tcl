# ----------------------------------------------------------------------
# route_parts.tcl      Router settings for the repairs after global route
# ----------------------------------------------------------------------

# laypnr's design repair also buffers nets into or over hardened blocks
# for crosstalk (RSZ-9972), which no limit of the specification asks for
# and sign-off does not judge. On run m11 that put 17,935 buffers into
# 17,277 nets in the routing stage's repair, and its global route rose
# from 10,017 to 14,115 track-gcells of overflow; with the tree by script
# the same repair (22,094 buffers) made the router reroute every net and
# stop (runs ck2 and ck7). The setting is kept in the database, so the
# later stages and the ECOs keep it. Slew, capacitance and wire length
# are still repaired to Liberty's and the constraints' limits.
set_signoff_parts -noise_cures 0
puts "route_parts: [get_signoff_parts]"
