# ======================================================================
# simulation.mk
# Unit testbenches in the simulator
# ======================================================================

UNIT_BENCHES := $(wildcard tb/unit/*_tb.sv)
UNIT_DIR     := build/unit
UNIT_MODELS  := $(foreach macro,$(DESIGN_MACROS),tb/macros/$(macro).sv)

# The platform ships RVT cell models alone. The LVT clock gate of the RTL
# has the same function, so a renamed copy stands in for it.
UNIT_CELLS        := $(UNIT_DIR)/cells_lvt.v
UNIT_CELLS_SOURCE := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# ----------------------------------------------------------------------
# Unit benches
# ----------------------------------------------------------------------

$(UNIT_CELLS): $(UNIT_CELLS_SOURCE)
	mkdir -p $(UNIT_DIR)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

.PHONY: unit
unit: $(UNIT_CELLS)
	test -n '$(UNIT_BENCHES)' || { echo "no unit bench in tb/unit"; exit 1; }
	@failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  name=$$(basename $$bench .sv); \
	  if poppy sim --timescale 1ns/1ps -I tb --seed 1 --threads 1 --top $$name \
	       $(DESIGN_FILES) $(UNIT_MODELS) -v $(UNIT_CELLS) $$bench > $(UNIT_DIR)/$$name.log 2>&1 \
	     && ! grep -q 'FAIL' $(UNIT_DIR)/$$name.log; then \
	    echo "pass  $$name"; \
	  else \
	    echo "FAIL  $$name (log in $(UNIT_DIR)/$$name.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
