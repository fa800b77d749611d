# Scan stitching by location, one clock domain per chain, and the scan_en tree

source flow/load.tcl
source flow/common.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  global root_of_net
  set key [$net getName]
  if {[info exists root_of_net($key)]} {
    return $root_of_net($key)
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    error "scan: clock net [$net getName] has no driver"
  }
  if {[string match *dbBTerm* $driver]} {
    set root [$driver getName]
  } else {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set root [clock_root [dict get $inputs CLK]]
    } elseif {[dict size $inputs] == 1} {
      set root [clock_root [lindex [dict values $inputs] 0]]
    } else {
      error "scan: clock of [$net getName] passes [$inst getName], which is no buffer or clock gate"
    }
  }
  set root_of_net($key) $root
  return $root
}

# Location of an instance, or the centre of a pin, which also serves a
# partition's pins
proc location {object} {
  if {[string match *dbITerm* $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$object getLocation] x y
  list $x $y
}

# Serpentine order: bands across the slab, alternate directions
proc serpentine {objects band_height} {
  set keyed {}
  foreach object $objects {
    lassign [location $object] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $object]
  }
  lmap entry [lsort -index 1 -integer [lsort -index 0 -integer $keyed]] {
    lindex $entry 2
  }
}

# Scan flops by clock domain; synchronizer first stages ride with their
# second stage so that no chain segment starts at a metastable output.
set domains {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[string match $sync_first_stage_pattern $name]} {
    set second [$block findInst [string map $sync_stage_map $name]]
    if {$second ne "NULL" && [string match SDFH* [[$second getMaster] getName]]} {
      dict set first_stages [$second getName] $inst
      continue
    }
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend domains $domain $inst
}

# The chain's output replaces the tie that the RTL put on scan_out
proc connect_scan_out {port net} {
  global db block
  set bterm [$block findBTerm $port]
  set out_net [$bterm getNet]
  set driver [driver_of $out_net]
  if {$driver ne "NULL" && ![string match *dbBTerm* $driver]} {
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set buffer_input [$inst findITerm A]
      set tie_net [$buffer_input getNet]
      set tie [driver_of $tie_net]
      if {$tie eq "NULL" || [string match *dbBTerm* $tie]
          || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
        error "scan: $port is driven by logic, not by a tie"
      }
      $buffer_input disconnect
      $buffer_input connect $net
      remove_if_unloaded $tie_net
      return
    }
    if {[string match TIE* [[$inst getMaster] getName]]} {
      $bterm disconnect
      set out_net [odb::dbNet_create $block ${port}_chain]
      $bterm connect $out_net
      remove_if_unloaded [$driver getNet]
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] [string map {[ _ ] _} $port]_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  set pin_box [$bterm getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
}

proc remove_if_unloaded {net} {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# A level may start each chain at the register nearest its scan input and
# end it at the register nearest its scan output, so that the functional
# paths into and out of the chain stay short at the pins.
proc nearest_to_pin {flops port} {
  global block
  set box [[$block findBTerm $port] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest [lindex $flops 0]
  set nearest_distance inf
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  return $nearest
}

proc ends_at_ports {order index} {
  set first [nearest_to_pin $order scan_in\[$index\]]
  set rest [lsearch -all -inline -not -exact $order $first]
  set last [nearest_to_pin $rest scan_out\[$index\]]
  set rest [lsearch -all -inline -not -exact $rest $last]
  list $first {*}$rest $last
}

set band_height [expr {round($scan_band_height * $dbu)}]
set chain_record [open $build_dir/scan_chains.txt w]
foreach {domain chain_ports} $scan_chains {
  if {![dict exists $domains $domain]} {
    error "scan: no flops on clock $domain"
  }
  set flops [dict get $domains $domain]

  # Slabs of equal count from south to north, the lowest port pair first
  set chain_count [llength $chain_ports]
  set by_y [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
  }}} $flops]
  set per_chain [expr {int(ceil(double([llength $by_y]) / $chain_count))}]
  set ports_by_y [lsort -command {apply {{a b} {
    set block [ord::get_db_block]
    set ya [[[$block findBTerm scan_in\[$a\]] getBBox] yMin]
    set yb [[[$block findBTerm scan_in\[$b\]] getBBox] yMin]
    expr {$ya - $yb}
  }}} $chain_ports]

  foreach index $chain_ports {
    set slab_number [lsearch $ports_by_y $index]
    set slab [lrange $by_y [expr {$slab_number * $per_chain}] [expr {($slab_number + 1) * $per_chain - 1}]]
    set serpentine_order [serpentine $slab $band_height]
    if {[info exists scan_ends_at_ports] && $scan_ends_at_ports} {
      set serpentine_order [ends_at_ports $serpentine_order $index]
    }
    set order {}
    foreach inst $serpentine_order {
      if {[dict exists $first_stages [$inst getName]]} {
        lappend order [dict get $first_stages [$inst getName]]
      }
      lappend order $inst
    }

    set previous [[$block findBTerm scan_in\[$index\]] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [string map {\\ {}} [$inst getName]]_scan]
        [$inst findITerm QN] connect $previous
      }
    }
    connect_scan_out scan_out\[$index\] $previous
    puts $chain_record "chain $index clock $domain length [llength $order]"
    puts "scan: chain $index on $domain, [llength $order] flops"
  }
}
close $chain_record

# scan_en tree
# Sinks are grouped in serpentine order, a buffer at the middle of each
# group, and the groups of buffers likewise up to the port.
# Buffers that repair put on the net are taken out first, so that the tree
# follows the stitched flops whether or not the port was buffered.
proc enable_sinks {net {inverted 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master -> kind]} {
      set output [[$inst findITerm Y] getNet]
      lappend sinks {*}[enable_sinks $output [expr {$inverted ^ ($kind eq "INV")}]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } elseif {$inverted} {
      error "scan: [$inst getName] reads scan_en inverted"
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set enable_net [[$block findBTerm scan_en] getNet]
set sinks [enable_sinks $enable_net]
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $enable_net
}
puts "scan: scan_en has [llength $sinks] sinks"
set level 0
set buffer_master [$db findMaster $scan_enable_buffer]
while {[llength $sinks] > $scan_enable_fanout} {
  set ordered [serpentine $sinks $band_height]
  set next {}
  for {set start 0} {$start < [llength $ordered]} {incr start $scan_enable_fanout} {
    set group [lrange $ordered $start [expr {$start + $scan_enable_fanout - 1}]]
    set name scan_enable_${level}_[llength $next]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    set x_sum 0
    set y_sum 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [location $iterm] x y
      incr x_sum $x
      incr y_sum $y
    }
    $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    $input connect $enable_net
    lappend next $input
  }
  puts "scan: scan_en level $level, [llength $next] buffers"
  set sinks $next
  incr level
}

global_connect
estimate_parasitics -placement
stop_on_flow_faults $sdc_messages
write_db $::env(OUT_DB)
write_verilog $build_dir/place.v
