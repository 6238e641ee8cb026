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
# the project's own measurements and the hand-off views, in the runs that
# sign-off names. The slice's sign-off runs beside the top's layout, which
# needs only the slice's views. The router's leftover violations go to the
# routing ECO, up to three rounds, and three rounds of the timing ECO
# follow, the second keeping 15 ps of setup in hand and the third copying
# no clock gate, only levelling the second's copies with pads, each with up
# to three routing ECO rounds where its own routing leaves violations. The
# slice's views are
# written before the top is synthesized, which times the slices by them.
# Thread counts are those that the runs were built with, so that they repeat
# exactly. The top's sign-off takes 10 jobs, since at 12, beside other
# runs, it runs out of memory. A failing check does not stop the others;
# make fails at the end if any failed. The wall time of each part goes to
# signoff/wall_time.txt. SIGNOFF_RECORD=--record renews runs/signoff.csv
# from this run's figures, after a change that moves them.
SIGNOFF_SLICE_RUN = $(shell sed -n 's/^run *= *"\(.*\)"/\1/p' signoff/dmu_slice.toml)
SIGNOFF_TOP_RUN   = $(shell sed -n 's/^run *= *"\(.*\)"/\1/p' signoff/dmu.toml)
SIGNOFF_RUNS      = SLICE_RUN=$(SIGNOFF_SLICE_RUN) TOP_RUN=$(SIGNOFF_TOP_RUN)
SIGNOFF_TOP_DRC   = $(BUILD)/dmu/reports/asap7/dmu/$(SIGNOFF_TOP_RUN)/5_route_drc.rpt
SIGNOFF_JOBS      ?= 10
SIGNOFF_RECORD    ?=
SIGNOFF_WALL      = $(BUILD)/signoff/wall_time.txt
signoff_mark      = echo "$$(date -u +%FT%TZ) $(1)" >> $(SIGNOFF_WALL)

signoff:
	mkdir -p $(BUILD)/signoff
	rm -f $(BUILD)/signoff/dmu_slice.status
	: > $(SIGNOFF_WALL)
	$(call signoff_mark,start)
	$(MAKE) gds-slice THREADS=8 $(SIGNOFF_RUNS)
	$(MAKE) views-slice $(SIGNOFF_RUNS)
	$(call signoff_mark,slice layout and views done)
	( signoff run signoff/dmu_slice.toml -j 4 $(SIGNOFF_RECORD) --out $(BUILD)/signoff/dmu_slice \
	    > $(BUILD)/signoff/dmu_slice.log 2>&1; echo $$? > $(BUILD)/signoff/dmu_slice.status; \
	  $(call signoff_mark,slice sign-off done) ) &
	$(MAKE) place-top THREADS=8 $(SIGNOFF_RUNS)
	$(MAKE) route-top THREADS=4 $(SIGNOFF_RUNS)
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
	$(MAKE) timing-eco-top TOP_ECO_SETUP_MARGIN=15 TOP_ECO_GATE_COPIES=0 THREADS=6 $(SIGNOFF_RUNS)
	for round in 1 2 3; do \
	  grep -q "violation type" $(dir $(SIGNOFF_TOP_DRC))5_route_eco_drc.rpt || break; \
	  $(MAKE) eco-route-top THREADS=6 $(SIGNOFF_RUNS) || true; \
	done
	$(MAKE) gds-top $(SIGNOFF_RUNS)
	$(MAKE) slew-eco-top THREADS=4 $(SIGNOFF_RUNS)
	for round in 1 2 3; do \
	  grep -q "violation type" $(dir $(SIGNOFF_TOP_DRC))5_route_eco_drc.rpt || break; \
	  $(MAKE) eco-route-top THREADS=6 $(SIGNOFF_RUNS) || true; \
	done
	$(MAKE) gds-top $(SIGNOFF_RUNS)
	if [ -f flow/dmu/eco/$(SIGNOFF_TOP_RUN).tcl ]; then \
	  $(MAKE) signoff-eco-top THREADS=4 $(SIGNOFF_RUNS) || exit 1; \
	  for round in 1 2 3; do \
	    grep -q "violation type" $(dir $(SIGNOFF_TOP_DRC))5_route_eco_drc.rpt || break; \
	    $(MAKE) eco-route-top THREADS=6 $(SIGNOFF_RUNS) || true; \
	  done; \
	  $(MAKE) gds-top $(SIGNOFF_RUNS) || exit 1; \
	fi
	$(call signoff_mark,top layout done)
	while [ ! -f $(BUILD)/signoff/dmu_slice.status ]; do sleep 30; done
	failed=0; \
	[ "$$(cat $(BUILD)/signoff/dmu_slice.status)" = 0 ] || failed=1; \
	tail -1 $(BUILD)/signoff/dmu_slice.log; \
	signoff run signoff/dmu.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/dmu || failed=1; \
	$(call signoff_mark,top sign-off done); \
	for target in check-floorplan-top vt-share clock-report-levels flat-timing drop-sum \
	              bist-sim-final bist-sim-final-fault xprop-final-top; do \
	  $(MAKE) $$target $(SIGNOFF_RUNS) || failed=1; \
	done; \
	$(MAKE) scan-sim-top SCAN_STAGE=6_final $(SIGNOFF_RUNS) || failed=1; \
	$(MAKE) handoff $(SIGNOFF_RUNS) || failed=1; \
	$(MAKE) view-corners $(SIGNOFF_RUNS) || failed=1; \
	$(MAKE) picture-top $(SIGNOFF_RUNS) || failed=1; \
	$(call signoff_mark,own checks done); \
	exit $$failed

clean:
	rm -rf $(BUILD)/*
