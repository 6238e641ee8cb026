# ----------------------------------------------------------------------
# xprop.mk             Control outputs after reset, final netlists
# ----------------------------------------------------------------------

include tools/sim.mk

XPROP_BUILD         := $(BUILD)/xprop
FINAL_BUILD         ?= $(BUILD)
XPROP_CELL_MODELS    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XPROP_MACRO_MODELS   = tb/models/fakeram_256x128.sv tb/models/fakeregfile_64x64.sv
XPROP_BENCH          = tb/xprop/dmu_xprop_tb.sv
XPROP_CASE           = tests/cases/xprop_unreset_output.txt
XPROP_TIMEOUT_S     ?= 1200

# The same runs as the BIST simulation, those that sign-off judges unless
# TOP_RUN or SLICE_RUN is given
XPROP_TOP_NETLIST    = $(FINAL_BUILD)/dmu/results/asap7/dmu/$(BIST_TOP_RUN)/6_final.v
XPROP_SLICE_NETLIST  = $(FINAL_BUILD)/dmu_slice/results/asap7/dmu_slice/$(BIST_SLICE_RUN)/6_final.v

.PHONY: xprop-final-top xprop-final-top-case

# ----------------------------------------------------------------------
# Bench and run
# ----------------------------------------------------------------------

xprop_bench = python3 scripts/xprop_bench.py --rtl rtl/dmu.sv --top dmu \
              --netlist $(1) --netlist $(XPROP_SLICE_NETLIST) --cell-models $(XPROP_CELL_MODELS) \
              $(addprefix --macro-model ,$(XPROP_MACRO_MODELS)) --bench $(XPROP_BENCH) --out $(2)

# A run passes when the simulator exits 0 and the bench's last line is its
# pass line. A time-out or a crash fails.
xprop_run   = cd $(1); status=0; \
              echo "xprop: top netlist $(2), slice run $(BIST_SLICE_RUN)" > report.txt; \
              /usr/bin/time -f 'wall %e s, peak memory %M kB' -o time.txt \
                timeout $(XPROP_TIMEOUT_S) $(NETLIST_SIM_RUN) -f files.f --top dmu_xprop_tb > sim.log 2>&1 || status=$$?; \
              sed -n '/^resets released/,$$p' sim.log >> report.txt; \
              cat time.txt >> report.txt; \
              cat report.txt; \
              [ $$status -eq 0 ] && tail -n 1 sim.log | grep -q '^XPROP PASS'

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

xprop-final-top:
	$(call xprop_bench,$(XPROP_TOP_NETLIST),$(XPROP_BUILD)/final)
	$(call xprop_run,$(XPROP_BUILD)/final,run $(BIST_TOP_RUN))

# The output named in the case is driven by a register without reset in a
# copy of the netlist. The run must fail on that output alone.
xprop-final-top-case:
	python3 scripts/xprop_break_output.py $(XPROP_TOP_NETLIST) --case $(XPROP_CASE) \
	  --out $(XPROP_BUILD)/case/netlist.v
	$(call xprop_bench,$(XPROP_BUILD)/case/netlist.v,$(XPROP_BUILD)/case)
	! ( $(call xprop_run,$(XPROP_BUILD)/case,run $(BIST_TOP_RUN) with $(XPROP_CASE)) )
	grep -q 'XPROP FAIL: 1 of ' $(XPROP_BUILD)/case/report.txt
	grep -q "^$$(grep -v '^#' $(XPROP_CASE)) .* FAIL$$" $(XPROP_BUILD)/case/report.txt
