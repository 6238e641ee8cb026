# ----------------------------------------------------------------------
# test_controls.sdc    Mode controls held at the TAP registers
# ----------------------------------------------------------------------

# scan_mode and bist_en are TAP register outputs. Sign-off reads the layout
# flat, so each is held at its register's output pin. The register has
# only QN, so that pin carries the complement of the control.
proc hold_tap_register {name value} {
  set register [get_cells "u_test/${name}\$*"]
  set output   [get_pins -of_objects $register -filter "direction == output"]
  if {[get_property $output lib_pin_name] eq "QN"} {
    set value [expr {!$value}]
  }
  # Test controls are static within a mode; see the calling mode file
  set_case_analysis $value $output
}
