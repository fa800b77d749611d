# Global route, antenna check and repair on the routes' parasitics

set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/common.tcl
source flow/pin_channels.tcl
tee -variable sdc_messages [list read_sdc $::env(SDC)]
layout_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
set congestion [file rootname $::env(OUT_DB)]_congestion.rpt

# An overflow stops the stage here, with the crowded places in the report,
# because detailed routing would only spend an hour on it.
global_route -congestion_report_file $congestion

# Antennas
# The kit's LEF has no antenna rules and no diode, so this finds nothing
# today.  Bridges are the only cure that needs no cell.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
}

# Repair on the routes, then route what repair moved
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $grt_setup_margin
repair_hold $grt_hold_margin
admit_channel_buffers
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose

write_db $::env(OUT_DB)

# Reports
set report [file rootname $::env(OUT_DB)].rpt
file delete $report
estimate_parasitics -global_routing
foreach command {
  report_design_area
  report_clock_skew
  {report_worst_slack -max}
  report_tns
  {report_worst_slack -min}
  {report_tns -min}
  {report_checks -path_delay max -corner slow -group_path_count 5 -format end}
  {report_checks -path_delay min -corner fast -group_path_count 5 -format end}
  {report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout}} {
  tee -append -file $report $command
}
write_failing_ends [file rootname $::env(OUT_DB)]_failing.tsv
