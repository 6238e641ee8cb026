# ----------------------------------------------------------------------
# test_controls.sdc    Mode controls held at the TAP registers
# ----------------------------------------------------------------------

# scan_mode and bist_en are TAP register outputs. Sign-off reads the layout
# flat, so each is held at its register's output pin, and at the pins of
# any copy that repair makes of the register for its far loads. The kit's
# register with an asynchronous reset has only QN, which carries the
# complement of the control.
proc hold_tap_register {name value} {
  foreach register [get_cells "u_test/${name}\$*"] {
    set output [get_pins -of_objects $register -filter "direction == output"]
    set held   [expr {[get_property $output lib_pin_name] eq "QN" ? !$value : $value}]
    # Test controls are static within a mode; see the calling mode file
    set_case_analysis $held $output
  }
}
