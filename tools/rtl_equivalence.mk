# ======================================================================
# rtl_equivalence.mk
# Equivalence of the RTL with a release's RTL
# ======================================================================

RTL_EQUIV_RELEASE ?= 8fec3af
RTL_EQUIV_THREADS ?= 4
RTL_EQUIV_BUDGET  ?= 1800
RTL_EQUIV_FAULT   ?= tests/faults/gate_term_deleted.patch

# The checker refuses paths through links, so it works in the real build folder
RTL_EQUIV_DIR ?= $(if $(realpath build),$(realpath build)/rtl_equiv,$(error build is missing: set RTL_EQUIV_DIR))

RTL_EQUIV_LIBERTY = $(foreach vt,$(SYNTH_VT),$(foreach group,INVBUF SIMPLE AO OA SEQ, \
                      $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))))

rtl_equiv_comma := ,
rtl_equiv_space := $(subst x, ,x)
RTL_EQUIV_LIBERTY_LIST = $(subst $(rtl_equiv_space),$(rtl_equiv_comma)$(rtl_equiv_space),$(strip $(patsubst %,'%',$(strip $(RTL_EQUIV_LIBERTY)))))

# Both sides read the simulation models, so that the proof sees an edge
# with ce low leave a macro unchanged. As black boxes the gated and free
# clock pins would differ.
RTL_EQUIV_MODELS = $(abspath $(DESIGN_MACROS:%=tb/macros/%.sv))

# The largest model array (fakeram7_256x256) holds 65,536 bits
RTL_EQUIV_MEMORY_BITS ?= 65536

# ----------------------------------------------------------------------
# Proof of one copy
# ----------------------------------------------------------------------

# $(1) is the work folder. The sources are copied first, so that an edit
# in the tree during the run cannot give the proof a mixed design.
define rtl_equiv_copy
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/release $(1)/source
	cp --parents $(DESIGN_FILES) $(1)/source
endef

define rtl_equiv_prove
	@test -n '$(strip $(RTL_EQUIV_LIBERTY))' || { echo "FAIL: no standard cells under $(PLATFORM_DIR)"; exit 1; }
	@ls $(RTL_EQUIV_LIBERTY) $(RTL_EQUIV_MODELS) tools/eqcheck_rtl.yaml.in > /dev/null

	@# Release
	set -o pipefail; git archive $(RTL_EQUIV_RELEASE) rtl design.json | tar -x -C $(1)/release \
	  || { echo "FAIL: no sources of $(RTL_EQUIV_RELEASE)"; exit 1; }
	@echo "reference of $(RTL_EQUIV_RELEASE): $(1)/release.log"
	@cd $(1)/release && files=$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  && test -n "$$files" \
	  && gatesyn ref --top $(DESIGN_TOP) -G COLUMNS=$(COLUMNS) $(addprefix --lib ,$(RTL_EQUIV_LIBERTY)) \
	       --findings $(1)/in/release.findings -o $(1)/in/release.v $$files $(RTL_EQUIV_MODELS) \
	       > $(1)/release.log 2>&1 \
	  || { tail -n 20 $(1)/release.log; echo "FAIL: no reference of $(RTL_EQUIV_RELEASE)"; exit 1; }

	@# Candidate in one-bit gates
	@echo "gates of the candidate: $(1)/candidate.log"
	@cd $(1)/source && gatesyn -e "read_liberty {$(RTL_EQUIV_LIBERTY)}" \
	  "set_memory_limit $(RTL_EQUIV_MEMORY_BITS)" \
	  "read_rtl -top $(DESIGN_TOP) -parameter COLUMNS=$(COLUMNS) {$(DESIGN_FILES) $(RTL_EQUIV_MODELS)}" \
	  link_design \
	  "set_register_policy keep" \
	  "set_thread_count $(RTL_EQUIV_THREADS)" \
	  "synthesize -stop_after blast -dump blast=$(1)/in/candidate.gates.v" \
	  > $(1)/candidate.log 2>&1 \
	  || { tail -n 20 $(1)/candidate.log; echo "FAIL: no gates of the candidate"; exit 1; }
	test -s $(1)/in/candidate.gates.v

	@# Job
	@golden_x=free; grep -q '^x ' $(1)/in/release.findings && golden_x=dont_care; \
	echo "golden_x: $$golden_x"; \
	sed -e "s|@LIBERTY@|$(RTL_EQUIV_LIBERTY_LIST)|" -e 's|@THREADS@|$(RTL_EQUIV_THREADS)|' \
	  -e 's|@BUDGET@|$(RTL_EQUIV_BUDGET)|' -e "s|@GOLDEN_X@|$$golden_x|" \
	  tools/eqcheck_rtl.yaml.in > $(1)/job.yaml

	@# Proof
	cd $(1) && start=$$(date +%s); eqcheck --config job.yaml > run.log 2>&1; echo $$? > exit; \
	  grep -h 'Verdict:' run.log | sed 's/^.*\] //'; \
	  echo "eqcheck exit $$(cat exit) after $$(( $$(date +%s) - start )) s"
endef

# ----------------------------------------------------------------------
# Working tree against the release
# ----------------------------------------------------------------------

.PHONY: rtl-equiv
rtl-equiv:
	$(call rtl_equiv_copy,$(RTL_EQUIV_DIR)/tree)
	$(call rtl_equiv_prove,$(RTL_EQUIV_DIR)/tree)
	@status=$$(cat $(RTL_EQUIV_DIR)/tree/exit); \
	if [ "$$status" = 0 ]; then echo "PASS: RTL equal to $(RTL_EQUIV_RELEASE)"; \
	else echo "FAIL: RTL not proved equal to $(RTL_EQUIV_RELEASE) (eqcheck exit $$status)"; exit 1; fi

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
	$(call rtl_equiv_prove,$(RTL_EQUIV_DIR)/fault)
	@status=$$(cat $(RTL_EQUIV_DIR)/fault/exit); \
	if [ "$$status" = 1 ]; then echo "PASS: $(RTL_EQUIV_FAULT) is found (eqcheck exit 1)"; \
	else echo "FAIL: $(RTL_EQUIV_FAULT) is not found (eqcheck exit $$status, 1 expected)"; exit 1; fi
