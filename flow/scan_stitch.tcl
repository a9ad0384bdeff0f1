# ======================================================================
# scan_stitch.tcl
# Twelve scan chains stitched by placement
# ======================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Chain 11 holds the fabric clock's registers alone, so no chain mixes
# clocks. The other eleven share the compute clock's registers evenly.
set chain_count   12
set fabric_chain  11
set fabric_clock  hclk
set compute_clock clk

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

# ======================================================================
# Clock domains
# ======================================================================

# Back from a clock pin through buffers, inverters and clock gates to
# the clock port
proc clock_port {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Back from a data pin through buffers and inverters to a flop or port
proc data_source {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_repeater [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $inst
    }
  }
  return ""
}

set flops  [dict create]
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni [list $compute_clock $fabric_clock]} {
    utl::error FLW 931 "Flop [$inst getName] is clocked from '$clock', not from\
      $compute_clock or $fabric_clock."
  }
  set box [$inst getBBox]
  dict set flops  $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                              [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set domain $inst $clock
}

# ======================================================================
# Synchronizer first stages
# ======================================================================

# A chain must not end on a synchronizer's first stage, since scan_out
# would then load it beside the second stage and break the synchronizer.
# First stages take data from a flop of the other clock, or sit in a
# synchronizer and take data from outside their own clock.
set first_stages [dict create]
dict for {inst location} $flops {
  set source [data_source [[$inst findITerm D] getNet]]
  set foreign [expr {$source ne "" && $source ne "port"
                     && [dict exists $domain $source]
                     && [dict get $domain $source] ne [dict get $domain $inst]}]
  set outside [expr {$source eq "port" || $source eq ""
                     || ![dict exists $domain $source]
                     || [dict get $domain $source] ne [dict get $domain $inst]}]
  if {$foreign || ([string match -nocase *sync* [$inst getName]] && $outside)} {
    dict set first_stages $inst 1
  }
}
puts "Scan stitch  [dict size $first_stages] synchronizer first stages"

# ======================================================================
# Chain order
# ======================================================================

# Each chain covers a band of the core. It runs west along the upper
# half of its band and back east along the lower half, so it starts and
# ends near its pins on the east edge.
proc band_order {members flops} {
  set placed {}
  foreach inst $members {
    lappend placed [concat $inst [dict get $flops $inst]]
  }
  set placed [lsort -integer -index 2 $placed]
  set middle [expr {[llength $placed] / 2}]
  set lower  [lsort -integer -increasing -index 1 [lrange $placed 0 [expr {$middle - 1}]]]
  set upper  [lsort -integer -decreasing -index 1 [lrange $placed $middle end]]
  set order {}
  foreach entry [concat $upper $lower] {
    lappend order [lindex $entry 0]
  }
  return $order
}

set compute_flops {}
set fabric_flops  {}
dict for {inst location} $flops {
  if {[dict get $domain $inst] eq $fabric_clock} {
    lappend fabric_flops $inst
  } else {
    lappend compute_flops [concat $inst $location]
  }
}

set compute_flops [lsort -integer -index 2 $compute_flops]
set bands         [expr {$chain_count - 1}]
set total         [llength $compute_flops]
set chains        [dict create]
for {set chain 0} {$chain < $bands} {incr chain} {
  set first [expr {$chain * $total / $bands}]
  set last  [expr {($chain + 1) * $total / $bands - 1}]
  set members {}
  foreach entry [lrange $compute_flops $first $last] {
    lappend members [lindex $entry 0]
  }
  dict set chains $chain [band_order $members $flops]
}
dict set chains $fabric_chain [band_order $fabric_flops $flops]

# Move the last flop that is no first stage to the end of its chain
dict for {chain order} $chains {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stages [lindex $order $index]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 932 "Scan chain $chain holds only synchronizer first stages."
  }
  set tail  [lindex $order $index]
  set order [concat [lreplace $order $index $index] [list $tail]]
  dict set chains $chain $order
}

# ======================================================================
# Stitching
# ======================================================================

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# Remove cells left driving nothing once scan_out is taken from them
proc remove_unloaded {inst} {
  while {$inst ne ""} {
    set master [[$inst getMaster] getName]
    if {![is_repeater $master] && ![string match TIE* $master]} {
      return
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          return
        }
      } elseif {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set next ""
    if {$input ne "" && $input ne "NULL"} {
      set driver [driver_of $input]
      if {$driver ne ""} {
        set next [$driver getInst]
      }
    }
    odb::dbInst_destroy $inst
    set inst $next
  }
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set die           [$block getDieArea]
set core          [$block getCoreArea]

# Free M4 tracks on the east edge for the scan pins, two tracks clear
# of every other pin there
set m4     [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_step
set taken {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m4 && [$box xMax] >= [$die xMax]} {
        lappend taken [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}

proc pin_y {bterm} {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {PLACED FIXED LOCKED FIRM}} {
      foreach box [$bpin getBoxes] {
        return [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return ""
}

proc free_track {y} {
  upvar 1 taken taken track_origin origin track_step step die die
  set base [expr {$origin + round(double($y - $origin) / $step) * $step}]
  for {set offset 0} {$offset < 1000} {incr offset} {
    foreach candidate [list [expr {$base + $offset * $step}] [expr {$base - $offset * $step}]] {
      set clear [expr {$candidate > [$die yMin] + 4 * $step && $candidate < [$die yMax] - 4 * $step}]
      foreach other $taken {
        if {abs($candidate - $other) < 2 * $step} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend taken $candidate
        return $candidate
      }
    }
  }
  utl::error FLW 933 "No free M4 track for a scan pin near y $y."
}

dict for {chain order} $chains {
  # scan_in[N] to the first SI, each QN to the next SI
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net     [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # Last QN through a new buffer to scan_out[N]
  set scan_out  [$block findBTerm "scan_out\[$chain\]"]
  set port_net  [$scan_out getNet]
  set driver    [driver_of $port_net]
  if {$driver ne ""} {
    set old [$driver getInst]
    $driver disconnect
    remove_unloaded $old
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net

  # Pins beside the ends of their chain on the east edge, unless the
  # pin table has fixed them already, and the buffer just inside the
  # core beside its pin
  if {[pin_y $scan_in] eq ""} {
    set first_y [free_track [lindex [dict get $flops [lindex $order 0]] 1]]
    place_pin -pin_name "scan_in\[$chain\]" -layer M4 -force_to_die_boundary \
      -location [list [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns $first_y]]
  }
  if {[pin_y $scan_out] eq ""} {
    set last_y [free_track [lindex [dict get $flops [lindex $order end]] 1]]
    place_pin -pin_name "scan_out\[$chain\]" -layer M4 -force_to_die_boundary \
      -location [list [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns $last_y]]
  }
  set last_y [pin_y $scan_out]
  $buffer setLocation [expr {[$core xMax] - 2 * [$buffer_master getWidth]}] $last_y
  $buffer setPlacementStatus PLACED
}

# New buffers join the supply nets
global_connect

# ======================================================================
# Chain list
# ======================================================================

set path [file join $::env(RESULTS_DIR) scan_chains.txt]
set file [open $path w]
puts $file "# Scan chains of $::env(DESIGN_NAME) in shift order, from scan_in\[N\] to scan_out\[N\]."
puts $file "# Every SDFH inverts (QN only) and the scan_out buffer does not, so a bit"
puts $file "# leaves the chain inverted when the parity is 1: scan_out = scan_in xor parity."
puts $file "# A bit shifted in is held inverted in every second flop: flop k (from 1)"
puts $file "# holds it xor ((k - 1) mod 2)."
puts $file "# Names are as in the netlist, without escapes."
dict for {chain order} [lsort -stride 2 -integer -index 0 $chains] {
  set first [lindex $order 0]
  set clock [dict get $domain $first]
  set count [llength $order]
  puts $file ""
  puts $file "chain $chain clock $clock length $count parity [expr {$count % 2}]"
  foreach inst $order {
    puts $file [string map {\\ {}} [$inst getName]]
  }
  puts [format "Scan chain  %2d  %-5s %5d flops  parity %d" $chain $clock $count [expr {$count % 2}]]
}
close $file
puts "Scan stitch  chains written to $path"
