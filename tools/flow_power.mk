# ======================================================================
# flow_power.mk
# Stage power on the workload simulated with poppy
# ======================================================================

POWER_DIR           ?= build/power
POWER_REPORTS       ?= build/reports
POWER_DESIGN        ?= designs/padauk_lora_1300.json
POWER_SDC           ?= build/constraints/func_1300.sdc
POWER_TEST          ?= workload
POWER_MIN_ANNOTATED ?= 95
POWER_THREADS       ?= 8
POWER_PLATFORM      ?= $(FLOW_HOME)/platforms/asap7
POWER_MACROS        ?= $(DESIGN_MACROS)

# A sign-off output folder, when given, is listed beside the stage
POWER_SIGNOFF       ?=

# Each stage's netlist for the simulator, DEF for the power session,
# and SPEF where the stage has one (placement estimates otherwise)
POWER_NETLIST_place ?= $(LAYOUT_DIR)/$(LAYOUT_TOP).place.v
POWER_DEF_place     ?= $(LAYOUT_DIR)/$(LAYOUT_TOP).place.def
POWER_SPEF_place    ?=
POWER_NETLIST_cts   ?= $(LAYOUT_DIR)/$(LAYOUT_TOP).cts.v
POWER_DEF_cts       ?= $(LAYOUT_DIR)/$(LAYOUT_TOP).cts.def
POWER_SPEF_cts      ?=
POWER_NETLIST_route ?= $(FINAL_DIR)/$(LAYOUT_TOP).v
POWER_DEF_route     ?= $(FINAL_DIR)/$(LAYOUT_TOP).def
POWER_SPEF_route    ?= $(FINAL_DIR)/$(LAYOUT_TOP).spef

POWER_JSON    = python3 -c 'import json; design = json.load(open("$(POWER_DESIGN)")); print($(1))'
POWER_BENCH   = $(shell $(call POWER_JSON,design["bench"]["top"]))
POWER_FILES   = $(shell $(call POWER_JSON," ".join(design["bench"]["files"])))
POWER_INC     = $(shell $(call POWER_JSON," ".join("-I" + path for path in design["bench"]["inc"])))
POWER_PERIOD  = $(shell $(call POWER_JSON,next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")))
POWER_BUS     = $(shell $(call POWER_JSON,next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "hclk")))
POWER_ARGS    = $(shell $(call POWER_JSON,next(run for run in design["bench"]["plusargs"] if run.split()[0] == "+test=$(POWER_TEST)")))

# ----------------------------------------------------------------------
# Cell models and the tracing top
# ----------------------------------------------------------------------

POWER_MODELS := $(POWER_DIR)/cells

$(POWER_MODELS)/cells_R.v: scripts/scan_shift.py
	PLATFORM_DIR='$(POWER_PLATFORM)' python3 scripts/scan_shift.py models --out $(POWER_MODELS)

# The bench is the top of its own run, so a module above it opens the
# activity file, with the DUT as the traced scope. It is passed to the
# recipe through the environment, since a multi-line text can't be
# echoed from a recipe line.
define POWER_TRACE
module power_trace;
  $(POWER_BENCH) bench ();

  string saif;

  initial begin
    if (!$$value$$plusargs("saif=%s", saif))
      saif = "activity.saif";
    $$dumpfile(saif);
    $$dumpvars(0, bench.dut);
  end

  initial forever begin
    #2000;
    $$display("power_trace: %0t", $$realtime);
  end
endmodule
endef
export POWER_TRACE

# ----------------------------------------------------------------------
# Stage power
# ----------------------------------------------------------------------

.PHONY: power-place power-cts power-route
power-place power-cts power-route: power-%: $(POWER_MODELS)/cells_R.v
	@for file in $(POWER_NETLIST_$*) $(POWER_DEF_$*) $(POWER_SPEF_$*) $(POWER_SDC); do \
	  test -s $$file || { echo "FAIL power-$*: $$file is missing"; exit 1; }; \
	done
	@test -n '$(POWER_ARGS)' || { echo "FAIL power-$*: no run +test=$(POWER_TEST) in $(POWER_DESIGN)"; exit 1; }
	rm -rf $(POWER_DIR)/$*
	mkdir -p $(POWER_DIR)/$* $(POWER_REPORTS)
	printf '%s\n' "$$POWER_TRACE" > $(POWER_DIR)/$*/power_trace.sv

# Workload on the stage's netlist
	poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --trace-saif --trace-underscore --top-module power_trace $(POWER_INC) -j $(POWER_THREADS) \
	  --Mdir $(POWER_DIR)/$*/obj -o bench $(POWER_NETLIST_$*) \
	  $(POWER_MODELS)/cells_R.v $(POWER_MODELS)/cells_L.v $(POWER_MODELS)/cells_SL.v \
	  $(POWER_FILES) $(POWER_DIR)/$*/power_trace.sv \
	  > $(POWER_DIR)/$*/build.log 2>&1 || { tail -n 20 $(POWER_DIR)/$*/build.log; echo "FAIL power-$*: build"; exit 1; }
	stdbuf -oL $(POWER_DIR)/$*/obj/bench $(POWER_ARGS) +period_ns=$(POWER_PERIOD) +saif=$(POWER_DIR)/$*/activity.saif \
	  > $(POWER_DIR)/$*/run.log 2>&1 || true
	@grep -v '^- ' $(POWER_DIR)/$*/run.log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(POWER_DIR)/$*/run.log \
	  || { grep 'BENCH FAIL' $(POWER_DIR)/$*/run.log | head; echo "FAIL power-$*: $(POWER_ARGS) on the netlist"; exit 1; }
	test -s $(POWER_DIR)/$*/activity.saif

# Power per instance at TT
	PLATFORM_DIR='$(POWER_PLATFORM)' \
	POWER_WORK='$(POWER_DIR)/$*' \
	POWER_DEF='$(POWER_DEF_$*)' \
	POWER_SPEF='$(POWER_SPEF_$*)' \
	POWER_SDC='$(POWER_SDC)' \
	POWER_SAIF='$(POWER_DIR)/$*/activity.saif' \
	POWER_SCOPE='power_trace/bench/dut' \
	POWER_MACROS='$(POWER_MACROS)' \
	POWER_LAYER_RC='flow/layer_rc.tcl' \
	POWER_MIN_ANNOTATED='$(POWER_MIN_ANNOTATED)' \
	openroad -no_splash -threads $(POWER_THREADS) -exit scripts/stage_power.tcl > $(POWER_DIR)/$*/power.log 2>&1 \
	  || { grep -v 'STA-1212' $(POWER_DIR)/$*/power.log | tail -n 20; echo "FAIL power-$*: power session"; exit 1; }

	python3 scripts/stage_power.py $(POWER_DIR)/$* --stage $* --period-ns $(POWER_PERIOD) --bus-period-ns $(POWER_BUS) \
	  $(if $(POWER_SIGNOFF),--signoff $(POWER_SIGNOFF)) --output $(POWER_REPORTS)/power_$*.rpt
