# ----------------------------------------------------------------------
# top.mk               Top synthesis, floorplan, placement and views
# ----------------------------------------------------------------------

include flow/common/asap7.mk

TOP_BUILD       := $(BUILD)/dmu
TOP_RTL         ?= rtl/dmu_pkg.sv $(filter-out rtl/dmu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_DEFINES     ?=
TOP_SDC         := constraints/dmu/func.sdc
TOP_FLOW_SDC    := constraints/dmu/flow.sdc
TOP_SDC_ALL     := $(wildcard constraints/dmu/*.sdc)
TOP_NETLIST     := $(TOP_BUILD)/synth/dmu.v
TOP_VIEWS       := $(TOP_BUILD)/views
TOP_VT          ?= R
TOP_LAYOUT_VT   ?= R SL
SLICE_LEF_VIEW  := $(TOP_VIEWS)/dmu_slice.lef
SLICE_LIB_VIEWS := $(foreach corner,slow typical fast,$(TOP_VIEWS)/dmu_slice_$(corner).lib)
SLICE_CHAINS    := $(TOP_VIEWS)/dmu_slice_chains.json
KLAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)

.PHONY: synth-top floorplan-top place-top cts-top route-top eco-route-top gds-top picture-top views-slice ci-early

# ----------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------

# The views come from the slice's routed database, with its extracted
# parasitics, once there is one. Before that the abstract comes from the
# floorplan and the timing views from the latest placed database. Timing
# views are written one corner a session.
SLICE_VIEW_STAGE ?= $(or $(basename $(notdir $(firstword $(wildcard \
                    $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/3_place.odb \
                    $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_RESULTS)/2_floorplan.odb)))),3_place)
SLICE_LEF_STAGE  ?= $(if $(filter 6_final,$(SLICE_VIEW_STAGE)),6_final,2_floorplan)

# Liberty code of one corner: slow, typical or fast
corner_code       = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

views-slice: $(SLICE_LEF_VIEW) $(SLICE_LIB_VIEWS) $(SLICE_CHAINS)

# A clean build places the slice first; its views then come from placement.
$(SLICE_RESULTS)/2_floorplan.odb:
	$(MAKE) --no-print-directory floorplan-slice

$(SLICE_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory place-slice

# The slice's chain definition, which the top's stitch follows
$(SLICE_CHAINS): $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb
	mkdir -p $(dir $@)
	cp $(SLICE_RESULTS)/scan_chains.json $@

# A routed slice's abstract keeps only the slice's own M6 shapes, so that the
# top's horizontal routes can cross the slices on M6 as well as use the
# channels. An abstract from the floorplan keeps M6 closed.
$(SLICE_LEF_VIEW): $(SLICE_RESULTS)/$(SLICE_LEF_STAGE).odb flow/dmu/slice_abstract.tcl flow/dmu/slice_open_m6.py
	mkdir -p $(dir $@)
	ODB_IN=$< LEF_OUT=$@ $(PNR_RUN) flow/dmu/slice_abstract.tcl
	if [ $(SLICE_LEF_STAGE) = 6_final ]; then \
	  $(KLAYOUT_PYTHON) flow/dmu/slice_open_m6.py $@ $(SLICE_RESULTS)/6_final.gds $@.open && mv $@.open $@; \
	fi

$(TOP_VIEWS)/dmu_slice_%.lib: $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb flow/dmu/slice_timing.tcl $(MACRO_LIBS)
	mkdir -p $(dir $@)
	ODB_IN=$< LIB_OUT=$@ CORNER_NAME=$* \
	SPEF_IN=$(wildcard $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).spef) \
	CORNER_LIBS="$(call slice_corner_libs,$(call corner_code,$*))" \
	SLICE_SDC=$(SLICE_SDC) \
	$(PNR_RUN) flow/dmu/slice_timing.tcl

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# The slice is a black box, timed by its slow view where one is built.
synth-top: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC_ALL) $(SYNTH_SCRIPT)
	mkdir -p $(dir $@)
	SYNTH_TOP=dmu \
	SYNTH_OUTPUT=$@ \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_EFFORT=high \
	SYNTH_LIBS="$(foreach vt,$(TOP_VT),$(call asap7_ss_libs,$(vt)))" \
	SYNTH_MACRO_LIBS="$(wildcard $(TOP_VIEWS)/dmu_slice_slow.lib)" \
	SYNTH_TECH_LEF=$(ASAP7_TECH_LEF) \
	SYNTH_LEFS="$(foreach vt,$(TOP_VT),$(call asap7_cell_lef,$(vt))) $(wildcard $(SLICE_LEF_VIEW))" \
	SYNTH_DONT_USE="$(ASAP7_DONT_USE)" \
	SYNTH_DEFINES="$(TOP_DEFINES)" \
	SYNTH_BLACKBOXES="dmu_slice" \
	SYNTH_SOURCES="$(TOP_RTL)" \
	SYNTH_SDC=$(TOP_SDC) \
	$(SYNTH_RUN) 2>&1 | tee $(TOP_BUILD)/synth/synth.log

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

TOP_RUN         ?= base
TOP_CLOCK_TREE  ?= designed
TOP_CONFIG      := flow/dmu/config.mk
# Long nets' span and layers: the flow's settings give them unless given
top_config_value = $(shell sed -n 's/^export $(1) *?= *//p' $(TOP_CONFIG))
TOP_LONG_NET_SPAN   ?= $(call top_config_value,TOP_LONG_NET_SPAN)
TOP_LONG_NET_LAYERS ?= $(call top_config_value,TOP_LONG_NET_LAYERS)
TOP_CLOCK_TREE_LAYERS ?= $(call top_config_value,TOP_CLOCK_TREE_LAYERS)
TOP_RESULTS      = $(TOP_BUILD)/results/asap7/dmu/$(TOP_RUN)
TOP_REPORTS      = $(TOP_BUILD)/reports/asap7/dmu/$(TOP_RUN)
TOP_FLOW_MAKE    = $(FLOW_MAKE) DESIGN_CONFIG=$(TOP_CONFIG) \
                   WORK_HOME=$(abspath $(TOP_BUILD)) FLOW_VARIANT=$(TOP_RUN) TOP_CLOCK_TREE=$(TOP_CLOCK_TREE) \
                   TOP_LONG_NET_SPAN=$(TOP_LONG_NET_SPAN) TOP_LONG_NET_LAYERS=$(TOP_LONG_NET_LAYERS) \
                   TOP_CLOCK_TREE_LAYERS="$(TOP_CLOCK_TREE_LAYERS)" \
                   TOP_BUILD=$(abspath $(TOP_BUILD)) VIEWS=$(abspath $(TOP_VIEWS)) \
                   SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) \
                   SLICE_GDS=$(abspath $(SLICE_RESULTS))/6_final.gds \
                   ASAP7_USE_VT="$(addsuffix VT,$(TOP_LAYOUT_VT))" \
                   DONT_USE_CELLS="$(ASAP7_DONT_USE)" \
                   -o $(abspath $(TOP_RESULTS))/1_2_yosys.v \
                   -o $(abspath $(TOP_RESULTS))/1_2_yosys.sdc

# The flow is told never to remake the netlist copy, so it would keep the
# stages of an older netlist: they are removed with each changed copy. A
# netlist and SDC of unchanged content leave the layout stages as they are.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST)
	mkdir -p $(dir $@)
	if ! cmp -s $< $@ || ! cmp -s $(TOP_FLOW_SDC) $(TOP_RESULTS)/1_2_yosys.sdc; then \
	  rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_* $(TOP_RESULTS)/scan_chains.json; \
	  cp $< $@; \
	  cp $(TOP_FLOW_SDC) $(TOP_RESULTS)/1_2_yosys.sdc; \
	fi

floorplan-top: $(TOP_RESULTS)/1_2_yosys.v $(SLICE_LEF_VIEW) $(SLICE_LIB_VIEWS) $(SLICE_CHAINS)
	$(TOP_FLOW_MAKE) floorplan
	$(call top_def,2_floorplan)
	$(call top_pictures,2_floorplan,0)

# The first global route reports overflow by channel and each row
# channel's use of its horizontal layers, with the long nets held to their
# layers as the routing stage holds them. CONGESTION_ITERATIONS gives the
# router's rounds against overflow; empty leaves its default.
CONGESTION_ITERATIONS ?=

place-top: floorplan-top
	$(TOP_FLOW_MAKE) place
	$(call top_def,3_5_place_dp)
	ODB_IN=$(TOP_RESULTS)/3_5_place_dp.odb \
	CONGESTION_RPT=$(TOP_REPORTS)/3_congestion.rpt \
	CONGESTION_TABLE=$(TOP_REPORTS)/3_congestion_channels.txt \
	CONGESTION_GUIDES=$(TOP_RESULTS)/3_congestion.guide \
	CONGESTION_SLICES=$(TOP_RESULTS)/3_slices.txt \
	CONGESTION_ITERATIONS=$(CONGESTION_ITERATIONS) \
	TOP_LONG_NET_SPAN=$(TOP_LONG_NET_SPAN) TOP_LONG_NET_LAYERS=$(TOP_LONG_NET_LAYERS) \
	LONG_NETS_TOOL_SETTINGS=$(LONG_NETS_TOOL_SETTINGS) \
	$(PNR_RUN) flow/dmu/congestion.tcl
	python3 scripts/channel_cuts.py --guides $(TOP_RESULTS)/3_congestion.guide \
	  --boxes $(TOP_RESULTS)/3_slices.txt \
	  | tee $(TOP_REPORTS)/3_channel_cuts.txt
	$(call top_pictures,3_5_place_dp,1)

# Clock tree, routing and GDS. The flow brings the earlier stages up to
# date itself. A stage is cleaned, and so runs again, when the content of
# its hooks or of the settings changes.
top_stage_inputs = mkdir -p $(TOP_RESULTS) && \
	{ sha256sum $(TOP_CONFIG) $(2); echo "TOP_CLOCK_TREE=$(TOP_CLOCK_TREE)"; \
	  echo "TOP_LONG_NET_SPAN=$(TOP_LONG_NET_SPAN) TOP_LONG_NET_LAYERS=$(TOP_LONG_NET_LAYERS)"; \
	  echo "TOP_CLOCK_TREE_LAYERS=$(TOP_CLOCK_TREE_LAYERS)"; } > $(TOP_RESULTS)/$(1).inputs.new && \
	if cmp -s $(TOP_RESULTS)/$(1).inputs.new $(TOP_RESULTS)/$(1).inputs; then \
	  rm $(TOP_RESULTS)/$(1).inputs.new; \
	else \
	  $(TOP_FLOW_MAKE) clean_$(1) && \
	  mv $(TOP_RESULTS)/$(1).inputs.new $(TOP_RESULTS)/$(1).inputs; \
	fi

cts-top: $(TOP_RESULTS)/1_2_yosys.v
	$(call top_stage_inputs,cts,flow/dmu/cts_pre.tcl flow/dmu/cts.tcl flow/dmu/clock_tree.tcl flow/dmu/clock_balance.tcl flow/dmu/clock_rows.tcl flow/dmu/modes.tcl constraints/dmu/shift.sdc)
	$(TOP_FLOW_MAKE) cts
	$(call top_def,4_cts)

route-top: cts-top
	$(call top_stage_inputs,route,flow/dmu/grt_pre.tcl flow/dmu/modes.tcl tools/clock_layers.tcl)
	$(TOP_FLOW_MAKE) route
	$(call top_def,5_route)

# The nets that detailed routing leaves in violation are routed again on
# the routed database, each call a round from the present database and the
# last report of violations. The router's own result is kept beside it as
# 5_route_pre_eco.odb.
TOP_ECO_ITERATIONS ?= 20

eco-route-top:
	test -f $(TOP_RESULTS)/5_route_pre_eco.odb || cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_pre_eco.odb
	drc=$(TOP_REPORTS)/5_route_eco_drc.rpt; [ -f $$drc ] || drc=$(TOP_REPORTS)/5_route_drc.rpt; \
	cp $$drc $(TOP_REPORTS)/5_route_eco_in.rpt; \
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_eco_in.odb
	ODB_IN=$(TOP_RESULTS)/5_route_eco_in.odb ODB_OUT=$(TOP_RESULTS)/5_route.odb \
	DRC_IN=$(TOP_REPORTS)/5_route_eco_in.rpt DRC_OUT=$(TOP_REPORTS)/5_route_eco_drc.rpt \
	ECO_ITERATIONS=$(TOP_ECO_ITERATIONS) \
	$(PNR_RUN) flow/dmu/route_eco.tcl 2>&1 | tee -a $(TOP_REPORTS)/5_route_eco.log
	$(call top_def,5_route)

gds-top: route-top
	$(call top_stage_inputs,finish,flow/dmu/final_pre.tcl)
	$(TOP_FLOW_MAKE) finish
	$(call top_def,6_final)
	$(call top_pictures,6_final,0,1)

top_def = ODB_IN=$(TOP_RESULTS)/$(1).odb DEF_OUT=$(TOP_RESULTS)/$(1).def \
          $(PNR_RUN) flow/common/write_def.tcl

top_pictures = mkdir -p $(TOP_REPORTS) && LEFS="$(ASAP7_TECH_LEF) $(foreach vt,$(TOP_LAYOUT_VT),$(call asap7_cell_lef,$(vt))) $(SLICE_LEF_VIEW)" \
               DEF_IN=$(TOP_RESULTS)/$(1).def \
               PICTURES=$(TOP_REPORTS)/$(1) CONGESTION=$(2) ROUTED=$(or $(3),0) \
               $(VIEWER_RUN) flow/dmu/pictures.tcl

# The README's picture: slices, macros and the top's cells of the final
# layout, without wires. Slice cells and macros come from the slice's DEF,
# since the macros' GDS cells are empty. The runs are those that sign-off
# names unless TOP_RUN or SLICE_RUN is given, read from FINAL_BUILD.
FINAL_BUILD       ?= $(BUILD)
picture_given      = $(filter-out file undefined,$(origin $(1)))
picture_signoff    = $(shell sed -n 's/^$(1) *= *"\(.*\)"/\1/p' signoff/dmu.toml)
PICTURE_TOP_RUN    = $(if $(call picture_given,TOP_RUN),$(TOP_RUN),$(call picture_signoff,run))
PICTURE_SLICE_RUN  = $(if $(call picture_given,SLICE_RUN),$(SLICE_RUN),$(call picture_signoff,slice_run))
PICTURE_OUT        = $(TOP_BUILD)/reports/asap7/dmu/$(PICTURE_TOP_RUN)/6_final_picture.png

picture-top:
	mkdir -p $(dir $(PICTURE_OUT))
	$(KLAYOUT_PYTHON) flow/dmu/layout_picture.py \
	  --top-def $(FINAL_BUILD)/dmu/results/asap7/dmu/$(PICTURE_TOP_RUN)/6_final.def \
	  --slice-def $(FINAL_BUILD)/dmu_slice/results/asap7/dmu_slice/$(PICTURE_SLICE_RUN)/6_final.def \
	  $(foreach vt,$(sort $(TOP_LAYOUT_VT) $(SLICE_LAYOUT_VT)),--lef $(call asap7_cell_lef,$(vt))) \
	  $(foreach lef,$(MACRO_LEFS),--lef $(lef)) --out $(PICTURE_OUT)
	cp $(PICTURE_OUT) doc/images/dmu_layout.png

# ----------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------

# Each level is judged on its placed DEF, or on its synthesized netlist
# where it has not been placed.
SLICE_PLACED_DEF = $(SLICE_RESULTS)/3_5_place_dp.def
TOP_PLACED_DEF   = $(TOP_RESULTS)/3_5_place_dp.def

ci-early: $(SLICE_NETLIST) $(SLICE_LEF_VIEW) $(SLICE_LIB_VIEWS) $(TOP_NETLIST)
	signoff run signoff/dmu_slice.toml --early $(or $(wildcard $(SLICE_PLACED_DEF)),$(SLICE_NETLIST))
	signoff run signoff/dmu.toml --early $(or $(wildcard $(TOP_PLACED_DEF)),$(TOP_NETLIST))

# ----------------------------------------------------------------------
# Clock insertion and skew across levels
# ----------------------------------------------------------------------

# Every register and macro clock pin of clk_core in both levels, in every
# mode and at both corners, against the plan's 590 ps and 100 ps, without
# and with the 5% late derate. The slice's arrivals come from its own routed
# database, counted from its clock pin, and are added to the top's arrival
# at each slice's pin. LEVELS_STAGE=4_cts judges the tree before routing,
# with placement parasitics.
LEVELS_INSERTION_MAX = 590
LEVELS_SKEW_MAX      = 100
LEVELS_DERATE        = 0.05
LEVELS_STAGE        ?= 6_final
LEVELS_REPORT        = $(TOP_REPORTS)/$(if $(filter 6_final,$(LEVELS_STAGE)),6,$(LEVELS_STAGE))_clock_levels.txt
top_corner_libs      = $(foreach vt,$(TOP_LAYOUT_VT),$(subst _SS_,_$(1)_,$(call asap7_ss_libs,$(vt))))

clock_arrivals = ODB_IN=$(1) SPEF_IN=$(2) SDC_IN=$(3) CORNER_NAME=$(4) CORNER_LIBS="$(5)" \
                 CLOCK_NAME=clk_core ARRIVALS_ONLY=1 ARRIVALS_OUT=$(6) \
                 INSERTION_MAX=$(LEVELS_INSERTION_MAX) SKEW_MAX=$(LEVELS_SKEW_MAX) REPORT_OUT=/dev/null \
                 $(PNR_RUN) scripts/clock_tree_report.tcl

levels_mode   = $(call clock_arrivals,$(TOP_RESULTS)/$(LEVELS_STAGE).odb,$(wildcard $(TOP_RESULTS)/$(LEVELS_STAGE).spef),constraints/dmu/$(3).sdc,$(1),$(call top_corner_libs,$(2)) $(TOP_VIEWS)/dmu_slice_$(1).lib,$(TOP_REPORTS)/clock_top_$(3)_$(1).tsv) && \
                { python3 scripts/clock_levels.py --top $(TOP_REPORTS)/clock_top_$(3)_$(1).tsv \
                    --slice $(TOP_REPORTS)/clock_slice_$(1).tsv --label "$(3) $(1)" \
                    --insertion-max $(LEVELS_INSERTION_MAX) --skew-max $(LEVELS_SKEW_MAX) \
                    --derate $(LEVELS_DERATE) --report $(LEVELS_REPORT) || failed=1; }
levels_corner = $(call clock_arrivals,$(SLICE_RESULTS)/6_final.odb,$(SLICE_RESULTS)/6_final.spef,$(SLICE_RESULTS)/6_final.sdc,$(1),$(call slice_corner_libs,$(2)),$(TOP_REPORTS)/clock_slice_$(1).tsv) && \
                $(foreach mode,func shift bist tap,$(call levels_mode,$(1),$(2),$(mode)) && ) true

.PHONY: clock-report-levels
clock-report-levels:
	rm -f $(LEVELS_REPORT)
	failed=0; $(call levels_corner,slow,SS) && $(call levels_corner,fast,FF) && exit $$failed

# Hand-made arrivals in which one slice's pin is 80 ps late must be refused,
# and so must a register at 568 ps, within the limit only without the derate.
.PHONY: clock-report-levels-case
clock-report-levels-case:
	! python3 scripts/clock_levels.py --top tests/cases/clock_top_late_slice.tsv \
	  --slice tests/cases/clock_slice.tsv --insertion-max $(LEVELS_INSERTION_MAX) \
	  --skew-max $(LEVELS_SKEW_MAX) --label case
	! python3 scripts/clock_levels.py --top tests/cases/clock_top_derated.tsv \
	  --slice tests/cases/clock_slice.tsv --insertion-max $(LEVELS_INSERTION_MAX) \
	  --skew-max $(LEVELS_SKEW_MAX) --derate $(LEVELS_DERATE) --label case

# ----------------------------------------------------------------------
# Drop of both levels
# ----------------------------------------------------------------------

# Each level's sign-off output folder: its report, or its ir files where a
# run wrote no report.
TOP_SIGNOFF_OUT   ?= $(BUILD)/signoff/dmu
SLICE_SIGNOFF_OUT ?= $(BUILD)/signoff/dmu_slice

.PHONY: drop-sum drop-sum-case
drop-sum:
	python3 scripts/drop_sum.py --top $(TOP_SIGNOFF_OUT) --slice $(SLICE_SIGNOFF_OUT)

# A top drop of 2.3% with a slice's 0.35% must be refused, and so must ir
# files with a voltage that can't be read.
drop-sum-case:
	! python3 scripts/drop_sum.py --top tests/cases/drop_top_high.json --slice tests/cases/drop_slice.json
	! python3 scripts/drop_sum.py --top tests/cases/drop_top_unread --slice tests/cases/drop_slice.json

# ----------------------------------------------------------------------
# Drop of the top, layer by layer
# ----------------------------------------------------------------------

# Each rail is solved once as built and once more for each layer made
# ideal, from the bumps down, with sign-off's feed points and the instance
# powers of a top sign-off run. DROP_LAYERS= gives the whole drop alone, and
# DROP_REFERENCE, a sign-off run's ir folder, the figure to calibrate against.
DROP_STAGE   ?= 6_final
DROP_LAYERS  ?= M9 V8 M8 V7 M7 V6 M6
DROP_POWER   ?= $(TOP_SIGNOFF_OUT)/power/instances.tsv
DROP_BUILD    = $(TOP_BUILD)/drop/$(TOP_RUN)_$(DROP_STAGE)
DROP_LEFS     = $(ASAP7_TECH_LEF) $(foreach vt,$(TOP_LAYOUT_VT),$(call asap7_cell_lef,$(vt))) $(SLICE_LEF_VIEW)

.PHONY: drop-breakdown drop-breakdown-case
drop-breakdown:
	rm -rf $(DROP_BUILD) && mkdir -p $(DROP_BUILD)
	python3 scripts/drop_breakdown.py inputs --config signoff/dmu.toml --power $(DROP_POWER) \
	  --slice-report $(SLICE_SIGNOFF_OUT)/report.json --out $(DROP_BUILD)
	for net in VDD VSS; do \
	  DEF_IN=$(TOP_RESULTS)/$(DROP_STAGE).def LEFS="$(DROP_LEFS)" NET=$$net VOLTS=0.7 \
	  SOURCES=$(DROP_BUILD)/$$net.vsrc POWERS=$(DROP_BUILD)/powers.tsv IDEAL_LAYERS="$(DROP_LAYERS)" \
	  OUT_DIR=$(DROP_BUILD) $(DROP_RUN) scripts/drop_breakdown.tcl > $(DROP_BUILD)/$$net.log 2>&1 || exit 1; \
	done
	rm -f $(DROP_BUILD)/table.txt
	for net in VDD VSS; do \
	  python3 scripts/drop_breakdown.py table --dir $(DROP_BUILD) --net $$net --steps "$(DROP_LAYERS)" \
	    $(if $(DROP_REFERENCE),--reference $(DROP_REFERENCE)/$$net.voltage.csv) >> $(DROP_BUILD)/table.txt || exit 1; \
	done
	cat $(DROP_BUILD)/table.txt

# A solve that lost the worst pin of the full solve must be refused.
drop-breakdown-case:
	! python3 scripts/drop_breakdown.py table --dir tests/cases/drop_breakdown_lost_pin --net VDD --steps M9

# ----------------------------------------------------------------------
# Flat timing across both levels
# ----------------------------------------------------------------------

# The top's and the slice's routed netlists with their own parasitics, in
# every mode at SS and FF, one session each. Any negative slack fails.
FLAT_REPORT  = $(TOP_REPORTS)/6_flat_timing.txt
flat_timing  = TOP_NETLIST=$(TOP_RESULTS)/6_final.v TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
               SLICE_NETLIST=$(SLICE_RESULTS)/6_final.v SLICE_SPEF=$(SLICE_RESULTS)/6_final.spef \
               MODE_SDC=constraints/dmu/$(1).sdc MODE=$(1) CORNER_NAME=$(2) \
               CORNER_LIBS="$(sort $(call top_corner_libs,$(3)) $(call slice_corner_libs,$(3)))" \
               REPORT_OUT=$(FLAT_REPORT) \
               $(PNR_RUN) scripts/flat_timing.tcl > $(TOP_REPORTS)/6_flat_$(1)_$(2).log 2>&1

.PHONY: flat-timing
flat-timing:
	rm -f $(FLAT_REPORT)
	failed=0; \
	$(foreach mode,func shift bist tap,$(foreach corner,slow:SS fast:FF, \
	  { $(call flat_timing,$(mode),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner)))) || failed=1; };)) \
	cat $(FLAT_REPORT); exit $$failed

# ----------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------

.PHONY: vt-share vt-share-case
vt-share:
	python3 scripts/vt_share.py --def $(SLICE_RESULTS)/6_final.def
	python3 scripts/vt_share.py --def $(TOP_RESULTS)/6_final.def

# A hand-made DEF with half its cells SLVT must be refused.
vt-share-case:
	! python3 scripts/vt_share.py --def tests/cases/vt_share_high.def

# ----------------------------------------------------------------------
# Top floorplan: die shape, slice placement and channel widths
# ----------------------------------------------------------------------

TOP_CHECK = python3 scripts/check_top_floorplan.py --slice-size $(SLICE_SIZE_UM)
SLICE_SIZE_UM = $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(SLICE_LEF_VIEW))

.PHONY: check-floorplan-top check-floorplan-top-case
check-floorplan-top:
	$(TOP_CHECK) --def $(TOP_RESULTS)/$(or $(TOP_CHECK_STAGE),3_5_place_dp).def

# A hand-made placement with a 14 um centre channel must be refused.
check-floorplan-top-case:
	! python3 scripts/check_top_floorplan.py --slice-size 137.646 170.37 --def tests/cases/top_wide_channel.def

# ----------------------------------------------------------------------
# Hand-off views of the top
# ----------------------------------------------------------------------

# The top's views, with the slice's that they need, as mk/handoff.mk
# writes them from the runs that sign-off names
.PHONY: views-top
views-top: handoff-top

# ----------------------------------------------------------------------
# Bench on the top's final netlist
# ----------------------------------------------------------------------

# Every run of the bench, in the four-state simulator, on the top's routed
# netlist with the slices from the RTL. This stands in for sign-off's gate
# simulation of the final top netlist (see signoff/pending).
GATE_BUILD   = $(BUILD)/gate/$(TOP_RUN)
GATE_RUNS    = $(shell python3 -c "import json; print(' '.join(p.replace(' ', '~') for p in json.load(open('design.json'))['bench']['plusargs']))")
gate_files   = python3 scripts/gate_bench_files.py --netlist $(1) --cell-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
               --design design.json --out $(2)
gate_run     = $(SIM_RUN) --threads 1 --build-threads 2 -f $(1)/files.f --top dmu_tb +define+FUNCTIONAL \
               $(subst ~, ,$(2)) +period_ns=1 > $(1)/$(subst ~,_,$(subst +,,$(subst =,_,$(firstword $(subst ~, ,$(2)))))).log 2>&1 && \
               tail -n 1 $(1)/$(subst ~,_,$(subst +,,$(subst =,_,$(firstword $(subst ~, ,$(2)))))).log | grep -q "^BENCH PASS$$"

.PHONY: gatesim-final-top gatesim-final-top-case
gatesim-final-top:
	$(call gate_files,$(TOP_RESULTS)/6_final.v,$(GATE_BUILD))
	failed=0; \
	$(foreach run,$(GATE_RUNS),if $(call gate_run,$(GATE_BUILD),$(run)); then echo "$(firstword $(subst ~, ,$(run))) pass"; \
	  else echo "$(firstword $(subst ~, ,$(run))) FAIL"; failed=1; fi;) \
	exit $$failed

# The same netlist with the ring's request tag register stuck at 0 must fail
# the ring run.
gatesim-final-top-case:
	python3 tests/tie_register_input.py $(TOP_RESULTS)/6_final.v --register 'u_ring/req_tag[0]$$_DFFE_PP_' \
	  --out $(GATE_BUILD)_case/netlist.v
	$(call gate_files,$(GATE_BUILD)_case/netlist.v,$(GATE_BUILD)_case)
	! ( $(call gate_run,$(GATE_BUILD)_case,+test=ring) )

# ----------------------------------------------------------------------
# Timing ECO on the routed top
# ----------------------------------------------------------------------

# A round in one mode (TOP_ECO_MODE), with shift beside it unless
# TOP_ECO_SHIFT is 0, from the routed database and the last finish stage's
# parasitics; gds-top then extracts and streams it again. The margins are
# small so that only the few ends that miss take new cells. Design repair
# is off by default, since on the routed top it buffers hundreds of nets
# over the slices for sharper edges, and the router cannot fit them at the
# south edge.
# The router's own database stays beside it as 5_route_pre_timing_eco.odb.
TOP_ECO_MODE         ?= func
TOP_ECO_SHIFT        ?= 1
TOP_ECO_DESIGN       ?= 0
TOP_ECO_SETUP        ?= 1
TOP_ECO_SETUP_MARGIN ?= 5
TOP_ECO_HOLD_MARGIN  ?= 3
TOP_FILL_CELLS        = $(foreach vt,$(TOP_LAYOUT_VT),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

# Before each round, clock_slew.tcl lists the clock gates with a register
# clock pin over TOP_ECO_CLOCK_SLEW ps at the typical corner, which the
# round copies. The threshold keeps a margin on sign-off's 60 ps, since
# that session's slew at a gate can differ from sign-off's by several ps.
TOP_ECO_CLOCK_SLEW   ?= 55
# Clock gates whose registers come early take pads of the tree's pad cell.
# TOP_ECO_GATE_COPIES=0 makes a round that copies no gate and only pads,
# which levels the copies of the round before.
TOP_ECO_PAD_CELL     ?= BUFx2_ASAP7_75t_SL
TOP_ECO_GATE_COPIES  ?= 1

.PHONY: timing-eco-top
timing-eco-top:
	test -f $(TOP_RESULTS)/5_route_pre_timing_eco.odb || cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_pre_timing_eco.odb
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_timing_eco_in.odb
	ODB_IN=$(TOP_RESULTS)/5_route_timing_eco_in.odb SPEF_IN=$(TOP_RESULTS)/6_final.spef \
	MODE_SDC=constraints/dmu/$(TOP_ECO_MODE).sdc SLEW_LIMIT_PS=$(TOP_ECO_CLOCK_SLEW) \
	TYPICAL_LIBS="$(call top_corner_libs,TT) $(TOP_VIEWS)/dmu_slice_typical.lib" \
	LIST_OUT=$(TOP_REPORTS)/5_timing_eco_clock_slew.txt \
	$(PNR_RUN) flow/dmu/clock_slew.tcl 2>&1 | tee $(TOP_REPORTS)/5_timing_eco_clock_slew.log
	ODB_IN=$(TOP_RESULTS)/5_route_timing_eco_in.odb ODB_OUT=$(TOP_RESULTS)/5_route.odb \
	SPEF_IN=$(TOP_RESULTS)/6_final.spef MODE_SDC=constraints/dmu/$(TOP_ECO_MODE).sdc \
	SLOW_LIBS="$(call top_corner_libs,SS) $(TOP_VIEWS)/dmu_slice_slow.lib" \
	FAST_LIBS="$(call top_corner_libs,FF) $(TOP_VIEWS)/dmu_slice_fast.lib" \
	GATE_SLEW_LIST=$(TOP_REPORTS)/5_timing_eco_clock_slew.txt PAD_CELL=$(TOP_ECO_PAD_CELL) \
	GATE_COPIES=$(TOP_ECO_GATE_COPIES) \
	SHIFT_MODE=$(TOP_ECO_SHIFT) REPAIR_DESIGN=$(TOP_ECO_DESIGN) REPAIR_SETUP=$(TOP_ECO_SETUP) \
	SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) FILL_CELLS="$(TOP_FILL_CELLS)" \
	DRC_OUT=$(TOP_REPORTS)/5_route_eco_drc.rpt ECO_ITERATIONS=$(TOP_ECO_ITERATIONS) \
	$(PNR_RUN) flow/dmu/timing_eco.tcl 2>&1 | tee $(TOP_REPORTS)/5_timing_eco_$(TOP_ECO_MODE).log
	$(call top_def,5_route)

# The last stage before the final stream: a BUFx4 after the driver of each
# signal net that reaches a load over TOP_SLEW_ECO_PS at SS, and a buffer
# at every port that repair left without one (flow/dmu/slew_eco.tcl),
# from the routed database and the last finish stage's parasitics.
TOP_SLEW_ECO_PS      ?= 280

# Sign-off's last misses of a layout run are mended by the edits that
# flow/dmu/eco/RUN.tcl lists for it (flow/dmu/signoff_eco.tcl), on the
# routed database after the slew stage; gds-top then extracts and streams
# it again. A run without such a file needs none.
TOP_SIGNOFF_ECO       = flow/dmu/eco/$(TOP_RUN).tcl

.PHONY: signoff-eco-top
signoff-eco-top:
	test -f $(TOP_SIGNOFF_ECO)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_signoff_eco_in.odb
	ODB_IN=$(TOP_RESULTS)/5_route_signoff_eco_in.odb ODB_OUT=$(TOP_RESULTS)/5_route.odb \
	SLOW_LIBS="$(call top_corner_libs,SS) $(TOP_VIEWS)/dmu_slice_slow.lib" \
	ECO_EDITS=$(TOP_SIGNOFF_ECO) BUFFER_CELL=BUFx4_ASAP7_75t_R FILL_CELLS="$(TOP_FILL_CELLS)" \
	DRC_OUT=$(TOP_REPORTS)/5_route_eco_drc.rpt ECO_ITERATIONS=$(TOP_ECO_ITERATIONS) \
	$(PNR_RUN) flow/dmu/signoff_eco.tcl > $(TOP_REPORTS)/5_signoff_eco.log 2>&1 \
	  || { tail -n 20 $(TOP_REPORTS)/5_signoff_eco.log; exit 1; }
	grep FLW-08 $(TOP_REPORTS)/5_signoff_eco.log
	$(call top_def,5_route)

.PHONY: slew-eco-top
slew-eco-top:
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_slew_eco_in.odb
	ODB_IN=$(TOP_RESULTS)/5_route_slew_eco_in.odb ODB_OUT=$(TOP_RESULTS)/5_route.odb \
	SPEF_IN=$(TOP_RESULTS)/6_final.spef MODE_SDC=constraints/dmu/func.sdc \
	SLOW_LIBS="$(call top_corner_libs,SS) $(TOP_VIEWS)/dmu_slice_slow.lib" \
	SLEW_THRESHOLD_PS=$(TOP_SLEW_ECO_PS) BUFFER_CELL=BUFx4_ASAP7_75t_R FILL_CELLS="$(TOP_FILL_CELLS)" \
	COMMON_FLOW=flow/common DRC_OUT=$(TOP_REPORTS)/5_route_eco_drc.rpt ECO_ITERATIONS=$(TOP_ECO_ITERATIONS) \
	$(PNR_RUN) flow/dmu/slew_eco.tcl 2>&1 | tee $(TOP_REPORTS)/5_slew_eco.log
	$(call top_def,5_route)
