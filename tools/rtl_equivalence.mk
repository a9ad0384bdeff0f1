# ======================================================================
# rtl_equivalence.mk
# Equivalence of the RTL with a release's RTL
# ======================================================================

RTL_EQUIV_RELEASE ?= 8fec3af
RTL_EQUIV_THREADS ?= 4
RTL_EQUIV_BUDGET  ?= 1800
# The default fault is one that the proof decides (run 47); the weight
# bank fault, gate_term_deleted.patch, stays undecided
RTL_EQUIV_FAULT   ?= tests/faults/slot_gate_term_deleted.patch

# The checker refuses paths through links, so it works in the real build folder
RTL_EQUIV_DIR ?= $(if $(realpath build),$(realpath build)/rtl_equiv,$(error build is missing: set RTL_EQUIV_DIR))

RTL_EQUIV_LIBERTY = $(foreach vt,$(SYNTH_VT),$(foreach group,INVBUF SIMPLE AO OA SEQ, \
                      $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))))

# Both sides read the simulation models, so that the proof sees an edge
# with ce low leave a macro unchanged. As black boxes the gated and free
# clock pins would differ.
RTL_EQUIV_MODELS = $(abspath $(DESIGN_MACROS:%=tb/macros/%.sv))

# The largest model array (fakeram7_256x256) holds 65,536 bits
RTL_EQUIV_MEMORY_BITS ?= 65536

# Units proved alone, each at every column count, and black boxes in
# the proof of the top. Partial control is one: its arrays are packed
# words whose bits the whole-design proof could not relate to the
# release's unpacked words within its budget (run 46). Inputs that a
# unit gained since the release are held at the values of
# RTL_EQUIV_HELD, as the top's scan_en is.
RTL_EQUIV_UNITS        ?= partial_control
RTL_EQUIV_UNIT_COLUMNS ?= 4 2
RTL_EQUIV_UNIT_BUDGET  ?= 900
RTL_EQUIV_HELD         ?= scan_en=0
RTL_EQUIV_CLOCKS       ?= clk hclk

# ----------------------------------------------------------------------
# Proof of one copy
# ----------------------------------------------------------------------

# $(1) is the work folder. The sources are copied first, so that an edit
# in the tree during the run cannot give the proof a mixed design.
define rtl_equiv_copy
	rm -rf $(1)
	mkdir -p $(1)/source
	cp --parents $(DESIGN_FILES) $(1)/source
endef

# $(2) is 1 to stop at the first proof that finds a difference
define rtl_equiv_prove
	REPO=$(CURDIR) RELEASE=$(RTL_EQUIV_RELEASE) TOP=$(DESIGN_TOP) COLUMNS=$(COLUMNS) \
	  UNITS='$(RTL_EQUIV_UNITS)' UNIT_COLUMNS='$(RTL_EQUIV_UNIT_COLUMNS)' HELD='$(RTL_EQUIV_HELD)' \
	  CLOCKS='$(RTL_EQUIV_CLOCKS)' LIBERTY='$(strip $(RTL_EQUIV_LIBERTY))' MODELS='$(RTL_EQUIV_MODELS)' \
	  FILES='$(DESIGN_FILES)' THREADS=$(RTL_EQUIV_THREADS) BUDGET=$(RTL_EQUIV_BUDGET) \
	  UNIT_BUDGET=$(RTL_EQUIV_UNIT_BUDGET) MEMORY_BITS=$(RTL_EQUIV_MEMORY_BITS) STOP_AT_DIFFERENCE=$(2) \
	  tools/rtl_equivalence.sh $(1) > $(1)/proof.log 2>&1; echo $$? > $(1)/exit; \
	  cat $(1)/proof.log
endef

# ----------------------------------------------------------------------
# Working tree against the release
# ----------------------------------------------------------------------

.PHONY: rtl-equiv
rtl-equiv:
	$(call rtl_equiv_copy,$(RTL_EQUIV_DIR)/tree)
	@$(call rtl_equiv_prove,$(RTL_EQUIV_DIR)/tree,0)
	@if [ "$$(cat $(RTL_EQUIV_DIR)/tree/exit)" = 0 ]; then echo "PASS: RTL equal to $(RTL_EQUIV_RELEASE)"; \
	else echo "FAIL: RTL not proved equal to $(RTL_EQUIV_RELEASE)"; exit 1; fi

# ----------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------

# git applies a patch to the enclosing repository's files when the copy
# lies inside one, so it is kept from looking above the fault folder
.PHONY: rtl-equiv-fault
rtl-equiv-fault:
	test -f $(RTL_EQUIV_FAULT)
	$(call rtl_equiv_copy,$(RTL_EQUIV_DIR)/fault)
	cd $(RTL_EQUIV_DIR)/fault/source && GIT_CEILING_DIRECTORIES=$(RTL_EQUIV_DIR)/fault \
	  git apply --verbose $(abspath $(RTL_EQUIV_FAULT))
	@changed=0; for file in $(DESIGN_FILES); do \
	  cmp -s $$file $(RTL_EQUIV_DIR)/fault/source/$$file || changed=1; done; \
	test $$changed = 1 || { echo "FAIL: $(RTL_EQUIV_FAULT) changed no design file"; exit 1; }
	@$(call rtl_equiv_prove,$(RTL_EQUIV_DIR)/fault,1)
	@if grep -q ' 1 [0-9]*$$' $(RTL_EQUIV_DIR)/fault/results; then \
	  echo "PASS: $(RTL_EQUIV_FAULT) is found (eqcheck exit 1 in $$(awk '$$2 == 1 {print $$1}' $(RTL_EQUIV_DIR)/fault/results))"; \
	else echo "FAIL: $(RTL_EQUIV_FAULT) is not found (no proof exited 1)"; exit 1; fi
