# ----------------------------------------------------------------------
# equiv.mk             Equivalence reference, job and proof commands
# ----------------------------------------------------------------------

EQUIV_STAGES_SCRIPT := tools/synth_stages.tcl
EQUIV_JOB_TEMPLATE  := tools/equiv_job.yaml.in
EQUIV_BUDGET_S      ?= 300

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_list   = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(1)))

# ----------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------

# Word-level model of the RTL: top, libraries, removed outputs, black
# boxes, defines, output file, sources
equiv_reference = $(SYNTH) ref --top $(1) \
                  $(foreach lib,$(2),--lib $(lib)) \
                  $(foreach port,$(3),--remove-port $(port)) \
                  $(foreach box,$(4),--blackbox $(box)) \
                  $(foreach define,$(5),-D $(define)) \
                  --findings $(6).findings -o $(6) $(7)

# ----------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------

# A check across several clocks needs the control rule off; glitches and
# clock-domain crossings are then left to the sign-off checks.
equiv_control_rule = $(if $(word 2,$(1)),off,on)

# Job file from the template: top, libraries, clocks, constants as
# name=value, hint folders, output file
equiv_job = sed -e 's|@TOP@|$(1)|' \
                -e 's|@LIBERTY@|$(call equiv_list,$(realpath $(2)))|' \
                -e 's|@CLOCKS@|$(call equiv_list,$(3))|' \
                -e 's|@CONSTANTS@|$(subst =,: ,$(call equiv_list,$(4)))|' \
                -e 's|@CONTROL_RULE@|$(call equiv_control_rule,$(3))|' \
                -e 's|@HINTS@|$(call equiv_list,$(5))|' \
                -e 's|@THREADS@|$(THREADS)|' \
                -e 's|@BUDGET_S@|$(EQUIV_BUDGET_S)|' \
                $(EQUIV_JOB_TEMPLATE) > $(6)

# ----------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------

# The checker refuses paths through the build link and inputs in its
# working folder, so it runs in the real folder with its inputs in in/.
# Only exit 0 is a proof; 2 means no answer within the budget.
equiv_prove = cd "$$(realpath $(1))" && started=$$SECONDS && status=0 && \
              { $(EQUIV_RUN) job.yaml > out/run.txt 2>&1 || status=$$?; } && \
              { grep -h "Verdict" out/run.txt | sed 's/^.*\] //' || true; } && \
              echo "equiv: $(1) exit $$status in $$((SECONDS - started)) s" && \
              exit $$status
