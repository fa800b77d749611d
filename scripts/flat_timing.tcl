# Flat timing of conv_engine with its four partitions, in one mode at one corner

source scripts/target_views.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set estimated $::env(ESTIMATED)
set sdc $::env(SDC)
set inputs [list $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_SPEF) $sdc]
foreach path $inputs {
  require_file $path
}
set_thread_count 4
if {[info exists ::env(TIMER_HOOK)]} {
  foreach hook $::env(TIMER_HOOK) {
    source $hook
  }
}

# Design
read_timing_views [dict get {slow SS fast FF} $corner]
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier conv_engine

# Parasitics, each partition's by its instance path
set partitions {u_strip0 u_strip1 u_strip2 u_strip3}
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PARTITION_SPEF)
}

# Constraints
# A placed database has no clock tree yet, so its clocks stay ideal. Once
# routed, the port budgets count from the tree's mean arrival, as in sign-off.
if {!$estimated} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {!$estimated} {
  set_propagated_clock [all_clocks]
}

# The partitions' memories have a typical view alone. Their own constraints
# derate them by 10%, which the top's leave out because it holds none of them.
set partition_memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $partition_memories
set_timing_derate -late -cell_delay 1.10 $partition_memories

# Figures
proc slack_ps {ends} {
  if {[llength $ends] == 0} {
    return none
  }
  format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set boundary [get_pins [lmap partition $partitions { string cat $partition /* }]]
puts "flat: mode $mode corner $corner parasitics [expr {$estimated ? {estimated from placement} : {extracted}}]"
puts "flat: setup_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "flat: hold_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts "flat: boundary_setup_ps [slack_ps [find_timing_paths -through $boundary -path_delay max -sort_by_slack]]"
puts "flat: boundary_hold_ps [slack_ps [find_timing_paths -through $boundary -path_delay min -sort_by_slack]]"
puts "flat: boundary_pins [llength $boundary]"

# Report
set report $::env(REPORT)
report_parasitic_annotation > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $report
report_checks -path_delay min -digits 1 -fields {slew cap fanout} >> $report

# Paths across the partition boundary
report_checks -through $boundary -path_delay max -group_path_count 5 -format end -digits 1 >> $report
report_checks -through $boundary -path_delay min -group_path_count 5 -format end -digits 1 >> $report
report_checks -through $boundary -path_delay max -digits 1 -fields {slew cap fanout} >> $report
report_checks -through $boundary -path_delay min -digits 1 -fields {slew cap fanout} >> $report
puts "flat: done"
