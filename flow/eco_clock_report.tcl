# ======================================================================
# eco_clock_report.tcl
# Clock arrival of the ECO's new registers
# ======================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_report.tcl]

load_design 6_final.odb 6_final.sdc

set spef [file join $::env(RESULTS_DIR) 6_final.spef]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# New registers, as the ECO's edits listed them
set names_file [open [file join $::env(REPORTS_DIR) 5_4_eco_functional_names.txt]]
set registers {}
foreach line [split [read $names_file] \n] {
  if {[lindex $line 0] eq "added_register"} {
    lappend registers [lindex $line 1]
  }
}
close $names_file
if {[llength $registers] == 0} {
  error "ECO clock report: no added register in 5_4_eco_functional_names.txt"
}

set arrivals [register_arrivals]
set block    [ord::get_db_block]
set lines    [list \
  "Clock arrival of the new registers against the mean of clk's registers (ps)" \
  [format "%-44s %-22s %8s %8s %8s %8s" register leaf "SS" "SS-mean" "FF" "FF-mean"]]
set worst 0.0
foreach name $registers {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "ECO clock report: $name is not in the database"
  }
  set leaf [[[$inst findITerm CLK] getNet] getName]
  set row  [list $name $leaf]
  foreach scene {slow fast} {
    set found [clock_arrival [get_pins [get_full_name [sta::db_to_sta_inst $inst]]/CLK] $scene]
    if {$found eq ""} {
      error "ECO clock report: no clock arrives at $name/CLK at $scene"
    }
    set time   [lindex $found 1]
    set offset [expr {$time - [mean_arrival $arrivals clk $scene]}]
    set worst  [expr {max($worst, abs($offset))}]
    lappend row $time $offset
  }
  lappend lines [format "%-44s %-22s %8.1f %8.1f %8.1f %8.1f" {*}$row]
}
foreach scene {slow fast} {
  set times [dict values [dict get $arrivals clk $scene]]
  lappend lines [format "clk %s: %d registers, mean %.1f, min %.1f, max %.1f" $scene [llength $times] \
    [mean_arrival $arrivals clk $scene] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
lappend lines [format "Largest offset of a new register from the mean: %.1f ps" $worst]

set file [open [file join $::env(REPORTS_DIR) 6_eco_clock.rpt] w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
