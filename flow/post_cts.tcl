# ======================================================================
# post_cts.tcl
# SRAM clock branch, constraints again and timing repair
# ======================================================================

source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] utilization_gate.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# ======================================================================
# Constraints
# ======================================================================

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# scan_en is left free in the flow, so that the shift paths into SI
# get hold repair too. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement

# ======================================================================
# SRAM clock branch
# ======================================================================

# Each SRAM's clock gate is fed from the register tree, ahead of every
# other clock gate, so that the SRAM's own clock pin, behind the gate,
# arrives this much before the mean register arrival at FF (about 80 ps
# at SS). The derated SRAM hold and the hold uncertainty need about
# that much, and the paths into the SRAMs can give it at SS.
set ::sram_advance 50.0

# Clock nets from the root through buffers, ahead of every clock gate
proc tree_nets {root} {
  set nets  {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sram_clock_arrival {inst} {
  return [lindex [clock_arrival [get_pins [$inst getName]/clk] fast] 1]
}

# A tap with a long wire slows the whole tree behind it, so each trial
# is judged on the advance over a sample of the registers
set arrivals [register_arrivals]
set target   [expr {[mean_arrival $arrivals clk fast] - $::sram_advance}]
set sample   {}
set step     0
foreach pin [dict keys [dict get $arrivals clk fast]] {
  if {[incr step] % 40 == 0} {
    lappend sample [get_pins $pin]
  }
}

proc sample_mean {sample} {
  set total 0.0
  foreach pin $sample {
    set total [expr {$total + [lindex [clock_arrival $pin fast] 1]}]
  }
  return [expr {$total / [llength $sample]}]
}

puts [format "SRAM clocks  target arrival at FF %.1f ps, %d registers sampled" \
  $target [llength $sample]]

# Tap candidates with the arrival at their driver
set candidates {}
foreach net [tree_nets [[$block findBTerm clk] getNet]] {
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set arrival [lindex [clock_arrival [sta::db_to_sta_pin $driver] fast] 1]
  if {$arrival ne ""} {
    lappend candidates [list $net $driver $arrival]
  }
}

# Ungated registers lie mostly in the south and west, so a tap can be
# 250 um from an SRAM at the north edge. Each SRAM gets a chain of
# buffers from beside the tap's driver to its pin, one every 80 um or
# so, since a long wire on the tap would slow every register behind it
# and a long wire behind one buffer is slow. Taps are ranked by an
# estimate of the chain's delay, and the best few are tried.
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
set dbu           [$block getDbUnitsPerMicron]
set stage_length  80.0
set stage_delay   25.0
set gate_delay    15.0

proc place_buffer {buffer x y} {
  set core   [[ord::get_db_block] getCoreArea]
  set master [$buffer getMaster]
  set x [expr {round(min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]))}]
  set y [expr {round(min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Buffers spaced evenly from (x0, y0) to (x1, y1), across first and
# then up or down, the last one beside the SRAM with its clock gate,
# which drives the SRAM's clock pin (25 fF). The ends lie outside the
# macros and the crossing runs below the north band, so the vertical
# leg keeps to a channel.
proc build_chain {name tap pin master count x0 y0 x1 y1} {
  set block  [ord::get_db_block]
  set across [expr {abs($x1 - $x0)}]
  set length [expr {$across + abs($y1 - $y0)}]
  set chain  {}
  set source $tap
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [odb::dbInst_create $block $master ${name}_buffer_$stage]
    set net    [odb::dbNet_create $block ${name}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set run [expr {$count > 1 ? $length * $stage / double($count - 1) : 0.0}]
    if {$run <= $across} {
      set x [expr {$x0 + ($x1 > $x0 ? $run : -$run)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($run - $across)}]
    }
    place_buffer $buffer $x $y
    lappend chain $buffer
    set source $net
  }
  $pin connect $source
  place_buffer [$pin getInst] $x $y
  return $chain
}

proc remove_chain {chain pin} {
  $pin disconnect
  foreach buffer $chain {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

set index 0
foreach name $::sram_clocks {
  set sram  [$block findInst $name]
  set pin   [[$block findInst [dict get $::sram_gates $name]] findITerm CLK]
  set box   [[$sram findITerm clk] getBBox]
  set mbox  [$sram getBBox]
  set stem  sram_clock_$index

  # The chain ends just outside the halo, level with the pin
  set halo_x [[$sram getHalo] xMin]
  set pin_x  [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y  [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$pin_x - [$mbox xMin] < [$mbox xMax] - $pin_x} {
    set x [expr {[$mbox xMin] - $halo_x - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$mbox xMax] + $halo_x}]
  }
  set y $pin_y

  set ranked {}
  foreach candidate $candidates {
    lassign $candidate tap driver arrival
    set location [$driver getBBox]
    set distance [expr {(abs([$location xMin] - $x) + abs([$location yMin] - $y)) / double($dbu)}]
    set count    [expr {1 + int(ceil($distance / $stage_length))}]
    set estimate [expr {$arrival + $count * $stage_delay + $gate_delay}]
    lappend ranked [list $tap $driver $count [expr {abs($estimate - $target)}]]
  }
  set ranked [lrange [lsort -real -index 3 $ranked] 0 11]

  # Each tap is tried with its own count of buffers, one less and one more
  set best ""
  foreach candidate $ranked {
    lassign $candidate tap driver count
    set location [$driver getBBox]
    foreach stages [list [expr {max(1, $count - 1)}] $count [expr {$count + 1}]] {
      set chain [build_chain $stem $tap $pin $buffer_master $stages \
        [$location xMin] [$location yMin] $x $y]
      estimate_parasitics -placement
      set advance [expr {[sample_mean $sample] - [sram_clock_arrival $sram]}]
      set error   [expr {abs($advance - $::sram_advance)}]
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list $tap $error $stages [$location xMin] [$location yMin]]
      }
      remove_chain $chain $pin
    }
  }

  lassign $best tap error stages x0 y0
  set chain [build_chain $stem $tap $pin $buffer_master $stages $x0 $y0 $x $y]
  estimate_parasitics -placement
  set_dont_touch [lmap buffer $chain {$buffer getName}]
  puts [format "SRAM clocks  %-44s from %-20s %d buffers %6.1f ps ahead at FF" $name \
    [$tap getName] $stages [expr {[sample_mean $sample] - [sram_clock_arrival $sram]}]]
  incr index
}

global_connect
estimate_parasitics -placement

report_stage_slack 4_1_cts_unrepaired

# ======================================================================
# Timing repair
# ======================================================================

repair_timing_helper

# Paths still short of the margin, SLVT by path
source [file join [file dirname [info script]] slvt_swap.tcl]

utilization_gate 4_cts

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# ======================================================================
# Clock wiring rule
# ======================================================================

# The tree builder gives its double-spacing rule to the root nets alone.
# Every clock net takes it, the gated branches, the SRAM chains and the
# SRAM gates' outputs too, which lowers the clock's coupling as well as
# its noise.
set clock_rule [$block findNonDefaultRule CTS_NDR_0]
if {$clock_rule eq "NULL"} {
  utl::error FLW 952 "The tree builder left no non-default rule CTS_NDR_0."
}
set ruled 0
foreach net [$block getNets] {
  set gated 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gated 1
    }
  }
  if {$gated || [$net getSigType] eq "CLOCK"} {
    $net setSigType CLOCK
    $net setNonDefaultRule $clock_rule
    incr ruled
  }
}
puts "Clock rule   [$clock_rule getName] on $ruled clock nets"

# ======================================================================
# Reports
# ======================================================================

estimate_parasitics -placement
report_stage_slack 4_cts
report_clock_arrival 4_cts
report_sram_hold 4_cts

# ======================================================================
# Tree stage views
# ======================================================================

write_def     [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME).cts.def]
write_verilog [file join $::env(RESULTS_DIR) $::env(DESIGN_NAME).cts.v]

