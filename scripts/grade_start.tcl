# Failing endpoints of a routed level, or of the flat design, by path class

source scripts/target_views.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc $::env(SDC)
set report $::env(REPORT)
set process [dict get {slow SS fast FF} $corner]
if {$level eq "flat"} {
  set inputs [list $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_SPEF) $sdc]
} else {
  set inputs [list $::env(DATABASE) $::env(SPEF) $sdc]
}
if {$level eq "conv_engine"} {
  lappend inputs $::env(PARTITION_VIEW)
}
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
read_timing_views $process
set partitions {u_strip0 u_strip1 u_strip2 u_strip3}
if {$level eq "flat"} {
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design -hier conv_engine
} else {
  if {$level eq "conv_engine"} {
    read_liberty $::env(PARTITION_VIEW)
  }
  read_db $::env(DATABASE)
}

# Parasitics
# They are read ahead of the SDC because its port budgets count from the
# mean clock arrival, which should come from the extracted wires.
if {$level eq "flat"} {
  read_spef $::env(TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(PARTITION_SPEF)
  }
} else {
  read_spef $::env(SPEF)
}
report_parasitic_annotation > $report

# Constraints
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The top's SDC derates only its own memories, so flat timing adds the
# partition's 10% on the line buffer and the tile store.
if {$level eq "flat"} {
  set partition_memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]
  set_timing_derate -early -cell_delay 0.90 $partition_memories
  set_timing_derate -late -cell_delay 1.10 $partition_memories
}

# Reference registers of the port budgets
set references {}
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  set at [lsearch -exact $words -reference_pin]
  if {$at >= 0} {
    dict set references [get_name $clock] [lindex $words $at+1]
  }
}

# Classes
# Names are matched as the timer prints them. A name without a slash is a
# port of the level. At the top a partition is its timing view, so its pins
# are u_strip0/bc_valid and so on, and in the flat design its own names
# follow the instance and a slash.
proc inside {name} {
  global level
  switch $level {
    strip_unit {
      return 1
    }
    conv_engine {
      return [regexp {^u_strip\d/[^/]+$} $name]
    }
    default {
      return [regexp {^u_strip\d/} $name]
    }
  }
}

proc boundary_name {start end} {
  global level
  if {$level eq "strip_unit"} {
    return [expr {[string first / $start] < 0 ? $start : $end}]
  }
  regsub {^u_strip\d/} [expr {[inside $start] ? $start : $end}] {} name
  return $name
}

proc classify {start end} {
  global level
  set start_inside [inside $start]
  set end_inside [inside $end]
  regsub {^u_strip\d/} $start {} start_name
  regsub {^u_strip\d/} $end {} end_name
  if {$level eq "strip_unit"} {
    set crossing [expr {[string first / $start] < 0 || [string first / $end] < 0}]
  } else {
    set crossing [expr {$start_inside != $end_inside}]
  }

  # Root clock gate of a partition
  if {[regexp {^(u_clock_gate\.u_cell/|clk_en$)} $end_name] && ($end_inside || $level ne "conv_engine")} {
    return clk_en
  }

  # Partition pins, alone or across the boundary
  if {$crossing} {
    set name [boundary_name $start $end]
    if {[regexp {^scan_} $name] || [regexp {^scan_} $start_name] || [regexp {^scan_} $end_name]} {
      return scan_port
    }
    if {[regexp {^bc_} $name]} {
      return broadcast_port
    }
    if {($level eq "strip_unit" && [string first / $start] < 0) || ($level ne "strip_unit" && $end_inside)} {
      return port_input
    }
    return port_output
  }

  # Inside a partition
  if {$start_inside && $end_inside} {
    if {[regexp {u_line_buffer\..*u_macro/} $start_name] || [regexp {u_line_buffer\..*u_macro/} $end_name]} {
      return line_buffer_macro
    }
    if {[regexp {u_tile_store\..*u_macro/} $start_name] || [regexp {u_tile_store\..*u_macro/} $end_name]} {
      return tile_store_macro
    }
    if {[regexp {accumulator_q} $end_name]} {
      return accumulator_loop
    }
    if {[regexp {product_q} $end_name]} {
      return product_register
    }
    if {[regexp {group_weight_q} $end_name]} {
      return broadcast_lane_group
    }
    if {[regexp {u_lane\.weight_q} $end_name]} {
      return broadcast_lane_operand
    }
    if {[regexp {^u_output_transform\.} $end_name]} {
      return output_transform
    }
    if {[regexp {^u_input_transform\.} $end_name]} {
      return input_transform
    }
    return partition_other
  }

  # The top's own paths
  if {[regexp {^scan_} $start] || [regexp {^scan_} $end]} {
    return scan_port
  }
  if {[regexp {u_weight_store\..*u_macro/} $start]} {
    return broadcast_macro_read
  }
  if {[regexp {^u_broadcast\.\w+_2} $end]} {
    return broadcast_read_register
  }
  if {[regexp {^u_broadcast\.bc_} $end]} {
    return broadcast_copy
  }
  if {[regexp {u_weight_store\..*u_macro/} $end]} {
    return weight_macro_input
  }
  if {[regexp {^u_broadcast\.} $end]} {
    return broadcast_issue
  }
  set apb {^(s_apb_|irq|presetn|u_cdc\.|u_apb_regs\.|u_apb_reset\.)}
  if {[regexp $apb $start] || [regexp $apb $end]} {
    return cdc
  }
  if {[regexp {^gen_partition\[\d\]\.u_port\.} $end]} {
    return partner_register
  }
  if {[regexp {^(m_axi_|u_axi_master\.)} $start] || [regexp {^(m_axi_|u_axi_master\.)} $end]} {
    return axi
  }
  if {[regexp {^u_gate_\w+\.u_cell/} $end]} {
    return top_clock_gate
  }
  return top_other
}

# Port group of a path at the partition's pins, by the name on its side
proc port_group {start end} {
  set name [boundary_name $start $end]
  foreach pin [list $start $end] {
    if {[regexp {(^|/)(scan_in|scan_out)\[} $pin -> prefix group]} {
      return ${group}*
    }
  }
  if {[regexp {^(u_clock_gate|clk_en)} $name]} {
    return clk_en
  }
  if {[regexp {^(reset_n|rst_n)} $name]} {
    return rst_n
  }
  regexp {^([a-z]+)_} $name -> group
  return ${group}_*
}

# Split of one path: clock latencies and where the data time goes (ps)
proc split_path {end side} {
  global references
  set ps [list sta::time_sta_ui]
  set points [get_property $end points]
  set start_pin [[lindex $points 0] pin]
  set arrival [{*}$ps [[lindex $points 0] arrival]]
  set edge [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
  set split [dict create cell 0.0 wire 0.0 macro 0.0 view 0.0 external 0.0]

  # Launch
  set clock [get_property $end startpoint_clock]
  if {[$start_pin is_top_level_port]} {
    set launch 0.0
    set clock_name [expr {$clock eq "NULL" ? "" : [get_name $clock]}]
    if {[dict exists $references $clock_name]} {
      set launch [get_property [dict get $references $clock_name] $edge]
    }
    dict set split external [expr {$arrival - $launch}]
  } else {
    set launch $arrival
    foreach pin [get_pins -of_objects [$start_pin instance]] {
      if {[get_property $pin is_register_clock] && [get_property $pin direction] eq "input"} {
        set launch [get_property $pin $edge]
        break
      }
    }
    set kind [kind_of $start_pin]
    dict set split $kind [expr {[dict get $split $kind] + $arrival - $launch}]
  }

  # Data path
  set previous $arrival
  foreach point [lrange $points 1 end] {
    set pin [$point pin]
    set time [{*}$ps [$point arrival]]
    set kind [expr {[$pin is_driver] ? [kind_of $pin] : "wire"}]
    dict set split $kind [expr {[dict get $split $kind] + $time - $previous}]
    set previous $time
  }

  # Capture
  set capture [{*}$ps [$end target_clk_delay]]
  set margin [{*}$ps [$end margin]]
  if {[$end is_output_delay]} {
    dict set split external [expr {[dict get $split external] + $margin}]
    set margin 0.0
  } elseif {[regexp {fakeram|fakeregfile} [cell_of [$end pin]]]} {
    dict set split macro [expr {[dict get $split macro] + $margin}]
    set margin 0.0
  } elseif {[cell_of [$end pin]] eq "strip_unit"} {
    dict set split view [expr {[dict get $split view] + $margin}]
    set margin 0.0
  }
  if {[$end is_path_delay]} {
    set launch 0.0
    set capture 0.0
  }
  dict set split launch $launch
  dict set split capture $capture
  dict set split skew [expr {$capture - $launch}]
  dict set split crpr [{*}$ps [$end crpr]]
  dict set split setup $margin
  return $split
}

proc cell_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set cell [[$pin instance] liberty_cell]
  expr {$cell eq "NULL" ? "" : [$cell name]}
}

proc kind_of {pin} {
  set cell [cell_of $pin]
  if {[regexp {^fake(ram|regfile)} $cell]} {
    return macro
  }
  if {$cell eq "strip_unit"} {
    return view
  }
  return cell
}

# Worst path to every endpoint, by class
set period [sta::time_sta_ui [[lindex [get_clocks clk] 0] period]]
puts "grade: level $level mode $mode corner $corner period $period sdc $sdc"
puts "grade: worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  set worst [dict create]
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    if {[$end is_unconstrained]} {
      continue
    }
    set end_name [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $worst $end_name] || $slack < [lindex [dict get $worst $end_name] 0]} {
      dict set worst $end_name [list $slack $end]
    }
  }

  set classes [dict create]
  set groups [dict create]
  dict for {end_name entry} $worst {
    lassign $entry slack end
    set start_name [get_full_name [get_property $end startpoint]]
    set class [classify $start_name $end_name]
    dict lappend classes $class [list $slack $end $start_name $end_name]
    set at_pins [expr {$level eq "strip_unit" ? [string first / $start_name] < 0 || [string first / $end_name] < 0
                                                 : [inside $start_name] != [inside $end_name]}]
    if {$at_pins && $class in {clk_en scan_port broadcast_port port_input port_output}} {
      dict lappend groups [port_group $start_name $end_name] [list $slack $end $start_name $end_name]
    }
  }

  set failing 0
  dict for {end_name entry} $worst {
    if {[lindex $entry 0] < 0} {
      incr failing
    }
  }
  puts "grade: $check endpoints [dict size $worst] failing $failing"
  foreach {title table} [list class $classes group $groups] {
    foreach name [lsort [dict keys $table]] {
      set entries [lsort -real -index 0 [dict get $table $name]]
      set failing 0
      set total 0.0
      foreach entry $entries {
        if {[lindex $entry 0] < 0} {
          incr failing
          set total [expr {$total + [lindex $entry 0]}]
        }
      }
      lassign [lindex $entries 0] slack end start_name end_name
      set split [split_path $end $side]
      set figures {}
      foreach key {launch capture skew crpr cell wire macro view external setup} {
        lappend figures $key [format %.1f [dict get $split $key]]
      }
      puts [format "grade: %s %s %-24s endpoints %6d failing %6d worst %8.1f tns %10.1f %s" \
              $check $title $name [llength $entries] $failing $slack $total $figures]
      puts "grade: $check $title $name path $start_name -> $end_name"
      if {$title eq "class"} {
        set stream [open $report a]
        puts $stream "\n==== $check, $name ($failing of [llength $entries] endpoints failing) ====\n"
        close $stream
        report_checks -to [$end pin] -path_delay $side -format full_clock_expanded -digits 1 >> $report
      }
    }
  }
}
puts "grade: done"
