# ======================================================================
# eco.tcl
# Repair of the routed block on extracted wires, with a hook for edits
# ======================================================================

# ECO_TCL names a file of edits (a functional or metal-only change). It is
# sourced ahead of the repair, once the fillers are out and the incremental
# global route has begun. New cells need a location, and legalization moves
# them to rows.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_report.tcl]

set ::eco_started [clock milliseconds]
set ::eco_times   {}

proc eco_lap {name} {
  set now [clock milliseconds]
  lappend ::eco_times $name [expr {($now - $::eco_started) / 1000.0}]
}

proc eco_log {text} {
  puts "ECO  $text"
}

# Density fill would run in ORFS's 6_1_fill, which this stage stands in for
if {[env_var_equals USE_FILL 1]} {
  error "ECO: USE_FILL is on, but the ECO stage replaces the step 6_1_fill that runs density fill"
}

set ::eco_hook   [env_var_or_empty ECO_TCL]
set ::eco_input  [file join $::env(RESULTS_DIR) 5_route.odb]
set ::eco_output [file join $::env(RESULTS_DIR) 5_4_eco.odb]
set ::eco_spef   [file join $::env(OBJECTS_DIR) 5_4_eco.spef]
set ::eco_report [file join $::env(REPORTS_DIR) 5_4_eco.rpt]
set ::eco_detail [file join $::env(REPORTS_DIR) 5_4_eco_changes.rpt]
set ::eco_drc    [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt]
file mkdir $::env(OBJECTS_DIR) $::env(REPORTS_DIR)
file delete -force $::eco_output $::eco_detail $::eco_drc

# ======================================================================
# Timing on extracted wires
# ======================================================================

load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# The repair takes the cells that the flow's own steps take
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Nets that the repair changes are timed on their global routes until
# they are routed; every other net takes the extracted values
estimate_parasitics -global_routing

# One extraction in OpenROAD with the kit's via resistances, read for
# each corner. Port budgets count from the extracted tree, as in the
# final report, and scan_en is left free, as in the flow's repair after
# the tree.
set ::eco_extract_script [file join [file dirname [info script]] extract.tcl]

proc eco_extract {} {
  set def [file rootname $::eco_spef].def
  write_def $def
  set ::env(EXTRACT_DEF)  $def
  set ::env(EXTRACT_SPEF) $::eco_spef
  file delete -force $::eco_spef
  exec -ignorestderr openroad -no_splash -threads $::env(NUM_CORES) -exit $::eco_extract_script \
    >& [file rootname $::eco_spef]_extract.log
  if {![file exists $::eco_spef]} {
    error "ECO: the extraction wrote no $::eco_spef (log [file rootname $::eco_spef]_extract.log)"
  }
  file delete -force $def
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::eco_spef
  }
  set ::clock_tree_built 1
  uplevel #0 {source $::env(FLOW_SDC_FILE)}
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::eco_spef
  }
  unset_case_analysis [get_ports scan_en]
}

define_process_corner -ext_model_index 0 X
eco_extract

# Options that the tool's repair_timing takes on top of the flow's
set ::eco_repair_args [env_var_or_empty ECO_REPAIR_ARGS]

# Setup is repaired to sign-off's bar here, not to the margin of the
# earlier stages. Hold repair keeps the setup margin, so with that margin
# it left hold misses on paths that still had setup slack to give.
set ::env(SETUP_SLACK_MARGIN) 0
set ::eco_setup_margin 0
set ::eco_hold_margin  [expr {[env_var_exists_and_non_empty HOLD_SLACK_MARGIN] ? $::env(HOLD_SLACK_MARGIN) : 0}]

# Signal ports whose net meets a cell other than a buffer. Placement
# buffers every port, and repair can rebuffer a port with an inverter or
# take its buffer out. Tie cells on constant ports are left as they are.
proc eco_unbuffered_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $master] && ![string match TIE* $master]} {
        lappend ports [$bterm getName]
        break
      }
    }
  }
  return $ports
}

# Worst slack and total negative slack (ps) and limit violation counts
proc eco_figures {} {
  set figures [dict create]
  foreach {key scene side} {setup_ss slow max hold_ss slow min hold_ff fast min} {
    dict set figures ${key}_wns [worst_slack $side $scene]
    dict set figures ${key}_tns [total_negative_slack $side $scene]
  }
  dict set figures slew   [sta::max_slew_violation_count]
  dict set figures cap    [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  dict set figures ports  [llength [eco_unbuffered_ports]]
  return $figures
}

proc eco_open {figures} {
  set open {}
  if {[dict get $figures setup_ss_wns] < 0} { lappend open setup }
  if {min([dict get $figures hold_ss_wns], [dict get $figures hold_ff_wns]) < $::eco_hold_margin} { lappend open hold }
  if {[dict get $figures slew] + [dict get $figures cap] + [dict get $figures fanout] > 0} {
    lappend open limits
  }
  if {[dict get $figures ports] > 0} { lappend open ports }
  return $open
}

proc eco_figure_lines {figures} {
  return [list \
    [format "setup SS  WNS %9.1f ps  TNS %11.1f ps" [dict get $figures setup_ss_wns] [dict get $figures setup_ss_tns]] \
    [format "hold  SS  WNS %9.1f ps  TNS %11.1f ps" [dict get $figures hold_ss_wns] [dict get $figures hold_ss_tns]] \
    [format "hold  FF  WNS %9.1f ps  TNS %11.1f ps" [dict get $figures hold_ff_wns] [dict get $figures hold_ff_tns]] \
    [format "max slew %d, max capacitance %d, max fanout %d violations" \
      [dict get $figures slew] [dict get $figures cap] [dict get $figures fanout]] \
    [format "ports without a buffer %d" [dict get $figures ports]]]
}

set ::eco_before [eco_figures]
set ::eco_open   [eco_open $::eco_before]
eco_lap extracted
eco_log "before, on extracted wires:"
foreach line [eco_figure_lines $::eco_before] { eco_log "  $line" }

proc eco_write_report {lines} {
  set file [open $::eco_report w]
  puts $file [join $lines \n]
  close $file
}

proc eco_header {} {
  return [list \
    "ECO stage 5_4_eco: $::eco_input" \
    "Edits (ECO_TCL)   [expr {$::eco_hook eq "" ? "none" : $::eco_hook}]" \
    "Timing            extracted wires read for each corner of CORNERS ($::env(CORNERS)), scan_en free" \
    "Repair trigger    setup SS < 0, hold SS or FF < the hold margin, any slew, capacitance or fanout violation," \
    "                  a signal port that meets a cell other than a buffer" \
    [format "Repair margins    setup %s ps, hold %s ps (SETUP_SLACK_MARGIN, HOLD_SLACK_MARGIN)" \
      $::eco_setup_margin $::eco_hold_margin] \
    "Repair options    [expr {$::eco_repair_args eq "" ? "none" : $::eco_repair_args}] (ECO_REPAIR_ARGS)"]
}

# ======================================================================
# Nothing to repair
# ======================================================================

if {[llength $::eco_open] == 0 && $::eco_hook eq ""} {
  exec cp $::eco_input $::eco_output
  exec cp [file join $::env(RESULTS_DIR) 5_route.sdc] [file join $::env(RESULTS_DIR) 5_4_eco.sdc]
  file delete -force $::eco_spef
  eco_lap copied
  set lines [eco_header]
  lappend lines "" "Result            NOTHING TO REPAIR: no violation and no edits." \
    "                  5_4_eco.odb is a copy of 5_route.odb; nothing was changed or routed." \
    "" "Figures on extracted wires, before (and so after):"
  foreach line [eco_figure_lines $::eco_before] { lappend lines "  $line" }
  lappend lines "" [format "Run time          %.1f s" [lindex $::eco_times end]]
  eco_write_report $lines
  eco_log "NOTHING TO REPAIR: no violation and no edits; 5_route.odb copied to 5_4_eco.odb unchanged"
  exit 0
}

eco_log "open: [expr {[llength $::eco_open] ? [join $::eco_open {, }] : "nothing"}]; edits: [expr {$::eco_hook eq "" ? "none" : $::eco_hook}]"

# ======================================================================
# Snapshot
# ======================================================================

set ::eco_block [ord::get_db_block]

proc eco_is_filler {inst} {
  return [string equal [[$inst getMaster] getType] CORE_SPACER]
}

# Master, place and connections of each cell, fillers aside, and the net
# of each port
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [$::eco_block getInsts] {
    if {[eco_is_filler $inst]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] $pins]
  }
  set ports [dict create]
  foreach bterm [$::eco_block getBTerms] {
    set net [$bterm getNet]
    dict set ports [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list $cells $ports]
}

lassign [eco_snapshot] ::eco_cells_before ::eco_ports_before

# Length, segment count and box of each net's wire, to find the nets
# whose wires the router changed
proc eco_wires {} {
  set wires [dict create]
  foreach net [$::eco_block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
      set box [$wire getBBox]
      dict set wires [$net getName] [list [$wire getLength] [$wire count] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $wires
}

set ::eco_wires_before [eco_wires]

# ======================================================================
# Edits and repair
# ======================================================================

set ::eco_fillers_removed 0
foreach inst [$::eco_block getInsts] {
  if {[eco_is_filler $inst]} {
    incr ::eco_fillers_removed
  }
}
remove_fillers

global_route -start_incremental

set ::eco_after_edits ""
if {$::eco_hook ne ""} {
  eco_log "sourcing the edits of $::eco_hook"
  source $::eco_hook
  set ::eco_after_edits [eco_figures]
  set ::eco_open [eco_open $::eco_after_edits]
  eco_log "after the edits, on estimated wires for the touched nets:"
  foreach line [eco_figure_lines $::eco_after_edits] { eco_log "  $line" }
}
eco_lap edits

set ::eco_repairs {}
if {"ports" in $::eco_open} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  foreach name [eco_unbuffered_ports] {
    set bterm [$block findBTerm $name]
    set box   [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [[$bterm getNet] getName] \
      -location [list $x $y] -buffer_name eco_port
    eco_log "buffer put on port $name"
  }
  lappend ::eco_repairs "port buffers"
  set ::eco_open [eco_open [eco_figures]]
}
if {"limits" in $::eco_open} {
  repair_design_helper
  lappend ::eco_repairs repair_design
  set ::eco_open [eco_open [eco_figures]]
}
set sides {}
foreach side {setup hold} {
  if {$side in $::eco_open} {
    lappend sides -$side
  }
}
if {[llength $sides] == 1} {
  repair_timing_helper {*}$sides {*}$::eco_repair_args
  lappend ::eco_repairs "repair_timing $sides"
} elseif {[llength $sides] == 2} {
  repair_timing_helper {*}$::eco_repair_args
  lappend ::eco_repairs "repair_timing -setup -hold"
}
eco_lap repair

# Where the repair put or moved each cell, before legalization
set ::eco_repair_places [dict create]
foreach inst [$::eco_block getInsts] {
  dict set ::eco_repair_places [$inst getName] [$inst getLocation]
}

# ======================================================================
# Placement
# ======================================================================

# Unchanged cells are locked, so that only new, resized and moved cells
# are legalized
set locked {}
foreach inst [$::eco_block getInsts] {
  set name [$inst getName]
  if {![dict exists $::eco_cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [dict get $::eco_cells_before $name] master x y orient
  lassign [$inst getLocation] now_x now_y
  if {$master eq [[$inst getMaster] getName] && $x == $now_x && $y == $now_y && $orient eq [$inst getOrient]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
eco_log "[llength $locked] unchanged cells locked for legalization"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Filler and decap cells go back before routing, as in fill.tcl
filler_placement $::env(FILL_CELLS)
check_placement -verbose
set ::eco_fillers_placed 0
foreach inst [$::eco_block getInsts] {
  if {[eco_is_filler $inst]} {
    incr ::eco_fillers_placed
  }
}
eco_lap placement

# ======================================================================
# Changes
# ======================================================================

lassign [eco_snapshot] eco_cells_after eco_ports_after

set ::eco_added   {}
set ::eco_removed {}
set ::eco_resized {}
set ::eco_resized_moved {}
set ::eco_moved_repair {}
set ::eco_moved_legal  {}
set touched [dict create]

dict for {name entry} $eco_cells_after {
  lassign $entry master x y orient pins
  if {![dict exists $::eco_cells_before $name]} {
    lappend ::eco_added "$name $master"
    foreach {pin net} $pins { dict set touched $net 1 }
    continue
  }
  lassign [dict get $::eco_cells_before $name] old_master old_x old_y old_orient old_pins
  set changed 0
  if {$master ne $old_master} {
    lappend ::eco_resized "$name $old_master -> $master"
    if {$x != $old_x || $y != $old_y || $orient ne $old_orient} {
      lappend ::eco_resized_moved $name
    }
    set changed 1
  } elseif {$x != $old_x || $y != $old_y || $orient ne $old_orient} {
    set placed [dict get $::eco_repair_places $name]
    if {[lindex $placed 0] != $old_x || [lindex $placed 1] != $old_y} {
      lappend ::eco_moved_repair $name
    } else {
      lappend ::eco_moved_legal $name
    }
    set changed 1
  }
  if {$changed} {
    foreach {pin net} $pins { dict set touched $net 1 }
    foreach {pin net} $old_pins { dict set touched $net 1 }
  } elseif {$pins ne $old_pins} {
    # Connections changed on a cell that stayed: the nets that differ
    set old [dict create {*}$old_pins]
    set new [dict create {*}$pins]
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
dict for {name entry} $::eco_cells_before {
  if {![dict exists $eco_cells_after $name]} {
    lappend ::eco_removed "$name [lindex $entry 0]"
    foreach {pin net} [lindex $entry 4] { dict set touched $net 1 }
  }
}
dict for {port net} $eco_ports_after {
  set old [expr {[dict exists $::eco_ports_before $port] ? [dict get $::eco_ports_before $port] : ""}]
  if {$old ne $net} {
    dict set touched $old 1
    dict set touched $net 1
  }
}

# Wires of the touched nets that still stand are taken out, so that the
# router lays them anew along their new global routes
set ::eco_rerouted {}
dict for {name flag} $touched {
  if {$name eq ""} {
    continue
  }
  set net [$::eco_block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend ::eco_rerouted $name
}

# Nets of two pins or more left without wires by the edits are routed too
set ::eco_unwired {}
foreach net [$::eco_block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend ::eco_unwired [$net getName]
  }
}
set ::eco_rerouted [lsort [concat $::eco_rerouted $::eco_unwired]]
eco_log "[llength $::eco_added] cells added, [llength $::eco_removed] removed,\
  [llength $::eco_resized] resized, [llength $::eco_moved_repair] moved by the repair,\
  [llength $::eco_moved_legal] moved in legalization; [llength $::eco_rerouted] nets to route again"

# ======================================================================
# Routing
# ======================================================================

global_route -end_incremental
eco_lap global_route

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::eco_drc {*}$route_args -verbose 1
global_connect
eco_lap detailed_route

set ::eco_markers 0
if {[file exists $::eco_drc]} {
  set file [open $::eco_drc]
  foreach line [split [read $file] \n] {
    if {[string match -nocase "*violation type*" $line]} {
      incr ::eco_markers
    }
  }
  close $file
}
set ::eco_routed [design_is_routed]

# Nets that were not to be routed again but whose wires changed
set ::eco_wires_after [eco_wires]
set rerouted [dict create]
foreach name $::eco_rerouted {
  dict set rerouted $name 1
}
set ::eco_disturbed {}
dict for {name wire} $::eco_wires_before {
  if {[dict exists $rerouted $name]} {
    continue
  }
  if {![dict exists $::eco_wires_after $name] || [dict get $::eco_wires_after $name] ne $wire} {
    lappend ::eco_disturbed $name
  }
}

# ======================================================================
# Timing after, on wires extracted again
# ======================================================================

eco_extract
set ::eco_after [eco_figures]
file delete -force $::eco_spef
eco_lap extracted_again
eco_log "after, on extracted wires:"
foreach line [eco_figure_lines $::eco_after] { eco_log "  $line" }

write_db $::eco_output
exec cp [file join $::env(RESULTS_DIR) 5_route.sdc] [file join $::env(RESULTS_DIR) 5_4_eco.sdc]
eco_lap written

# ======================================================================
# Report
# ======================================================================

# Counts by the start of the name, which tells the repair that made a cell
proc eco_by_prefix {items} {
  set counts [dict create]
  foreach item $items {
    set prefix other
    regexp {^([A-Za-z_]+?)_?[0-9]+$} [lindex $item 0] -> prefix
    dict incr counts $prefix
  }
  return [join [lmap {prefix count} [dict get $counts] {string cat "$prefix $count"}] ", "]
}

set lines [eco_header]
if {[llength $::eco_repairs] == 0} {
  set result "the edits of ECO_TCL, routed again; no repair was needed"
} elseif {$::eco_hook ne ""} {
  set result "the edits of ECO_TCL, then [join $::eco_repairs {, }]"
} else {
  set result [join $::eco_repairs ", "]
}
lappend lines "" "Result            CHANGED: $result"
lappend lines "" [format "%-34s %12s %12s" "" before after]
set rows {
  "setup SS WNS (ps)"      setup_ss_wns %.1f
  "setup SS TNS (ps)"      setup_ss_tns %.1f
  "hold SS WNS (ps)"       hold_ss_wns  %.1f
  "hold SS TNS (ps)"       hold_ss_tns  %.1f
  "hold FF WNS (ps)"       hold_ff_wns  %.1f
  "hold FF TNS (ps)"       hold_ff_tns  %.1f
  "max slew violations"    slew         %d
  "max capacitance violations" cap      %d
  "max fanout violations"  fanout       %d
  "ports without a buffer" ports        %d
}
foreach {label key form} $rows {
  lappend lines [format "%-34s %12s %12s" $label \
    [format $form [dict get $::eco_before $key]] [format $form [dict get $::eco_after $key]]]
}
set still_open [eco_open $::eco_after]
lappend lines "" "Still open        [expr {[llength $still_open] ? [join $still_open {, }] : "none"}]"
if {$::eco_after_edits ne ""} {
  lappend lines "" "After the edits, before the repair (touched nets on global routes):"
  foreach line [eco_figure_lines $::eco_after_edits] { lappend lines "  $line" }
}
lappend lines "" \
  [format "Cells added       %d%s" [llength $::eco_added] \
    [expr {[llength $::eco_added] ? " ([eco_by_prefix $::eco_added])" : ""}]] \
  [format "Cells removed     %d" [llength $::eco_removed]] \
  [format "Cells resized     %d (%d of them moved in legalization)" \
    [llength $::eco_resized] [llength $::eco_resized_moved]] \
  [format "Cells moved       %d by the repair, %d in legalization (%d unchanged cells locked)" \
    [llength $::eco_moved_repair] [llength $::eco_moved_legal] [llength $locked]] \
  [format "Fillers           %d removed, %d placed" $::eco_fillers_removed $::eco_fillers_placed] \
  [format "Nets re-routed    %d of %d (%d touched, %d left without wires by the edits)" \
    [llength $::eco_rerouted] [llength [$::eco_block getNets]] \
    [expr {[llength $::eco_rerouted] - [llength $::eco_unwired]}] [llength $::eco_unwired]] \
  [format "Other nets moved  %d (wires that the router moved to make way)" [llength $::eco_disturbed]] \
  [format "Router markers    %d" $::eco_markers] \
  [format "Design routed     %s" [expr {$::eco_routed ? "yes" : "NO"}]] \
  "" "Run time (s, from the start):"
foreach {name time} $::eco_times {
  lappend lines [format "  %-16s %7.1f" $name $time]
}
lappend lines "" "The names are listed in [file tail $::eco_detail]."
eco_write_report $lines

set file [open $::eco_detail w]
foreach {title items} [list added $::eco_added removed $::eco_removed resized $::eco_resized \
                         "moved by the repair" $::eco_moved_repair "moved in legalization" $::eco_moved_legal \
                         "nets re-routed" $::eco_rerouted \
                         "of these, nets that the edits or the repair left without wires\
 but that no change of pins or cells explains" $::eco_unwired \
                         "other nets whose wires the router moved to make way" $::eco_disturbed] {
  puts $file "# $title ([llength $items])"
  foreach item $items {
    puts $file $item
  }
  puts $file ""
}
close $file

puts [join $lines \n]
if {$::eco_markers > 0 || !$::eco_routed} {
  error "ECO: detailed routing left $::eco_markers markers[expr {$::eco_routed ? "" : " and open nets"}]"
}
