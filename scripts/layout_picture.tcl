# ======================================================================
# layout_picture.tcl
# PNG picture of the placed design
# ======================================================================

# Run from the project root, without a display:
#   QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl
# LAYOUT_DEF and LAYOUT_PNG name the DEF and the picture.

set def_file [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) \
                      : "build/place/padauk_lora.place.def"}]
set png_file [expr {[info exists ::env(LAYOUT_PNG)] ? $::env(LAYOUT_PNG) \
                      : "build/place/padauk_lora.place.png"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) \
                      : "/opt/orfs/flow/platforms/asap7"}]

# ======================================================================
# Layout
# ======================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file

# ======================================================================
# Picture
# ======================================================================

# Supply nets are left out, so that cells and macros show
set height     [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 900.0}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} \
  $png_file
puts "Picture $png_file"
