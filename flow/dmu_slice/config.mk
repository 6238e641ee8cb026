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
export ASAP7_USE_VT         = $(foreach vt,$(ASAP7_VT),$(vt)VT)
export ADDITIONAL_LEFS      = $(MACRO_LEFS)
export ADDITIONAL_LIBS      = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY      = fake.*

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The first synthesis gives 10,185 um2 of cells with the four macros, and
# 11,219 um2 once the flops become scan flops. With about one tap for every
# 240 um2 of core, a core of 132.462 x 164.43 um (the plan's shape, on sites
# and rows) is 52% full.
export SLICE_WIDTH         ?= 134.622
export SLICE_HEIGHT        ?= 166.59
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

# M7 stays free for the top's routes over the slices.
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY       ?= 0.60
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/place.tcl
export SKIP_REPORT_METRICS  = 0
