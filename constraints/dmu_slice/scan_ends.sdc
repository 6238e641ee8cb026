# ----------------------------------------------------------------------
# scan_ends.sdc        Slice scan output budget while the chains shift
# ----------------------------------------------------------------------

# Each chain ends on a lockup latch that opens on the falling edge, so its
# scan output launches half a cycle late. The half cycle left is shared
# between the slice's latch and pin buffer and the top's wires to its next
# chain register, a quarter period each.
set_output_delay {*}$outside -max [expr {$core_period / 4.0}] [get_ports scan_out*]
