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

.PHONY: synth-slice floorplan-slice place-slice cts-slice route-slice gds-slice check-floorplan-slice

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

synth-slice: $(SLICE_NETLIST)

# Inputs by content: the stamp is rewritten only when a file's content
# changes, so a checkout or a touched file alone rebuilds nothing.
SLICE_INPUTS    := $(SLICE_BUILD)/synth/inputs.sha256

$(SLICE_INPUTS): FORCE
	mkdir -p $(dir $@)
	sha256sum $(SLICE_RTL) $(SLICE_SDC_ALL) $(SYNTH_SCRIPT) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

$(SLICE_NETLIST): $(SLICE_INPUTS) $(MACRO_LIBS)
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

# The netlist enters the flow as its synthesis result. The flow is told
# that this file is old (-o), so it never synthesizes, but it then also
# ignores a new netlist: a changed netlist or SDC removes the database
# that the flow builds from it, and every stage after it runs again. An
# unchanged one leaves the layout stages as they are.
$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST)
	mkdir -p $(dir $@)
	if ! cmp -s $< $@ || ! cmp -s $(SLICE_FLOW_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc; then \
	  cp $< $@; \
	  cp $(SLICE_FLOW_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc; \
	  rm -f $(SLICE_RESULTS)/1_synth.odb $(SLICE_RESULTS)/1_synth.sdc; \
	fi

floorplan-slice: $(SLICE_RESULTS)/1_2_yosys.v $(MACRO_LIBS)
	$(SLICE_FLOW_MAKE) floorplan
	$(call slice_def,2_floorplan)

place-slice: floorplan-slice
	$(SLICE_FLOW_MAKE) place
	$(call slice_def,3_3_place_gp)
	$(call slice_def,3_4_place_resized)
	$(call slice_def,3_5_place_dp)
	$(call slice_pictures,3_5_place_dp)

# A stage is cleaned, and so runs again, when the content of its hooks
# or of the settings changes.
slice_stage_inputs = mkdir -p $(SLICE_RESULTS) && \
	sha256sum $(SLICE_CONFIG) $(2) > $(SLICE_RESULTS)/$(1).inputs.new && \
	if cmp -s $(SLICE_RESULTS)/$(1).inputs.new $(SLICE_RESULTS)/$(1).inputs; then \
	  rm $(SLICE_RESULTS)/$(1).inputs.new; \
	else \
	  $(SLICE_FLOW_MAKE) clean_$(1) && \
	  mv $(SLICE_RESULTS)/$(1).inputs.new $(SLICE_RESULTS)/$(1).inputs; \
	fi

SLICE_FLOORPLAN_HOOKS := flow/dmu_slice/floorplan.tcl flow/dmu_slice/macros.tcl flow/dmu_slice/taps.tcl \
                         flow/dmu_slice/pdn.tcl flow/common/pins.tcl flow/common/taps.tcl \
                         flow/scan/swap.tcl flow/scan/procs.tcl
SLICE_PLACE_HOOKS     := flow/dmu_slice/place.tcl flow/scan/stitch.tcl flow/scan/procs.tcl
SLICE_CTS_HOOKS       := flow/dmu_slice/cts_pre.tcl flow/dmu_slice/cts.tcl flow/common/port_buffers.tcl
SLICE_ROUTE_HOOKS     := flow/dmu_slice/grt_post.tcl flow/common/port_buffers.tcl

# The flow itself brings placement up to date first, without the
# placement pictures.
cts-slice: $(SLICE_RESULTS)/1_2_yosys.v $(MACRO_LIBS)
	$(call slice_stage_inputs,floorplan,$(SLICE_FLOORPLAN_HOOKS))
	$(call slice_stage_inputs,place,$(SLICE_PLACE_HOOKS))
	$(call slice_stage_inputs,cts,$(SLICE_CTS_HOOKS))
	$(SLICE_FLOW_MAKE) cts
	$(call slice_def,4_cts)
	$(call slice_clock_report,4_cts,,$(SLICE_REPORTS)/4_clock_tree.txt)

route-slice: cts-slice
	$(call slice_stage_inputs,route,$(SLICE_ROUTE_HOOKS))
	$(SLICE_FLOW_MAKE) route
	$(call slice_def,5_route)

gds-slice: route-slice
	$(call slice_stage_inputs,finish,)
	$(SLICE_FLOW_MAKE) finish
	$(call slice_clock_report,6_final,$(SLICE_RESULTS)/6_final.spef,$(SLICE_REPORTS)/6_clock_tree.txt)
	if [ $(SLICE_RESULTS)/6_final.def -nt $(SLICE_REPORTS)/6_final_layout.png ]; then \
	  $(call slice_pictures,6_final); \
	fi

# ----------------------------------------------------------------------
# Clock tree report
# ----------------------------------------------------------------------

# Insertion and skew at every register and macro clock pin, each corner
# in a session of its own, against the slice's share of the clock budget
SLICE_INSERTION_MAX = 240
SLICE_SKEW_MAX      = 50

# Views of the layout's flavours: LEF, and Liberty at one corner (SS or FF)
SLICE_LAYOUT_VT   := $(ASAP7_VT) SL
SLICE_LAYOUT_LEFS  = $(foreach vt,$(SLICE_LAYOUT_VT),$(call asap7_cell_lef,$(vt)))
slice_corner_libs  = $(foreach vt,$(SLICE_LAYOUT_VT),$(subst _SS_,_$(1)_,$(call asap7_ss_libs,$(vt)))) $(MACRO_LIBS)

slice_clock_report = rm -f $(3) $(foreach corner,slow:SS fast:FF, && \
	ODB_IN=$(SLICE_RESULTS)/$(1).odb SPEF_IN=$(2) SDC_IN=$(SLICE_RESULTS)/$(1).sdc \
	CORNER_NAME=$(word 1,$(subst :, ,$(corner))) \
	CORNER_LIBS="$(call slice_corner_libs,$(word 2,$(subst :, ,$(corner))))" \
	INSERTION_MAX=$(SLICE_INSERTION_MAX) SKEW_MAX=$(SLICE_SKEW_MAX) REPORT_OUT=$(3) \
	$(PNR_RUN) scripts/clock_tree_report.tcl)

# A limit that no tree can meet must be refused.
.PHONY: clock-report-slice-case
clock-report-slice-case:
	! $(MAKE) --no-print-directory SLICE_INSERTION_MAX=50 slice-clock-report

.PHONY: slice-clock-report
slice-clock-report:
	$(call slice_clock_report,4_cts,,$(SLICE_REPORTS)/4_clock_tree_case.txt)

# DEF of one stage's database, for openroad and the checks
slice_def = ODB_IN=$(SLICE_RESULTS)/$(1).odb DEF_OUT=$(SLICE_RESULTS)/$(1).def \
            $(PNR_RUN) flow/common/write_def.tcl

# Layout and congestion pictures from a stage's DEF
slice_pictures = LEFS="$(ASAP7_TECH_LEF) $(SLICE_LAYOUT_LEFS) $(MACRO_LEFS)" \
                 DEF_IN=$(SLICE_RESULTS)/$(1).def \
                 PICTURES=$(SLICE_REPORTS)/$(1) \
                 $(VIEWER_RUN) flow/common/pictures.tcl

# ----------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------

# A miss that signoff/pending lists as slice-own:ITEM reads OPEN, as the
# sign-off command reads a pending check, and fails nothing; any other
# miss fails.
SLICE_CHECK = python3 scripts/check_floorplan.py --config $(SLICE_CONFIG) --pending signoff/pending \
              $(foreach lef,$(SLICE_LAYOUT_LEFS) $(MACRO_LEFS),--lef $(lef))

check-floorplan-slice:
	$(SLICE_CHECK) --stage floorplan --def $(SLICE_RESULTS)/2_floorplan.def
	$(SLICE_CHECK) --stage place --def $(SLICE_RESULTS)/3_5_place_dp.def

# The hand-made layout with a turned macro and a pin on the wrong edge
# must be refused.
.PHONY: check-floorplan-slice-case
check-floorplan-slice-case:
	! $(SLICE_CHECK) --stage floorplan --def tests/cases/slice_bad_floorplan.def
