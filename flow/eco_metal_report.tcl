# ======================================================================
# eco_metal_report.tcl
# Routed nets of a metal-only ECO: load, slew, slack
# ======================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_report.tcl]

load_design 6_final.odb 6_final.sdc

# Parasitics for each corner, before and after the constraints, as the
# final report reads them
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set names  [split [string trim [read [open [file join $::env(RESULTS_DIR) 5_4_eco_nets.txt]]]] \n]
set report [file join $::env(REPORTS_DIR) 6_eco_nets.rpt]

proc worst {net side corner} {
  set paths [find_timing_paths -through [get_nets $net] -path_delay $side -scenes $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

proc number {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

set lines [list [format "%-34s %8s %8s %8s %8s %8s %8s %8s" \
  net "length" "cap SS" "slew SS" "setup SS" "hold SS" "hold FF" "layers"] \
  [format "%-34s %8s %8s %8s %8s %8s %8s %8s" "" um fF ps ps ps ps ""]]
set worst_setup ""
set worst_hold  ""
set wire_lines  {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO report: no net $name"
  }
  set wire   [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
  set layers {}
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        lappend layers [[$shape getTechLayer] getName]
        lappend wire_lines [format "%s %s %.3f %.3f %.3f %.3f" $name [[$shape getTechLayer] getName] \
          [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] \
          [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
      }
    }
  }
  set layers [join [lsort -unique $layers] ,]
  set scratch [file join $::env(OBJECTS_DIR) eco_net.txt]
  report_net -corner slow [get_nets $name] > $scratch
  set text [read [open $scratch]]
  set cap ""
  # A range gives the least and greatest pin loads: the greatest is kept
  regexp {Total capacitance:\s+(?:[0-9.]+-)?([0-9.]+)} $text -> cap
  set slew ""
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    if {[get_property $pin direction] eq "output"} {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  set setup  [worst $name max slow]
  set hold_s [worst $name min slow]
  set hold_f [worst $name min fast]
  foreach value [list $setup] {
    if {$value ne "" && ($worst_setup eq "" || $value < $worst_setup)} { set worst_setup $value }
  }
  foreach value [list $hold_s $hold_f] {
    if {$value ne "" && ($worst_hold eq "" || $value < $worst_hold)} { set worst_hold $value }
  }
  lappend lines [format "%-34s %8.1f %8s %8s %8s %8s %8s %8s" $name $length [number $cap] [number $slew] \
    [number $setup] [number $hold_s] [number $hold_f] $layers]
}

set slew_count [sta::max_slew_violation_count]
set cap_count  [sta::max_capacitance_violation_count]
lappend lines "" \
  [format "Worst setup through these nets %s ps, worst hold %s ps" [number $worst_setup] [number $worst_hold]] \
  [format "Whole block: setup SS %.1f ps, hold SS %.1f ps, hold FF %.1f ps" \
    [worst_slack max slow] [worst_slack min slow] [worst_slack min fast]] \
  [format "Whole block: %d slew and %d capacitance violations" $slew_count $cap_count]
set file [open $report w]
puts $file [join $lines \n]
close $file

# Wire rectangles of these nets (um), for the layout picture
set file [open [file join $::env(REPORTS_DIR) 6_eco_wires.txt] w]
puts $file [join $wire_lines \n]
close $file
puts [join $lines \n]
