# ======================================================================
# checks.mk
# Project checks beside the sign-off command
# ======================================================================

CHECK_THREADS ?= 4
CHECK_SEED    ?= 1
CHECK_DIR     ?= build/checks
CHECK_REPORTS ?= build/reports
CHECK_MODELS  := $(CHECK_DIR)/cells

# The routed layout by default, the placed one by override
CHECK_DEF     ?= build/final/$(DESIGN_TOP).def
CHECK_SPEF    ?= $(wildcard build/final/$(DESIGN_TOP).spef)
CHECK_NETLIST ?= build/place/$(DESIGN_TOP).place.v
CHECK_CHAINS  ?= build/place/scan_chains.txt
CHECK_SDC     ?= constraints/func.sdc

.PHONY: checks stage-slack slvt-share utilization reset-check scan-shift views-check

checks: stage-slack slvt-share utilization reset-check scan-shift

# ----------------------------------------------------------------------
# Stage balance, SS corner
# ----------------------------------------------------------------------

# Clocks are propagated on a layout with its tree, ideal before it
STAGE_PROPAGATED ?= 1

stage-slack:
	mkdir -p $(CHECK_DIR) $(CHECK_REPORTS)
	PLATFORM_DIR='$(PLATFORM_DIR)' \
	STAGE_DESIGN='$(CHECK_DEF)' \
	STAGE_SDC='$(CHECK_SDC)' \
	STAGE_SPEF='$(CHECK_SPEF)' \
	STAGE_PROPAGATED='$(STAGE_PROPAGATED)' \
	STAGE_MACROS='$(DESIGN_MACROS)' \
	STAGE_REPORT=$(CHECK_REPORTS)/stage_slack.rpt \
	laypnr -threads $(CHECK_THREADS) -exit scripts/stage_slack.tcl > $(CHECK_DIR)/stage_slack.log 2>&1 \
	  || { grep -v 'STA-1212' $(CHECK_DIR)/stage_slack.log | tail -n 30; exit 1; }
	cat $(CHECK_REPORTS)/stage_slack.rpt

# ----------------------------------------------------------------------
# SLVT share and utilization
# ----------------------------------------------------------------------

# --report-only until the outline is fixed from the first routed design
UTILIZATION_FLAGS ?=

slvt-share:
	python3 scripts/slvt_share.py $(CHECK_DEF)

utilization:
	PLATFORM_DIR='$(PLATFORM_DIR)' python3 scripts/utilization.py $(CHECK_DEF) $(UTILIZATION_FLAGS)

# ----------------------------------------------------------------------
# Cell models for the simulator
# ----------------------------------------------------------------------

$(CHECK_MODELS)/cells_R.v: scripts/scan_shift.py
	PLATFORM_DIR='$(PLATFORM_DIR)' python3 scripts/scan_shift.py models --out $(CHECK_MODELS)

# ----------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------

RESET_FILES = $(abspath $(DESIGN_FILES) $(DESIGN_MACROS:%=tb/macros/%.sv) \
                $(CHECK_MODELS)/cells_R.v $(CHECK_MODELS)/cells_L.v $(CHECK_MODELS)/cells_SL.v \
                tb/reset_check_tb.sv)

reset-check: $(CHECK_MODELS)/cells_R.v
	mkdir -p $(CHECK_DIR)/reset
	printf '%s\n' $(RESET_FILES) > $(CHECK_DIR)/reset/files.f
	poppy sim -f $(CHECK_DIR)/reset/files.f --top reset_check_tb --seed $(CHECK_SEED) --threads 1 \
	  > $(CHECK_DIR)/reset/run.log 2>&1 \
	  || { grep -B1 -A1 'ERROR\|error' $(CHECK_DIR)/reset/run.log | head -n 40; grep '^reset_check:' $(CHECK_DIR)/reset/run.log; exit 1; }
	grep '^reset_check:' $(CHECK_DIR)/reset/run.log

# ----------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------

scan-shift: $(CHECK_MODELS)/cells_R.v
	python3 scripts/scan_shift.py prepare --chains $(CHECK_CHAINS) --netlist $(CHECK_NETLIST) \
	  --models $(CHECK_MODELS) --out $(CHECK_DIR)/scan
	poppy sim -f $(CHECK_DIR)/scan/files.f --top scan_shift_tb -nospecify --seed $(CHECK_SEED) --threads 1 \
	  +chains=$(CHECK_DIR)/scan/chains.txt +seed=$(CHECK_SEED) > $(CHECK_DIR)/scan/run.log 2>&1 \
	  || { grep -A1 'ERROR\|error' $(CHECK_DIR)/scan/run.log | head -n 40; grep 'scan_shift:' $(CHECK_DIR)/scan/run.log; exit 1; }
	grep 'scan_shift:' $(CHECK_DIR)/scan/run.log

# ----------------------------------------------------------------------
# Hand-off views read back
# ----------------------------------------------------------------------

# A fresh timing session reads the technology LEF, the block's LEF and
# both Liberty models. The clock insertion delay is compared only when
# VIEWS_INSERTION gives it as corner and figure pairs (ps).
VIEWS_CHECK_DIR    ?= build/views
VIEWS_CHECK_LEF    ?= $(VIEWS_CHECK_DIR)/$(DESIGN_TOP).lef
VIEWS_CHECK_REPORT ?= $(VIEWS_CHECK_DIR)/views_check.rpt
VIEWS_INSERTION    ?=

views-check:
	mkdir -p $(CHECK_DIR)/views
	rm -f $(VIEWS_CHECK_REPORT)
	PLATFORM_DIR='$(PLATFORM_DIR)' \
	VIEWS_LEF='$(VIEWS_CHECK_LEF)' \
	VIEWS_LIBERTY='slow $(VIEWS_CHECK_DIR)/$(DESIGN_TOP)_slow.lib fast $(VIEWS_CHECK_DIR)/$(DESIGN_TOP)_fast.lib' \
	VIEWS_NETLIST='$(VIEWS_CHECK_DIR)/$(DESIGN_TOP).v' \
	VIEWS_REPORT='$(VIEWS_CHECK_REPORT)' \
	VIEWS_WORK='$(CHECK_DIR)/views' \
	VIEWS_TOP='$(DESIGN_TOP)' \
	VIEWS_INSERTION='$(VIEWS_INSERTION)' \
	laypnr -threads $(CHECK_THREADS) -exit scripts/check_views.tcl > $(CHECK_DIR)/views/check.log 2>&1 \
	  || { grep -v '^read\|generated-by' $(CHECK_DIR)/views/check.log | tail -n 40; exit 1; }
	@grep -q '^PASS every view' $(VIEWS_CHECK_REPORT) \
	  || { echo "FAIL views-check: no verdict in $(VIEWS_CHECK_REPORT)"; tail -n 20 $(CHECK_DIR)/views/check.log; exit 1; }
	cat $(VIEWS_CHECK_REPORT)

# ----------------------------------------------------------------------
# Failing setup paths by group
# ----------------------------------------------------------------------

# A saved stage's database under one grade's constraints, with
# parasitics estimated from placement or global routes
GROUPS_DESIGN     ?= build/place/3_place.odb
GROUPS_SDC        ?= build/constraints/func_1300.sdc
GROUPS_PROPAGATED ?= 0
GROUPS_PARASITICS ?= placement
GROUPS_BELOW      ?= 0.0
GROUPS_REPORT     ?= build/reports/path_groups.rpt

.PHONY: path-groups
path-groups:
	mkdir -p $(CHECK_DIR) $(dir $(GROUPS_REPORT))
	PLATFORM_DIR='$(PLATFORM_DIR)' \
	GROUPS_DESIGN='$(GROUPS_DESIGN)' \
	GROUPS_SDC='$(GROUPS_SDC)' \
	GROUPS_PROPAGATED='$(GROUPS_PROPAGATED)' \
	GROUPS_PARASITICS='$(GROUPS_PARASITICS)' \
	GROUPS_BELOW='$(GROUPS_BELOW)' \
	GROUPS_MACROS='$(DESIGN_MACROS)' \
	GROUPS_REPORT='$(GROUPS_REPORT)' \
	laypnr -threads $(CHECK_THREADS) -exit scripts/path_groups.tcl > $(CHECK_DIR)/path_groups.log 2>&1 \
	  || { grep -v 'STA-1212' $(CHECK_DIR)/path_groups.log | tail -n 30; exit 1; }

# ----------------------------------------------------------------------
# Clock-gate enables and clock-wire spacing
# ----------------------------------------------------------------------

GATES_NETLIST ?= build/final/$(DESIGN_TOP).v
SPACING_DEF   ?= build/final/$(DESIGN_TOP).def

.PHONY: gate-enables clock-spacing

gate-enables:
	mkdir -p $(CHECK_DIR) $(CHECK_REPORTS)
	rm -f $(CHECK_REPORTS)/gate_enables.rpt
	PLATFORM_DIR='$(PLATFORM_DIR)' \
	GATES_NETLIST='$(GATES_NETLIST)' \
	GATES_TOP='$(DESIGN_TOP)' \
	GATES_MACROS='$(DESIGN_MACROS)' \
	GATES_REPORT=$(CHECK_REPORTS)/gate_enables.rpt \
	sta -no_splash -exit scripts/gate_enables.tcl > $(CHECK_DIR)/gate_enables.log 2>&1 \
	  || { grep -v 'STA-1212' $(CHECK_DIR)/gate_enables.log | tail -n 30; echo "FAIL gate-enables"; exit 1; }
	@grep -q '^PASS' $(CHECK_REPORTS)/gate_enables.rpt \
	  || { echo "FAIL gate-enables: no verdict in $(CHECK_REPORTS)/gate_enables.rpt"; exit 1; }
	cat $(CHECK_REPORTS)/gate_enables.rpt

clock-spacing:
	mkdir -p $(CHECK_REPORTS)
	PLATFORM_DIR='$(PLATFORM_DIR)' python3 scripts/clock_spacing.py $(SPACING_DEF) \
	  --report $(CHECK_REPORTS)/clock_spacing.rpt

# ----------------------------------------------------------------------
# Power by class and unit
# ----------------------------------------------------------------------

.PHONY: $(GRADES:%=power-breakdown-%)
$(GRADES:%=power-breakdown-%): power-breakdown-%:
	mkdir -p build/reports/$*
	python3 scripts/power_breakdown.py build/signoff-$* --period-ns $(GRADE_PERIOD_$*) \
	  --output build/reports/$*/power_breakdown.rpt
