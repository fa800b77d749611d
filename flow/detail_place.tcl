# Repair, detailed placement and the placement reports, clocks still ideal

source flow/load.tcl
source flow/common.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffers and inverters that repair put into a pin channel join its group,
# so that legalization keeps them beside the macro pins they drive.  Any
# other cell there is moved out.
proc admit_channel_buffers {} {
  set block [ord::get_db_block]
  set region [$block findRegion pin_channels]
  if {$region eq "NULL"} {
    return
  }
  set group [lindex [$region getGroups] 0]
  # Repair may turn a buffer of the group into logic, or size an inverter
  # to a clock inverter, and the cell keeps its group: such cells leave it
  set evicted 0
  foreach inst [$group getInsts] {
    if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} {
      $group removeInst $inst
      incr evicted
    }
  }
  set admitted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr admitted
        break
      }
    }
  }
  puts "place: $admitted buffers kept in the pin channels, $evicted other cells moved out"
}

# Repair and legalize, twice, so that the second repair sees the cells
# where legalization put them
estimate_parasitics -placement
repair_design
for {set round 0} {$round < 2} {incr round} {
  if {$place_repair_timing} {
    repair_timing -setup
  }
  admit_channel_buffers
  detailed_placement
  estimate_parasitics -placement
}
optimize_mirroring
check_placement -verbose

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def

# Reports
set report [file rootname $::env(OUT_DB)].rpt
estimate_parasitics -placement
set channel_boxes {}
set dbu [$block getDbUnitsPerMicron]
set channel_region [$block findRegion pin_channels]
if {$channel_region ne "NULL"} {
  foreach box [$channel_region getBoundaries] {
    lappend channel_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {double($value) / $dbu}
    }]
  }
}
file delete $report
foreach command [list \
  [list report_floorplan_areas $channel_boxes] \
  report_design_area \
  {report_worst_slack -max} \
  {report_tns} \
  {report_worst_slack -min} \
  {report_checks -path_delay max -group_path_count 5 -format end} \
  {report_checks -path_delay max -fields {slew cap fanout} -digits 1} \
  {report_check_types -max_slew -max_capacitance -max_fanout}] {
  tee -append -file $report $command
}
write_failing_ends [file rootname $::env(OUT_DB)]_failing.tsv

# Congestion from a global route of a copy
if {$place_route_estimate} {
  tee -append -file $report [list report_route_demand \
    [file rootname $::env(OUT_DB)]_congestion.rpt]
}
