# Layout picture of a placed level, for the README

set platform $::env(FLOW_HOME)/platforms/asap7
source flow/settings/$::env(LEVEL).tcl
if {[info exists ::env(EXTRA_SETTINGS)]} {
  foreach settings $::env(EXTRA_SETTINGS) {
    source $settings
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach block $block_views {
  if {[info exists ::env(BLOCK_DIR)] && $::env(BLOCK_DIR) ne ""} {
    read_lef $::env(BLOCK_DIR)/$block.lef
  } else {
    read_lef $::env(BUILD_DIR)/../$block/$block.lef
  }
}
read_def $::env(DEF)

# Display settings only take effect inside the viewer, which runs offscreen
gui::show [list apply {{width path} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $width $path
}} $picture_width $::env(PNG)] false
