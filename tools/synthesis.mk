# ======================================================================
# synthesis.mk
# Synthesis rules, included by the top Makefile
# ======================================================================

FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7

COLUMNS       ?= 4
SYNTH_THREADS ?= 4
SYNTH_VT      ?= LVT RVT
SYNTH_DIR     := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/padauk_lora.v

# Constraints that set the clock, by default those of 1.2 GHz
SYNTH_SDC     ?= constraints/func.sdc

DESIGN_TOP    := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
DESIGN_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DESIGN_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')

# DFFHQx4 has no scan twin, the rest is what the placement flow bars
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN*

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

$(SYNTH_NETLIST): build/stamps/synth.md5
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR='$(PLATFORM_DIR)' \
	SYNTH_TOP='$(DESIGN_TOP)' \
	SYNTH_FILES='$(DESIGN_FILES)' \
	SYNTH_MACROS='$(DESIGN_MACROS)' \
	SYNTH_COLUMNS='$(COLUMNS)' \
	SYNTH_VT='$(SYNTH_VT)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_SDC='$(SYNTH_SDC)' \
	SYNTH_THREADS='$(SYNTH_THREADS)' \
	SYNTH_STAGES=$(SYNTH_DIR)/stages \
	SYNTH_REPORTS=$(SYNTH_DIR) \
	SYNTH_OUTPUT=$@ \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	awk '/^=== .* ===$$/ { module = ($$2 == "design") ? "total" : $$2 } / cells$$/ { printf "%-24s %8d\n", module, $$1 }' \
	  $(SYNTH_DIR)/cells.rpt > $(SYNTH_DIR)/modules.rpt
	head -n 6 $(SYNTH_DIR)/results.rpt

.PHONY: synth
synth: $(SYNTH_NETLIST)
