# ======================================================================
# Makefile
# Build, check and sign-off targets of padauk_lora
# ======================================================================

SHELL := /bin/bash

.DEFAULT_GOAL := synth

include tools/synthesis.mk
include tools/simulation.mk
include tools/equivalence.mk
include tools/layout.mk

SIGNOFF_CONFIG ?= signoff/padauk_lora.toml
SIGNOFF_CHECKS ?= lock,design,bench
SIGNOFF_CORES  ?= 4
PLACED_DEF     ?= build/place/padauk_lora.place.def

# ----------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------

.PHONY: model-tests
model-tests:
	python3 -m pytest -q tests

.PHONY: floorplan-check
floorplan-check:
	python3 scripts/check_floorplan.py

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

.PHONY: signoff-ci
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff-ci

.PHONY: early
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_CORES) --out build/signoff-early

.PHONY: early-synth
early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) -j $(SIGNOFF_CORES) --out build/signoff-early-synth

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# Each stage is its own make call, so that later stages see the files of earlier ones
CI_STAGES := model-tests unit synth place floorplan-check equiv signoff-ci early

.PHONY: ci test
ci:
	@for stage in $(CI_STAGES); do \
	  echo "==== $$stage"; \
	  $(MAKE) --no-print-directory $$stage || { echo "==== $$stage failed"; exit 1; }; \
	done

test: ci
