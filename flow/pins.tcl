# ======================================================================
# pins.tcl
# Pin regions by die edge and the fixed west pins
# ======================================================================

set block [ord::get_db_block]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc signal_ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc macros_of {master_name} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend insts [list [[$inst getBBox] xMin] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $insts] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

set die [$block getDieArea]

# ======================================================================
# North: weight stream and tile requests over the weight channels
# ======================================================================

# Weight banks from west to east, each pair facing across its channel
set weight_banks [macros_of fakeram7_256x256]
set halo_x       [[[lindex $weight_banks 0] getHalo] xMin]
set channels     {}
foreach {west east} $weight_banks {
  set x0 [um [expr {[[$west getBBox] xMax] + $halo_x}]]
  set x1 [um [expr {[[$east getBBox] xMin] - $halo_x}]]
  lappend channels [format "top:%.3f-%.3f" $x0 $x1]
}

# The 256-bit bus is split evenly over the two channels
set low_bits  {}
set high_bits {}
foreach name [signal_ports wt_tdata*] {
  regexp {\[([0-9]+)\]} $name -> bit
  if {$bit < 128} {
    lappend low_bits $name
  } else {
    lappend high_bits $name
  }
}
set_io_pin_constraint -region [lindex $channels 0] -pin_names \
  [concat $low_bits [signal_ports wt_tvalid wt_tready wt_tlast]]
set_io_pin_constraint -region [lindex $channels 1] -pin_names \
  [concat $high_bits [signal_ports wt_req_*]]

# ======================================================================
# South: activations under the activation banks
# ======================================================================

set activation_banks [macros_of fakeram_256x128]
set x0 [um [[[lindex $activation_banks 0] getBBox] xMin]]
set x1 [um [[[lindex $activation_banks end] getBBox] xMax]]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $x0 $x1] -pin_names \
  [signal_ports act_*]

# ======================================================================
# West: base outputs, results, compute clock and reset
# ======================================================================

# The west pins are fixed from the pin table before the pin placer runs,
# and the pin placer leaves fixed pins where they are. Each shape is the
# one that the pin placer draws on its layer: the least width, made long
# enough for the least area, and flush with the die edge.
set dbu        [$block getDbUnitsPerMicron]
set tech       [ord::get_db_tech]
set pin_table  [file join [file dirname [info script]] west_pins.txt]
set west_pins  {}
set handle     [open $pin_table]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line order name layer_name y
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} {
    utl::error FLW 912 "West pin $name lies on $layer_name, which is no horizontal layer."
  }

  # On a track of its layer
  set tracks [[$block findTrackGrid $layer] getGridY]
  if {[lsearch -exact -integer -sorted $tracks [expr {round($y * $dbu)}]] < 0} {
    utl::error FLW 913 "West pin $name at y $y um is off the $layer_name tracks."
  }

  # The least area comes in database units squared
  set width  [$layer getWidth]
  set length [expr {int(ceil(double([$layer getArea]) / $width))}]
  set length [expr {$length + $length % 2}]
  place_pin -pin_name $name -layer $layer_name \
    -location [list [um [expr {[$die xMin] + $length / 2}]] $y] \
    -pin_size [list [um $length] [um $width]]
  lappend west_pins $name
}
close $handle

# The table holds exactly the west ports, clear of the partial store
set partial_store [lindex [macros_of fakeram7_128x64] 0]
set y0 [um [expr {[[$partial_store getBBox] yMax] + $halo_x}]]
set ports [signal_ports base_* res_* clk rst_n]
if {[lsort $ports] ne [lsort -unique $west_pins]
      || [llength $west_pins] != [llength $ports]} {
  utl::error FLW 914 "The west pin table does not list each of the\
    [llength $ports] west ports once."
}
foreach name $west_pins {
  if {[um [[[$block findBTerm $name] getBBox] yMin]] < $y0} {
    utl::error FLW 915 "West pin $name lies below y $y0 um, beside the partial store."
  }
}
puts [format "West pins  %d fixed from %s" [llength $west_pins] [file tail $pin_table]]

# ======================================================================
# East: AHB-Lite, fabric clock and reset, scan
# ======================================================================

set_io_pin_constraint -region right:* -pin_names \
  [signal_ports ahb_* hclk hresetn scan_en scan_in* scan_out*]

# Every signal port must have an edge above
set placed [signal_ports wt_* act_* base_* res_* clk rst_n ahb_* hclk hresetn scan_*]
foreach name [signal_ports *] {
  if {$name ni $placed} {
    utl::error FLW 911 "Port $name has no edge in the pin plan."
  }
}

# ======================================================================
# Release 1.3 pins
# ======================================================================

# The top level keeps release 1.3's LEF, so every other signal pin is
# fixed where that LEF has it, and the pin placer is left nothing to
# place. The west pins above already stand there.
set release_table [file join [file dirname [info script]] release_1.3_pins.txt]
set release_pins  {}
set handle        [open $release_table]
set name          ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^PIN (\S+) .* USE SIGNAL } $line -> pin]} {
    set name $pin
  } elseif {$name ne "" && [regexp {^\s+RECT (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> layer_name x0 y0 x1 y1]} {
    if {[lsearch -exact $west_pins $name] < 0} {
      place_pin -pin_name $name -layer $layer_name \
        -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
    lappend release_pins $name
    set name ""
  } elseif {[regexp {^PIN } $line]} {
    set name ""
  }
}
close $handle

set ports [signal_ports *]
if {[lsort $ports] ne [lsort -unique $release_pins] || [llength $release_pins] != [llength $ports]} {
  utl::error FLW 916 "[file tail $release_table] does not list each of the [llength $ports] signal ports once."
}
puts [format "Pins  %d fixed from %s" [expr {[llength $release_pins] - [llength $west_pins]}] [file tail $release_table]]
