# ----------------------------------------------------------------------
# scan_swap.tcl        Scan flops in place of the top's flops
# ----------------------------------------------------------------------

if {$::env(TOP_SCAN)} {
  set ::scan_enable_port scan_en
  set ::scan_port_in     {scan_in*}
  set ::scan_port_out    {scan_out*}
  source $::env(SCAN_FLOW)/swap.tcl
}
