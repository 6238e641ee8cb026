# ----------------------------------------------------------------------
# tools.mk             Tool commands and their standard options
# ----------------------------------------------------------------------

THREADS      ?= 4

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------

PNR          := laypnr
PNR_EXE      := $(shell command -v $(PNR))
PNR_RUN       = $(PNR) -exit -no_init

# OpenROAD-flow-scripts with the router in place of openroad
FLOW_HOME    ?= /opt/orfs/flow
FLOW_MAKE     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                OPENROAD_EXE=$(PNR_EXE) PNR_TOOL=$(PNR) NUM_CORES=$(THREADS) \
                ROUTE_TOOL_SETTINGS=$(abspath tools/route_parts.tcl) \
                LONG_NETS_TOOL_SETTINGS=$(LONG_NETS_TOOL_SETTINGS) \
                CLOCK_LAYERS_TOOL_SETTINGS=$(CLOCK_LAYERS_TOOL_SETTINGS)

# The top's long nets on their own layers, before each global route of
# the placement and of the routing stage
LONG_NETS_TOOL_SETTINGS = $(abspath tools/long_nets.tcl)

# The top's clock nets by script on their own layers, before the routing
# stage's global route
CLOCK_LAYERS_TOOL_SETTINGS = $(abspath tools/clock_layers.tcl)

# Pictures and DEF reading stay with openroad, which can't read the router's database
VIEWER       := openroad
VIEWER_RUN    = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -gui

# The drop solve also stays with openroad, on the DEF: laypnr's solver reads
# less drop than openroad's, which sign-off runs
DROP_RUN      = $(VIEWER) -exit -no_init -threads $(THREADS)

# ----------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------

SIM          := poppy
SIM_RUN       = $(SIM) sim
SIM_VERILATE  = $(SIM) verilate

EQUIV        := eqcheck
EQUIV_RUN     = $(EQUIV) --config
