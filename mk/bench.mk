# ----------------------------------------------------------------------
# bench.mk             Testbench runs in Verilator and in the simulator
# ----------------------------------------------------------------------

include tools/sim.mk

BENCH_DEFINES  ?=
BENCH_BUILD    := $(BUILD)/tb$(if $(BENCH_DEFINES),_$(subst =,_,$(firstword $(BENCH_DEFINES))))
BENCH_THREADS  ?= 2
BENCH_PERIOD   ?= 1.0
BENCH_SOURCES  := $(shell sed -n 's/^\([a-z].*\.sv\)$$/\1/p' tb/bench.f) $(wildcard tb/*.svh)
BENCH_BINARY   := $(BENCH_BUILD)/obj/Vdmu_tb

# Runs, named as the documents cite them
BENCH_RUNS     := workload formats transpose noc backpressure tracker \
                  reset_core reset_ring reset_tap bist bist_fault ring

# One stuck bit in a macro of each kind, in four different slices
BENCH_STUCK    := u_slice_1.u_bank0:5:1,u_slice_3.u_bank1:77:0,u_slice_4.u_stage0:12:1,u_slice_6.u_stage1:40:0
BENCH_ARGS_bist_fault := +stuck_at=$(BENCH_STUCK)

# A run passes when its last line of its own is BENCH PASS and it printed
# no BENCH FAIL. Verilator's closing report lines start with a dash.
BENCH_JUDGE = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)

.PHONY: bench bench-sim

# ----------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------

$(BENCH_BINARY): tb/bench.f $(BENCH_SOURCES)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -j $(BENCH_THREADS) --top-module dmu_tb \
	  -Mdir $(BENCH_BUILD)/obj $(addprefix +define+,$(BENCH_DEFINES)) -f tb/bench.f \
	  > $(BENCH_BUILD)/build.log 2>&1

bench: $(BENCH_BINARY)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/$$run.log; \
	  begun=$$(date +%s.%N); \
	  case $$run in bist_fault) extra="$(BENCH_ARGS_bist_fault)";; *) extra="";; esac; \
	  $(BENCH_BINARY) +verilator+quiet +test=$$run $$extra +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
	  took=$$(awk -v a=$$begun -v b=$$(date +%s.%N) 'BEGIN { print b - a }'); \
	  if $(call BENCH_JUDGE,$$log); then \
	    passed=$$((passed + 1)); printf '%-14s pass  %5.1f s\n' $$run $$took; \
	  else \
	    failed=$$((failed + 1)); printf '%-14s FAIL  %5.1f s  %s\n' $$run $$took "$$(grep -m1 'BENCH FAIL' $$log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------

bench-sim:
	@mkdir -p $(BENCH_BUILD)/sim; passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/sim/$$run.log; \
	  case $$run in bist_fault) extra="$(BENCH_ARGS_bist_fault)";; *) extra="";; esac; \
	  if $(BENCH_SIM_RUN) $(addprefix $(BENCH_SIM_DEFINE) ,$(BENCH_DEFINES)) \
	       +test=$$run $$extra +period_ns=$(BENCH_PERIOD) > $$log 2>&1 \
	     && $(call BENCH_JUDGE,$$log); then \
	    passed=$$((passed + 1)); echo "$$run pass"; \
	  else \
	    failed=$$((failed + 1)); echo "$$run FAIL  $$(grep -m1 'BENCH FAIL' $$log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
