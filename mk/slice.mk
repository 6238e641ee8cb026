# ----------------------------------------------------------------------
# slice.mk             Slice synthesis, floorplan, placement and checks
# ----------------------------------------------------------------------

include flow/common/asap7.mk

SLICE_BUILD     := $(BUILD)/dmu_slice
SLICE_RTL       ?= rtl/dmu_pkg.sv $(filter-out rtl/dmu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_DEFINES   ?=
SLICE_SDC       := constraints/dmu_slice/func.sdc
SLICE_FLOW_SDC  := constraints/dmu_slice/flow.sdc
SLICE_SDC_ALL   := $(wildcard constraints/dmu_slice/*.sdc)
SLICE_NETLIST   := $(SLICE_BUILD)/synth/dmu_slice.v

.PHONY: synth-slice floorplan-slice place-slice check-floorplan-slice

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

synth-slice: $(SLICE_NETLIST)

$(SLICE_NETLIST): $(SLICE_RTL) $(SLICE_SDC_ALL) $(MACRO_LIBS) $(SYNTH_SCRIPT)
	mkdir -p $(dir $@)
	SYNTH_TOP=dmu_slice \
	SYNTH_OUTPUT=$@ \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_EFFORT=high \
	SYNTH_LIBS="$(ASAP7_SS_LIBS)" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_TECH_LEF=$(ASAP7_TECH_LEF) \
	SYNTH_LEFS="$(ASAP7_CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(ASAP7_DONT_USE)" \
	SYNTH_DEFINES="$(SLICE_DEFINES)" \
	SYNTH_BLACKBOXES="" \
	SYNTH_SOURCES="$(SLICE_RTL)" \
	SYNTH_SDC=$(SLICE_SDC) \
	$(SYNTH_RUN) 2>&1 | tee $(SLICE_BUILD)/synth/synth.log

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

SLICE_RUN       ?= base
SLICE_CONFIG    := flow/dmu_slice/config.mk
SLICE_RESULTS    = $(SLICE_BUILD)/results/asap7/dmu_slice/$(SLICE_RUN)
SLICE_REPORTS    = $(SLICE_BUILD)/reports/asap7/dmu_slice/$(SLICE_RUN)
SLICE_FLOW_MAKE  = $(FLOW_MAKE) DESIGN_CONFIG=$(SLICE_CONFIG) \
                   WORK_HOME=$(abspath $(SLICE_BUILD)) FLOW_VARIANT=$(SLICE_RUN) \
                   SYNTH_NETLIST_FILES=$(abspath $(SLICE_NETLIST)) \
                   DONT_USE_CELLS="$(ASAP7_DONT_USE)" \
                   -o $(abspath $(SLICE_RESULTS))/1_2_yosys.v \
                   -o $(abspath $(SLICE_RESULTS))/1_2_yosys.sdc

# The netlist enters the flow as its synthesis result.
$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@
	cp $(SLICE_FLOW_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc

floorplan-slice: $(SLICE_RESULTS)/1_2_yosys.v $(MACRO_LIBS)
	$(SLICE_FLOW_MAKE) floorplan
	$(call slice_def,2_floorplan)

place-slice: floorplan-slice
	$(SLICE_FLOW_MAKE) place
	$(call slice_def,3_3_place_gp)
	$(call slice_def,3_4_place_resized)
	$(call slice_def,3_5_place_dp)
	$(call slice_pictures,3_5_place_dp)

# DEF of one stage's database, for openroad and the checks
slice_def = ODB_IN=$(SLICE_RESULTS)/$(1).odb DEF_OUT=$(SLICE_RESULTS)/$(1).def \
            $(PNR_RUN) flow/common/write_def.tcl

# Layout and congestion pictures from a stage's DEF
slice_pictures = LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(MACRO_LEFS)" \
                 DEF_IN=$(SLICE_RESULTS)/$(1).def \
                 PICTURES=$(SLICE_REPORTS)/$(1) \
                 $(VIEWER_RUN) flow/common/pictures.tcl

# ----------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------

SLICE_CHECK = python3 scripts/check_floorplan.py --config $(SLICE_CONFIG) \
              $(foreach lef,$(ASAP7_CELL_LEFS) $(MACRO_LEFS),--lef $(lef))

check-floorplan-slice:
	$(SLICE_CHECK) --stage floorplan --def $(SLICE_RESULTS)/2_floorplan.def
	$(SLICE_CHECK) --stage place --def $(SLICE_RESULTS)/3_5_place_dp.def

# The hand-made layout with a turned macro and a pin on the wrong edge
# must be refused.
.PHONY: check-floorplan-slice-case
check-floorplan-slice-case:
	! $(SLICE_CHECK) --stage floorplan --def tests/cases/slice_bad_floorplan.def
