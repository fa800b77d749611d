# Clock tree, then setup and hold repair at both corners against the tree

set ::clock_tree_built 0
source flow/load_corners.tcl
source flow/common.tcl
source flow/pin_channels.tcl
tee -variable sdc_messages [list read_sdc $::env(SDC)]
layout_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's mean over all layers, which is two and a half times slower.
set_wire_rc -clock -layer $clock_estimate_layer

# Port buffers
# Sign-off wants a buffer between a port and any cell that is neither a
# register nor a buffer or inverter, such as the root clock gate behind
# clk_en.
proc plain_cell {iterm} {
  regexp {^(SDF|DFF|BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]
}

set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
      || [$bterm getName] in $clock_ports} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![plain_cell $iterm]} {
      set logic 1
    }
  }
  if {$logic} {
    set name [string map {[ _ ] {}} [$bterm getName]]_port
    # Repair would take a buffer out again where it gains no time
    set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer \
      -buffer_name $name -net_name $name]
    set_dont_touch $buffer
    lappend buffered [$bterm getName]
  }
}
puts "clock: port buffers on [llength $buffered] ports: [join $buffered {, }]"

# Memory clock pins
# The tree builder would put the memories on a macro tree of their own,
# clocked well ahead of the registers around them.  Their clock pins leave
# the net now and join the register tree afterwards.
# A net that clocks memories alone, behind a gate of their own, keeps them:
# the tree builder balances such a branch against the registers, and
# without its sinks it would build nothing there.
proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
      return 1
    }
  }
  return 0
}

set memory_clocks {}
set kept 0
foreach master $macro_masters {
  foreach inst [insts_of_master $master] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getName] ni $macro_clock_pins || $net eq "NULL"} {
        continue
      }
      if {[clocks_registers $net]} {
        lappend memory_clocks $iterm $net
        $iterm disconnect
      } else {
        incr kept
      }
    }
  }
}
puts "clock: [expr {[llength $memory_clocks] / 2}] memory clock pins taken off the tree, $kept on branches of their own"

estimate_parasitics -placement
build_clock_tree $clock_max_skew -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size

# Leaves of the tree that grew from a net: the nets that reach register
# clock pins through the tree's buffers and inverters
proc register_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      lappend leaves {*}[register_leaves [[$inst findITerm Y] getNet]]
    } elseif {[$master isSequential] && ![$master isBlock]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Each memory gets a leaf buffer of its own at its clock pins, fed from the
# net that feeds the nearest register leaf, so that it sees as many stages
# as the registers and loads no register leaf with its 25 fF pins.  The
# buffer is a strong one, because a weaker leaf took 75 ps into two pins.
set by_memory {}
foreach {iterm net} $memory_clocks {
  dict lappend by_memory [$iterm getInst] $iterm $net
}
set added 0
dict for {memory pins} $by_memory {
  lassign $pins first net
  set box [$first getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest NULL
  set nearest_distance inf
  foreach leaf [register_leaves $net] {
    set driver [driver_of $leaf]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  if {$nearest eq "NULL"} {
    foreach {iterm net} $pins {
      $iterm connect $net
    }
    puts "clock: [$memory getName] back on [$net getName], which has no register leaf"
    continue
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] memory_clock_buffer_$added]
  set output [odb::dbNet_create $block memory_clock_$added]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  foreach {iterm net} $pins {
    $iterm connect $output
  }

  # In front of the pins, which face away from the macro's middle
  set macro_box [$memory getBBox]
  set step [expr {round(1.0 * $dbu)}]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {$pin_x - $step - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {$pin_x + $step}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  incr added
  puts [format "clock: %s on %s, beside %s %.1f um away" [$memory getName] [$output getName] \
    [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
}
global_connect
puts "clock: $added leaf buffers added at memory clock pins"

admit_channel_buffers
detailed_placement

# A level may even out the tree once the memories hang on it, ahead of any
# hold repair, so that hold buffers are not spent on skew
if {[info exists clock_balance_skew]} {
  report_clock_skew
  balance_clock_tree $clock_balance_skew
  admit_channel_buffers
  detailed_placement
}

# Port budgets follow the tree
set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc $::env(SDC)]
layout_constraints
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

if {[info exists scan_order_window]} {
  source flow/scan_order.tcl
  estimate_parasitics -placement
  report_worst_slack -min
}

# Repair
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold $cts_hold_margin
admit_channel_buffers
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold $cts_hold_margin
admit_channel_buffers
detailed_placement
check_placement -verbose

write_db $::env(OUT_DB)

# Reports
set report [file rootname $::env(OUT_DB)].rpt
file delete $report
estimate_parasitics -placement
foreach command {
  report_design_area
  report_clock_skew
  {report_clock_latency -include_internal_latency}
  {report_worst_slack -max}
  report_tns
  {report_worst_slack -min}
  {report_tns -min}
  {report_checks -path_delay max -corner slow -group_path_count 5 -format end}
  {report_checks -path_delay min -corner slow -group_path_count 5 -format end}
  {report_checks -path_delay min -corner fast -group_path_count 5 -format end}
  {report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout}} {
  tee -append -file $report $command
}
