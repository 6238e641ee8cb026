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

clean:
	rm -rf $(BUILD)/*
