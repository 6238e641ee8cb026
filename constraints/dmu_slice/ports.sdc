# ----------------------------------------------------------------------
# ports.sdc            Slice port drivers, loads and budgets
# ----------------------------------------------------------------------

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every slice port is a register in the slice facing a register in the
# top, across a channel. The cycle is split in half: the top's register
# and the channel wires get one half, the slice's own register and pin
# buffer the other, in every mode.
source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk_core]
set port_budget [expr {$core_period / 2.0}]

# Interfaces
set interfaces {
  stream    {unp_lane_* pck_lane_*}
  noc       {fill_* drain_*}
  crossbar  {xbar_*}
  tracker   {trk_*}
  jobs      {job_* cfg_*}
  test      {scan_* bist_*}
  identity  {rst_n slice_id slice_error}
}

foreach {interface patterns} $interfaces {
  set inputs  [get_ports $patterns -filter "direction == input"]
  set outputs [get_ports $patterns -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay  {*}$outside -max $port_budget $inputs
    set_input_delay  {*}$outside -min 0            $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $port_budget $outputs
    set_output_delay {*}$outside -min 0            $outputs
  }
}
