# ======================================================================
# eco.mk
# Release 1.1: synthesis of the patched copy and the functional ECO on
# the routed block of release 1.0, run with gatesyn and laypnr
# ======================================================================

# The patched copy (build/eco/src) is written by the top Makefile. Its
# synthesis uses the script, libraries and settings of release 1.0.
ECO_DIR           := build/eco
ECO_SRC           := $(ECO_DIR)/src
ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/padauk_lora.v
ECO_DESIGN_FILES  := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(DESIGN_FILES))

# The stamp is taken after the patched copy is written, and the netlist
# is redone when the patched RTL's content changes, not when the copy is
# written again
STAMP_eco_synth = $(ECO_DESIGN_FILES) constraints/func.sdc tools/synth.tcl tools/synthesis.mk \
                  COLUMNS=$(COLUMNS) SYNTH_VT=$(SYNTH_VT)

build/stamps/eco_synth.md5: $(ECO_SRC)/design.json

$(ECO_SYNTH_NETLIST): build/stamps/eco_synth.md5
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	PLATFORM_DIR='$(PLATFORM_DIR)' \
	SYNTH_TOP='$(DESIGN_TOP)' \
	SYNTH_FILES='$(ECO_DESIGN_FILES)' \
	SYNTH_MACROS='$(DESIGN_MACROS)' \
	SYNTH_COLUMNS='$(COLUMNS)' \
	SYNTH_VT='$(SYNTH_VT)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_SDC=constraints/func.sdc \
	SYNTH_THREADS='$(SYNTH_THREADS)' \
	SYNTH_STAGES=$(ECO_SYNTH_DIR)/stages \
	SYNTH_REPORTS=$(ECO_SYNTH_DIR) \
	SYNTH_OUTPUT=$@ \
	gatesyn tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	awk '/^=== .* ===$$/ { module = ($$2 == "design") ? "total" : $$2 } / cells$$/ { printf "%-24s %8d\n", module, $$1 }' \
	  $(ECO_SYNTH_DIR)/cells.rpt > $(ECO_SYNTH_DIR)/modules.rpt
	head -n 6 $(ECO_SYNTH_DIR)/results.rpt

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

# ======================================================================
# Functional ECO on the routed block of release 1.0
# ======================================================================

# The ECO works in build/eco/place on a copy of release 1.0's final
# database, as that database's own 5_route.odb, so that the ECO stage
# (flow/eco.tcl) and the final stage of layout.mk run on it unchanged
# and release 1.0's stages and stamps are never touched. The edits are
# flow/eco_functional.tcl, sourced by the ECO stage as its ECO_TCL.
ECO_PLACE        := $(ECO_DIR)/place
ECO_FINAL        := $(ECO_DIR)/final
ECO_CONES        := $(ECO_DIR)/cones.tcl
ECO_START        := build/place/6_final.odb

# The repair after the edits keeps every cell of release 1.0 where it
# stands: setup is mended by buffering alone, and no cell is moved, nor
# the clock tree changed, to close a near miss
ECO_FUNCTIONAL_REPAIR ?= -hold_missed_only -sequence buffer -skip_last_gasp -skip_cell_moves

STAMP_eco_layout  = flow/eco.tcl flow/eco_functional.tcl flow/clock_report.tcl tools/eco.mk \
                    ECO_FUNCTIONAL_REPAIR=$(ECO_FUNCTIONAL_REPAIR)

STAMP_eco_cones = $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) eco/registers.txt scripts/eco_cones.py

build/stamps/eco_cones.md5: $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST)

$(ECO_CONES): build/stamps/eco_cones.md5
	python3 scripts/eco_cones.py --new $(ECO_SYNTH_NETLIST) --old $(SYNTH_NETLIST) \
	  --registers eco/registers.txt --tcl $@ --report $(ECO_DIR)/cones.rpt

$(ECO_PLACE)/5_4_eco.odb: $(FINAL_DIR)/$(LAYOUT_TOP).def $(ECO_CONES) build/stamps/eco_layout.md5
	rm -rf $(ECO_PLACE) $(ECO_FINAL)
	mkdir -p $(ECO_PLACE)
	cp $(ECO_START) $(ECO_PLACE)/5_route.odb
	cp $(ECO_START:.odb=.sdc) $(ECO_PLACE)/5_route.sdc
	cp $(LAYOUT_DIR)/scan_chains.txt $(ECO_PLACE)/scan_chains_1.0.txt
	ECO_CONES=$(abspath $(ECO_CONES)) \
	ECO_CHAINS_IN=$(abspath $(ECO_PLACE))/scan_chains_1.0.txt \
	ECO_CHAINS_OUT=$(abspath $(ECO_PLACE))/scan_chains.txt \
	  $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_PLACE) ECO_TCL=flow/eco_functional.tcl \
	  ECO_REPAIR_ARGS="$(ECO_FUNCTIONAL_REPAIR)" do-eco
	test -s $@ && test -s $(ECO_PLACE)/scan_chains.txt

$(ECO_FINAL)/$(LAYOUT_TOP).def: $(ECO_PLACE)/5_4_eco.odb build/stamps/final.md5
	$(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_PLACE) do-final

.PHONY: eco-layout eco-final
eco-layout: $(ECO_PLACE)/5_4_eco.odb
eco-final: $(ECO_FINAL)/$(LAYOUT_TOP).def

# Clock arrival of the new registers against the mean, on the final
# database of the ECO
.PHONY: eco-clock do-eco-clock
eco-clock: $(ECO_FINAL)/$(LAYOUT_TOP).def
	$(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_PLACE) do-eco-clock

do-eco-clock:
	$(LAYOUT_LATE) RUN_SCRIPT=$(abspath flow/eco_clock_report.tcl) RUN_LOG_NAME_STEM=6_eco_clock run
	test -s $(LAYOUT_DIR)/reports/6_eco_clock.rpt

# Layout picture of the ECO's routed block, drawn as route-picture draws 1.0's
.PHONY: eco-picture
eco-picture: $(ECO_FINAL)/$(LAYOUT_TOP).png

$(ECO_FINAL)/$(LAYOUT_TOP).png: $(ECO_FINAL)/$(LAYOUT_TOP).def flow/route_picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ PLATFORM_DIR=$(LAYOUT_PLATFORM) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/route_picture.tcl \
	  > $(ECO_PLACE)/logs/route_picture.log 2>&1
