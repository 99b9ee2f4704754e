# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Show the cells and macros alone, since the routed wires would hide them
proc draw {} {
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  # Cells whose names match LAYOUT_HIGHLIGHT, if given, are drawn highlighted, such as a change's new cells
  if {[info exists ::env(LAYOUT_HIGHLIGHT)]} {
    select -type Inst -name $::env(LAYOUT_HIGHLIGHT) -highlight 0
  }
  save_image -width 1400 $::env(LAYOUT_IMAGE)
}
gui::show draw false
puts "layout_image: wrote $::env(LAYOUT_IMAGE)"
