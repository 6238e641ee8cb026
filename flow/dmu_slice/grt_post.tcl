# ----------------------------------------------------------------------
# grt_post.tcl         Port buffers after global-route repair
# ----------------------------------------------------------------------

global_route -start_incremental
source $::env(COMMON_FLOW)/port_buffers.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
