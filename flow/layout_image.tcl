set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, macros and pins; the supply grid would hide them
gui::show {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(IMAGE_HIGHLIGHT)] && $::env(IMAGE_HIGHLIGHT) ne ""} {
    # wires would hide the highlighted cells
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible true
    select -type Inst -name $::env(IMAGE_HIGHLIGHT) -highlight 0
    gui::clear_selections
  }
  save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
} false
