# ----------------------------------------------------------------------
# bist.mk              Memory BIST simulation of the final netlists
# ----------------------------------------------------------------------

include tools/sim.mk

BIST_BUILD       := $(BUILD)/bist
BIST_CELL_MODELS  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BIST_MACRO_MODELS = tb/models/fakeram_256x128.sv tb/models/fakeregfile_64x64.sv

# The routed runs may come from another build than the one written to
FINAL_BUILD      ?= $(BUILD)

# The runs that sign-off judges, unless TOP_RUN or SLICE_RUN is given
bist_given        = $(filter-out file undefined,$(origin $(1)))
bist_signoff_run  = $(firstword $(shell sed -n 's/^$(2) *= *"\(.*\)"/\1/p' signoff/$(1).toml))
BIST_TOP_RUN      = $(if $(call bist_given,TOP_RUN),$(TOP_RUN),$(or $(call bist_signoff_run,dmu,run),$(TOP_RUN)))
BIST_SLICE_RUN    = $(if $(call bist_given,SLICE_RUN),$(SLICE_RUN),$(or $(call bist_signoff_run,dmu,slice_run),$(call bist_signoff_run,dmu_slice,run),$(SLICE_RUN)))
BIST_TOP_NETLIST  = $(FINAL_BUILD)/dmu/results/asap7/dmu/$(BIST_TOP_RUN)/6_final.v
BIST_SLICE_NETLIST = $(FINAL_BUILD)/dmu_slice/results/asap7/dmu_slice/$(BIST_SLICE_RUN)/6_final.v

# The stuck bits of the bench's bist_fault run, and one more for the broken run
BIST_STUCK        = $(BENCH_STUCK)
BIST_STUCK_BROKEN = u_slice_2.u_stage1:63:1

.PHONY: bist-sim-final bist-sim-final-fault bist-sim-final-broken

# ----------------------------------------------------------------------
# Bench and run
# ----------------------------------------------------------------------

bist_bench = python3 scripts/bist_sim_bench.py --netlist $(BIST_TOP_NETLIST) --netlist $(BIST_SLICE_NETLIST) \
             --top dmu --cell-models $(BIST_CELL_MODELS) $(addprefix --macro-model ,$(BIST_MACRO_MODELS)) \
             --package rtl/dmu_pkg.sv --out $(1) $(2)

# A run passes when the simulator exits 0 and the bench's last line is its
# pass line, so that a run cut short fails as well.
bist_run   = echo "bist: top run $(BIST_TOP_RUN), slice run $(BIST_SLICE_RUN)"; \
             cd $(1); status=0; \
             /usr/bin/time -f 'wall %e s, peak memory %M kB' -o time.txt \
               $(NETLIST_SIM_RUN) -f files.f --top bist_tb > sim.log 2>&1 || status=$$?; \
             cat sim.log time.txt; \
             [ $$status -eq 0 ] && tail -n 1 sim.log | grep -q '^BIST PASS'

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

bist-sim-final:
	$(call bist_bench,$(BIST_BUILD)/final)
	$(call bist_run,$(BIST_BUILD)/final)

# Exactly the four planted macros must fail, and the faults must include a
# bank and a staging macro.
bist-sim-final-fault:
	$(call bist_bench,$(BIST_BUILD)/final_fault,--stuck-at $(BIST_STUCK) --every-type)
	$(call bist_run,$(BIST_BUILD)/final_fault)

# A stuck bit that the bench does not expect must fail the run, and the
# run must name that macro alone.
bist-sim-final-broken:
	$(call bist_bench,$(BIST_BUILD)/final_broken,--stuck-at $(BIST_STUCK_BROKEN) --expect-pass)
	! ( $(call bist_run,$(BIST_BUILD)/final_broken) )
	grep -q 'fail bits 0x00000800, expected exactly 0x00000000' $(BIST_BUILD)/final_broken/sim.log
