# Hold paths through the hold-repair cells of a level at the fast corner

source scripts/target_views.tcl

set level $::env(LEVEL)
set sdc $::env(SDC)
set report $::env(REPORT)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "signoff"}]
if {$stage eq "signoff"} {
  set inputs [list $::env(DATABASE) $::env(SPEF) $sdc]
  if {$level eq "conv_engine"} {
    lappend inputs $::env(PARTITION_VIEW)
  }
} else {
  set inputs [list $::env(IN_DB) $sdc]
}
foreach path $inputs {
  require_file $path
}
puts "hold: level\t$level $stage"

# Design and parasitics
# Sign-off's view: the fast libraries alone and the extracted wires, read
# ahead of the SDC because its port budgets count from the mean clock
# arrival. A layout stage's view: both corners as the stage loads them and
# the stage's own estimate, so that the reference pin is the one that the
# stage chose.
if {$stage eq "signoff"} {
  set_thread_count 4
  if {[info exists ::env(TIMER_HOOK)]} {
    foreach hook $::env(TIMER_HOOK) {
      source $hook
    }
  }
  read_timing_views FF
  if {$level eq "conv_engine"} {
    read_liberty $::env(PARTITION_VIEW)
  }
  read_db $::env(DATABASE)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set corner_options {}
  set scene [[lindex [sta::scenes] 0] name]
} else {
  set ::clock_tree_built 1
  source flow/load_corners.tcl
  switch $stage {
    cts {
      # The tree stage estimates its wires before it reads the SDC again
      set_wire_rc -clock -layer $clock_estimate_layer
      estimate_parasitics -placement
      read_sdc $sdc
      layout_constraints
      estimate_parasitics -placement
    }
    grt {
      read_sdc $sdc
      layout_constraints
      estimate_parasitics -global_routing
    }
    default {
      puts "unknown stage $stage"
      puts FAIL
      exit 2
    }
  }
  set corner_options {-corner fast}
  set scene fast
}

# Early and late clock arrival at a pin, from the timer's own report
proc clock_arrival {pin clock} {
  global scene
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  list $early $late
}

# Reference pins of the port budgets
# The SDC picks each reference pin once, with the wires that the session has
# when it is read, so the pins are taken from the constraints in force rather
# than measured again.
set constraints [file rootname $report].sdc
write_sdc $constraints
set stream [open $constraints]
set lines [split [read $stream] \n]
close $stream
set references {}
set reported {}
foreach line $lines {
  if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\] -min .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]} \
          $line -> direction clock pin ports]} {
    continue
  }
  foreach port $ports {
    dict set references $port $pin
  }
  if {[dict exists $reported $clock,$pin]} {
    continue
  }
  dict set reported $clock,$pin 1
  lassign [clock_arrival [get_pins $pin] $clock] early late
  puts "hold: reference\t$clock\t$pin\t$early\t$late"
}

# Split of one hold path: launch and capture clock, and the hold cells on it
proc path_figures {end} {
  global references
  set ps [list sta::time_sta_ui]
  set points [get_property $end points]
  set start [[lindex $points 0] pin]
  set clock [get_property $end startpoint_clock]
  set clock_name [expr {$clock eq "NULL" ? "" : [get_name $clock]}]
  set reference -
  set launch ""
  if {[$start is_top_level_port]} {
    set start_cell port
    set port [get_full_name $start]
    if {[dict exists $references $port]} {
      set reference [dict get $references $port]
      set launch [lindex [clock_arrival [get_pins $reference] $clock_name] 0]
    }
  } else {
    set start_cell [[[$start instance] liberty_cell] name]
    foreach pin [get_pins -of_objects [$start instance]] {
      if {[get_property $pin is_register_clock] && [get_property $pin direction] eq "input"} {
        set launch [lindex [clock_arrival $pin $clock_name] 0]
        break
      }
    }
  }

  set cells 0
  set delay 0.0
  set names {}
  set previous [{*}$ps [[lindex $points 0] arrival]]
  foreach point [lrange $points 1 end] {
    set pin [$point pin]
    set time [{*}$ps [$point arrival]]
    if {![$pin is_top_level_port] && [$pin is_driver] && [regexp {^hold\d+$} [get_full_name [$pin instance]]]} {
      incr cells
      set delay [expr {$delay + $time - $previous}]
      lappend names [get_full_name [$pin instance]]
    }
    set previous $time
  }
  list [format %.2f [{*}$ps [$end slack]]] [format %.2f [{*}$ps [$end target_clk_delay]]] \
    [expr {$launch eq "" ? "-" : [format %.2f $launch]}] [get_full_name $start] $start_cell [get_full_name [$end pin]] \
    $cells [format %.2f $delay] $reference [format %.2f [{*}$ps [$end crpr]]] [join $names ,]
}

# Endpoints behind the hold cells, each by the path through its own chain
if {[info exists ::env(ENDPOINTS)]} {
  require_file $::env(ENDPOINTS)
  set stream [open $::env(ENDPOINTS)]
  set requests [split [string trim [read $stream]] \n]
  close $stream
  foreach request $requests {
    lassign [split $request \t] kind name head through
    set target [expr {$kind eq "port" ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
    set head_pin [get_pins -quiet $head]
    if {[llength $target] != 1 || [llength $head_pin] != 1} {
      puts "hold: unknown pin $name or $head"
      puts FAIL
      exit 2
    }
    if {$through eq "logic"} {
      set ends [find_timing_paths -path_delay min {*}$corner_options -through $head_pin -through $target]
    } else {
      set ends [find_timing_paths -path_delay min {*}$corner_options -through $head_pin -to $target]
    }
    set ends [lmap end $ends { if {[$end is_unconstrained]} continue; set end }]
    if {[llength $ends] == 0} {
      puts "hold: end\t$name\tnone\t-\t-\t-\t-\t-\t-\t-\t-\t-\t-"
      continue
    }
    lassign [path_figures [lindex $ends 0]] slack capture launch start start_cell end cells delay reference crpr
    puts "hold: end\t$name\tpath\t$slack\t$capture\t$launch\t$start\t$start_cell\t$end\t$cells\t$delay\t$reference\t$crpr"
  }
}

# Full paths from named input ports
file delete $report
if {[info exists ::env(THROUGH)]} {
  foreach port $::env(THROUGH) {
    set target [get_ports -quiet $port]
    if {[llength $target] != 1} {
      puts "hold: unknown port $port"
      puts FAIL
      exit 2
    }
    report_checks -path_delay min {*}$corner_options -through $target -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 >> $report
    set ends [find_timing_paths -path_delay min {*}$corner_options -through $target]
    if {[llength $ends] == 0} {
      puts "hold: no hold path through $port"
      puts FAIL
      exit 2
    }
    lassign [path_figures [lindex $ends 0]] slack capture launch start start_cell end cells delay reference crpr names
    puts "hold: through\t$port\t$slack\t$reference\t$launch\t$capture\t$cells\t$delay\t$end\t$names"
  }
}
puts "hold: worst\t[format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts "hold: done"
