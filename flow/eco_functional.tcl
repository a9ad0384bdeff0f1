# ======================================================================
# eco_functional.tcl
# Release 1.1 edits: changed cones, scan and clock
# ======================================================================

# Sourced by eco.tcl as its ECO_TCL, with the fillers out and the
# incremental global route begun. ECO_CONES is written by
# scripts/eco_cones.py from the resynthesized netlist.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

source $::env(ECO_CONES)

set ::eco_functional_report [file join $::env(REPORTS_DIR) 5_4_eco_functional.rpt]
set ::eco_functional_names  [file join $::env(REPORTS_DIR) 5_4_eco_functional_names.txt]
set report_lines {}
set name_lines   {}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_sequential {master_name} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} $master_name]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc flops_matching {pattern} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# ======================================================================
# Cone ends in the database
# ======================================================================

# A port's end is its input buffer's output, so that the port keeps its
# single buffer load
set ends [dict create]
foreach entry $eco_ends {
  lassign $entry net_name kind name pin
  if {$kind eq "reg"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 960 "ECO: register $name of a cone end is not in the database."
    }
    set net [[$inst findITerm $pin] getNet]
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 961 "ECO: port $name of a cone end is not in the database."
    }
    set net   [$bterm getNet]
    set loads [net_loads $net]
    if {[llength $loads] == 1} {
      set buffer [[lindex $loads 0] getInst]
      if {[string match BUF* [[$buffer getMaster] getName]]} {
        set net [[$buffer findITerm Y] getNet]
      }
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 962 "ECO: cone end $kind $name $pin has no net."
  }
  dict set ends $net_name $net
}

set new_nets [dict create]
proc eco_net {name} {
  upvar ends ends new_nets new_nets block block
  if {[string match eco11_n* $name]} {
    if {![dict exists $new_nets $name]} {
      dict set new_nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $new_nets $name]
  }
  if {![dict exists $ends $name]} {
    utl::error FLW 963 "ECO: net $name is neither a new net nor a cone end."
  }
  return [dict get $ends $name]
}

# ======================================================================
# Clock leaves
# ======================================================================

# Ungated leaves of the compute tree: nets reached from clk through
# buffers alone, that clock registers, off the SRAM branch
set leaf_sinks {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue] > 0} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set sinks {}
  set sram  0
  foreach iterm [net_loads $net] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend queue [[$inst findITerm Y] getNet]
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      lappend sinks $inst
    } elseif {[string match fakeram* $master]} {
      set sram 1
    }
  }
  if {[llength $sinks] > 0 && !$sram && ![string match sram_clock* [$net getName]]} {
    lappend leaf_sinks [list $net $sinks]
  }
}
lappend report_lines "Ungated register leaves of clk found: [llength $leaf_sinks]"

proc nearest_leaf {x y} {
  upvar leaf_sinks leaf_sinks
  set best ""
  set best_distance 1e30
  foreach entry $leaf_sinks {
    lassign $entry net sinks
    foreach sink $sinks {
      lassign [center_of $sink] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  return [list $best $best_distance]
}

# ======================================================================
# New registers
# ======================================================================

# Each new register is a scan flop, placed at the middle of the
# registers of its own module that its sibling pattern names
set scan_enable_net [[$block findBTerm scan_en] getNet]
set new_flops {}
foreach entry $eco_flops {
  lassign $entry name master_name pattern connections
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    utl::error FLW 964 "ECO: no scan twin for $master_name of $name."
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set siblings [flops_matching $pattern]
  if {[llength $siblings] == 0} {
    utl::error FLW 965 "ECO: no register matches $pattern, the siblings of $name."
  }
  set sum_x 0
  set sum_y 0
  foreach sibling $siblings {
    lassign [center_of $sibling] sx sy
    incr sum_x $sx
    incr sum_y $sy
  }
  set x [expr {$sum_x / [llength $siblings]}]
  set y [expr {$sum_y / [llength $siblings]}]

  # Brackets are escaped in the database's names, as the netlist reader
  # keeps them for register bits
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  foreach {pin net_name} $connections {
    [$inst findITerm $pin] connect [eco_net $net_name]
  }
  if {[[$inst findITerm QN] getNet] eq "NULL"} {
    [$inst findITerm QN] connect [odb::dbNet_create $block "eco11_q[llength $new_flops]"]
  }

  # Scan enable from the leaf of the nearest sibling
  set nearest [lindex $siblings 0]
  set nearest_distance 1e30
  foreach sibling $siblings {
    lassign [center_of $sibling] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $sibling
    }
  }
  set enable [[$nearest findITerm SE] getNet]
  [$inst findITerm SE] connect [expr {$enable eq "NULL" ? $scan_enable_net : $enable}]

  lassign [nearest_leaf $x $y] leaf distance
  [$inst findITerm CLK] connect $leaf
  lappend report_lines [format "Register %-44s %-22s at (%.2f, %.2f) um, clock %s (nearest sink %.2f um)" \
    $name [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [$leaf getName] [expr {double($distance) / $dbu}]]
  lappend name_lines "added_register $name"
  lappend new_flops $inst
}

# ======================================================================
# Cone cells
# ======================================================================

set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 966 "ECO: no master $master_name for $name."
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $connections {
    [$inst findITerm $pin] connect [eco_net $net_name]
  }
  lappend new_cells $inst
}

# Changed registers take their new cones; the old cones are swept below
set old_nets {}
foreach entry $eco_loads {
  lassign $entry name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 967 "ECO: changed register $name is not in the database."
  }
  set iterm [$inst findITerm $pin]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $net_name]
  lappend report_lines "Register $name: $pin moved to the new cone"
}

# ======================================================================
# Placement of the cone cells
# ======================================================================

# Each cone cell starts at the middle of the pins that it connects to,
# repeated until it settles, with the database's cells and the new
# registers held where they stand. Legalization then finds the rows.
proc terminal_points {inst moving} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $moving [$other_inst getName]]} {
        lappend points [dict get $moving [$other_inst getName]]
      } else {
        lappend points [center_of $other_inst]
      }
    }
  }
  return $points
}

set moving [dict create]
set start [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $new_cells {
  dict set moving [$inst getName] $start
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set points [terminal_points $inst $moving]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    if {[llength $points] > 0} {
      dict set moving [$inst getName] [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $moving [$inst getName]] x y
  set master [$inst getMaster]
  set x [expr {min(max(round($x) - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(round($y) - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
lappend report_lines "Cone cells added: [llength $new_cells]"

# ======================================================================
# Sweep
# ======================================================================

# Gates that drive nothing once the old cones are cut off are removed,
# back to the registers and ports, with their nets
set swept {}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue] > 0} {
  set net   [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[is_sequential $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set other [$iterm getNet]
      if {[llength [net_loads $other]] > 0 || [llength [$other getBTerms]] > 0} {
        set live 1
      }
    }
  }
  if {$live} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {[$iterm isInputSignal] && $input_net ne "NULL" && ![$input_net isSpecial]} {
      lappend inputs $input_net
    }
  }
  lappend swept "[$inst getName] $master"
  lappend name_lines "swept [$inst getName] $master"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input_net [lsort -unique $inputs] {
    lappend queue [$input_net getName]
  }
}
lappend report_lines "Cells swept: [llength $swept]"
foreach item $swept {
  lappend report_lines "  swept $item"
}

# ======================================================================
# Scan chains
# ======================================================================

# Each new register is spliced into a chain of clk ahead of the nearest
# flop of that chain. A chain takes at most eight, so that the compute
# chains of 1,065 and 1,066 flops stay within 1% of each other's length.
# The chain table of release 1.0 is rewritten with them.
set chain_file [open $::env(ECO_CHAINS_IN)]
set chain_text [read $chain_file]
close $chain_file
set header {}
set chain_order {}
set chains [dict create]
set current ""
foreach line [split $chain_text \n] {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+) parity (\d+)} $line -> index clock length parity]} {
    set current $index
    lappend chain_order $index
    dict set chains $index [dict create clock $clock parity $parity flops {}]
  } elseif {$current eq "" && ($line eq "" || [string match #* $line])} {
    lappend header $line
  } elseif {$current ne "" && $line ne "" && ![string match #* $line]} {
    dict with chains $current { lappend flops $line }
  }
}

set per_chain_limit 8
set taken [dict create]
foreach inst $new_flops {
  lassign [center_of $inst] x y
  set best_chain ""
  set best_distance 1e30
  foreach index $chain_order {
    if {[dict get $chains $index clock] ne "clk" || ([dict exists $taken $index] && [dict get $taken $index] >= $per_chain_limit)} {
      continue
    }
    foreach flop_name [dict get $chains $index flops] {
      set flop [$block findInst [string map {[ \\[ ] \\]} $flop_name]]
      if {$flop eq "NULL"} {
        continue
      }
      lassign [center_of $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_chain $index
        set best_name $flop_name
        set next $flop
      }
    }
  }
  if {$best_chain eq ""} {
    utl::error FLW 968 "ECO: no chain of clk can take [$inst getName]."
  }

  [$inst findITerm SI] connect [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]

  set name [string map {\\ {}} [$inst getName]]
  dict with chains $best_chain {
    set flops  [linsert $flops [lsearch -exact $flops $best_name] $name]
    set parity [expr {($parity + 1) % 2}]
  }
  dict incr taken $best_chain
  lappend report_lines [format "Scan: %s into chain %s ahead of %s (%.2f um away)" \
    $name $best_chain $best_name [expr {double($best_distance) / $dbu}]]
}

set chain_file [open $::env(ECO_CHAINS_OUT) w]
puts $chain_file [join $header \n]
foreach index $chain_order {
  dict with chains $index {
    puts $chain_file "chain $index clock $clock length [llength $flops] parity $parity"
    puts $chain_file [join $flops \n]
    puts $chain_file ""
  }
}
close $chain_file

# ======================================================================
# Report
# ======================================================================

set file [open $::eco_functional_report w]
puts $file [join $report_lines \n]
close $file
set file [open $::eco_functional_names w]
puts $file [join $name_lines \n]
close $file
puts [join $report_lines \n]
