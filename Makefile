# ======================================================================
# Makefile
# Build, check and sign-off targets of padauk_lora
# ======================================================================

SHELL := /bin/bash

.DEFAULT_GOAL := synth

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their
# dates, so a fresh checkout over a kept build folder rebuilds nothing.
# Each stamp holds the checksums of one stage's inputs and is rewritten
# only when they differ.
STAMP_synth = design.json $(DESIGN_FILES) constraints/func.sdc tools/synth.tcl tools/synthesis.mk COLUMNS=$(COLUMNS)

# Release 1.3: the patched copy of the sources
ECO_PATCHES      = $(sort $(wildcard eco/*.patch))
STAMP_eco_src    = design.json scripts/eco_source.py $(ECO_PATCHES) \
                   $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*/*.sv tb/*/*.txt))

build/stamps/%.md5: FORCE
	@mkdir -p $(@D)
	@for item in $(STAMP_$*); do \
	  if [ -f "$$item" ]; then md5sum "$$item"; else echo "$$item"; fi; \
	done > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

include tools/synthesis.mk
include tools/simulation.mk
include tools/equivalence.mk
include tools/layout.mk
include tools/checks.mk
include tools/eco.mk

SIGNOFF_CONFIG ?= signoff/padauk_lora.toml
SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_CORES  ?= 4
PLACED_DEF     ?= build/place/padauk_lora.place.def

# ----------------------------------------------------------------------
# Release 1.3: patched copy of the sources
# ----------------------------------------------------------------------

# Every RTL and testbench change of release 1.3 is a patch under eco/,
# applied to a copy in build/eco/src, so that the sources of release 1.2
# stay as they are and make rebuilds its routed database
build/eco/src/design.json: build/stamps/eco_src.md5
	python3 scripts/eco_source.py --out build/eco/src $(ECO_PATCHES)

.PHONY: eco-src
eco-src: build/eco/src/design.json

# Unit benches and the two-column bench of the patched copy
.PHONY: eco-unit eco-bench-two-columns
eco-unit: eco-src
	$(MAKE) --no-print-directory unit UNIT_TB=build/eco/src/tb UNIT_DIR=build/eco/unit \
	  DESIGN_FILES='$(ECO_DESIGN_FILES)'

eco-bench-two-columns: eco-src
	$(MAKE) --no-print-directory bench-two-columns BENCH_DESIGN=build/eco/src/design.json \
	  TWO_COLUMN_DIR=build/eco/bench-two-columns TWO_COLUMN_MISSES=eco/two_column_misses.txt

# ----------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------

.PHONY: model-tests
model-tests:
	python3 -m pytest -q tests

FLOORPLAN_DEF    ?= build/place/padauk_lora.place.def
FLOORPLAN_CHAINS ?= build/place/scan_chains.txt
FLOORPLAN_FLAGS  ?=

.PHONY: floorplan-check
floorplan-check:
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --chains $(FLOORPLAN_CHAINS) $(FLOORPLAN_FLAGS)

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

.PHONY: signoff-ci
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff-ci

# Release 1.2's whole sign-off, from a clean build to GDS: the layout,
# the command on its configuration and the project's own checks on the
# routed block. The checks run after the command, also when it fails,
# and every result is listed.
SIGNOFF_FULL_CORES ?= 8
SIGNOFF_FLAGS      ?=
OWN_CHECKS         := floorplan-check scan-shift reset-check utilization slvt-share stage-slack engine-window

.PHONY: signoff-1.2 release-1.2
signoff-1.2:
	$(MAKE) --no-print-directory final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_CORES) $(SIGNOFF_FLAGS) --out build/signoff || status=1; \
	for check in $(OWN_CHECKS); do \
	  echo "==== $$check"; \
	  $(MAKE) --no-print-directory $$check CHECK_NETLIST=build/final/$(DESIGN_TOP).v || { echo "==== $$check failed"; status=1; }; \
	done; \
	exit $$status

# Release 1.2 with the release bars. Nothing may be open, so
# signoff/pending must hold no row.
release-1.2:
	$(MAKE) --no-print-directory signoff-1.2 SIGNOFF_FLAGS=--release

# ----------------------------------------------------------------------
# Release 1.3: the metal-only change
# ----------------------------------------------------------------------

# Release 1.3 is release 1.2's routed block with the change in its metal
# layers (build/eco), signed off by its own configuration. Each own check
# runs on the changed layout as eco-CHECK.
ECO_CONFIG     ?= signoff/padauk_lora_eco.toml
ECO_CHECK_VARS  = CHECK_DIR=build/eco/checks CHECK_REPORTS=build/eco/reports \
                  CHECK_DEF=build/eco/final/$(DESIGN_TOP).def CHECK_SPEF=build/eco/final/$(DESIGN_TOP).spef \
                  CHECK_NETLIST=build/eco/final/$(DESIGN_TOP).v CHECK_CHAINS=build/eco/place/scan_chains.txt \
                  FLOORPLAN_DEF=build/eco/final/$(DESIGN_TOP).def FLOORPLAN_CHAINS=build/eco/place/scan_chains.txt \
                  FLOORPLAN_FLAGS='--routed --used-spares build/eco/place/5_4_eco_spares.txt' SIGNOFF_OUT=build/signoff-eco \
                  DESIGN_FILES='$(ECO_DESIGN_FILES)'
ECO_OWN_CHECKS := $(OWN_CHECKS:%=eco-%)

.PHONY: $(ECO_OWN_CHECKS)
$(ECO_OWN_CHECKS): eco-%: eco-src
	$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)

# The whole sign-off of release 1.3, from a clean build to GDS: release
# 1.2's layout, the change on it, the command on the change's
# configuration and the own checks on the changed layout
.PHONY: signoff release
signoff:
	$(MAKE) --no-print-directory eco-src eco-synth eco-final
	@status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_FULL_CORES) $(SIGNOFF_FLAGS) --out build/signoff-eco || status=1; \
	for check in $(ECO_OWN_CHECKS); do \
	  echo "==== $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "==== $$check failed"; status=1; }; \
	done; \
	exit $$status

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------

# Hand-off set: the views and the stage-slack report of the routed
# block, read back and listed with their checksums, the commit and the
# run. handoff gives release 1.3's and handoff-1.2 release 1.2's. The
# top level keeps release 1.2's LEF and SDC, so release 1.3's, written
# again from the changed layout, must hold the same lines, and 1.2's
# files stand in the hand-off set.
HANDOFF_RUN ?= unrecorded

# clk insertion delay of the views at SS and FF (ps), as the integration
# notes give it
HANDOFF_INSERTION ?= slow 293.3 fast 187.6

.PHONY: handoff handoff-1.2
handoff-1.2: views
	$(MAKE) --no-print-directory stage-slack
	cp $(CHECK_REPORTS)/stage_slack.rpt $(VIEWS_DIR)/
	$(MAKE) --no-print-directory views-check VIEWS_CHECK_DIR=$(VIEWS_DIR) VIEWS_INSERTION="$(HANDOFF_INSERTION)"
	python3 scripts/views_manifest.py --views $(VIEWS_DIR) --top $(DESIGN_TOP) --run '$(HANDOFF_RUN)' \
	  --def $(FINAL_DIR)/$(DESIGN_TOP).def

handoff: handoff-1.2 eco-views
	python3 scripts/compare_views.py --old $(VIEWS_DIR) --new build/eco/views --top $(DESIGN_TOP) \
	  --same lef func.sdc shift.sdc --keep-old --report build/eco/compare_1.2.txt
	$(MAKE) --no-print-directory stage-slack $(ECO_CHECK_VARS)
	cp build/eco/reports/stage_slack.rpt build/eco/views/
	$(MAKE) --no-print-directory views-check VIEWS_CHECK_DIR=build/eco/views VIEWS_INSERTION="$(HANDOFF_INSERTION)"
	python3 scripts/views_manifest.py --views build/eco/views --top $(DESIGN_TOP) --run '$(HANDOFF_RUN)' \
	  --def build/eco/final/$(DESIGN_TOP).def --used-spares build/eco/place/5_4_eco_spares.txt
	cp build/eco/compare_1.2.txt build/eco/views/

# Window of the engine's clock against the mean port-register arrival,
# from the port slacks of the last whole sign-off run
SIGNOFF_OUT ?= build/signoff

.PHONY: engine-window
engine-window:
	python3 scripts/engine_window.py --signoff $(SIGNOFF_OUT) --report $(SIGNOFF_OUT)-engine-window.rpt

.PHONY: early
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_CORES) --out build/signoff-early

.PHONY: early-synth
early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) -j $(SIGNOFF_CORES) --out build/signoff-early-synth

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# Release 1.3's patched copy: its benches, and the command's bench,
# coverage and mutants on it
ECO_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: eco-signoff-ci
eco-signoff-ci: eco-src
	signoff run $(ECO_CONFIG) --only $(ECO_SIGNOFF_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff-eco-ci

# Each stage is its own make call, so that later stages see the files of earlier ones
CI_STAGES := model-tests unit bench-two-columns reset-check synth place floorplan-check scan-shift equiv signoff-ci early \
             eco-unit eco-bench-two-columns eco-reset-check eco-signoff-ci

.PHONY: ci test
ci:
	@for stage in $(CI_STAGES); do \
	  echo "==== $$stage"; \
	  $(MAKE) --no-print-directory $$stage || { echo "==== $$stage failed"; exit 1; }; \
	done

test: ci
