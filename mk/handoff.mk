# ----------------------------------------------------------------------
# handoff.mk           Hand-off views of the top and the slice
# ----------------------------------------------------------------------

HANDOFF            = $(BUILD)/handoff
HANDOFF_LOGS       = $(BUILD)/logs/handoff
HANDOFF_CORNERS    = slow:SS typical:TT fast:FF
HANDOFF_MODES      = func shift bist tap

# The runs that sign-off judges
handoff_var        = $(shell sed -n 's/^$(2) *= *"\(.*\)"/\1/p' signoff/$(1).toml)
HANDOFF_TOP_RUN    = $(call handoff_var,dmu,run)
HANDOFF_SLICE_RUN  = $(call handoff_var,dmu_slice,run)
HANDOFF_TOP_SLICE  = $(call handoff_var,dmu,slice_run)
HANDOFF_TOP_DB     = $(BUILD)/dmu/results/asap7/dmu/$(HANDOFF_TOP_RUN)
HANDOFF_SLICE_DB   = $(BUILD)/dmu_slice/results/asap7/dmu_slice/$(HANDOFF_SLICE_RUN)

# The scan chain generator writes here
HANDOFF_SCAN_CHAINS = $(HANDOFF)/dmu_scan_chains.txt

# Every input must be there and not empty
handoff_need = for file in $(1); do \
                 [ -s $$file ] || { echo "handoff: $$file is missing or empty" >&2; exit 1; }; \
               done

# One session of the router: script, log, then the file that it must write
handoff_session = $(PNR_RUN) $(1) > $(HANDOFF_LOGS)/$(notdir $(2)).log 2>&1 || \
                  { tail -n 20 $(HANDOFF_LOGS)/$(notdir $(2)).log; echo "handoff: $(notdir $(2)) failed" >&2; exit 1; }; \
                  $(call handoff_need,$(2))

.PHONY: handoff handoff-runs handoff-slice handoff-top handoff-scan

handoff: handoff-top handoff-scan
	cd $(HANDOFF) && sha256sum $$(ls | grep -v '^MANIFEST') > MANIFEST.sha256
	{ echo "top run   $(HANDOFF_TOP_RUN)"; \
	  echo "slice run $(HANDOFF_SLICE_RUN)"; \
	  echo "commit    $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . || echo ' with local changes')"; \
	} > $(HANDOFF)/MANIFEST
	ls -l $(HANDOFF)

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

# The top must have been built on the slice run that sign-off judges.
handoff-runs:
	test -n "$(HANDOFF_TOP_RUN)" && test -n "$(HANDOFF_SLICE_RUN)"
	[ "$(HANDOFF_TOP_SLICE)" = "$(HANDOFF_SLICE_RUN)" ] || \
	  { echo "handoff: the top names slice run $(HANDOFF_TOP_SLICE), sign-off judges $(HANDOFF_SLICE_RUN)" >&2; exit 1; }
	$(call handoff_need,$(foreach file,6_final.odb 6_final.gds 6_final.v 6_final.spef 1_2_yosys.v, \
	  $(HANDOFF_TOP_DB)/$(file) $(HANDOFF_SLICE_DB)/$(file)))
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)

# ----------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------

# The abstract and Liberty are the views that the top was built and
# signed off with, brought up to date by their own rules. ASAP7 has one
# set of extraction rules, so each corner's SPEF is the same extraction.
handoff-slice: handoff-runs
	$(MAKE) --no-print-directory views-slice SLICE_RUN=$(HANDOFF_SLICE_RUN)
	$(call handoff_need,$(SLICE_LEF_VIEW) $(SLICE_LIB_VIEWS))
	cp $(HANDOFF_SLICE_DB)/6_final.gds $(HANDOFF)/dmu_slice.gds
	cp $(HANDOFF_SLICE_DB)/6_final.v $(HANDOFF)/dmu_slice.v
	cp $(HANDOFF_SLICE_DB)/1_2_yosys.v $(HANDOFF)/dmu_slice_synth.v
	cp $(SLICE_LEF_VIEW) $(HANDOFF)/dmu_slice.lef
	for corner in $(HANDOFF_CORNERS); do \
	  name=$${corner%%:*}; \
	  cp $(TOP_VIEWS)/dmu_slice_$$name.lib $(HANDOFF)/dmu_slice_$$name.lib; \
	  cp $(HANDOFF_SLICE_DB)/6_final.spef $(HANDOFF)/dmu_slice_$$name.spef; \
	done
	for mode in $(HANDOFF_MODES); do \
	  ODB_IN=$(HANDOFF_SLICE_DB)/6_final.odb SPEF_IN=$(HANDOFF_SLICE_DB)/6_final.spef \
	  MODE_SDC=constraints/dmu_slice/$$mode.sdc SDC_OUT=$(HANDOFF)/dmu_slice_$$mode.sdc \
	  CORNER_LIBS="$(call slice_corner_libs,SS)" \
	  $(call handoff_session,flow/dmu/views_sdc.tcl,$(HANDOFF)/dmu_slice_$$mode.sdc); \
	done

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

# The top's GDS already holds the slices, which the finish stage merges.
# Each corner's model is written in a session of its own, with the
# slice's model of that corner.
handoff-top: handoff-slice
	cp $(HANDOFF_TOP_DB)/6_final.gds $(HANDOFF)/dmu.gds
	cp $(HANDOFF_TOP_DB)/6_final.v $(HANDOFF)/dmu.v
	cp $(HANDOFF_TOP_DB)/1_2_yosys.v $(HANDOFF)/dmu_synth.v
	ODB_IN=$(HANDOFF_TOP_DB)/6_final.odb LEF_OUT=$(HANDOFF)/dmu.lef \
	$(call handoff_session,flow/dmu/slice_abstract.tcl,$(HANDOFF)/dmu.lef)
	for corner in $(HANDOFF_CORNERS); do \
	  name=$${corner%%:*}; code=$${corner##*:}; \
	  cp $(HANDOFF_TOP_DB)/6_final.spef $(HANDOFF)/dmu_$$name.spef; \
	  ODB_IN=$(HANDOFF_TOP_DB)/6_final.odb SPEF_IN=$(HANDOFF_TOP_DB)/6_final.spef \
	  MODE_SDC=constraints/dmu/func.sdc LIB_OUT=$(HANDOFF)/dmu_$$name.lib CELL_NAME=dmu CORNER_NAME=$$name \
	  CORNER_LIBS="$$(echo '$(call top_corner_libs,SS)' | sed "s/_SS_/_$${code}_/g") $(HANDOFF)/dmu_slice_$$name.lib" \
	  $(call handoff_session,flow/dmu/views_timing.tcl,$(HANDOFF)/dmu_$$name.lib); \
	done
	for mode in $(HANDOFF_MODES); do \
	  ODB_IN=$(HANDOFF_TOP_DB)/6_final.odb SPEF_IN=$(HANDOFF_TOP_DB)/6_final.spef \
	  MODE_SDC=constraints/dmu/$$mode.sdc SDC_OUT=$(HANDOFF)/dmu_$$mode.sdc \
	  CORNER_LIBS="$(call top_corner_libs,SS) $(HANDOFF)/dmu_slice_slow.lib" \
	  $(call handoff_session,flow/dmu/views_sdc.tcl,$(HANDOFF)/dmu_$$mode.sdc); \
	done

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

handoff-scan: handoff-slice
	$(MAKE) --no-print-directory scan-chains-top TOP_RUN=$(HANDOFF_TOP_RUN) SLICE_RUN=$(HANDOFF_SLICE_RUN) \
	  SCAN_STAGE=6_final SCAN_CHAINS_OUT=$(HANDOFF_SCAN_CHAINS)
	$(call handoff_need,$(HANDOFF_SCAN_CHAINS))

# ----------------------------------------------------------------------
# Corner order of the timing views
# ----------------------------------------------------------------------

# A view written with several corners loaded takes the slow corner's
# clock-to-output at every corner. Each level's views must fall from SS
# to TT to FF in clock-to-output and in clock tree path.
.PHONY: view-corners view-corners-case
view-corners:
	for level in dmu_slice dmu; do \
	  python3 scripts/view_corners.py --level $$level --ss $(HANDOFF)/$${level}_slow.lib \
	    --tt $(HANDOFF)/$${level}_typical.lib --ff $(HANDOFF)/$${level}_fast.lib || exit 1; \
	done

# The slow view given as the fast one, and a view without an output arc,
# must both be refused.
view-corners-case:
	python3 scripts/view_corners.py --level case --ss tests/cases/view_slow.lib \
	  --tt tests/cases/view_typical.lib --ff tests/cases/view_fast.lib
	! python3 scripts/view_corners.py --level case --ss tests/cases/view_slow.lib \
	  --tt tests/cases/view_typical.lib --ff tests/cases/view_slow.lib
	! python3 scripts/view_corners.py --level case --ss tests/cases/view_slow.lib \
	  --tt tests/cases/view_typical.lib --ff tests/cases/view_no_arc.lib
