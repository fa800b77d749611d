# Scan chains stitched again in the order of the clock tree
#
# Sourced by the clock-tree stage once the tree is built and timed.  A chain
# that was stitched by location runs between registers of different leaves,
# whose clocks differ by the tree's skew and its on-chip variation, so that
# almost every link needs a delay cell to meet hold.  Each chain keeps its
# registers, ends and length, but now visits them leaf by leaf, so that most
# links stay under one leaf buffer, and it passes from leaf to leaf in the
# order of falling clock arrival, so that a link between leaves is launched
# no earlier than it is captured, within scan_order_window.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The scan input that a net reaches through buffers, or through the pairs of
# inverters that repair puts on long nets
proc scan_input_of {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set found [scan_input_of [[$inst findITerm Y] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

# The buffer that drives a scan output port
proc port_buffer_of {port} {
  set block [ord::get_db_block]
  set driver [scan_driver [[$block findBTerm $port] getNet]]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan order: $port is not driven by a buffer"
  }
  [$driver getInst] findITerm A
}

# Clock arrival at a pin, midway between early and late, at the slow corner
proc clock_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 2 [get_pins $pin_name]]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "scan order: no clock arrival at $pin_name"
  }
  expr {($early + $late) / 2.0}
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest-neighbour walk through a list of units from a position
proc walk {units position} {
  global unit_position
  set order {}
  while {[llength $units] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach unit $units {
      set d [distance $position $unit_position($unit)]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set unit [lindex $units $best]
    lappend order $unit
    set position $unit_position($unit)
    set units [lreplace $units $best $best]
  }
  return $order
}

set window [expr {double($scan_order_window)}]
set leaf_arrival [dict create]
set moved_links 0
set chain_report {}

foreach {domain chain_ports} $scan_chains {
  foreach index $chain_ports {
    set in_port [$block findBTerm scan_in\[$index\]]
    set out_port scan_out\[$index\]
    set head_net [$in_port getNet]

    # The chain as stitched
    set flops {}
    set si [scan_input_of $head_net]
    while {$si ne "NULL"} {
      set inst [$si getInst]
      lappend flops $inst
      set si [scan_input_of [[$inst findITerm QN] getNet]]
    }
    if {[llength $flops] == 0} {
      error "scan order: chain $index has no register"
    }
    set head_net [[[lindex $flops 0] findITerm SI] getNet]
    set tail_load [port_buffer_of $out_port]

    # Units: a register, or a synchronizer's first stage with its second,
    # which stay together so that no segment starts at a metastable output
    set units {}
    for {set i 0} {$i < [llength $flops]} {incr i} {
      set inst [lindex $flops $i]
      set unit [list $inst]
      if {[string match $sync_first_stage_pattern [$inst getName]] && $i + 1 < [llength $flops]} {
        incr i
        lappend unit [lindex $flops $i]
      }
      set last [lindex $unit end]
      set leaf [[[$last findITerm CLK] getNet] getName]
      if {![dict exists $leaf_arrival $leaf]} {
        dict set leaf_arrival $leaf [clock_arrival [$last getName]/CLK]
      }
      set unit_position($unit) [inst_centre $last]
      set unit_leaf($unit) $leaf
      lappend units $unit
    }

    # The registers at the two ends stay, since sign-off holds a port
    # register's clock to the mean arrival, and the leaves run between them
    set first_unit [lindex $units 0]
    set last_unit [lindex $units end]
    set leaves [dict create]
    foreach unit [lrange $units 1 end-1] {
      dict lappend leaves $unit_leaf($unit) $unit
    }

    # Leaves in falling arrival; among those within the window of the
    # latest one left, the nearest comes next
    set position $unit_position($first_unit)
    set remaining [dict keys $leaves]
    set order [list $first_unit]
    while {[llength $remaining] > 0} {
      set latest [tcl::mathfunc::max {*}[lmap leaf $remaining { dict get $leaf_arrival $leaf }]]
      set best {}
      set best_distance inf
      foreach leaf $remaining {
        if {[dict get $leaf_arrival $leaf] < $latest - $window} {
          continue
        }
        foreach unit [dict get $leaves $leaf] {
          set d [distance $position $unit_position($unit)]
          if {$d < $best_distance} {
            set best $leaf
            set best_distance $d
          }
        }
      }
      set walked [walk [dict get $leaves $best] $position]
      lappend order {*}$walked
      set position $unit_position([lindex $walked end])
      set remaining [lsearch -all -inline -not -exact $remaining $best]
    }
    if {[llength $units] > 1} {
      lappend order $last_unit
    }
    unset leaves unit_leaf

    # Stitch again
    set previous $head_net
    set links 0
    foreach unit $order {
      foreach inst $unit {
        set si [$inst findITerm SI]
        if {[$si getNet] ne $previous} {
          $si disconnect
          $si connect $previous
          incr links
        }
        set previous [[$inst findITerm QN] getNet]
      }
    }
    if {[$tail_load getNet] ne $previous} {
      $tail_load disconnect
      $tail_load connect $previous
    }
    incr moved_links $links
    lappend chain_report "chain $index: [llength $flops] registers, [llength [lsort -unique [lmap unit $order { [[[lindex $unit end] findITerm CLK] getNet] getName }]]] leaves, $links links moved"
  }
}

# Buffers and inverters left driving nothing are removed
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
}
foreach line $chain_report {
  puts "scan order: $line"
}
puts "scan order: $moved_links links moved, $removed unloaded buffers removed"
