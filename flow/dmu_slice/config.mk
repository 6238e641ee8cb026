# ----------------------------------------------------------------------
# config.mk            Slice flow settings by stage
# ----------------------------------------------------------------------

export DESIGN_NAME          = dmu_slice
export DESIGN_NICKNAME      = dmu_slice
export PLATFORM             = asap7

export SLICE_FLOW          := $(abspath flow/dmu_slice)
export COMMON_FLOW         := $(abspath flow/common)
export SCAN_FLOW           := $(abspath flow/scan)

include $(COMMON_FLOW)/asap7.mk

# ----------------------------------------------------------------------
# Netlist, views and constraints
# ----------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(abspath build/dmu_slice/synth/dmu_slice.v)
# The layout runs func with scan_en free, so that shift paths get hold repair
export SDC_FILE             = $(abspath constraints/dmu_slice/flow.sdc)
export CORNER               = WC
# SLVT cells are in reach of the layout for the clock tree and repair;
# synthesis maps to RVT alone.
export ASAP7_USE_VT         = $(foreach vt,$(ASAP7_VT),$(vt)VT) SLVT
export ADDITIONAL_LEFS      = $(MACRO_LEFS)
export ADDITIONAL_LIBS      = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY      = fake.*

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Cells with scan flops, taps and the four macros take 12,603 um2 at the
# floorplan (as the check_floorplan script reads it), so a core of
# 139.752 x 173.61 um (2,588 sites by 643 rows, the plan's shape) is 52%
# full.
export SLICE_WIDTH         ?= 141.912
export SLICE_HEIGHT        ?= 175.77
export CORE_MARGIN_X        = 1.08
export CORE_MARGIN_Y        = 1.08
export DIE_AREA             = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA            = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) \
                              $(shell echo "$(SLICE_WIDTH) - $(CORE_MARGIN_X)" | bc) \
                              $(shell echo "$(SLICE_HEIGHT) - $(CORE_MARGIN_Y)" | bc)

export POST_FLOORPLAN_TCL   = $(SLICE_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(SLICE_FLOW)/macros.tcl
export TAPCELL_TCL          = $(SLICE_FLOW)/taps.tcl
export PDN_TCL              = $(SLICE_FLOW)/pdn.tcl

# Keep-out between a macro and the rows around it
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08
export MACRO_PLACE_HALO     = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

# Scan flops replace plain ones once the floorplan exists, and are
# stitched into chains after global placement
export SLICE_SCAN          ?= 1
export SLICE_SCAN_STITCH   ?= 1

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

# M7 stays free for the top's routes over the slices. The clock tree runs
# on M5 and M6, whose resistance is under half that of M2 to M4.
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6
export MIN_CLK_ROUTING_LAYER = M5

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY       ?= 0.60
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/place.tcl
export SKIP_REPORT_METRICS  = 0

# ----------------------------------------------------------------------
# Timing corners
# ----------------------------------------------------------------------

# Repair from the tree on sees the slow and the fast corner at once. The
# macros have one view, which both corners read.
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The tree is built from SLVT BUFx12 alone: at the slow corner its mean
# insertion is 185 ps, against 280 ps with RVT ones. Timing is repaired
# in the hook after the tree, once the SDC is read again with the tree
# built.
export CTS_BUF_LIST         = BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL          = $(SLICE_FLOW)/cts_pre.tcl
export POST_CTS_TCL         = $(SLICE_FLOW)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_SDC_FILE       = $(SDC_FILE)

# The macros' inputs hold 50 ps after the clock at every corner. Hold is
# repaired 20 ps over its limit, because inside the top's flat timing a
# block's hold reads 4 to 6 ps worse than alone, and at 10 ps the fast
# corner kept 5.8 ps at sign-off.
export HOLD_SLACK_MARGIN    = 20
export SETUP_SLACK_MARGIN   = 0

# ----------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/grt_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
