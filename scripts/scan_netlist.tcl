# ----------------------------------------------------------------------
# scan_netlist.tcl     Netlist of a scanned database for simulation
# ----------------------------------------------------------------------

read_db $::env(ODB_IN)
file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog $::env(NETLIST_OUT)
