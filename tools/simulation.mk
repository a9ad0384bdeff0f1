# ======================================================================
# simulation.mk
# Unit testbenches in the simulator
# ======================================================================

# UNIT_TB names the bench folder: tb, or the patched copy's
UNIT_TB      ?= tb
UNIT_BENCHES  = $(wildcard $(UNIT_TB)/unit/*_tb.sv)
UNIT_DIR     ?= build/unit
UNIT_MODELS   = $(foreach macro,$(DESIGN_MACROS),$(UNIT_TB)/macros/$(macro).sv)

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
	test -n '$(UNIT_BENCHES)' || { echo "no unit bench in $(UNIT_TB)/unit"; exit 1; }
	@failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  name=$$(basename $$bench .sv); \
	  if poppy sim --timescale 1ns/1ps -I $(UNIT_TB) --seed 1 --threads 1 --top $$name \
	       $(DESIGN_FILES) $(UNIT_MODELS) -v $(UNIT_CELLS) $$bench > $(UNIT_DIR)/$$name.log 2>&1 \
	     && ! grep -q 'FAIL' $(UNIT_DIR)/$$name.log; then \
	    echo "pass  $$name"; \
	  else \
	    echo "FAIL  $$name (log in $(UNIT_DIR)/$$name.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------
# Two-column build of the top-level testbench
# ----------------------------------------------------------------------

# BENCH_DESIGN names the design file whose bench is built, and
# BENCH_PERIOD the compute period (ns) that each run is given
BENCH_DESIGN   ?= design.json
BENCH_PERIOD   ?= 0.8333
BENCH_RUNS      = $(shell python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' | tr ' ' ',')
BENCH_FILES     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))')
BENCH_INC       = $(shell python3 -c 'import json; print(" ".join("-I" + p for p in json.load(open("$(BENCH_DESIGN)"))["bench"]["inc"]))')
BENCH_TOP       = $(shell python3 -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["bench"]["top"])')
BENCH_SOURCES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))')
TWO_COLUMN_DIR ?= build/bench-two-columns

# Runs known to fail in this build, each with its reason, in a file that
# may be absent when none is known
TWO_COLUMN_MISSES ?= tests/two_column_misses.txt

# The sign-off bench may not override parameters, so the two-column build
# sets the top's default by a define, and every run expects latency 14
.PHONY: bench-two-columns
bench-two-columns:
	rm -rf $(TWO_COLUMN_DIR)
	mkdir -p $(TWO_COLUMN_DIR)
	poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  +define+PADAUK_LORA_COLUMNS=2 --top-module $(BENCH_TOP) $(BENCH_INC) -j 4 \
	  --Mdir $(TWO_COLUMN_DIR)/obj -o bench $(BENCH_SOURCES) tb/cells/ICGx1_ASAP7_75t_L.sv $(BENCH_FILES) \
	  > $(TWO_COLUMN_DIR)/build.log 2>&1 || { tail -n 20 $(TWO_COLUMN_DIR)/build.log; exit 1; }
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(TWO_COLUMN_DIR)/$$run.log; \
	  listed=$$(cat $(wildcard $(TWO_COLUMN_MISSES)) /dev/null | grep -v '^\#' | awk -v run="$$run" '$$1 == run' | wc -l); \
	  $(TWO_COLUMN_DIR)/obj/bench $$(echo $$run | tr ',' ' ') +columns=2 +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
	    if [ $$listed -ne 0 ]; then \
	      echo "FAIL  $$run (two columns) passes but is listed in $(TWO_COLUMN_MISSES)"; failed=1; \
	    else \
	      echo "pass  $$run (two columns)"; \
	    fi; \
	  elif [ $$listed -ne 0 ]; then \
	    echo "MISS  $$run (two columns, listed in $(TWO_COLUMN_MISSES), log in $$log)"; \
	  else \
	    echo "FAIL  $$run (two columns, log in $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
