# ======================================================================
# equivalence.mk
# Equivalence of the last netlist with the RTL
# ======================================================================

EQUIV_THREADS ?= 4
EQUIV_BUDGET  ?= 1800

# The placed netlist once the layout flow writes one, else the synthesized one
EQUIV_NETLIST ?= $(firstword $(wildcard build/place/$(DESIGN_TOP).place.v) $(SYNTH_NETLIST))

# The checker refuses paths through links, so it works in the real build folder
EQUIV_DIR = $(realpath build)/equiv

EQUIV_LIBERTY = $(foreach vt,$(SYNTH_VT),$(foreach group,INVBUF SIMPLE AO OA SEQ, \
                  $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*)))) \
                $(foreach macro,$(DESIGN_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBERTY_LIST = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(strip $(EQUIV_LIBERTY)))))

# ----------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	test -d '$(realpath build)'
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(DESIGN_TOP) -G COLUMNS=$(COLUMNS) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/reference.findings \
	  -o $(EQUIV_DIR)/in/reference.v $(DESIGN_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/reference.log; exit 1; }
	python3 tools/drop_outputs.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v $(DESIGN_TOP) scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@# An x that the reference findings name lets the netlist take any value there
	golden_x=free; grep -q '^x ' $(EQUIV_DIR)/in/reference.findings && golden_x=dont_care; \
	echo "golden_x: $$golden_x"; \
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	  -e "s|@GOLDEN_X@|$$golden_x|" tools/eqcheck.yaml.in > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -n 5 run.log; \
	  echo "equivalence of $(EQUIV_NETLIST): exit $$status"; test $$status -eq 0
