# ----------------------------------------------------------------------
# fill_case.mk         Fill drop cases against the start-only fill writer
# ----------------------------------------------------------------------

FILL_CASE_BUILD := $(BUILD)/fill_case

.PHONY: bench-fill-drop-case

# The patch puts back the fill writer that dropped an unknown buffer's row
# only at the start of a tile. The noc run must fail on it, in the drop cases.
bench-fill-drop-case:
	rm -rf $(FILL_CASE_BUILD)
	mkdir -p $(FILL_CASE_BUILD)
	cp -r rtl tb model $(FILL_CASE_BUILD)/
	patch -d $(FILL_CASE_BUILD) -p1 < tests/cases/fill_drop_start_only.patch
	cd $(FILL_CASE_BUILD) && verilator --binary --timing -Wno-fatal -j $(BENCH_THREADS) --top-module dmu_tb \
	  -Mdir obj -f tb/bench.f > build.log 2>&1
	cd $(FILL_CASE_BUILD) && ./obj/Vdmu_tb +verilator+quiet +test=noc +period_ns=$(BENCH_PERIOD) > noc.log 2>&1 || true
	! grep -qx 'BENCH PASS' $(FILL_CASE_BUILD)/noc.log
	grep 'BENCH FAIL at' $(FILL_CASE_BUILD)/noc.log
	grep -q 'noc fill dropping the first row' $(FILL_CASE_BUILD)/noc.log
