# ----------------------------------------------------------------------
# ci.mk                Landing checks called by .ci/run
# ----------------------------------------------------------------------

CI_RUN ?= ci

.PHONY: ci-bench ci-flow ci-checks

# ----------------------------------------------------------------------
# Bench, design description and lock
# ----------------------------------------------------------------------

# Mutants and coverage run at the top, where the bench stands. The slice is tested
# where it stands in the top's bench, so its runs repeat the same bench.
# The design is built with 12 buffers; the bench also runs at 24, the top
# of the allowed range, outside sign-off, because the mutant check reads
# the RTL with the design's own buffer count for every bench it runs.
ci-bench:
	signoff run signoff/dmu.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out $(BUILD)/signoff/ci-dmu-bench
	signoff run signoff/dmu_slice.toml --only lock,design,bench -j $(THREADS) \
	  --out $(BUILD)/signoff/ci-dmu_slice-bench
	$(MAKE) --no-print-directory bench BENCH_DEFINES=DMU_NUM_BUFFERS=24 BUILD=$(BUILD)/buffers24

# ----------------------------------------------------------------------
# Slice flow through placement
# ----------------------------------------------------------------------

ci-flow:
	$(MAKE) --no-print-directory place-slice SLICE_RUN=$(CI_RUN)

# ----------------------------------------------------------------------
# Floorplan, scan and model checks, each with its bad input
# ----------------------------------------------------------------------

ci-checks:
	$(MAKE) --no-print-directory check-floorplan-slice SLICE_RUN=$(CI_RUN)
	$(MAKE) --no-print-directory check-floorplan-slice-case
	$(MAKE) --no-print-directory scan-report-slice SLICE_RUN=$(CI_RUN)
	$(MAKE) --no-print-directory scan-report-case
	$(MAKE) --no-print-directory scan-report-outputs-case
	$(MAKE) --no-print-directory scan-sim-lockup-case
	$(MAKE) --no-print-directory clock-report-levels-case
	$(MAKE) --no-print-directory drop-sum-case
	$(MAKE) --no-print-directory vt-share-case
	$(MAKE) --no-print-directory check-floorplan-top-case
	$(MAKE) --no-print-directory view-corners-case
	$(MAKE) --no-print-directory model-selftest
