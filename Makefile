# ----------------------------------------------------------------------
# Makefile             DMU build, checks and hand-off views
# ----------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
BUILD        ?= build
THREADS      ?= 4
export THREADS

.DEFAULT_GOAL := all

# ----------------------------------------------------------------------
# Tool settings and stage recipes
# ----------------------------------------------------------------------

include tools/tools.mk
-include $(sort $(wildcard mk/*.mk))

# ----------------------------------------------------------------------
# Top-level goals
# ----------------------------------------------------------------------

.PHONY: all ci signoff clean

all: place-slice place-top

ci:
	bash .ci/run

# Every level from a clean checkout to GDS, the sign-off command on each,
# and the project's own measurements, in the runs that sign-off names.
# The router's leftover violations go to the routing ECO, up to three
# rounds, and two rounds of the timing ECO follow, the second keeping
# 15 ps of setup in hand, each with up to three routing ECO rounds where
# its own routing leaves violations. The slice's views are written before
# the top is synthesized, which times the slices by them. The thread counts
# are those that the runs were built with, so that they repeat exactly. A failing measurement does
# not stop the others; make fails at the end if any failed.
SIGNOFF_SLICE_RUN = $(shell sed -n 's/^run *= *"\(.*\)"/\1/p' signoff/dmu_slice.toml)
SIGNOFF_TOP_RUN   = $(shell sed -n 's/^run *= *"\(.*\)"/\1/p' signoff/dmu.toml)
SIGNOFF_RUNS      = SLICE_RUN=$(SIGNOFF_SLICE_RUN) TOP_RUN=$(SIGNOFF_TOP_RUN)
SIGNOFF_TOP_DRC   = $(BUILD)/dmu/reports/asap7/dmu/$(SIGNOFF_TOP_RUN)/5_route_drc.rpt

signoff:
	$(MAKE) gds-slice THREADS=8 $(SIGNOFF_RUNS)
	$(MAKE) views-slice $(SIGNOFF_RUNS)
	$(MAKE) place-top route-top THREADS=8 $(SIGNOFF_RUNS)
	for round in 1 2 3; do \
	  drc=$(dir $(SIGNOFF_TOP_DRC))5_route_eco_drc.rpt; [ -f $$drc ] || drc=$(SIGNOFF_TOP_DRC); \
	  grep -q "violation type" $$drc || break; \
	  $(MAKE) eco-route-top $(SIGNOFF_RUNS) || true; \
	done
	$(MAKE) gds-top $(SIGNOFF_RUNS)
	for margin in 5 15; do \
	  $(MAKE) timing-eco-top TOP_ECO_SETUP_MARGIN=$$margin THREADS=6 $(SIGNOFF_RUNS) || exit 1; \
	  for round in 1 2 3; do \
	    grep -q "violation type" $(dir $(SIGNOFF_TOP_DRC))5_route_eco_drc.rpt || break; \
	    $(MAKE) eco-route-top THREADS=6 $(SIGNOFF_RUNS) || true; \
	  done; \
	  $(MAKE) gds-top $(SIGNOFF_RUNS) || exit 1; \
	done
	$(MAKE) views-top $(SIGNOFF_RUNS)
	failed=0; \
	signoff run signoff/dmu_slice.toml -j $(THREADS) --out $(BUILD)/signoff/dmu_slice || failed=1; \
	signoff run signoff/dmu.toml -j $(THREADS) --out $(BUILD)/signoff/dmu || failed=1; \
	for target in check-floorplan-top vt-share clock-report-levels flat-timing drop-sum \
	              bist-sim-final bist-sim-final-fault; do \
	  $(MAKE) $$target $(SIGNOFF_RUNS) || failed=1; \
	done; \
	$(MAKE) scan-sim-top SCAN_STAGE=6_final $(SIGNOFF_RUNS) || failed=1; \
	exit $$failed

clean:
	rm -rf $(BUILD)/*
