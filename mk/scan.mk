# ----------------------------------------------------------------------
# scan.mk              Scan chain reports and shift simulation
# ----------------------------------------------------------------------

SCAN_BUILD        := $(BUILD)/scan
SCAN_CELL_MODELS   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MACRO_LEFS    = $(foreach macro,fakeram_256x128 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# Stage whose database is simulated
SCAN_STAGE        ?= 3_place

SCAN_SLICE_RESULTS = $(BUILD)/dmu_slice/results/asap7/dmu_slice/$(or $(SLICE_RUN),base)
SCAN_SLICE_CHAINS  = $(SCAN_SLICE_RESULTS)/scan_chains.json
SCAN_SLICE_STAGE  ?= $(SCAN_STAGE)
SCAN_SLICE_NETLIST = $(SCAN_BUILD)/dmu_slice/$(SCAN_SLICE_STAGE).v

SCAN_TOP_RESULTS   = $(BUILD)/dmu/results/asap7/dmu/$(or $(TOP_RUN),base)
SCAN_TOP_CHAINS    = $(SCAN_TOP_RESULTS)/scan_chains.json
SCAN_TOP_NETLIST   = $(SCAN_BUILD)/dmu/$(SCAN_STAGE).v

# Chain definitions of the top: from the stage named on the command line,
# else from the latest database of the run
SCAN_DEFS_STAGE    = $(if $(filter command line environment,$(origin SCAN_STAGE)),$(SCAN_STAGE),$(or \
                     $(basename $(notdir $(firstword $(wildcard $(SCAN_TOP_RESULTS)/6_final.odb \
                     $(SCAN_TOP_RESULTS)/5_route.odb $(SCAN_TOP_RESULTS)/4_cts.odb)))),$(SCAN_STAGE)))
SCAN_CHAINS_OUT   ?= $(SCAN_TOP_RESULTS)/dmu_scan_chains_$(SCAN_DEFS_STAGE).txt

.PHONY: scan-report scan-report-slice scan-report-top scan-report-case scan-report-outputs-case
.PHONY: scan-chains-top scan-sim scan-sim-slice scan-sim-top scan-sim-broken scan-sim-top-broken
.PHONY: scan-sim-lockup-case

scan-report: scan-report-slice scan-report-top
scan-sim: scan-sim-slice scan-sim-top

# ----------------------------------------------------------------------
# Chain reports
# ----------------------------------------------------------------------

# The slice's chains leave through lockup latches, since the top clocks
# what follows them from its own tree.
scan-report-slice:
	mkdir -p $(SCAN_BUILD)
	python3 scripts/scan_report.py $(SCAN_SLICE_CHAINS) --chains 4 --end-lockup \
	  | tee $(SCAN_BUILD)/dmu_slice_chains.txt

# The top's netlist shows where the slices' scan outputs go, which is what
# the slice's false path on them rests on.
scan-report-top:
	$(call scan_netlist,$(SCAN_TOP_RESULTS)/$(SCAN_STAGE).odb,$(SCAN_TOP_NETLIST))
	python3 scripts/scan_report.py $(SCAN_TOP_CHAINS) --chains 32 --netlist $(SCAN_TOP_NETLIST) \
	  | tee $(SCAN_BUILD)/dmu_chains.txt

# The hand-made chain file is unbalanced and ends a chain on a
# synchronizer, so the report must reject it.
scan-report-case:
	! python3 scripts/scan_report.py tests/cases/scan_chains_unbalanced.json --chains 4

# The hand-made top passes on its chain file alone, and must fail once its
# netlist shows one slice scan output on a register's data input and one
# on a port.
scan-report-outputs-case:
	mkdir -p $(SCAN_BUILD)
	python3 scripts/scan_report.py tests/cases/scan_top_outputs.json --chains 1
	! python3 scripts/scan_report.py tests/cases/scan_top_outputs.json --chains 1 \
	  --netlist tests/cases/scan_top_outputs_bad.v | tee $(SCAN_BUILD)/outputs_case.txt
	grep -q 'MISS u_slice_0/scan_out\[2\] reaches scan_out\[2\]' $(SCAN_BUILD)/outputs_case.txt
	grep -q 'MISS u_slice_0/scan_out\[3\] reaches port' $(SCAN_BUILD)/outputs_case.txt

# ----------------------------------------------------------------------
# Chain definitions
# ----------------------------------------------------------------------

# Traced from the database, so that they describe what was built, with
# each slice chain taken from the slice's own definition.
scan-chains-top:
	mkdir -p $(dir $(SCAN_CHAINS_OUT)) $(SCAN_BUILD)
	ODB_IN=$(SCAN_TOP_RESULTS)/$(SCAN_DEFS_STAGE).odb CHAINS_OUT=$(SCAN_CHAINS_OUT) \
	SCAN_FLOW=flow/scan BLOCK_CHAINS="dmu_slice $(SLICE_CHAINS)" RUN_NAME=$(or $(TOP_RUN),base) \
	  $(PNR_RUN) scripts/scan_chains.tcl > $(SCAN_BUILD)/dmu_chains_$(SCAN_DEFS_STAGE).log 2>&1 || \
	  { tail -n 20 $(SCAN_BUILD)/dmu_chains_$(SCAN_DEFS_STAGE).log; exit 1; }
	tail -n 1 $(SCAN_BUILD)/dmu_chains_$(SCAN_DEFS_STAGE).log
	test -s $(SCAN_CHAINS_OUT)

# ----------------------------------------------------------------------
# Netlists of the scanned databases
# ----------------------------------------------------------------------

scan_netlist = mkdir -p $(dir $(2)) && \
               ODB_IN=$(1) NETLIST_OUT=$(2) $(PNR_RUN) scripts/scan_netlist.tcl > $(2).log

# ----------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------

scan_bench = python3 scripts/scan_sim_bench.py --cell-models $(SCAN_CELL_MODELS) \
             $(foreach lef,$(SCAN_MACRO_LEFS),--lef $(lef)) $(1)

scan_run   = cd $(1) && $(SIM_RUN) -f files.f --top scan_shift_tb -nospecify > sim.log 2>&1; \
             status=$$?; tail -n 40 sim.log; exit $$status

scan-sim-slice:
	$(call scan_netlist,$(SCAN_SLICE_RESULTS)/$(SCAN_SLICE_STAGE).odb,$(SCAN_SLICE_NETLIST))
	$(call scan_bench,--chains $(SCAN_SLICE_CHAINS) --netlist $(SCAN_SLICE_NETLIST) \
	  --top dmu_slice --out $(SCAN_BUILD)/dmu_slice/sim)
	$(call scan_run,$(SCAN_BUILD)/dmu_slice/sim)

# The top enters scan mode through its TAP, with the resets held off, and
# shifts by the chain definitions of the same database.
scan-sim-top:
	$(MAKE) --no-print-directory scan-chains-top SCAN_STAGE=$(SCAN_STAGE)
	$(call scan_netlist,$(SCAN_SLICE_RESULTS)/$(SCAN_SLICE_STAGE).odb,$(SCAN_SLICE_NETLIST))
	$(call scan_netlist,$(SCAN_TOP_RESULTS)/$(SCAN_STAGE).odb,$(SCAN_TOP_NETLIST))
	$(call scan_bench,--chains $(SCAN_CHAINS_OUT) --expect-chains 32 --netlist $(SCAN_TOP_NETLIST) \
	  --netlist $(SCAN_SLICE_NETLIST) --top dmu --package rtl/dmu_pkg.sv \
	  --high rst_core_n --high rst_ring_n --out $(SCAN_BUILD)/dmu/sim)
	$(call scan_run,$(SCAN_BUILD)/dmu/sim)

# A copy of the top netlist with one top cell of chain 17 bypassed must
# fail, through the TAP as above.
scan-sim-top-broken:
	$(MAKE) --no-print-directory scan-chains-top SCAN_STAGE=$(SCAN_STAGE)
	$(call scan_netlist,$(SCAN_SLICE_RESULTS)/$(SCAN_SLICE_STAGE).odb,$(SCAN_SLICE_NETLIST))
	$(call scan_netlist,$(SCAN_TOP_RESULTS)/$(SCAN_STAGE).odb,$(SCAN_TOP_NETLIST))
	$(call scan_bench,--chains $(SCAN_CHAINS_OUT) --expect-chains 32 --netlist $(SCAN_TOP_NETLIST) \
	  --netlist $(SCAN_SLICE_NETLIST) --top dmu --package rtl/dmu_pkg.sv \
	  --high rst_core_n --high rst_ring_n --break-chain 17 --out $(SCAN_BUILD)/dmu/sim_broken)
	! ( $(call scan_run,$(SCAN_BUILD)/dmu/sim_broken) )

# The hand-made definitions leave a ring segment without its closing
# lockup latch, so the bench must refuse them before any shift.
scan-sim-lockup-case:
	mkdir -p $(SCAN_BUILD)
	! python3 scripts/scan_sim_bench.py --chains tests/cases/scan_chains_no_lockup.txt --expect-chains 2 \
	  --top dmu --report-only --out $(SCAN_BUILD)/lockup_case > $(SCAN_BUILD)/lockup_case.txt
	cat $(SCAN_BUILD)/lockup_case.txt
	grep -q 'MISS scan_in\[1\]: no lockup latch between .* (top/u_test/u_ring_clock_mux/u_mux) and .* (top/clk_core)' \
	  $(SCAN_BUILD)/lockup_case.txt

# A copy of the slice netlist with one cell of chain 1 bypassed must fail.
scan-sim-broken:
	$(call scan_netlist,$(SCAN_SLICE_RESULTS)/$(SCAN_SLICE_STAGE).odb,$(SCAN_SLICE_NETLIST))
	$(call scan_bench,--chains $(SCAN_SLICE_CHAINS) --netlist $(SCAN_SLICE_NETLIST) \
	  --top dmu_slice --break-chain 1 --out $(SCAN_BUILD)/dmu_slice/sim_broken)
	! ( $(call scan_run,$(SCAN_BUILD)/dmu_slice/sim_broken) )
