# ======================================================================
# route_picture.tcl
# PNG picture of the routed design's floorplan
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

# ======================================================================
# Cell groups
# ======================================================================

# Colour and instance names of each group. Cells of no group (repair,
# hold and clock buffers) are drawn grey. SLVT cells are told by their
# master, whatever their module.
set groups {
  slvt    #ff2020 {}
  spares  #ffffff {spare_*}
  west    #ffa040 {base.* columns*.adder.* partials.* reset_sync*}
  columns #6f8fff {columns*.dot.*}
  streams #d070ff {weights.* activations.* scheduler.*}
  fabric  #40e0d0 {registers.*}
  other   #8c8c8c {*}
}

# The picture shows placement, so the signal wiring is dropped from this
# session's copy of the design. Pin markers need the nets themselves.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Each group is drawn alone, with the other cells unplaced
set members {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE CORE_TIELOW CORE_TIEHIGH}} {
    continue
  }
  set name  [string map {\\ {}} [$inst getName]]
  set found [expr {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]] ? "slvt" : ""}]
  foreach {group colour patterns} [expr {$found eq "" ? $groups : {}}] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found $group
        break
      }
    }
    if {$found ne ""} {
      break
    }
  }
  dict lappend members $found $inst
  $inst setPlacementStatus NONE
}

# ======================================================================
# Pictures
# ======================================================================

# Rows are 0.27 um high and cells below about a pixel are not drawn, so
# each layer is drawn at 0.2 um a pixel and the composite is scaled down
# to 1000 pixels across
set options {}
foreach net {Power Ground} {
  lappend options -display_option [list Nets/$net false]
}
foreach physical {{Fill cell} Welltap Endcap Antenna} {
  lappend options -display_option [list Instances/Physical/$physical false]
}
lappend options -display_option {{Misc/Instances/Names} false}

set stem [file rootname $picture]
save_image -resolution 0.2 {*}$options ${stem}_frame.png

# The cell layers leave out macros and pin markers, which come from the
# frame in their own colours
set cells_only {-display_option {Instances/Macro false}}
foreach net {Signal Clock Reset Scan Analog} {
  lappend cells_only -display_option [list Nets/$net false]
}

set layers {}
foreach {group colour patterns} $groups {
  if {![dict exists $members $group]} {
    puts [format "Group  %-8s %s  %6d cells" $group $colour 0]
    continue
  }
  foreach inst [dict get $members $group] {
    $inst setPlacementStatus PLACED
  }
  save_image -resolution 0.2 {*}$options {*}$cells_only ${stem}_$group.png
  foreach inst [dict get $members $group] {
    $inst setPlacementStatus NONE
  }
  lappend layers ( ${stem}_$group.png -colorspace gray -level 0%,50% +level-colors black,$colour )
  puts [format "Group  %-8s %s  %6d cells" $group $colour [llength [dict get $members $group]]]
}

# Tinted layers over the frame, merged by ImageMagick
exec convert ${stem}_frame.png {*}$layers -background black -compose lighten -flatten \
  -resize 1000x $picture
file delete ${stem}_frame.png {*}[lmap {group colour patterns} $groups {string cat ${stem}_$group.png}]
puts "Picture $picture"
