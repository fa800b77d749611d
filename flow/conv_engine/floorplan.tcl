# conv_engine floorplan: partitions, spine, weight macros, partner strips, taps and pins

source flow/load.tcl
source flow/common.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# Two partitions each side of the spine with a plain channel between north
# and south.  The spine holds a row of four weight macros, one pin channel
# and a side strip each side for the partner registers.
set partition [$db findMaster $partition_master]
set part_width [master_um $partition width]
set part_height [master_um $partition height]
set ram_width [master_um [$db findMaster $weight_master] width]
set ram_height [master_um [$db findMaster $weight_master] height]

set spine_width [expr {4 * $ram_width + $weight_channel + 2 * $partner_strip_width}]
set spine_width [expr {ceil($spine_width / 0.216) * 0.216}]
set side_strip [expr {($spine_width - 4 * $ram_width - $weight_channel) / 2.0}]
set core_width [expr {2 * $part_width + $spine_width}]
# The core height is snapped up to 8 rows, which widens the channel a little.
set core_height [expr {ceil((2 * $part_height + $partition_channel) / 2.16) * 2.16}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: partition %.3f x %.3f um, spine %.3f um, side strips %.3f um" \
  $part_width $part_height $spine_width $side_strip]
puts [format "floorplan: die %.3f x %.3f um, aspect %.3f" \
  $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set core_left $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_bottom $core_margin
set core_top [expr {$die_height - $core_margin}]
set spine_left [expr {$core_left + $part_width}]
set spine_right [expr {$core_right - $part_width}]

# Partitions
# The west pair is mirrored, so that every partition's ports face the spine.
# A partition's pins sit on its own M4 and M6 tracks, so its height is
# snapped to a whole number of both pitches (0.192 um) to put them on ours.
foreach {name place} $partition_places {
  lassign $place side level orient
  set x [expr {$side eq "west" ? $core_left : $spine_right}]
  if {$level eq "north"} {
    set y [expr {floor(($core_top - $part_height) / 0.192) * 0.192}]
  } else {
    set y [expr {ceil($core_bottom / 0.192) * 0.192}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# Weight macros
# Bank A above the centre and bank B below, the band between them level with
# the channel between the partitions.  In a row the middle pair faces one pin
# channel and the outer macros face the side strips:  R0 MY | channel | R0 MY.
set weights [lsort -dictionary [insts_of_master $weight_master]]
set middle [expr {($core_bottom + $core_top) / 2.0}]
set row_y [list [expr {$middle + $weight_band / 2.0}] \
  [expr {$middle - $weight_band / 2.0 - $ram_height}]]
set first_x [expr {$spine_left + $side_strip}]
set column_x [list $first_x [expr {$first_x + $ram_width}] \
  [expr {$first_x + 2 * $ram_width + $weight_channel}] \
  [expr {$first_x + 3 * $ram_width + $weight_channel}]]
set column_orient {R0 MY R0 MY}
foreach inst $weights index {0 1 2 3 4 5 6 7} {
  set row [expr {$index / 4}]
  set column [expr {$index % 4}]
  place_macro -macro_name [$inst getName] \
    -location [list [lindex $column_x $column] [lindex $row_y $row]] \
    -orientation [lindex $column_orient $column]
}

# Pin channels of the weight rows, closed to all but later hold buffers
set channel_region [odb::dbRegion_create $block pin_channels]
$channel_region setRegionType EXCLUSIVE
odb::dbGroup_create $channel_region pin_channels
set channel_boxes {}
foreach row {0 1} {
  set x1 [expr {$first_x + 2 * $ram_width}]
  set y1 [lindex $row_y $row]
  set box [list $x1 $y1 [expr {$x1 + $weight_channel}] [expr {$y1 + $ram_height}]]
  lappend channel_boxes $box
  odb::dbBox_create $channel_region {*}[um_to_dbu $box]
}

# Channels between the partitions stay free for routing
set plain_region [odb::dbRegion_create $block partition_channels]
$plain_region setRegionType EXCLUSIVE
odb::dbGroup_create $plain_region partition_channels
foreach {name place} $partition_places {
  set box [[$block findInst $name] getBBox]
  if {[lindex $place 1] eq "north"} {
    set channel_top [expr {double([$box yMin]) / $dbu}]
  } else {
    set channel_bottom [expr {double([$box yMax]) / $dbu}]
  }
}
foreach {x1 x2} [list $core_left $spine_left $spine_right $core_right] {
  odb::dbBox_create $plain_region {*}[um_to_dbu [list $x1 $channel_bottom $x2 $channel_top]]
}
puts [format "floorplan: channel between partitions %.3f um" [expr {$channel_top - $channel_bottom}]]

# Partner registers
# A partition's partners are the registers that drive or load its pins,
# found through any buffers.  They go into the side strip beside the pins.
proc buffer_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        return [buffer_driver [[$inst findITerm A] getNet]]
      }
      return $inst
    }
  }
  return NULL
}

proc buffer_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend loads {*}[buffer_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $inst
    }
  }
  return $loads
}

# Registers at a partition's pins, each with the height of its pin
proc partners_of {partition} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set partners {}
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [regexp {^(clk|clk_en|scan_)} [[$iterm getMTerm] getName]]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set candidates [list [buffer_driver $net]]
    } else {
      set candidates [buffer_loads $net]
    }
    set pin_box [$iterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    foreach inst $candidates {
      if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential]
          && ![dict exists $partners $inst]} {
        dict set partners $inst $pin_y
      }
    }
  }
  return $partners
}

# The strip beside each partition is cut into bins of partner_bin_height, and
# each register goes into the bin of its pin, which bounds its distance to
# the pin by the strip's width plus one bin.
foreach {name place} $partition_places {
  lassign $place side level orient
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set y_low [expr {double([$box yMin]) / $dbu}]
  set y_high [expr {double([$box yMax]) / $dbu}]
  if {$side eq "west"} {
    set x1 [expr {$spine_left + $partition_halo}]
    set x2 [expr {$first_x - $macro_halo}]
  } else {
    set x1 [expr {$spine_right - $side_strip + $macro_halo}]
    set x2 [expr {$spine_right - $partition_halo}]
  }
  set partners [partners_of $inst]
  set bins {}
  dict for {partner pin_y} $partners {
    set bin [expr {int(($pin_y - $y_low) / $partner_bin_height)}]
    dict lappend bins $bin $partner
  }
  dict for {bin members} $bins {
    set y1 [expr {$y_low + $bin * $partner_bin_height}]
    set y2 [expr {min($y1 + $partner_bin_height, $y_high)}]
    set region [odb::dbRegion_create $block partners_${name}_$bin]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[um_to_dbu [list $x1 $y1 $x2 $y2]]
    set group [odb::dbGroup_create $region partners_${name}_$bin]
    foreach partner $members {
      $group addInst $partner
    }
  }
  puts [format "floorplan: %s partners %d registers in %d bins of %.2f x %.2f um" \
    $name [dict size $partners] [dict size $bins] [expr {$x2 - $x1}] $partner_bin_height]
}

# Rows and taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# AXI, APB and irq leave the north edge above the spine, test and scan the
# south edge, so that no top-level port wire crosses a partition.
set spine_span [list [expr {$spine_left + $pin_edge_margin}] [expr {$spine_right - $pin_edge_margin}]]
place_ordered_pins top $pin_order $centre_pin $pin_layers 0 $spine_span
place_ordered_pins bottom $south_pin_order $south_centre_pin $pin_layers 0 $spine_span

if {![all_pins_placed]} {
  error "floorplan: a port matches no pattern of the pin order"
}

report_floorplan_areas $channel_boxes
write_db $::env(OUT_DB)
