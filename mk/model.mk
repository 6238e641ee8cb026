# ----------------------------------------------------------------------
# model.mk             Protocol model checks and reference self-test
# ----------------------------------------------------------------------

MODEL_BUILD   := $(BUILD)/model
MODEL_NAMES   := buffer_protocol tracker_pipeline
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
VERILATOR     ?= verilator

.PHONY: model model-selftest

# ----------------------------------------------------------------------
# Murphi models
# ----------------------------------------------------------------------

# Each checker exits non-zero on a failed property, a deadlock or an
# unexpected message. The time limit keeps the models at their cut size.
model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).log)

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.checker
	timeout $(MODEL_SECONDS) $< > $@.run 2>&1 || { tail -40 $@.run; exit 1; }
	mv $@.run $@
	grep -A2 '^State Space Explored' $@

# ----------------------------------------------------------------------
# Reference model self-test
# ----------------------------------------------------------------------

MODEL_SELFTEST_FILES := rtl/dmu_pkg.sv model/dmu_ref_pkg.sv tests/model/ref_selftest.sv

model-selftest: $(MODEL_SELFTEST_FILES)
	mkdir -p $(MODEL_BUILD)
	$(VERILATOR) --binary -Wno-fatal -Wno-WIDTHEXPAND --top-module ref_selftest \
	  -Mdir $(MODEL_BUILD)/selftest $(MODEL_SELFTEST_FILES) > $(MODEL_BUILD)/selftest_build.log 2>&1
	$(MODEL_BUILD)/selftest/Vref_selftest | grep -E '^[0-9]+ passed, [0-9]+ failed$$' | tee $(MODEL_BUILD)/selftest.log
	grep -q ' 0 failed$$' $(MODEL_BUILD)/selftest.log
