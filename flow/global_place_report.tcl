# ======================================================================
# global_place_report.tcl
# Setup timing after global placement and stitching
# ======================================================================

estimate_parasitics -placement

set report [file join $::env(REPORTS_DIR) 3_3_place_gp_setup.rpt]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report

# Start and end points also go to the log
utl::teeFileAppendBegin $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format summary
report_worst_slack -max -digits 1
report_tns -digits 1
utl::teeFileEnd
