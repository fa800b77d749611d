# Hold cells that the routed design does not need
#
# Sourced by the routed ECO on extracted parasitics, ahead of its repair.
# Hold repair runs at the clock tree and at global routing on estimated
# wires, with margins on top, and some of its cells end up on paths that meet
# hold by far more than they add. Such a cell goes where the hold slack
# through it, less its own delay at the fast corner, still keeps
# hold_recovery_keep, or hold_recovery_port_keep behind an input port. One cell is taken per group of ends in a pass, since
# the cells of one chain share their slack, and the repair that follows
# mends any check that the removals broke.

set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A chain of hold cells and buffers that starts at an input port. The
# timer of the router and sign-off's pick different registers at the mean
# arrival as the port's reference, whose early arrivals differ, so these
# chains keep more.
proc from_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# Sign-off wants a buffer between a port and any cell that is neither a
# register nor a buffer or inverter, which a cell at the port may be
proc guards_port {inst} {
  if {[llength [[[$inst findITerm A] getNet] getBTerms]] == 0} {
    return 0
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(SDF|DFF|BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc recovery_candidates {keep port_keep} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^hold\d+$} $name] || [$inst isDoNotTouch] || [guards_port $inst]} {
      continue
    }
    set slack [get_property [get_pins $name/Y] slack_min]
    set arc [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]]
    set delay [expr {max([get_property $arc delay_min_rise], [get_property $arc delay_min_fall])}]
    if {[from_port [[$inst findITerm A] getNet]]} {
      set spare [expr {$slack - $delay - $port_keep}]
    } else {
      set spare [expr {$slack - $delay - $keep}]
    }
    if {$spare > 0} {
      lappend candidates [list $spare $name]
    }
  }
  lsort -real -decreasing -index 0 $candidates
}

set before [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^hold\d+$}]]
track_edits
set removed 0
for {set pass 1} {$pass <= $hold_recovery_passes} {incr pass} {
  set taken [dict create]
  set chosen {}
  foreach candidate [recovery_candidates $hold_recovery_keep $hold_recovery_port_keep] {
    set name [lindex $candidate 1]
    set ends [lmap pin [get_fanout -from [get_pins $name/Y] -endpoints_only] {get_full_name $pin}]
    set free 1
    foreach end $ends {
      if {[dict exists $taken $end]} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    foreach end $ends {
      dict set taken $end 1
    }
    lappend chosen $name
  }
  if {[llength $chosen] == 0} {
    break
  }
  remove_buffers [lmap name $chosen {get_cells $name}]
  incr removed [llength $chosen]
  puts "hold recovery: pass $pass removed [llength $chosen] cells"
}
reroute_edits $rules $bottom_layer $top_layer
global_route -end_incremental
puts "hold recovery: $removed of $before hold cells removed"
report_worst_slack -max
report_worst_slack -min
