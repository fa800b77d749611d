# Layout picture of the changed partition, with the cells that the ECO added
# highlighted

set platform $::env(FLOW_HOME)/platforms/asap7
source flow/settings/strip_unit.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

set names {}
set stream [open $::env(CELLS)]
foreach line [split [read $stream] \n] {
  if {$line ne ""} {
    lappend names $line
  }
}
close $stream
set block [ord::get_db_block]
foreach name $names {
  if {[$block findInst $name] eq "NULL"} {
    puts "eco picture: no instance $name"
    exit 1
  }
}

# Display settings only take effect inside the viewer, which runs offscreen
gui::show [list apply {{width path names} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $names {
    gui::highlight_inst $name 0
  }
  save_image -width $width $path
}} 2400 $::env(PNG) $names] false
puts "eco picture: [llength $names] cells highlighted"
