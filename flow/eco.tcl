# Timing ECO on the routed database: repair on extracted wires, reroute

set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/pin_channels.tcl
tee -variable sdc_messages [list read_sdc $::env(SDC)]
layout_constraints

# A level may ask for more hold uncertainty at its macros' clock pins in this
# stage alone, where the router's extraction reads their clock wires lighter
# than sign-off's. Repair and the recovery of hold cells then keep that much
# more hold there; the level's SDC is unchanged.
if {[info exists eco_macro_hold_uncertainty]} {
  set uncertain_macros {}
  foreach macro $macro_masters {
    lappend uncertain_macros {*}[get_cells -hierarchical -filter "ref_name == $macro"]
  }
  set uncertain_pins [get_pins -of_objects $uncertain_macros -filter "is_clock"]
  if {[llength $uncertain_pins] != [llength $uncertain_macros]} {
    error "eco: [llength $uncertain_pins] clock pins found on [llength $uncertain_macros] macros"
  }
  set_clock_uncertainty -hold $eco_macro_hold_uncertainty $uncertain_pins
  puts "eco: hold uncertainty $eco_macro_hold_uncertainty at [llength $uncertain_pins] macro clock pins"
}

# A level may also ask its core-clock output ports for more setup in this
# stage alone. Their budgets count from the mean clock arrival at the
# registers, and with the partitions' registers counted, as flat timing
# counts them, that mean lies earlier than the top's own.
if {[info exists eco_output_setup_extra]} {
  set extra_ports [get_ports -filter "direction == output" $eco_output_ports]
  set_output_delay {*}[at_mean_arrival clk] -max [expr {$eco_output_budget + $eco_output_setup_extra}] -add_delay $extra_ports
  puts "eco: $eco_output_setup_extra ps more setup at [llength $extra_ports] output ports"
}

lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $platform/rcx_patterns.rules
read_extraction_rules $rules

extract_for_timing $rules
puts "eco: before"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

# Each round repairs setup and hold on the extracted wires, routes the
# changed nets again and is taken back if it lost.  A pass under the shift
# SDC mends only that mode's own checks and leaves slews and loads, which
# do not change with the mode, to the functional pass.
set pass_args {}
if {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) eq "shift"} {
  set pass_args -skip_design
} else {
  if {[info exists scan_head_buffer]} {
    source flow/scan_heads.tcl
  }
  if {[info exists hold_recovery_keep]} {
    source flow/hold_recovery.tcl
  }
}
repair_extracted_timing -rounds $eco_rounds {*}$pass_args \
  -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

set remaining [route_to_clean]
write_db $::env(OUT_DB)

extract_for_timing $rules
puts "eco: after, $remaining markers"
set report [file rootname $::env(OUT_DB)].rpt
file delete $report
foreach command {
  {report_worst_slack -max}
  report_tns
  {report_worst_slack -min}
  {report_tns -min}
  {report_checks -path_delay max -corner slow -group_path_count 5 -format end}
  {report_checks -path_delay min -corner fast -group_path_count 5 -format end}} {
  tee -append -file $report $command
}
if {$remaining > 0} {
  error "eco: $remaining markers left"
}
