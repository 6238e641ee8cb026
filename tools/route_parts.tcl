# ----------------------------------------------------------------------
# route_parts.tcl      Router settings for the repairs after global route
# ----------------------------------------------------------------------

# laypnr's design repair also buffers nets into or over hardened blocks
# for crosstalk (RSZ-9972), which no limit of the specification asks for
# and sign-off does not judge. In the routing stage's repair that puts
# buffers into most of the top's nets and raises the overflow of its global
# route, and with the tree by script it makes the router reroute every net
# and stop. The setting is kept in the database, so the later stages and
# the ECOs keep it. Slew, capacitance and wire length
# are still repaired to Liberty's and the constraints' limits.
set_signoff_parts -noise_cures 0
puts "route_parts: [get_signoff_parts]"
