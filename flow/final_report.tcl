# ======================================================================
# final_report.tcl
# Routed timing by corner and the hand-off constraints
# ======================================================================

source [file join [file dirname [info script]] clock_report.tcl]

set spef [file join $::env(RESULTS_DIR) 6_final.spef]

# The stock report reads the parasitics once for all corners, which
# leaves FF hold a few ps off. Each corner reads them on its own, and
# again after the constraints, whose loads would else be timed wrongly.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Functional constraints as sign-off reads them, scan_en held at 0
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

write_sdc -no_timestamp [file join $::env(RESULTS_DIR) 6_views.sdc]

report_stage_slack 6_final
report_clock_arrival 6_final
report_sram_hold 6_final
