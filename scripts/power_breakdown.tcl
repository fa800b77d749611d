# Standard-cell power of conv_engine and its partitions by kind of cell and by unit, over one simulated window

source scripts/target_views.tcl

foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SDC SAIF SCOPE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "missing input: $name is not set"
    puts FAIL
    exit 2
  }
}
foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SDC SAIF} {
  require_file $::env($name)
}
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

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

# Activity of the window
read_saif -scope $::env(SCOPE) $::env(SAIF)
set pins 0
set annotated 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "saif"} {
      incr annotated
    }
  }
}
set annotated_pct [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
puts [format "breakdown: annotated %d of %d pins (%.2f%%) from %s" $annotated $pins $annotated_pct $::env(SAIF)]

# A wrong scope leaves nearly every pin at the default activity, and the sums
# below would then look plausible, so a thin annotation stops the session.
if {$annotated_pct < 95.0} {
  puts "breakdown: the activity file annotates less than 95% of the pins"
  puts FAIL
  exit 2
}

# Unit of a cell
# Cells of a unit carry its name before the first dot. Registers of a level's
# own module carry no dot and count in (top). Every other cell without a unit
# in its name (hold and slew buffers, clock tree, glue logic) counts in the
# unit that most of its fanout endpoints belong to, or in (boundary) when they
# lie beyond its level.
proc split_name {name} {
  if {[regexp {^(u_strip\d)/(.*)$} $name -> partition local]} {
    return [list $partition $local]
  }
  return [list top $name]
}

proc unit_in_name {local} {
  set dot [string first . $local]
  if {$dot < 0} {
    return ""
  }
  regsub {\\?\[\d+\\?\]$} [string range $local 0 [expr {$dot - 1}]] "" unit
  return $unit
}

proc fanout_unit {inst level} {
  set outputs [get_pins -quiet -of_objects $inst -filter "direction==output"]
  if {$outputs eq ""} {
    return (top)
  }
  set votes [dict create]
  foreach cell [get_fanout -from $outputs -endpoints_only -only_cells -flat] {
    set name [get_full_name $cell]
    if {$name eq "" || $cell eq $inst} {
      continue
    }
    lassign [split_name $name] cell_level local
    if {$cell_level ne $level} {
      dict incr votes (boundary)
      continue
    }
    set unit [unit_in_name $local]
    if {$unit eq ""} {
      set unit (top)
    }
    dict incr votes $unit
  }
  set best (top)
  set most 0
  foreach unit [lsort [dict keys $votes]] {
    if {[dict get $votes $unit] > $most} {
      set best $unit
      set most [dict get $votes $unit]
    }
  }
  return $best
}

# Kind of a cell
# Clock gates and every other cell that drives the clock network count as
# clock tree. The router names its hold cells hold<N>, and the delay cells
# (HB*) serve hold alone. A register's internal power is mostly that of its
# clock pin, hence register_clock_internal.
proc cell_kind {inst local master} {
  if {[regexp {^hold\d+$} $local] || [string match HB* $master]} {
    return hold_repair
  }
  if {[string match ICG* $master]} {
    return clock_tree
  }
  set cell [$inst liberty_cell]
  if {[get_property $cell is_sequential]} {
    return register
  }
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
    if {[sta::is_clock $pin]} {
      return clock_tree
    }
  }
  if {[$cell is_buffer] || [$cell is_inverter]} {
    return buffers
  }
  return logic
}

# Power of every standard cell
set kinds {register_clock_internal register_switching clock_tree hold_repair buffers logic leakage_R leakage_L leakage_SL}
set levels [concat top $partitions]
set sums [dict create]
foreach level $levels {
  foreach kind [concat $kinds total] {
    dict set sums $level $kind 0.0
  }
}
set unit_sums [dict create]
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set master [get_property $inst ref_name]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    continue
  }
  lassign [split_name [get_full_name $inst]] level local
  set kind [cell_kind $inst $local $master]
  set unit [unit_in_name $local]
  if {$unit eq ""} {
    set unit [expr {$kind eq "register" ? "(top)" : [fanout_unit $inst $level]}]
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total

  if {$kind eq "register"} {
    set shares [list register_clock_internal $internal register_switching $switching]
  } else {
    set shares [list $kind [expr {$internal + $switching}]]
  }
  lappend shares leakage_$flavour $leakage total $total
  set group [expr {$level eq "top" ? "top" : "partition"}]
  foreach {name watts} $shares {
    dict set sums $level $name [expr {[dict get $sums $level $name] + $watts}]
    set key [list $group $unit]
    if {![dict exists $unit_sums $key $name]} {
      dict set unit_sums $key $name 0.0
    }
    dict set unit_sums $key $name [expr {[dict get $unit_sums $key $name] + $watts}]
  }
}

# Figures in mW: the top, the four partitions summed and each partition
foreach kind [concat $kinds total] {
  set watts [dict get $sums top $kind]
  puts [format "breakdown: top %s %.4f" $kind [expr {$watts * 1e3}]]
}
foreach kind [concat $kinds total] {
  set watts 0.0
  foreach partition $partitions {
    set watts [expr {$watts + [dict get $sums $partition $kind]}]
  }
  puts [format "breakdown: partition %s %.4f" $kind [expr {$watts * 1e3}]]
}
foreach partition $partitions {
  foreach kind [concat $kinds total] {
    puts [format "breakdown: %s %s %.4f" $partition $kind [expr {[dict get $sums $partition $kind] * 1e3}]]
  }
}
foreach key [lsort [dict keys $unit_sums]] {
  lassign $key group unit
  set row [dict get $unit_sums $key]
  foreach kind [concat $kinds total] {
    if {[dict exists $row $kind]} {
      puts [format "unit: %s %s %s %.4f" $group $unit $kind [expr {[dict get $row $kind] * 1e3}]]
    }
  }
}
puts "breakdown: done"
