# Layout pictures

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(LAYOUT_DEF)

# Frame the whole die; the offscreen view has no size of its own
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Hide the supply grid so that the cells and SRAMs show
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
set width 1200
if {[info exists ::env(LAYOUT_PICTURE_WIDTH)]} {
  set width $::env(LAYOUT_PICTURE_WIDTH)
}
save_image -width $width -area $area $::env(LAYOUT_PICTURE)

# Estimate routing demand from the placed pins
if {[info exists ::env(LAYOUT_CONGESTION)]} {
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -width $width -area $area $::env(LAYOUT_CONGESTION)
}
exit
