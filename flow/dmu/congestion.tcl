# ----------------------------------------------------------------------
# congestion.tcl       First global route and overflow by channel
# ----------------------------------------------------------------------

read_db $::env(ODB_IN)

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_RPT)
write_def $::env(DEF_OUT)
