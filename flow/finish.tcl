# Fill, the final database, DEF and netlist, and the final timing

set ::clock_tree_built 1
source flow/load_corners.tcl
tee -variable sdc_messages [list read_sdc $::env(SDC)]
layout_constraints

set block [ord::get_db_block]
set stem [file rootname $::env(OUT_DB)]

# Every gap in the rows is filled, so that the wells and implants run on.
# Decap cells are left out because their M1 can crowd wires that are
# already routed.
filler_placement $filler_cells
global_connect
check_placement -verbose
set remaining [route_to_clean]

# A net that shares its name with a cell stops the netlist readers of
# sign-off, so such nets take a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "finish: $renamed nets renamed apart from cells of the same name"

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $::env(OUT_DB)
write_def $stem.def
write_verilog -remove_cells $filler_cells $stem.v
write_verilog -include_pwr_gnd -remove_cells $filler_cells ${stem}_pg.v

# Final timing on extracted wires, each corner's own
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $stem.spef
read_spef $stem.spef
set report $stem.rpt
file delete $report
puts "finish: $remaining markers"
foreach command {
  report_design_area
  {report_clock_skew -corner slow}
  {report_clock_skew -hold -corner fast}
  {report_clock_latency -corner slow}
  {report_clock_latency -corner fast}
  {report_worst_slack -max}
  report_tns
  {report_worst_slack -min}
  {report_tns -min}
  {report_checks -path_delay max -corner slow -group_path_count 10 -format end}
  {report_checks -path_delay min -corner slow -group_path_count 5 -format end}
  {report_checks -path_delay min -corner fast -group_path_count 10 -format end}
  {report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout}} {
  tee -append -file $report $command
}
write_failing_ends ${stem}_failing.tsv
if {$remaining > 0} {
  error "finish: $remaining markers left"
}
