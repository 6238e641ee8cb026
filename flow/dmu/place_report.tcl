# ----------------------------------------------------------------------
# place_report.tcl     Timing at placement, slow corner, func mode
# ----------------------------------------------------------------------

# Setup is worst at the slow corner, so the worst slack over both corners
# is the slow one's.
set report [file join $::env(REPORTS_DIR) 3_place_timing.rpt]
with_output_to_variable worst { report_worst_slack -max -digits 1 }
with_output_to_variable total { report_tns -max -digits 1 }
with_output_to_variable hold  { report_worst_slack -min -digits 1 }
with_output_to_variable area  { report_design_area }
set file [open $report w]
puts $file $worst
puts $file $total
puts $file $hold
puts $file $area
close $file
puts "placement timing: $worst, $total, $hold"

report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
