# ======================================================================
# detail_route.tcl
# Router markers and antenna count after detailed routing
# ======================================================================

set markers 0
set path [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
if {[file exists $path]} {
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[string match -nocase "*violation type*" $line]} {
      incr markers
    }
  }
  close $file
}

# ASAP7 has no antenna rules, so the antenna count only confirms that
set path [file join $::env(REPORTS_DIR) 5_2_route_check.rpt]
set file [open $path w]
puts $file "router markers  $markers"
puts $file "antenna nets    [check_antennas]"
close $file
