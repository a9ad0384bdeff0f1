# ======================================================================
# eco.mk
# Release 1.3: synthesis of the patched copy and the metal-only change
# on the routed block of release 1.2, run with gatesyn and laypnr
# ======================================================================

# The patched copy (build/eco/src) is written by the top Makefile. Its
# synthesis uses the script, libraries and settings of release 1.2.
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
# Metal-only change on the routed block of release 1.2
# ======================================================================

# The change works in build/eco/place on a copy of release 1.2's final
# database, as that folder's 5_route.odb, so that release 1.2's stages
# and stamps are never touched. flow/eco_metal.tcl runs the edits of
# ECO_TCL and writes the patched DEF with the changed nets unrouted.
ECO_PLACE  := $(ECO_DIR)/place
ECO_FINAL  := $(ECO_DIR)/final
ECO_START  := build/place/6_final.odb
ECO_EDITS  ?= flow/eco_busy_revision.tcl

STAMP_eco_metal = flow/eco_metal.tcl $(ECO_EDITS) tools/eco.mk ECO_EDITS=$(ECO_EDITS)

.PHONY: do-eco-metal
do-eco-metal:
	$(LAYOUT_LATE) ECO_TCL=$(abspath $(ECO_EDITS)) RUN_SCRIPT=$(abspath flow/eco_metal.tcl) \
	  RUN_LOG_NAME_STEM=5_4_eco_metal run
	test -s $(LAYOUT_DIR)/5_4_eco_patched.def && test -s $(LAYOUT_DIR)/5_4_eco_nets.txt

$(ECO_PLACE)/5_4_eco_patched.def: $(FINAL_DIR)/$(LAYOUT_TOP).def build/stamps/eco_metal.md5
	rm -rf $(ECO_PLACE) $(ECO_FINAL)
	mkdir -p $(ECO_PLACE)
	cp $(ECO_START) $(ECO_PLACE)/5_route.odb
	cp $(ECO_START:.odb=.sdc) $(ECO_PLACE)/5_route.sdc
	cp $(LAYOUT_DIR)/scan_chains.txt $(ECO_PLACE)/scan_chains.txt
	$(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_PLACE) do-eco-metal || { rm -f $@; exit 1; }

.PHONY: eco-edits
eco-edits: $(ECO_PLACE)/5_4_eco_patched.def

# The changed nets are routed in a session of their own that reads the
# patched DEF and holds every other net as special wiring, so that no
# other wire moves. Their wiring is spliced into the patched DEF, and the
# database read from it stands as the ECO stage's 5_4_eco.odb for the
# final stage. ECO_TOP_LAYER is the highest layer that the change may use.
ECO_TOP_LAYER ?= M4
STAMP_eco_route = flow/eco_route_held.tcl scripts/def_splice.py flow/eco_read_def.tcl ECO_TOP_LAYER=$(ECO_TOP_LAYER)

.PHONY: do-eco-route
do-eco-route:
	rm -f $(LAYOUT_DIR)/5_4_eco_routed.def $(LAYOUT_DIR)/5_4_eco.def $(LAYOUT_DIR)/5_4_eco.odb $(LAYOUT_DIR)/5_4_eco.sdc
	$(LAYOUT_FLOW) \
	  ECO_PATCHED_DEF=$(abspath $(LAYOUT_DIR))/5_4_eco_patched.def \
	  ECO_NETS=$(abspath $(LAYOUT_DIR))/5_4_eco_nets.txt \
	  ECO_ROUTED_DEF=$(abspath $(LAYOUT_DIR))/5_4_eco_routed.def \
	  ECO_ROUTE_REPORT=$(abspath $(LAYOUT_DIR))/reports/5_4_eco_route.rpt \
	  ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
	  RUN_SCRIPT=$(abspath flow/eco_route_held.tcl) RUN_LOG_NAME_STEM=5_4_eco_route run
	python3 scripts/def_splice.py $(LAYOUT_DIR)/5_4_eco_patched.def $(LAYOUT_DIR)/5_4_eco_routed.def \
	  $(LAYOUT_DIR)/5_4_eco_nets.txt -o $(LAYOUT_DIR)/5_4_eco.def > $(LAYOUT_DIR)/reports/5_4_eco_splice.rpt
	tail -n 3 $(LAYOUT_DIR)/reports/5_4_eco_splice.rpt
	$(LAYOUT_FLOW) \
	  ECO_SPLICED_DEF=$(abspath $(LAYOUT_DIR))/5_4_eco.def \
	  ECO_ODB=$(abspath $(LAYOUT_DIR))/5_4_eco.odb \
	  RUN_SCRIPT=$(abspath flow/eco_read_def.tcl) RUN_LOG_NAME_STEM=5_4_eco_read_def run
	cp $(LAYOUT_DIR)/5_route.sdc $(LAYOUT_DIR)/5_4_eco.sdc
	test -s $(LAYOUT_DIR)/5_4_eco.odb

$(ECO_PLACE)/5_4_eco.odb: $(ECO_PLACE)/5_4_eco_patched.def build/stamps/eco_route.md5
	$(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_PLACE) do-eco-route || { rm -f $@; exit 1; }

# Final stage of the changed block, and the load, slew and slack of the
# routed nets
$(ECO_FINAL)/$(LAYOUT_TOP).def: $(ECO_PLACE)/5_4_eco.odb build/stamps/final.md5 flow/eco_metal_report.tcl
	$(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_PLACE) do-final
	$(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_PLACE) do-eco-report || { rm -f $@; exit 1; }

.PHONY: eco-route eco-final eco-views
eco-route: $(ECO_PLACE)/5_4_eco.odb
eco-final: $(ECO_FINAL)/$(LAYOUT_TOP).def

# Hand-off views of the changed block, in build/eco/views
eco-views: $(ECO_FINAL)/$(LAYOUT_TOP).def
	$(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_PLACE) do-views

# Load, slew and slack of the nets that the change routed, on the final
# database
.PHONY: do-eco-report
do-eco-report:
	$(LAYOUT_LATE) RUN_SCRIPT=$(abspath flow/eco_metal_report.tcl) RUN_LOG_NAME_STEM=6_eco_report run
	test -s $(LAYOUT_DIR)/reports/6_eco_nets.rpt

# Layout picture of the change: the spares in use and the routed nets
.PHONY: eco-picture
eco-picture: $(ECO_FINAL)/$(LAYOUT_TOP).png

$(ECO_FINAL)/$(LAYOUT_TOP).png: $(ECO_FINAL)/$(LAYOUT_TOP).def flow/eco_picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ PLATFORM_DIR=$(LAYOUT_PLATFORM) \
	  ECO_SPARES=$(abspath $(ECO_PLACE))/5_4_eco_spares.txt ECO_NETS=$(abspath $(ECO_PLACE))/5_4_eco_nets.txt \
	  ECO_WIRES=$(abspath $(ECO_PLACE))/reports/6_eco_wires.txt \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/eco_picture.tcl \
	  > $(ECO_PLACE)/logs/eco_picture.log 2>&1
