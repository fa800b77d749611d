# Standard-cell power of conv_engine with its four partitions over one simulated window

source scripts/target_views.tcl

set inputs [list $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_SPEF) \
              $::env(SAIF) $::env(SDC)]
foreach path $inputs {
  require_file $path
}
set_thread_count $::env(THREADS)

# Both levels at the typical corner, with the extracted parasitics
read_timing_views TT
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier conv_engine
set partitions {u_strip0 u_strip1 u_strip2 u_strip3}
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PARTITION_SPEF)
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Activity of every pin from the simulation
read_saif -scope $::env(SCOPE) $::env(SAIF)
set report $::env(REPORT)
report_activity_annotation > $report

# Leaf pins that carry a signal, by where their activity came from. Those
# that the file left out are listed.
set pins 0
set origins [dict create]
set left [open $::env(UNANNOTATED) w]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ne "saif"} {
      puts $left "[get_full_name $pin] $origin"
    }
  }
}
close $left
puts "power: pins $pins"
dict for {origin count} $origins {
  puts "power: origin $origin $count"
}

report_power -digits 4 >> $report
report_power -highest_power_instances 25 -digits 4 >> $report

# Standard cells only, for the top's own logic and for each partition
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
dict for {part watts} $sums {
  puts "power: part $part $watts"
}
puts "power: done"
