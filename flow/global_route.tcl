# ======================================================================
# global_route.tcl
# Slack and SRAM hold on global routes
# ======================================================================

source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] utilization_gate.tcl]

estimate_parasitics -global_routing
report_stage_slack 5_1_grt
report_clock_arrival 5_1_grt
report_sram_hold 5_1_grt

utilization_gate 5_1_grt
