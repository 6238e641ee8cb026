# ----------------------------------------------------------------------
# grt_pre.tcl          Both modes for the repairs after global route
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(TOP_ROOT)/flow/dmu/modes.tcl

# The router's own settings for the repairs after global route, which
# stand with the tools (README there)
source $::env(ROUTE_TOOL_SETTINGS)

# Long signal nets on the upper layers (flow setting TOP_LONG_NET_SPAN),
# by the router's own command (README there)
source $::env(LONG_NETS_TOOL_SETTINGS)

# The clock nets of the tree by script on the upper layers (flow setting
# TOP_CLOCK_TREE_LAYERS), by the router's own command (README there)
source $::env(CLOCK_LAYERS_TOOL_SETTINGS)
