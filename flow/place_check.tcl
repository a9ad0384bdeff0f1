# ======================================================================
# place_check.tcl
# Placed views, reports and checks that stop the flow
# ======================================================================

set block  [ord::get_db_block]
set design $::env(DESIGN_NAME)

set ::place_failures {}
set ::place_results  {}

proc record {check failures} {
  if {[llength $failures] == 0} {
    lappend ::place_results [format "PASS  %s" $check]
  } else {
    lappend ::place_results [format "FAIL  %s: %d" $check [llength $failures]]
    foreach failure [lrange $failures 0 19] {
      lappend ::place_results "      $failure"
    }
    lappend ::place_failures $check
  }
}

# ======================================================================
# Placed views
# ======================================================================

write_def     [file join $::env(RESULTS_DIR) $design.place.def]
write_verilog [file join $::env(RESULTS_DIR) $design.place.v]

estimate_parasitics -placement
set timing [file join $::env(REPORTS_DIR) 3_place_setup.rpt]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -format summary > $timing
report_worst_slack -max -digits 1 >> $timing
report_tns -digits 1 >> $timing

# ======================================================================
# Placement
# ======================================================================

set failures {}
if {[catch {check_placement -verbose} result]} {
  lappend failures $result
} elseif {[string is integer -strict $result] && $result > 0} {
  lappend failures "$result placement violations"
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend failures "[$inst getName] is not placed"
  }
}
record "check_placement" $failures

# ======================================================================
# Macros
# ======================================================================

# Inside the core, fixed, R0 or MY, apart from each other, and with
# their M4 pins on the M4 tracks
set core    [$block getCoreArea]
set tracks  [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$tracks getGridPatternY 0] track_origin track_count track_step

set failures {}
set macros   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "$name stands in [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name reaches outside the core"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
          && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set y   [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($y - $track_origin) % $track_step != 0} {
      lappend failures "$name/[[$iterm getMTerm] getName] is off the M4 tracks"
      break
    }
  }
}
if {[llength $macros] != 7} {
  lappend failures "[llength $macros] macros, where 7 are planned"
}
record "macro legality" $failures

# ======================================================================
# Pins
# ======================================================================

# Every signal pin on its own track, clear of its neighbours
set failures {}
set shapes   {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
      set placed 1
    }
  }
  if {!$placed} {
    lappend failures "[$bterm getName] has no pin shape"
  }
}
set shapes [lsort -integer -index 1 [lsort -integer -index 2 $shapes]]
set count  [llength $shapes]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $shapes $i] layer x0 y0 x1 y1 name
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $shapes $j] other_layer u0 v0 u1 v1 other
    if {$u0 > $x1} {
      break
    }
    if {$layer eq $other_layer && $v0 <= $y1 && $y0 <= $v1} {
      lappend failures "$name and $other overlap on $layer"
    }
  }
}
record "pins apart" $failures

# ======================================================================
# Supply
# ======================================================================

set failures {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    lappend failures "$net: $result"
  }
}
record "supply connection" $failures

# ======================================================================
# Constraints
# ======================================================================

utl::redirectStringBegin
check_setup -verbose
set text [utl::redirectStringEnd]
set failures {}
foreach line [split $text \n] {
  if {[string match Warning* $line] || [string match {\[WARNING*} $line]} {
    lappend failures [string trim $line]
  }
}
record "check_setup" $failures

# The SDC read again from its source, for names that match nothing. Its
# constraints are the same as those loaded, so nothing changes.
utl::redirectStringBegin
read_sdc $::env(FLOW_SDC_FILE)
set text [utl::redirectStringEnd]
set failures {}
foreach line [split $text \n] {
  if {[string match -nocase *warning* $line]} {
    lappend failures [string trim $line]
  }
}
record "unmatched constraints" $failures

# ======================================================================
# Verdict
# ======================================================================

set path [file join $::env(REPORTS_DIR) 3_place_checks.rpt]
set file [open $path w]
puts $file [join $::place_results \n]
close $file
puts [join $::place_results \n]

if {[llength $::place_failures] > 0} {
  utl::error FLW 941 "Placement checks failed: [join $::place_failures {, }]. See $path."
}
