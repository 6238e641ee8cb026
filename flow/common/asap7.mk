# ----------------------------------------------------------------------
# asap7.mk             ASAP7 views shared by the slice and the top
# ----------------------------------------------------------------------

ifndef ASAP7_VIEWS_INCLUDED
ASAP7_VIEWS_INCLUDED := 1

BUILD           ?= build
FLOW_HOME       ?= /opt/orfs/flow

ASAP7_DIR       := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR   := $(ASAP7_DIR)/lib/NLDM
ASAP7_TECH_LEF  := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef

# Slow-corner Liberty of one threshold flavour: R, L or SL
asap7_ss_libs    = $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(1)VT_SS_nldm_211120.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_SS_nldm_220122.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(1)VT_SS_nldm_211120.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_SS_nldm_211120.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_SS_nldm_220123.lib
asap7_cell_lef   = $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(1)_1x_220121a.lef

# Flavours in use, the first one giving flops, ties and clock buffers
ASAP7_VT        ?= R
ASAP7_SS_LIBS    = $(foreach vt,$(ASAP7_VT),$(call asap7_ss_libs,$(vt)))
ASAP7_CELL_LEFS  = $(foreach vt,$(ASAP7_VT),$(call asap7_cell_lef,$(vt)))

# Cells that no netlist takes: the platform's bars, and DFFHQx4, which has
# no scan twin
ASAP7_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

MACROS          := fakeram_256x128 fakeregfile_64x64
MACRO_LEFS      := $(foreach macro,$(MACROS),$(ASAP7_DIR)/lef/$(macro).lef)
MACRO_LIB_DIR   := $(abspath $(BUILD))/macros
MACRO_LIBS      := $(foreach macro,$(MACROS),$(MACRO_LIB_DIR)/$(macro).lib)

# Run-time copies without the placeholder clock energy
$(MACRO_LIBS) &: scripts/zero_macro_clock_energy.py
	python3 scripts/zero_macro_clock_energy.py --out $(MACRO_LIB_DIR) \
	  $(foreach macro,$(MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)

endif
