# ----------------------------------------------------------------------
# equiv.mk             Equivalence of the flow's netlists with the RTL
# ----------------------------------------------------------------------

include flow/common/asap7.mk
include tools/equiv.mk

EQUIV_BUILD          := $(BUILD)/equiv

.PHONY: equiv-slice ci-equiv equiv-slice-case equiv-top

# ----------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------

# CI proves the run that its flow step placed.
EQUIV_SLICE_RUN      ?= $(SLICE_RUN)
EQUIV_SLICE_STAGE    ?= 3_place
EQUIV_SLICE_LIBS      = $(call slice_corner_libs,SS)
EQUIV_SLICE_CLOCKS   := clk_core
EQUIV_SLICE_FIXED    := scan_en=0 scan_mode=0
EQUIV_SLICE_REMOVED  := scan_out

equiv_slice_results   = $(SLICE_BUILD)/results/asap7/dmu_slice/$(1)

# Synthesis of the current sources with its stages, as the slice's own
# synthesis runs it: output netlist, stage folder, log. The stages are
# needed as hints, because without them the proof of the placed netlist
# paired no registers within 9 minutes; with them it ends in seconds.
equiv_slice_synth = SYNTH_TOP=dmu_slice \
                    SYNTH_OUTPUT=$(1) \
                    SYNTH_STAGES=$(2) \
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
                    $(SYNTH) $(EQUIV_STAGES_SCRIPT) > $(3) 2>&1

# Proof of one run's placed netlist: check folder, run name, and an
# optional command that edits in/netlist.v before the proof
define equiv_slice_proof
	rm -rf $(1)
	mkdir -p $(1)/in/stages $(1)/out $(1)/synth
	test -f $(call equiv_slice_results,$(2))/$(EQUIV_SLICE_STAGE).odb || \
	  { echo "equiv: run $(2) has no $(EQUIV_SLICE_STAGE).odb"; exit 1; }

	$(call equiv_reference,dmu_slice,$(EQUIV_SLICE_LIBS),$(EQUIV_SLICE_REMOVED),,$(SLICE_DEFINES),$(1)/in/ref.v,$(SLICE_RTL)) \
	  > $(1)/ref.log 2>&1

	$(call equiv_slice_synth,$(1)/synth/dmu_slice.v,$(1)/in/stages,$(1)/synth/synth.log)
	cmp -s $(1)/synth/dmu_slice.v $(call equiv_slice_results,$(2))/1_2_yosys.v || \
	  { echo "equiv: run $(2) was not synthesized from the current sources"; exit 1; }
	test $(call equiv_slice_results,$(2))/$(EQUIV_SLICE_STAGE).odb -nt $(call equiv_slice_results,$(2))/1_2_yosys.v || \
	  { echo "equiv: $(EQUIV_SLICE_STAGE).odb of run $(2) is older than its netlist; clear the run and place it again"; exit 1; }

	ODB_IN=$(call equiv_slice_results,$(2))/$(EQUIV_SLICE_STAGE).odb \
	NETLIST_OUT=$(1)/$(EQUIV_SLICE_STAGE).v \
	  $(PNR_RUN) scripts/scan_netlist.tcl > $(1)/netlist.log 2>&1
	python3 scripts/netlist_remove_ports.py $(1)/$(EQUIV_SLICE_STAGE).v --top dmu_slice \
	  $(foreach port,$(EQUIV_SLICE_REMOVED),--port $(port)) --out $(1)/in/netlist.v
	$(3)

	$(call equiv_job,dmu_slice,$(EQUIV_SLICE_LIBS),$(EQUIV_SLICE_CLOCKS),$(EQUIV_SLICE_FIXED),in/stages,$(1)/job.yaml)
	$(call equiv_prove,$(1))
endef

equiv-slice: place-slice $(MACRO_LIBS)
	$(call equiv_slice_proof,$(EQUIV_BUILD)/dmu_slice,$(SLICE_RUN))

ci-equiv: $(MACRO_LIBS)
	$(call equiv_slice_proof,$(EQUIV_BUILD)/dmu_slice,$(EQUIV_SLICE_RUN))

# A copy of the placed netlist with one gate changed must be refused as
# not equivalent, not merely left without an answer.
equiv-slice-case: $(MACRO_LIBS)
	! $(MAKE) --no-print-directory equiv-slice-broken
	grep -Eq '"exit_code": *1,' $(EQUIV_BUILD)/dmu_slice_case/out/report.json

.PHONY: equiv-slice-broken
equiv-slice-broken: $(MACRO_LIBS)
	$(call equiv_slice_proof,$(EQUIV_BUILD)/dmu_slice_case,$(EQUIV_SLICE_RUN),\
	  python3 tests/break_netlist.py $(EQUIV_BUILD)/dmu_slice_case/in/netlist.v \
	    --out $(EQUIV_BUILD)/dmu_slice_case/in/netlist.v)

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

# The synthesized top holds no scan chains yet, so its scan ports are
# compared as the RTL drives them. The slices are black boxes, compared
# at their pins.
EQUIV_TOP_LIBS        = $(ASAP7_SS_LIBS)
EQUIV_TOP_CLOCKS     := clk_core clk_ring tck
EQUIV_TOP_FIXED      :=
EQUIV_TOP_BOXES      := dmu_slice
EQUIV_TOP_DIR         = $(EQUIV_BUILD)/dmu

equiv-top: synth-top
	rm -rf $(EQUIV_TOP_DIR)
	mkdir -p $(EQUIV_TOP_DIR)/in $(EQUIV_TOP_DIR)/out
	$(call equiv_reference,dmu,$(EQUIV_TOP_LIBS),,$(EQUIV_TOP_BOXES),$(TOP_DEFINES),$(EQUIV_TOP_DIR)/in/ref.v,$(TOP_RTL)) \
	  > $(EQUIV_TOP_DIR)/ref.log 2>&1
	cp $(TOP_NETLIST) $(EQUIV_TOP_DIR)/in/netlist.v
	$(call equiv_job,dmu,$(EQUIV_TOP_LIBS),$(EQUIV_TOP_CLOCKS),$(EQUIV_TOP_FIXED),,$(EQUIV_TOP_DIR)/job.yaml)
	$(call equiv_prove,$(EQUIV_TOP_DIR))
