# ----------------------------------------------------------------------
# config.mk            DMU top flow settings
# ----------------------------------------------------------------------

export TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_BUILD  ?= $(TOP_ROOT)/build/dmu
VIEWS      ?= $(TOP_BUILD)/views

export DESIGN_NAME      = dmu
export DESIGN_NICKNAME  = dmu
export PLATFORM         = asap7
export WORK_HOME        = $(TOP_BUILD)
export FLOW_VARIANT     = base

# ----------------------------------------------------------------------
# Netlist, constraints and corners
# ----------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/dmu.v
# The layout runs func with scan_en free, so that shift paths get hold repair
export SDC_FILE            = $(TOP_ROOT)/constraints/dmu/flow.sdc
export FLOW_CHECK_SDC      = $(SDC_FILE)

export ASAP7_USE_VT     ?= RVT
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(VIEWS)/dmu_slice_slow.lib
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(VIEWS)/dmu_slice_fast.lib
export ADDITIONAL_LEFS   = $(VIEWS)/dmu_slice.lef
export ADDITIONAL_LIBS   = $(VIEWS)/dmu_slice_slow.lib

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The die follows the slice abstract: a west channel, four slice columns
# with three channels between them and a 4 um east clearance, and three
# channels around two slice rows, each channel up to 12 um.
SLICE_SIZE      := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(VIEWS)/dmu_slice.lef 2>/dev/null)
DIE_SIZE        := $(shell tclsh $(TOP_ROOT)/flow/dmu/geometry.tcl $(SLICE_SIZE))
export SLICE_SIZE
export DIE_AREA         = 0 0 $(DIE_SIZE)
export CORE_AREA        = 0 0 $(DIE_SIZE)
export FOOTPRINT_TCL        = $(TOP_ROOT)/flow/dmu/floorplan.tcl
export MACRO_PLACE_HALO     = 1.08 1.08
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08
export TAPCELL_TCL          = $(TOP_ROOT)/flow/dmu/tapcell.tcl
export PDN_TCL              = $(TOP_ROOT)/flow/dmu/pdn.tcl

# Scan flops replace the flops once the floorplan stands, and the chains
# are stitched by placement after global placement.
export TOP_SCAN            ?= 1
export TOP_SCAN_STITCH     ?= 1
export SCAN_FLOW            = $(TOP_ROOT)/flow/scan
export SLICE_SCAN_CHAINS   ?= $(VIEWS)/dmu_slice_chains.json
export POST_FLOORPLAN_TCL   = $(TOP_ROOT)/flow/dmu/scan_swap.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The target density stays at 0.55. At 0.70 the centre channel takes the
# tracker sections of slices 1, 2, 5 and 6, which eases the first global
# route, but the buffers that design repair adds after global route then
# crowd the south channel beside the centre channel with more nets than
# tracks, and global routing stops.
export PLACE_DENSITY        = 0.55
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/dmu/place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_ROOT)/flow/dmu/place_repair.tcl
export TOP_PLACE_SETUP_MARGIN ?= 20
export TNS_END_PERCENT      = 100

# The fill output registers move to their slices' pins after global
# placement (place_groups.tcl) only where this is 1. The move about
# doubles the first global route's overflow, and without it the routing
# stage's repair closes those paths, so it stays off.
export TOP_PLACE_GROUPS     ?= 0

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export MIN_CLK_ROUTING_LAYER = M4

export SKIP_REPORT_METRICS  = 1

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The trunk, branches and cluster taps are placed by script
# (clock_tree.tcl), and the builder makes only the trees below them. Its
# routing stage stops in global route when the repair after global route
# buffers nets over the slices for crosstalk, and routes with that repair
# off. TOP_CLOCK_TREE=stock leaves the whole tree to the builder. The
# tree's buffers are SLVT, which cut the latency of a tree that spans the
# die. Clock wires keep M4 to M7, since with M5 as their lowest layer the
# router leaves violations around the clock port at the south edge.
export TOP_CLOCK_TREE        ?= designed
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL
export CTS_TRUNK_BUF          = BUFx12_ASAP7_75t_SL
export CTS_TRUNK_STEP         = 80
export CTS_LEAF_SKEW          = 20
export CTS_BIN_SIZE           = 50
export CTS_BIN_SINKS          = 200
export CTS_STAGE_DELAY        = 33
export CTS_BIN_DELAY          = 100
# A bin's feed keeps one stage below the latest estimate. Without it the
# corner bins take their slice's tap chain, one stage deeper, and come
# about 30 ps after the slices at SS before the balance.
export CTS_FEED_MARGIN        = 33
# The nets of the tree by script route on these layers, the builder's and
# the pads' on the clock layers above (tools/clock_layers.tcl); empty
# leaves them there too.
export TOP_CLOCK_TREE_LAYERS ?= M6-M7
# Each bin's first feed buffer stands at its branch buffer. 20 um along its
# path halves the drop there but takes the derated skew past 100 ps, so
# the offset stays 0.
export CTS_FEED_OFFSET       ?= 0
# Buffers of the tree by script that fall on one point stand two rows
# apart, so that no two share a supply rail (clock_tree.tcl); 0 puts them
# at one point.
export CTS_STACK_ROWS        ?= 2
# After the builder's trees and the balance, every clock buffer and gate
# that shares a supply rail with another between two straps moves to the
# nearest row, at most this many rows away, whose rails it has alone
# (clock_rows.tcl).
export CTS_ROW_SEARCH        ?= 12
export PRE_CTS_TCL            = $(TOP_ROOT)/flow/dmu/cts_pre.tcl
export POST_CTS_TCL           = $(TOP_ROOT)/flow/dmu/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Branches are levelled after the tree by pads of the smallest SLVT
# buffer. The slices' registers are reckoned at their clock pin plus the
# mean insertion inside the slice at SS, from the routed slice's clock
# report.
export CTS_PAD_BUF            = BUFx2_ASAP7_75t_SL
export CTS_PAD_TOLERANCE      = 6
export CTS_PAD_ROUNDS         = 4
export TOP_SLICE_INSERTION    ?= 180
export TOP_SDC_FILE           = $(SDC_FILE)

# Routing takes hold and setup slack from what repair leaves at global
# route, so repair keeps 20 ps of each in hand.
export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 20

# ----------------------------------------------------------------------
# Routing and GDS
# ----------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(TOP_ROOT)/flow/dmu/grt_pre.tcl

# Signal nets whose pins span more than TOP_LONG_NET_SPAN um in x route on
# TOP_LONG_NET_LAYERS, from the first global route of the placement on; 0
# holds no net. At 60 um on M5 to M7 the long nets leave M2 and M4 of the
# north and south channels to the local ones, and the first global route's
# overflow falls tenfold, but M6 in those channels is then over 90% used,
# and the timing ECO's reroute leaves shorts on M6 in the north channel.
# So no net is held.
export TOP_LONG_NET_SPAN     ?= 0
export TOP_LONG_NET_LAYERS   ?= M5-M7
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export PRE_FINAL_REPORT_TCL   = $(TOP_ROOT)/flow/dmu/final_pre.tcl
export ADDITIONAL_GDS         = $(SLICE_GDS)

# The slice's staging macros have no layout of their own, and the merge
# would stop on their empty cells.
export GDS_ALLOW_EMPTY        = fake.*
