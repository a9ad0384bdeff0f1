# ======================================================================
# cts.tcl
# SRAM clock gates held off the register tree
# ======================================================================

# The tree builder gives macros a tree of their own that arrives far
# ahead of the registers. Each SRAM is clocked through the clock gate
# of its wrapper, which stops its clock on the cycles that neither read
# nor write it. The gate's clock pin is taken off the clock here, and
# post_cts.tcl feeds it from the register tree at the advance that SRAM
# hold needs at the SRAM's own pin.
set block [ord::get_db_block]

proc sram_gate {sram} {
  set net [[$sram findITerm clk] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match ICG* [[$inst getMaster] getName]]
          && [[[$inst findITerm CLK] getNet] getName] eq "clk"} {
        return $inst
      }
    }
  }
  utl::error FLW 951 "SRAM [$sram getName] is not clocked by a clock gate on the port clk."
}

# The wrapper's ICGx1 takes about 40 ps to drive an SRAM clock pin at
# FF, which the chain cannot make up from the far banks. ICGx4 has the
# same function and pins.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]

set ::sram_clocks {}
set ::sram_gates  [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate [sram_gate $inst]
  $gate swapMaster $gate_master
  lappend ::sram_clocks [$inst getName]
  dict set ::sram_gates [$inst getName] [$gate getName]
  [$gate findITerm CLK] disconnect
}
puts "SRAM clocks  [llength $::sram_clocks] clock gates held off the tree"

# ======================================================================
# Register clock gates
# ======================================================================

# Each other gate stands at the centre of the registers that it clocks,
# so that its branch of the tree starts among them. CTS_GATE_CENTRE = 0
# leaves the gates where placement put them.
proc register_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [$net getName] eq "clk"} {
      lappend gates $inst
    }
  }
  return $gates
}

if {![info exists ::env(CTS_GATE_CENTRE)] || $::env(CTS_GATE_CENTRE)} {
  set moved 0
  set travel 0.0
  foreach gate [register_gates] {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set box [$gate getBBox]
    set x [expr {round($sum_x / $count - ([$box xMax] - [$box xMin]) / 2.0)}]
    set y [expr {round($sum_y / $count - ([$box yMax] - [$box yMin]) / 2.0)}]
    set travel [expr {$travel + abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr moved
  }
  puts [format "Clock gates  %d moved to the centre of their registers, %.1f um on average" \
    $moved [expr {$moved ? $travel / $moved / [$block getDbUnitsPerMicron] : 0.0}]]
}

