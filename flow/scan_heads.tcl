# Scan inputs of the chains' heads mended on the routed database
#
# Sourced by the routed ECO on extracted parasitics, ahead of its repair.
# A scan input's budget counts from the reference register at the tree's
# mean arrival, without common-path credit, so the head of a chain misses
# hold at FF by some 30 ps while its setup at SS keeps little more than
# twice that. The kit's delay cells grow 2.5 times slower from FF to SS and
# cannot bridge it. SLVT buffers grow 1.7 times, so the delay in front of
# each head is taken out and built again from them, and the head takes the
# flavour whose scan input asks least setup. Both then stay as they are.

set block [ord::get_db_block]

# The head's scan input and the buffers between it and the port. Setup
# repair can leave an inverter pair on the way; it is passed and kept,
# because only buffers can be taken out.
proc head_path {net} {
  set cells {}
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list $iterm $cells]
      }
      if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} {
      error "scan heads: no scan input behind [$net getName]"
    }
    if {![string match INV* [[$next getMaster] getName]]} {
      lappend cells $next
    }
    set net [[$next findITerm Y] getNet]
  }
}

track_edits
set heads {}
foreach {domain chain_ports} $scan_chains {
  foreach index $chain_ports {
    lassign [head_path [[$block findBTerm scan_in\[$index\]] getNet]] si cells
    set head [$si getInst]
    set name [string map {\\ {}} [$head getName]]
    if {[llength $cells] > 0} {
      remove_buffers [lmap cell $cells {get_cells [string map {\\ {}} [$cell getName]]}]
    }
    set master [[$head getMaster] getName]
    regsub {_ASAP7_75t_\w+$} $master _ASAP7_75t_$scan_head_flavour flavoured
    if {$flavoured ne $master} {
      $head swapMaster [[ord::get_db] findMaster $flavoured]
    }
    lappend heads [list $index $name [llength $cells]]
  }
}
reroute_edits $rules $bottom_layer $top_layer

# Buffers one at a time, each timed on its wires, until hold keeps
# scan_head_hold_target or setup would fall under the routed ECO's margin
foreach entry $heads {
  lassign $entry index name removed
  set added 0
  while {[get_property [get_pins $name/SI] slack_min] < $scan_head_hold_target
         && [get_property [get_pins $name/SI] slack_max] > $eco_setup_margin
         && $added < $scan_head_buffer_limit} {
    set buffer [insert_buffer -buffer_cell $scan_head_buffer -load_pins [get_pins $name/SI] \
      -buffer_name hold_scan_head_${index}_$added -net_name hold_scan_head_${index}_$added]
    set_dont_touch $buffer
    reroute_edits $rules $bottom_layer $top_layer
    incr added
  }
  set_dont_touch [get_cells $name]
  puts [format "scan heads: chain %d head %s, %d delay cells taken out, %d buffers put in, hold %.1f ps, setup %.1f ps" \
    $index $name $removed $added [get_property [get_pins $name/SI] slack_min] [get_property [get_pins $name/SI] slack_max]]
}
global_route -end_incremental
