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

# Release 1.1: the patched copy and its synthesis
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
# Release 1.1: patched copy of the sources
# ----------------------------------------------------------------------

# Every RTL and testbench change of release 1.1 is a patch under eco/,
# applied to a copy in build/eco/src, so that the sources of release 1.0
# stay as they are
build/eco/src/design.json: build/stamps/eco_src.md5
	python3 scripts/eco_source.py --out build/eco/src $(ECO_PATCHES)

.PHONY: eco-src
eco-src: build/eco/src/design.json

# The frozen table's exceptions follow the ECO's edits: eco-frozen-list
# writes them into the configuration, and eco-frozen-check fails when
# the committed list differs
ECO_NAMES = build/eco/place/reports/5_4_eco_functional_names.txt

.PHONY: eco-frozen-list eco-frozen-check
eco-frozen-list: eco-layout
	python3 scripts/eco_frozen.py --names $(ECO_NAMES) --config $(ECO_CONFIG)

eco-frozen-check:
	python3 scripts/eco_frozen.py --names $(ECO_NAMES) --config $(ECO_CONFIG) --check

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

.PHONY: signoff-ci eco-signoff-ci
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff-ci

# Release 1.1's configuration on the patched copy
ECO_SIGNOFF_CHECKS ?= lock,design,bench
eco-signoff-ci: eco-src
	signoff run $(ECO_CONFIG) --only $(ECO_SIGNOFF_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff-eco-ci

# Release 1.1 is the functional ECO on the routed block of release 1.0:
# the patched copy of the sources, its synthesis and the ECO layout in
# build/eco, and its own checks there
ECO_CONFIG      ?= signoff/padauk_lora_eco.toml
ECO_CHECK_VARS   = CHECK_DIR=build/eco/checks CHECK_REPORTS=build/eco/reports \
                   CHECK_DEF=build/eco/final/$(DESIGN_TOP).def CHECK_SPEF=build/eco/final/$(DESIGN_TOP).spef \
                   CHECK_NETLIST=build/eco/final/$(DESIGN_TOP).v CHECK_CHAINS=build/eco/place/scan_chains.txt \
                   FLOORPLAN_DEF=build/eco/final/$(DESIGN_TOP).def FLOORPLAN_CHAINS=build/eco/place/scan_chains.txt \
                   FLOORPLAN_FLAGS=--routed \
                   DESIGN_FILES='$(ECO_DESIGN_FILES)'

# The whole sign-off of release 1.1, from a clean build to GDS: release
# 1.0's layout, the ECO on it, the command on the ECO configuration and
# the project's own checks on the ECO layout. The checks run after the
# command, also when it fails, and every result is listed.
SIGNOFF_FULL_CORES ?= 8
SIGNOFF_FLAGS      ?=
OWN_CHECKS         := floorplan-check scan-shift reset-check utilization slvt-share stage-slack

# Each own check on the ECO layout, as eco-CHECK
ECO_OWN_CHECKS := $(OWN_CHECKS:%=eco-%) eco-frozen-check

.PHONY: $(OWN_CHECKS:%=eco-%)
$(OWN_CHECKS:%=eco-%): eco-%: eco-src
	$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory eco-final eco-clock
	@status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_FULL_CORES) $(SIGNOFF_FLAGS) --out build/signoff-eco || status=1; \
	for check in $(ECO_OWN_CHECKS); do \
	  echo "==== $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "==== $$check failed"; status=1; }; \
	done; \
	exit $$status

# Release 1.1: the whole sign-off with the release bars, then the own
# checks. Nothing may be open, so signoff/pending must hold no row.
.PHONY: release
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# Release 1.0 alone, as it was signed off: its own configuration on its
# own layout, and the project's checks there
.PHONY: signoff-1.0 release-1.0
signoff-1.0:
	$(MAKE) --no-print-directory final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_CORES) $(SIGNOFF_FLAGS) --out build/signoff || status=1; \
	for check in $(OWN_CHECKS); do \
	  echo "==== $$check"; \
	  $(MAKE) --no-print-directory $$check CHECK_NETLIST=build/final/$(DESIGN_TOP).v || { echo "==== $$check failed"; status=1; }; \
	done; \
	exit $$status

release-1.0:
	$(MAKE) --no-print-directory signoff-1.0 SIGNOFF_FLAGS=--release

# Hand-off set of release 1.1: the views and the stage-slack report of
# the ECO layout, read back and listed with their checksums, the commit
# and the run, and the LEF compared with release 1.0's
HANDOFF_RUN ?= unrecorded

# clk insertion delay of the views at SS and FF (ps), as the integration
# notes give it. Measured again on the ECO layout of release 1.1 (run
# 17), it equals that of release 1.0 (run 14) to 0.1 ps.
HANDOFF_INSERTION     ?= slow 285.2 fast 187.9
HANDOFF_INSERTION_1.0 ?= slow 285.2 fast 187.9

.PHONY: handoff handoff-1.0
handoff: eco-final views
	$(MAKE) --no-print-directory LAYOUT_DIR=build/eco/place do-views
	$(MAKE) --no-print-directory stage-slack $(ECO_CHECK_VARS)
	cp build/eco/reports/stage_slack.rpt build/eco/views/
	$(MAKE) --no-print-directory views-check $(ECO_CHECK_VARS) VIEWS_CHECK_DIR=build/eco/views \
	  VIEWS_INSERTION="$(HANDOFF_INSERTION)"
	python3 scripts/views_manifest.py --views build/eco/views --top $(DESIGN_TOP) --run '$(HANDOFF_RUN)'
	@if cmp -s build/views/$(DESIGN_TOP).lef build/eco/views/$(DESIGN_TOP).lef; then \
	  echo "handoff: the LEF equals release 1.0's"; \
	else \
	  echo "handoff: the LEF differs from release 1.0's:"; \
	  diff build/views/$(DESIGN_TOP).lef build/eco/views/$(DESIGN_TOP).lef | head -n 20; \
	fi

handoff-1.0: views
	$(MAKE) --no-print-directory stage-slack
	cp $(CHECK_REPORTS)/stage_slack.rpt $(VIEWS_DIR)/
	$(MAKE) --no-print-directory views-check VIEWS_CHECK_DIR=$(VIEWS_DIR) VIEWS_INSERTION="$(HANDOFF_INSERTION_1.0)"
	python3 scripts/views_manifest.py --views $(VIEWS_DIR) --top $(DESIGN_TOP) --run '$(HANDOFF_RUN)'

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
CI_STAGES := model-tests unit bench-two-columns reset-check synth place floorplan-check scan-shift equiv signoff-ci early \
             eco-signoff-ci

.PHONY: ci test
ci:
	@for stage in $(CI_STAGES); do \
	  echo "==== $$stage"; \
	  $(MAKE) --no-print-directory $$stage || { echo "==== $$stage failed"; exit 1; }; \
	done

test: ci
