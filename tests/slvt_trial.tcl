# ======================================================================
# slvt_trial.tcl
# Trial of flow/slvt_swap.tcl on a copy of the tree stage's database
# ======================================================================

# The session is set up as post_cts.tcl sets it up before the swap,
# on a copy of the tree stage's database, and nothing is written back
# (make slvt-trial).

source $::env(SCRIPTS_DIR)/load.tcl

foreach scene {slow fast} {
  if {$scene ni $::env(CORNERS)} {
    error "slvt_trial: CORNERS is '$::env(CORNERS)', without $scene"
  }
}
file mkdir $::env(REPORTS_DIR)

load_design 4_cts.odb 4_cts.sdc

# The barred cells of every stock step, SLVT among them
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# As post_cts.tcl reads them: port budgets from the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# The hook runs within a proc in the flow, and so it does here
set ::slvt_trial_dir [file dirname [file normalize [info script]]]
proc slvt_trial_hook {} {
  source [file join $::slvt_trial_dir .. flow slvt_swap.tcl]
}
slvt_trial_hook
