# Queries and procedures that several stages use

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc master_um {master side} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$side eq "width"} {
    return [expr {double([$master getWidth]) / $dbu}]
  }
  expr {double([$master getHeight]) / $dbu}
}

proc um_to_dbu {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set result {}
  foreach value $box {
    lappend result [expr {round($value * $dbu)}]
  }
  return $result
}

proc insts_of_master {name} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend result $inst
    }
  }
  return $result
}

# Names are matched as written in the netlist, without the escapes that the
# database keeps before brackets.
proc insts_matching {pattern} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend result $inst
    }
  }
  return $result
}

# Scan twin of a plain flop, or "" for any other cell.  DFFHQx4 has Q, so its
# twin needs an inverter behind QN.
proc scan_twin {name} {
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  if {[regexp {^DFFHQx4_(ASAP7_75t_\w+)$} $name -> suffix]} {
    return SDFHx4_$suffix
  }
  return ""
}

proc spare_area {} {
  global spare_cells spare_vt
  set db [ord::get_db]
  set area 0.0
  foreach {cell count} $spare_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
    set area [expr {$area + $count * [master_area $master]}]
  }
  return $area
}

# Places the ports named by the patterns in order along one edge, the centre
# pin at the middle and the rest at an even pitch on alternating layers.
# A span {low high} along the edge limits the pins to part of it.
proc place_ordered_pins {edge patterns centre layers margin {span {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x_low [expr {double([$die xMin]) / $dbu}]
  set x_high [expr {double([$die xMax]) / $dbu}]
  set y_low [expr {double([$die yMin]) / $dbu}]
  set y_high [expr {double([$die yMax]) / $dbu}]
  if {[llength $span] == 2} {
    if {$edge in {left right}} {
      lassign $span y_low y_high
    } else {
      lassign $span x_low x_high
    }
  }

  set before {}
  set after {}
  set seen_centre 0
  foreach pattern $patterns {
    if {$pattern eq $centre} {
      set seen_centre 1
      continue
    }
    set names [lsort -dictionary [lmap term [$block getBTerms] {
      set name [$term getName]
      if {![string match $pattern $name] || [[$term getNet] getSigType] in {POWER GROUND}} {
        continue
      }
      set name
    }]]
    # Every bus runs from its high bit down to bit 0 in the order of the list
    set names [lreverse $names]
    if {$seen_centre} {
      lappend after {*}$names
    } else {
      lappend before {*}$names
    }
  }

  if {$edge in {left right}} {
    set middle [expr {($y_low + $y_high) / 2.0}]
    set half [expr {($y_high - $y_low) / 2.0 - $margin}]
    set fixed [expr {$edge eq "left" ? $x_low : $x_high}]
  } else {
    set middle [expr {($x_low + $x_high) / 2.0}]
    set half [expr {($x_high - $x_low) / 2.0 - $margin}]
    set fixed [expr {$edge eq "bottom" ? $y_low : $y_high}]
  }
  set count [expr {max([llength $before], [llength $after]) + 1}]
  set pitch [expr {$half / $count}]
  puts [format "pins: %d before and %d after %s on the %s edge, pitch %.3f um" \
    [llength $before] [llength $after] $centre $edge $pitch]

  # Along the edge, "before" runs towards the high end (north or east).
  set placements [list [list $centre 0]]
  set index 0
  foreach name [lreverse $before] {
    incr index
    lappend placements [list $name $index]
  }
  set index 0
  foreach name $after {
    incr index
    lappend placements [list $name -$index]
  }
  foreach placement $placements {
    lassign $placement name step
    set along [expr {$middle + $step * $pitch}]
    set layer [lindex $layers [expr {abs($step) % [llength $layers]}]]
    if {$edge in {left right}} {
      set location [list $fixed $along]
    } else {
      set location [list $along $fixed]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}

# Utilization over placeable rows: the rows that remain after the macro cut,
# less those inside pin channels.
proc report_floorplan_areas {channel_boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_area 0.0
  set channel_row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set in_channel 0
    foreach channel $channel_boxes {
      lassign $channel x1 y1 x2 y2
      if {$centre_x > $x1 && $centre_x < $x2 && $centre_y > $y1 && $centre_y < $y2} {
        set in_channel 1
      }
    }
    if {$in_channel} {
      set channel_row_area [expr {$channel_row_area + $area}]
    } else {
      set row_area [expr {$row_area + $area}]
    }
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [[ord::get_db] findMaster $twin]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
  puts [format "floorplan: placeable rows %.1f um2, pin-channel rows %.1f um2" \
    $row_area $channel_row_area]
  puts [format "floorplan: cell area %.1f um2, utilization %.1f%% of placeable rows" \
    $cell_area [expr {100.0 * $cell_area / $row_area}]]
}

# Faults that stop the flow: a constraint that matches nothing, an
# unconstrained endpoint, an unconnected supply pin or an illegal macro.
proc stop_on_flow_faults {sdc_messages} {
  set faults {}
  foreach line [split $sdc_messages \n] {
    if {[regexp {not found|does nothing|matches no} $line]} {
      lappend faults "constraint: $line"
    }
  }

  tee -quiet -variable setup_report {check_setup -verbose -unconstrained_endpoints}
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_report -> count]} {
    lappend faults "$count unconstrained endpoints"
    puts [join [lrange [split $setup_report \n] 0 20] \n]
  }

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set unpowered 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unpowered
      }
    }
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$inst getOrient] ni {R0 MY}
          || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
          || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend faults "illegal macro [$inst getName] ([$inst getOrient])"
      }
    }
  }
  if {$unpowered > 0} {
    lappend faults "$unpowered unconnected supply pins"
  }

  foreach fault $faults {
    puts "flow fault: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] flow faults"
  }
}
