# ======================================================================
# views.tcl
# Timing model and abstract of the routed block
# ======================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db [file join $::env(RESULTS_DIR) 6_final.odb]
read_sdc $::env(VIEWS_SDC)
source $::env(LAYER_PARASITICS_FILE)
read_spef [file join $::env(RESULTS_DIR) 6_final.spef]

# One corner is loaded in each session
set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)

write_timing_model -scene $corner -library_name ${design}_$corner \
  [file join $::env(VIEWS_DIR) ${design}_$corner.lib]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(VIEWS_DIR) $design.lef]
}
