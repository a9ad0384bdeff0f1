# ======================================================================
# eco_route_held.tcl
# Routing of metal-only ECO nets with every other net held
# ======================================================================

set started [clock milliseconds]
set laps {}

proc lap {name} {
  lappend ::laps $name [expr {([clock milliseconds] - $::started) / 1000.0}]
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set patched_def [env_or ECO_PATCHED_DEF ""]
set net_file    [env_or ECO_NETS ""]
set routed_def  [env_or ECO_ROUTED_DEF ""]
foreach {name value} [list ECO_PATCHED_DEF $patched_def ECO_NETS $net_file ECO_ROUTED_DEF $routed_def] {
  if {$value eq ""} {
    error "ECO route: $name is not set"
  }
}
set report_file [env_or ECO_ROUTE_REPORT [file rootname $routed_def].rpt]
set drc_file    [file rootname $report_file]_drc.rpt
set bottom      [env_or ECO_BOTTOM_LAYER [env_or MIN_ROUTING_LAYER M2]]
set top         [env_or ECO_TOP_LAYER [env_or MAX_ROUTING_LAYER M7]]
file delete -force $routed_def $report_file $drc_file

set_thread_count [env_or NUM_CORES 8]

# ======================================================================
# Design
# ======================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [env_or ADDITIONAL_LEFS ""] {
  read_lef $lef
}
read_def $patched_def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set file [open $net_file]
set eco_nets {}
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {$name ne "" && ![string match "#*" $name]} {
    lappend eco_nets $name
  }
}
close $file
set eco_nets [lsort -unique $eco_nets]
if {[llength $eco_nets] == 0} {
  error "ECO route: $net_file lists no net"
}

set listed [dict create]
set missing {}
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend missing $name
  } elseif {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "ECO route: listed net $name is a special or supply net"
  } else {
    dict set listed $name $net
  }
}
if {[llength $missing]} {
  error "ECO route: listed nets not in $patched_def: [join $missing {, }]"
}

# Wire left on a listed net is taken up, so that the net is routed whole
set cleared {}
dict for {name net} $listed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    lappend cleared $name
  }
}
lap read

# ======================================================================
# Held nets
# ======================================================================

# Each shape of a held net's wire becomes a special box of the same
# rectangle (vias stay vias), and the net turns special, so that the
# router sees it as fixed metal and never moves it. Special nets are
# recorded as they stand. Held clock nets lose their non-default rule
# here, so new wires may pass them at default spacing.
proc special_keys {net} {
  set keys {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lappend keys "[$via getName] [$sbox getViaXY]"
      } else {
        lappend keys "[[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
      }
    }
  }
  return [lsort $keys]
}

set shape_itr [odb::dbWireShapeItr]
set shape     [odb::dbShape]
set held      [dict create]
set held_wired 0
set held_boxes 0
set held_bare  0

# An unlisted net with two pins or more and no wire would stay open in
# the spliced DEF, so it fails the run
set left_open  {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $listed $name]} {
    continue
  }
  if {[$net isSpecial]} {
    dict set held $name [special_keys $net]
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend left_open $name
    }
    $net setSpecial
    dict set held $name {}
    incr held_bare
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set keys {}
  $shape_itr begin $wire
  while {[$shape_itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
      lappend keys "[$via getName] $x $y"
    } else {
      set layer [$shape getTechLayer]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      odb::dbSBox_create $swire $layer {*}$box NONE
      lappend keys "[$layer getName] [join $box]"
    }
    incr held_boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  dict set held $name [lsort $keys]
  incr held_wired
}
lap hold

# The conversion is read back once, so that a box the database would
# merge or clip shows up here rather than after routing
set conversion_faults {}
dict for {name keys} $held {
  set net [$block findNet $name]
  if {[special_keys $net] ne $keys} {
    lappend conversion_faults $name
  }
}
if {[llength $conversion_faults]} {
  error "ECO route: [llength $conversion_faults] held nets read back differently,\
    first [lindex $conversion_faults 0]"
}
lap read_back

# ======================================================================
# Routing
# ======================================================================

set_routing_layers -signal $bottom-$top
set_global_routing_layer_adjustment $bottom-$top [env_or ROUTING_LAYER_ADJUSTMENT 0.5]
global_route -verbose
lap global_route

# The flow's detailed-route options, bar those that edit supply vias
set route_args {}
foreach {variable flag has_value} {
  dbProcessNode                -db_process_node         1
  OR_SEED                      -or_seed                 1
  OR_K                         -or_k                    1
  VIA_IN_PIN_MIN_LAYER         -via_in_pin_bottom_layer 1
  VIA_IN_PIN_MAX_LAYER         -via_in_pin_top_layer    1
  DISABLE_VIA_GEN              -disable_via_gen         0
  DETAILED_ROUTE_END_ITERATION -droute_end_iter         1
} {
  set value [env_or $variable ""]
  if {$value eq ""} {
    continue
  }
  if {$has_value} {
    lappend route_args $flag $value
  } elseif {$value ne "0"} {
    lappend route_args $flag
  }
}
detailed_route -output_drc $drc_file -bottom_routing_layer $bottom -top_routing_layer $top \
  {*}$route_args -verbose 1
lap detailed_route

# ======================================================================
# Checks
# ======================================================================

set markers 0
if {[file exists $drc_file]} {
  set file [open $drc_file]
  foreach line [split [read $file] \n] {
    if {[string match -nocase "*violation type*" $line]} {
      incr markers
    }
  }
  close $file
}

# A listed net is open unless its wire and its pins form one connected
# group: boxes on one layer that touch or overlap are joined, and a via
# joins its boxes on every layer
proc boxes_touch {a b} {
  lassign $a layer_a x1 y1 x2 y2
  lassign $b layer_b u1 v1 u2 v2
  return [expr {$layer_a eq $layer_b && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2}]
}

proc find_root {parents index} {
  upvar $parents parent
  while {$parent($index) != $index} {
    set parent($index) $parent($parent($index))
    set index $parent($index)
  }
  return $index
}

proc net_groups {net} {
  set items {}
  set pin_items {}
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend pin_items [llength $items]
    lappend items $boxes
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pin_items [llength $items]
    lappend items $boxes
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        set boxes {}
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] \
            [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
        lappend items $boxes
      } else {
        lappend items [list [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
    }
  }
  set count [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set joined 0
      foreach a [lindex $items $i] {
        foreach b [lindex $items $j] {
          if {[boxes_touch $a $b]} {
            set joined 1
            break
          }
        }
        if {$joined} {
          break
        }
      }
      if {$joined} {
        set parent([find_root parent $i]) [find_root parent $j]
      }
    }
  }
  set roots {}
  foreach index $pin_items {
    lappend roots [find_root parent $index]
  }
  return [llength [lsort -unique $roots]]
}

# Layers and length of each listed net's new wire
set net_lines {}
set unrouted {}
set open {}
set used_layers [dict create]
dict for {name net} $listed {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    # A tie net whose loads all left it keeps only its driver
    if {$pins > 1} {
      lappend unrouted $name
    }
    lappend net_lines [format "%-44s %5d %10s  %s" $name $pins - "no wire"]
    continue
  }
  set layers [dict create]
  set vias 0
  $shape_itr begin $wire
  while {[$shape_itr next $shape]} {
    if {[$shape isVia]} {
      incr vias
    } else {
      dict incr layers [[$shape getTechLayer] getName]
    }
  }
  foreach layer [dict keys $layers] {
    dict incr used_layers $layer
  }
  set groups [net_groups $net]
  if {$pins > 1 && $groups != 1} {
    lappend open "$name ($groups parts)"
  }
  lappend net_lines [format "%-44s %5d %10.2f  %s, %d vias" $name $pins \
    [expr {[$wire getLength] / double($dbu)}] [join [lsort [dict keys $layers]] " "] $vias]
}
lap open_check

set changed {}
dict for {name keys} $held {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial] || [$net getWire] ne "NULL" || [special_keys $net] ne $keys} {
    lappend changed $name
  }
}
lap held_check

set failures {}
if {$markers > 0} {
  lappend failures "$markers router markers (see [file tail $drc_file])"
}
if {[llength $unrouted]} {
  lappend failures "unrouted: [join $unrouted {, }]"
}
if {[llength $open]} {
  lappend failures "open: [join $open {, }]"
}
if {[llength $left_open]} {
  lappend failures "[llength $left_open] nets not listed have no wire, first [join [lrange $left_open 0 9] {, }]"
}
if {[llength $changed]} {
  lappend failures "[llength $changed] held nets changed, first [join [lrange $changed 0 9] {, }]"
}

if {[llength $failures] == 0} {
  write_def $routed_def
}
lap written

# ======================================================================
# Report
# ======================================================================

set layer_names {}
foreach layer [$tech getLayers] {
  if {[dict exists $used_layers [$layer getName]]} {
    lappend layer_names [$layer getName]
  }
}
set lines {}
lappend lines "Patched DEF       $patched_def" \
  "Routed DEF        [expr {[llength $failures] ? "not written" : $routed_def}]" \
  "Routing layers    $bottom to $top" \
  "Listed nets       [llength $eco_nets] ([llength $cleared] had wire, taken up)" \
  "Held nets         $held_wired with wire ($held_boxes boxes), $held_bare without,\
 [expr {[dict size $held] - $held_wired - $held_bare}] special" \
  "Router markers    $markers" \
  "Unrouted          [expr {[llength $unrouted] ? [join $unrouted {, }] : "none"}]" \
  "Open              [expr {[llength $open] ? [join $open {, }] : "none"}]" \
  "Held nets changed [llength $changed]" \
  "Not listed, open  [expr {[llength $left_open] ? [join $left_open {, }] : "none"}]" \
  "New wire layers   [expr {[llength $layer_names] ? [join $layer_names { }] : "none"}]" \
  "Result            [expr {[llength $failures] ? "FAILED" : "ROUTED"}]" \
  "" [format "%-44s %5s %10s  %s" Net Pins "Length um" Layers]
lappend lines {*}$net_lines "" "Run time (s, from the start):"
foreach {name time} $laps {
  lappend lines [format "  %-16s %7.1f" $name $time]
}
set file [open $report_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

if {[llength $failures]} {
  error "ECO route: [join $failures {; }]"
}
