# ======================================================================
# layout.mk
# Floorplan and placement stages run with laypnr
# ======================================================================

LAYOUT_NETLIST ?= build/synth/padauk_lora.v
LAYOUT_SDC     ?= constraints/func.sdc
LAYOUT_DIR     ?= build/place
LAYOUT_THREADS  = 8
FLOW_HOME      ?= /opt/orfs/flow
LAYPNR         ?= /usr/local/bin/laypnr

LAYOUT_SOURCES  = flow/config.mk $(wildcard flow/*.tcl)
LAYOUT_DEF      = $(LAYOUT_DIR)/padauk_lora.place.def

# The stock flow runs every stage in laypnr. Synthesis is done already,
# so the netlist and constraints stand in for its first results, and
# each stage's database and logs go to the one folder.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(LAYOUT_DIR)) \
  RESULTS_DIR=$(abspath $(LAYOUT_DIR)) \
  LOG_DIR=$(abspath $(LAYOUT_DIR))/logs \
  REPORTS_DIR=$(abspath $(LAYOUT_DIR))/reports \
  OBJECTS_DIR=$(abspath $(LAYOUT_DIR))/objects \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(LAYOUT_THREADS)

# ======================================================================
# Stages
# ======================================================================

.PHONY: floorplan place place-picture

floorplan: $(LAYOUT_DIR)/2_floorplan.odb

place: $(LAYOUT_DIR)/3_place.odb

$(LAYOUT_DIR)/2_floorplan.odb: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_SOURCES)
	rm -rf $(LAYOUT_DIR)
	mkdir -p $(LAYOUT_DIR)
	cp $(LAYOUT_NETLIST) $(LAYOUT_DIR)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_DIR)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth do-floorplan

# Placement writes the scan chain list, the DEF and the netlist, and
# stops at the first failed placement check
$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/2_floorplan.odb
	rm -f $@ $(LAYOUT_DEF)
	$(LAYOUT_FLOW) do-place
	cat $(LAYOUT_DIR)/reports/3_place_checks.rpt

# ======================================================================
# Picture
# ======================================================================

place-picture: $(LAYOUT_DIR)/padauk_lora.place.png

$(LAYOUT_DIR)/padauk_lora.place.png: $(LAYOUT_DIR)/3_place.odb scripts/layout_picture.tcl
	LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_PNG=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl \
	  > $(LAYOUT_DIR)/logs/picture.log 2>&1
