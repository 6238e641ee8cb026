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
export SDC_FILE            = $(TOP_ROOT)/constraints/dmu/func.sdc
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
# channels around two slice rows. Channels are aimed 0.04 um inside the
# 12 um limit, because place_macro moves a slice by up to half a track to
# put its pins on the tracks.
SLICE_SIZE      := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(VIEWS)/dmu_slice.lef 2>/dev/null)
export CHANNEL_UM      = 11.96
export EAST_CHANNEL_UM = 4.04
DIE_WIDTH       := $(shell echo $(SLICE_SIZE) | awk '{ printf "%.3f", 4 * $$1 + 4 * $(CHANNEL_UM) + $(EAST_CHANNEL_UM) }')
DIE_HEIGHT      := $(shell echo $(SLICE_SIZE) | awk '{ printf "%.3f", 2 * $$2 + 3 * $(CHANNEL_UM) }')
export DIE_AREA         = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA        = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)

export FOOTPRINT_TCL        = $(TOP_ROOT)/flow/dmu/floorplan.tcl
export MACRO_PLACE_HALO     = 1.08 1.08
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08
export TAPCELL_TCL          = $(TOP_ROOT)/flow/dmu/tapcell.tcl
export PDN_TCL              = $(TOP_ROOT)/flow/dmu/pdn.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY        = 0.55
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/dmu/checks.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_ROOT)/flow/dmu/place_report.tcl
export TNS_END_PERCENT      = 100

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export MIN_CLK_ROUTING_LAYER = M4

export SKIP_REPORT_METRICS  = 1
