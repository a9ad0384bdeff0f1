# ======================================================================
# eco_picture.tcl
# PNG picture of a metal-only change: spares and nets
# ======================================================================

set platform $::env(PLATFORM_DIR)
set picture  $::env(LAYOUT_PNG)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]

proc names {path} {
  set file [open $path]
  set list [lsearch -all -inline -not -exact [split [read $file] \n] ""]
  close $file
  return $list
}
set used_spares [names $::env(ECO_SPARES)]
set routed_nets [names $::env(ECO_NETS)]

# Standard cells in two groups: the spares that the change uses, and
# every other cell
set used  {}
set other {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE CORE_TIELOW CORE_TIEHIGH}} {
    continue
  }
  if {[$inst getName] in $used_spares} {
    lappend used $inst
  } else {
    lappend other $inst
  }
  $inst setPlacementStatus NONE
}

# ======================================================================
# Pictures
# ======================================================================

# The pictures cover the die exactly at 0.2 um a pixel, so that the nets
# and spares can be drawn over them by coordinates
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
               [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set pixel 0.2
proc pixel_x {x} {
  return [expr {round(($x / double($::dbu) - [lindex $::area 0]) / $::pixel)}]
}
proc pixel_y {y} {
  return [expr {round(([lindex $::area 3] - $y / double($::dbu)) / $::pixel)}]
}

set options [list -area $area -resolution $pixel]
foreach net {Power Ground Signal Clock Reset Scan Analog} {
  lappend options -display_option [list Nets/$net false]
}
foreach physical {{Fill cell} Welltap Endcap Antenna} {
  lappend options -display_option [list Instances/Physical/$physical false]
}
lappend options -display_option {{Misc/Instances/Names} false}

set stem [file rootname $picture]
save_image {*}$options ${stem}_frame.png

foreach inst $other {
  $inst setPlacementStatus PLACED
}
save_image {*}$options -display_option {Instances/Macro false} ${stem}_other.png

# Wires of the routed nets as lines along their long side, from the
# rectangles that the ECO report lists, and the used spares as discs,
# since both are far below a pixel wide
set lines {}
foreach row [names $::env(ECO_WIRES)] {
  lassign $row net layer x0 y0 x1 y1
  foreach name {x0 y0 x1 y1} {
    set $name [expr {round([set $name] * $dbu)}]
  }
  if {$x1 - $x0 >= $y1 - $y0} {
    set y [expr {($y0 + $y1) / 2}]
    lappend lines "line [pixel_x $x0],[pixel_y $y] [pixel_x $x1],[pixel_y $y]"
  } else {
    set x [expr {($x0 + $x1) / 2}]
    lappend lines "line [pixel_x $x],[pixel_y $y0] [pixel_x $x],[pixel_y $y1]"
  }
}
set discs {}
foreach inst $used {
  set box [$inst getBBox]
  set x [pixel_x [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [pixel_y [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend discs "circle $x,$y [expr {$x + 9}],$y"
}

# Cells grey, nets yellow, used spares red
exec convert ${stem}_frame.png \
  ( ${stem}_other.png -colorspace gray -level 0%,50% +level-colors black,#505050 ) \
  -background black -compose lighten -flatten \
  -fill none -stroke #ffe040 -strokewidth 4 -draw [join $lines " "] \
  -stroke none -fill #ff3030 -draw [join $discs " "] \
  -resize 1000x $picture
if {![info exists ::env(ECO_PICTURE_KEEP)]} {
  file delete ${stem}_frame.png ${stem}_other.png
}
puts [format "Picture %s: %d spare cells in use, %d nets routed, %d wire segments" $picture [llength $used] \
  [llength $routed_nets] [llength $lines]]
