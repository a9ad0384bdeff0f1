# ======================================================================
# eco_metal.tcl
# Metal-only ECO: edits on spare cells, held wiring
# ======================================================================

# ECO_TCL edits the routed block with spare cells alone. This stage has no
# repair and no legalization: it checks that no cell was added, removed,
# moved or resized, takes the wires off every net whose pins changed, and
# writes the patched DEF and the list of those nets. They are routed
# afterwards in a session of their own, with every other net held.

source $::env(SCRIPTS_DIR)/load.tcl

load_design 5_route.odb 5_route.sdc

set block   [ord::get_db_block]
set patched [file join $::env(RESULTS_DIR) 5_4_eco_patched.def]
set netlist [file join $::env(RESULTS_DIR) 5_4_eco_nets.txt]
set report  [file join $::env(REPORTS_DIR) 5_4_eco_edits.rpt]
set spare_list [file join $::env(RESULTS_DIR) 5_4_eco_spares.txt]
file delete -force $patched $netlist $report $spare_list

# Cells and their connections
proc cell_state {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $cells
}

set before [cell_state]
set nets_before [llength [$block getNets]]

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

source $::env(ECO_TCL)

# ----------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------

set after   [cell_state]
set faults  {}
set changed {}
set touched [dict create]
dict for {name entry} $after {
  if {![dict exists $before $name]} {
    lappend faults "added $name"
    continue
  }
  lassign [dict get $before $name] master place orient pins
  lassign $entry new_master new_place new_orient new_pins
  if {$master ne $new_master} {
    lappend faults "resized $name"
  }
  if {$place ne $new_place || $orient ne $new_orient} {
    lappend faults "moved $name"
  }
  if {$pins ne $new_pins} {
    lappend changed $name
    set old [dict create {*}$pins]
    set new [dict create {*}$new_pins]
    foreach pin [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
      set a [expr {[dict exists $old $pin] ? [dict get $old $pin] : ""}]
      set b [expr {[dict exists $new $pin] ? [dict get $new $pin] : ""}]
      if {$a ne $b} {
        dict set touched $a 1
        dict set touched $b 1
      }
    }
  }
}
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    lappend faults "removed $name"
  }
}
foreach name $changed {
  if {![string match spare_* $name] && [dict exists $before $name]} {
    # A cell of the design may only have a pin moved where a signal is cut
    set old [dict create {*}[lindex [dict get $before $name] 3]]
    set new [dict create {*}[lindex [dict get $after $name] 3]]
    if {[dict size $old] != [dict size $new]} {
      lappend faults "pins of $name connected or left open"
    }
  }
}
if {[llength $faults] > 0} {
  error "ECO: the edits change cells: [join $faults {, }]"
}

# Every net whose pins changed loses its wires and is routed again
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}

write_def $patched
set file [open $netlist w]
puts $file [join $rerouted \n]
close $file
set file [open $spare_list w]
puts $file [join [lsort [lsearch -all -inline -glob $changed spare_*]] \n]
close $file

set spares_used [llength [lsearch -all -glob $changed spare_*]]
set lines [list \
  "Metal-only ECO: [file join $::env(RESULTS_DIR) 5_route.odb]" \
  "Edits             $::env(ECO_TCL)" \
  "Cells added, removed, moved, resized   0 0 0 0" \
  [format "Cells reconnected %d (%d spare cells, %d others)" [llength $changed] $spares_used \
     [expr {[llength $changed] - $spares_used}]] \
  [format "Nets              %d before, %d after (%d new)" $nets_before [llength [$block getNets]] \
     [expr {[llength [$block getNets]] - $nets_before}]] \
  [format "Nets to route     %d" [llength $rerouted]] \
  "" \
  "Spare cells taken (role, function, cell, master, x, y in um, distance to the pins it joins in um):"]
foreach line $::mapping {
  lappend lines "  $line"
}
lappend lines "" "Cells reconnected:" {*}[lmap name [lsort $changed] {string cat "  " $name}]
lappend lines "" "Nets to route:" {*}[lmap name $rerouted {string cat "  " $name}]
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join [lrange $lines 0 7] \n]
foreach line $::mapping {
  puts "  $line"
}
