# ----------------------------------------------------------------------
# ports.sdc            DMU port budgets by interface
# ----------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers, because the
# math engine and the router are clocked from the same spine.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set tck_outside  [at_mean_arrival tck]
if {$ring_period ne ""} {
  set ring_outside [at_mean_arrival clk_ring]
} else {
  set ring_outside $core_outside
}

# Unpack and pack streams
set stream_in  [get_ports {unp_ready pck_valid pck_data* pck_last}]
set stream_out [get_ports {unp_valid unp_data* unp_last pck_ready}]
set_input_delay  {*}$core_outside -max 350 $stream_in
set_input_delay  {*}$core_outside -min 0   $stream_in
set_output_delay {*}$core_outside -max 350 $stream_out
set_output_delay {*}$core_outside -min 0   $stream_out

# NoC fill and drain
set noc_in  [get_ports {noc_in_active noc_in_valid noc_in_data* noc_in_hdr* noc_out_credit}]
set noc_out [get_ports {noc_in_credit noc_out_active noc_out_valid noc_out_data* noc_out_hdr*}]
set_input_delay  {*}$core_outside -max 450 $noc_in
set_input_delay  {*}$core_outside -min 0   $noc_in
set_output_delay {*}$core_outside -max 450 $noc_out
set_output_delay {*}$core_outside -min 0   $noc_out

# Register ring
set ring_in  [get_ports {ring_in_valid ring_in_data*}]
set ring_out [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$ring_outside -max 2500 $ring_in
set_input_delay  {*}$ring_outside -min 0    $ring_in
set_output_delay {*}$ring_outside -max 2500 $ring_out
set_output_delay {*}$ring_outside -min 0    $ring_out

# Scan
set scan_in  [get_ports {scan_en scan_in*}]
set scan_out [get_ports {scan_out*}]
set_input_delay  {*}$core_outside -max $scan_budget $scan_in
set_input_delay  {*}$core_outside -min 0            $scan_in
set_output_delay {*}$core_outside -max $scan_budget $scan_out
set_output_delay {*}$core_outside -min 0            $scan_out

# TAP
set_input_delay  {*}$tck_outside -max 16000 [get_ports {tms tdi}]
set_input_delay  {*}$tck_outside -min 0     [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max 16000 [get_ports tdo]
set_output_delay {*}$tck_outside -min 0     [get_ports tdo]
