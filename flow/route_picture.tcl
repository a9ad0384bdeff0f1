# ======================================================================
# route_picture.tcl
# PNG picture of the routed design
# ======================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# About 800 pixels across. Supply nets are left out, so that the signal
# wiring and the macros show.
set width      [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set resolution [expr {$width / 800.0}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} \
  -display_option {{Misc/Instances/Names} false} \
  $::env(LAYOUT_PNG)
puts "Picture $::env(LAYOUT_PNG)"
