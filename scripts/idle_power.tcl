# Standard-cell power of conv_engine and its partitions under the workload's
# and the idle run's activity, at the typical corner

source scripts/target_views.tcl

set inputs [list $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_SPEF) \
              $::env(WORKLOAD_SAIF) $::env(IDLE_SAIF) constraints/conv_engine.func.sdc]
foreach path $inputs {
  require_file $path
}
set_thread_count 4

# Design at TT, with the same parasitics as timing
read_timing_views TT
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier conv_engine
set partitions {u_strip0 u_strip1 u_strip2 u_strip3}
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PARTITION_SPEF)
}
read_sdc constraints/conv_engine.func.sdc

# Standard cells only, by partition and for the top's own logic
proc cell_power {} {
  set sums [dict create top 0.0 u_strip0 0.0 u_strip1 0.0 u_strip2 0.0 u_strip3 0.0]
  foreach inst [sta::network_leaf_instances] {
    if {![string match *_ASAP7_75t_* [get_property $inst ref_name]]} {
      continue
    }
    set part top
    regexp {^(u_strip\d)/} [get_full_name $inst] -> part
    set total [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    dict set sums $part [expr {[dict get $sums $part] + $total}]
  }
  return $sums
}

set report $::env(REPORT)
file delete $report
foreach run {workload idle} {
  read_saif -scope $::env(SCOPE) $::env([string toupper $run]_SAIF)
  set channel [open $report a]
  puts $channel "\n==== $run ====\n"
  close $channel
  report_activity_annotation >> $report
  report_power -digits 3 >> $report
  report_power -highest_power_instances 20 -digits 3 >> $report
  dict for {part watts} [cell_power] {
    puts "power: $run $part $watts"
  }
}
puts "power: done"
