# strip_unit floorplan: outline, macros, keep-outs, requantizer region, taps and pins

source flow/load.tcl
source flow/common.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Cell area of the scan netlist
# The flops are swapped for their scan twins after this stage, so the outline
# is sized with the twins' area already.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
puts [format "floorplan: scan netlist cell area %.1f um2" $cell_area]

# Keep-out areas that hold no tapped rows
set line_buffers [lsort -dictionary [insts_of_master $line_buffer_master]]
set tile_stores [lsort -dictionary [insts_of_master $tile_store_master]]
set ram_width [master_um [$db findMaster $line_buffer_master] width]
set ram_height [master_um [$db findMaster $line_buffer_master] height]
set rf_width [master_um [$db findMaster $tile_store_master] width]
set rf_height [master_um [$db findMaster $tile_store_master] height]

set group_width [expr {4 * $ram_width + 2 * $pin_channel}]
set group_keepout [expr {2 * ($group_width + $macro_halo) * ($ram_height + $macro_halo)}]
set column_height [expr {4 * $rf_height}]
set column_keepout [expr {($rf_width + 2 * $macro_halo) * ($column_height + 2 * $macro_halo)}]

# Outline
# The core holds the placeable rows at the target utilization plus the
# keep-outs.  Its aspect follows from the top, whose die of two partitions
# each side of the spine and one channel between north and south must come
# out at top_aspect, so the width is found by bisection on that ratio.
set core_area [expr {$cell_area / $target_utilization + $group_keepout + $column_keepout}]
set low 10.0
set high 1000.0
for {set step 0} {$step < 60} {incr step} {
  set core_width [expr {($low + $high) / 2.0}]
  set core_height [expr {$core_area / $core_width}]
  set top_width [expr {2 * ($core_width + 2 * $core_margin) + $spine_width + 2 * $top_margin}]
  set top_height [expr {2 * ($core_height + 2 * $core_margin) + $partition_channel + 2 * $top_margin}]
  if {$top_width / $top_height > $top_aspect} {
    set high $core_width
  } else {
    set low $core_width
  }
}

# Snap the height to 8 rows (2.16 um), so that macro edges flush with the
# core stay on M4 tracks, then take the width that keeps the area, in steps
# of 4 sites (0.216 um).  Once the outline is frozen, its core size stands.
if {[llength $frozen_core_size] == 2} {
  lassign $frozen_core_size core_width core_height
} else {
  set core_height [expr {round($core_height / 2.16) * 2.16}]
  set core_width [expr {round($core_area / $core_height / 0.216) * 0.216}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set core_left $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_bottom $core_margin
set core_top [expr {$die_height - $core_margin}]

# Line buffers
# Two rows of four at the east end, one along each edge.  In a row the two
# macros of a pair face each other across a pin channel, and the pairs abut
# back to back:  MY | channel | R0 MY | channel | R0.
set group_left [expr {$core_right - $group_width}]
set column_x [list \
  $group_left \
  [expr {$group_left + $ram_width + $pin_channel}] \
  [expr {$group_left + 2 * $ram_width + $pin_channel}] \
  [expr {$group_left + 3 * $ram_width + 2 * $pin_channel}]]
set column_orient {MY R0 MY R0}
set row_y [list [expr {$core_top - $ram_height}] $core_bottom]

foreach inst $line_buffers index {0 1 2 3 4 5 6 7} {
  set row [expr {$index / 4}]
  set column [expr {$index % 4}]
  place_macro -macro_name [$inst getName] \
    -location [list [lindex $column_x $column] [lindex $row_y $row]] \
    -orientation [lindex $column_orient $column]
}

# Pin channels
# An exclusive region with an empty group keeps every cell out of the
# channels through placement and legalization, where a blockage only thins
# them out.  Their rows and taps stay, and the hold repair after the clock
# tree adds its buffers to the group.
set channel_region [odb::dbRegion_create $block pin_channels]
$channel_region setRegionType EXCLUSIVE
odb::dbGroup_create $channel_region pin_channels
set channel_boxes {}
foreach row {0 1} {
  foreach pair {0 1} {
    set x1 [expr {$group_left + $ram_width + $pair * (2 * $ram_width + $pin_channel)}]
    set y1 [lindex $row_y $row]
    set box [list $x1 $y1 [expr {$x1 + $pin_channel}] [expr {$y1 + $ram_height}]]
    lappend channel_boxes $box
    odb::dbBox_create $channel_region {*}[um_to_dbu $box]
  }
}

# Tile store
# A column in the west band, pins facing east towards the lanes, centred on
# the port edge's mid-point where the broadcast enters.
set column_left [expr {$core_left + $tile_store_offset}]
set column_bottom [expr {($core_bottom + $core_top - $column_height) / 2.0}]
foreach inst $tile_stores index {0 1 2 3} {
  place_macro -macro_name [$inst getName] \
    -location [list $column_left [expr {$column_bottom + $index * $rf_height}]] \
    -orientation MY
}

# Requantizer region
# An inclusive region at the mouth of the band between the line-buffer rows,
# so that the rounding change lands beside the macros and the requantizer
# stays near the rest of the output transform, which the lanes pull west.
# The spare area east of it stays blocked until the spares go in after
# global placement.
set requantizer_insts [insts_matching $requantizer_pattern]
set requantizer_area 0.0
foreach inst $requantizer_insts {
  set requantizer_area [expr {$requantizer_area + [master_area [$inst getMaster]]}]
}
set band_bottom [expr {$core_bottom + $ram_height + $macro_halo}]
set band_top [expr {$core_top - $ram_height - $macro_halo}]
set band_middle [expr {($band_bottom + $band_top) / 2.0}]
set region_area [expr {$requantizer_area / $requantizer_density}]
set reserve_area [expr {[spare_area] / $spare_density}]
set region_height [expr {min(max(sqrt($region_area + $reserve_area), $region_min_side), $band_top - $band_bottom)}]
set region_width [expr {max($region_area / $region_height, $region_min_side)}]
set spare_width [expr {max($reserve_area / $region_height, $region_min_side / 2.0)}]
set region_bottom [expr {$band_middle - $region_height / 2.0}]
set region_top [expr {$band_middle + $region_height / 2.0}]
set region_left [expr {$group_left + $macro_halo}]
set region_box [list $region_left $region_bottom [expr {$region_left + $region_width}] $region_top]
set spare_box [list [expr {$region_left + $region_width}] $region_bottom \
  [expr {$region_left + $region_width + $spare_width}] $region_top]
puts [format "floorplan: requantizer %d cells, %.1f um2, region %.2f x %.2f um, spares %.2f um wide" \
  [llength $requantizer_insts] $requantizer_area $region_width $region_height $spare_width]

set region [odb::dbRegion_create $block requantizer]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[um_to_dbu $region_box]
set group [odb::dbGroup_create $region requantizer]
foreach inst $requantizer_insts {
  $group addInst $inst
}
create_blockage -region $spare_box
set spare_record [open $build_dir/spare_area.txt w]
puts $spare_record $spare_box
close $spare_record

# Rows and taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
place_ordered_pins left $pin_order $centre_pin $pin_layers $pin_edge_margin

if {![all_pins_placed]} {
  error "floorplan: a port matches no pattern of the pin order"
}

report_floorplan_areas $channel_boxes
write_db $::env(OUT_DB)
