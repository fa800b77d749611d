# Rounding change on the signed-off partition: new cone by the requantizer, reroute

set ::clock_tree_built 1
source flow/load_corners.tcl
tee -variable sdc_messages [list read_sdc $::env(SDC)]
layout_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set stem [file rootname $::env(OUT_DB)]
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# Cells of the signed-off design by their netlist names, without the
# escapes of the database
set instance_of [dict create]
foreach inst [$block getInsts] {
  dict set instance_of [string map {\\ {}} [$inst getName]] $inst
}

proc is_new {inst} {
  expr {![dict exists $::instance_of [string map {\\ {}} [$inst getName]]]}
}

proc new_cells {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![is_new $inst]} {
      continue
    }
    set inst
  }
}

set channel [open $::env(ECO_CONE)]
set cone {}
foreach line [split [read $channel] \n] {
  if {[string trim $line] ne "" && ![string match #* $line]} {
    lappend cone $line
  }
}
close $channel
set registers [lmap line $cone {
  if {[lindex $line 0] ne "register"} {
    continue
  }
  lindex $line 1
}]
set unit [join [lrange [split [lindex $registers 0] .] 0 end-1] .]
set ends [lmap register $registers {string cat $register /D}]

# Timing before the change, on the signed-off parasitics
read_spef [file rootname $::env(IN_DB)].spef
file delete ${stem}_before.rpt
foreach command [list \
  {report_worst_slack -max} \
  {report_worst_slack -min} \
  [list report_checks -to $ends -path_delay max -corner slow -fields {slew cap fanout}] \
  [list report_checks -to $ends -path_delay min -corner fast]] {
  tee -append -file ${stem}_before.rpt $command
}

# Fillers
# They are taken out for the legalization and put back where no new cell
# landed, under their own names, so that the fill of the rest of the
# partition stays as it was signed off.
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] [$master getName] $x $y [$inst getOrient]]
  }
}
remove_fillers
puts "eco: [llength $fillers] fillers taken out"

global_route -start_incremental

# Nets of the cone
# A net is new, or one that the design has already: a register's output or
# an old gate's that carries the same function.
set touched [dict create]
set old_loaded [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc resolve {reference} {
  global block instance_of
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      if {![dict exists $instance_of $name]} {
        error "eco: $name is not in the database"
      }
      set iterm [[dict get $instance_of $name] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $name/$pin has no net in the database"
      }
      set net [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: port $name is not in the database"
      }
      set net [$bterm getNet]
    }
    default {
      error "eco: unknown reference $reference"
    }
  }
  touch $net
  dict set ::old_loaded [$net getName] $net
  return $net
}

# New cells
foreach line $cone {
  if {[lindex $line 0] ne "cell"} {
    continue
  }
  lassign $line - name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: $name is in the database already"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach connection $connections {
    set net [resolve [lrange $connection 1 end]]
    [$inst findITerm [lindex $connection 0]] connect $net
  }
}

# Changed registers take the new cones, and the old cones' gates that then
# drive nothing are removed.
set old_nets {}
foreach line $cone {
  if {[lindex $line 0] ne "register"} {
    continue
  }
  lassign $line - name pin
  set iterm [[dict get $instance_of $name] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [resolve [lrange $line 3 end]]
  dict unset old_loaded [[$iterm getNet] getName]
  lappend old_nets [$old_net getName]
  puts "eco: $name/$pin moves from [$old_net getName] to [[$iterm getNet] getName]"
}

proc dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return NULL
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return NULL
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    return NULL
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock] || [$driver isDoNotTouch]
      || [$driver getPlacementStatus] in {FIXED LOCKED FIRM}} {
    return NULL
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      return NULL
    }
  }
  return $driver
}

set removed {}
set pending $old_nets
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set driver [dead_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      touch $input
      lappend pending [$input getName]
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  dict unset touched [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
foreach entry [lsort -index 0 $removed] {
  puts "eco: removed [join $entry { }]"
}

# Buffers on old nets
# An old net that takes several new loads gets one buffer for all of them,
# so that the paths it already drives see a single new load.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set buffers 0
dict for {name net} $old_loaded {
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_new [$iterm getInst]]} {
      continue
    }
    set iterm
  }]
  if {[llength $loads] < 2} {
    continue
  }
  incr buffers
  set buffer [odb::dbInst_create $block $buffer_master $unit.eco_buffer$buffers]
  set output [odb::dbNet_create $block $unit.eco_buffered$buffers]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
}
puts "eco: $buffers buffers on old nets"

# First places
# Each new cell starts at the mean of what it connects to: the drivers of
# old nets, the changed registers and the other new cells, a few rounds over.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set cells [new_cells]
set anchors [dict create]
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $anchors [$net getName]]} {
      continue
    }
    set points {}
    foreach other [$net getITerms] {
      if {[is_new [$other getInst]]} {
        continue
      }
      if {[$other isOutputSignal] || [string map {\\ {}} [[$other getInst] getName]] in $registers} {
        lappend points [centre [$other getInst]]
      }
    }
    dict set anchors [$net getName] $points
  }
}
set points [concat {*}[dict values $anchors]]
set x_sum 0
set y_sum 0
foreach point $points {
  set x_sum [expr {$x_sum + [lindex $point 0]}]
  set y_sum [expr {$y_sum + [lindex $point 1]}]
}
set start [list [expr {$x_sum / [llength $points]}] [expr {$y_sum / [llength $points]}]]
set place [dict create]
foreach inst $cells {
  dict set place [$inst getName] $start
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $cells {
    set x_sum 0.0
    set y_sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach point [dict get $anchors [$net getName]] {
        set x_sum [expr {$x_sum + [lindex $point 0]}]
        set y_sum [expr {$y_sum + [lindex $point 1]}]
        incr count
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne [$inst getName] && [dict exists $place $other_name]} {
          lassign [dict get $place $other_name] x y
          set x_sum [expr {$x_sum + $x}]
          set y_sum [expr {$y_sum + $y}]
          incr count
        }
      }
    }
    if {$count > 0} {
      dict set place [$inst getName] [list [expr {round($x_sum / $count)}] [expr {round($y_sum / $count)}]]
    }
  }
}
foreach inst $cells {
  $inst setLocation {*}[dict get $place [$inst getName]]
  $inst setPlacementStatus PLACED
}

# Legalization moves the new cells alone, inside the requantizer's region.
# Every other cell is locked for it and gets its own status back after, so
# that nothing signed off moves.
set group [lindex [[$block findRegion requantizer] getGroups] 0]
proc legalize_new_cells {} {
  global block group
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {[is_new $inst]} {
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
      }
      continue
    }
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
      $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
  }
}
legalize_new_cells

# Timing of the new logic
# Repair may size and buffer the new cells and nets only, so every old cell
# and net is dont_touch for it and gets its own setting back after.
proc eco_slack {} {
  set slack 1e9
  foreach register $::registers {
    set slack [expr {min($slack, [get_property [get_pins $register/D] slack_max])}]
  }
  return $slack
}

estimate_parasitics -placement
puts [format "eco: %.1f ps of setup slack at the changed registers before repair" [eco_slack]]
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
  if {![is_new $inst]} {
    if {[$inst isDoNotTouch]} {
      lappend held_cells $inst
    }
    $inst setDoNotTouch 1
  }
}
set new_nets [dict create]
foreach inst [new_cells] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set new_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]]} {
    if {[$net isDoNotTouch]} {
      lappend held_nets $net
    }
    $net setDoNotTouch 1
  }
}

# The estimate at placement has read 20 to 30 ps better than the routed
# wires, so repair aims at 60 ps.
set eco_setup_margin 60
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap

foreach inst [$block getInsts] {
  if {![is_new $inst]} {
    $inst setDoNotTouch 0
  }
}
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
legalize_new_cells
estimate_parasitics -placement
puts [format "eco: %.1f ps of setup slack at the changed registers after repair" [eco_slack]]

# Spares
# A spare is RVT at the smallest drive, so each one is tried in place of a
# new cell of its function, the cells with the most slack first, and kept
# only while the changed registers keep the repair's margin and its own
# output slew stays below 120 ps.
proc function_of {master_name} {
  if {[regexp {^([A-Z0-9]+?[A-Z0-9])(x\d+p?\d*f?|xp\d+)_ASAP7_75t_} $master_name -> base]} {
    return $base
  }
  return $master_name
}

proc signal_pins {master} {
  lsort [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    $mterm getName
  }]
}

proc signal_connections {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend result [[$iterm getMTerm] getName] $net
    }
  }
  return $result
}

proc connect_all {inst connections} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
}

set free_spares [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match spare_* [$inst getName]] || [$master isSequential]
      || [string match TIE* [$master getName]]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      set free 0
    }
  }
  if {$free} {
    dict lappend free_spares [function_of [$master getName]] $inst
  }
}

set ranked {}
foreach inst [new_cells] {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      set slack [expr {min($slack, $pin_slack)}]
    }
  }
  lappend ranked [list $inst $slack]
}

set eco_spare_slew 120
set spares_taken {}
set tried 0
foreach entry [lsort -real -decreasing -index 1 $ranked] {
  lassign $entry inst slack
  set function [function_of [[$inst getMaster] getName]]
  if {![dict exists $free_spares $function]} {
    continue
  }
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e12
  foreach spare [dict get $free_spares $function] {
    if {[signal_pins [$spare getMaster]] ne [signal_pins [$inst getMaster]]} {
      continue
    }
    lassign [centre $spare] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    continue
  }

  set cell_connections [signal_connections $inst]
  set spare_connections [signal_connections $best]
  set untouchable [$best isDoNotTouch]
  $best setDoNotTouch 0
  connect_all $inst {}
  connect_all $best $cell_connections
  estimate_parasitics -placement
  incr tried
  set slew 0.0
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [$best getName]/[[$iterm getMTerm] getName]]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  if {[eco_slack] < $eco_setup_margin || $slew > $eco_spare_slew} {
    puts [format "eco: %s refused for %s (slack %.1f ps, slew %.1f ps)" \
      [$best getName] [$inst getName] [eco_slack] $slew]
    connect_all $best $spare_connections
    connect_all $inst $cell_connections
    $best setDoNotTouch $untouchable
    continue
  }
  $best setDoNotTouch $untouchable
  foreach {pin net} $spare_connections {
    touch $net
  }
  dict set free_spares $function [lsearch -all -inline -not -exact [dict get $free_spares $function] $best]
  lappend spares_taken [list [$best getName] [$inst getName] [format %.1f $slack]]
  odb::dbInst_destroy $inst
}
estimate_parasitics -placement
foreach entry $spares_taken {
  puts "eco: [lindex $entry 0] stands for [lindex $entry 1] (slack [lindex $entry 2] ps)"
}
puts [format "eco: %d of %d spares tried are kept, %.1f ps of setup slack at the changed registers" \
  [llength $spares_taken] $tried [eco_slack]]
check_placement -verbose

# Routing
# Every net whose pins changed loses its wires and is routed again.
foreach inst [new_cells] {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
foreach entry $spares_taken {
  foreach iterm [[$block findInst [lindex $entry 0]] getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
dict for {name net} $touched {
  if {[$block findNet $name] eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental

set markers ${stem}_drc.rpt
detailed_route -output_drc $markers \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_end_iteration -verbose 1

# Fill
# The old fillers go back where they do not overlap a new cell, and the
# gaps left beside the new cells get fillers of their own.
set rows [dict create]
foreach inst [new_cells] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x_high [expr {$x + [$master getWidth]}]
  set overlap 0
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {$x < [lindex $span 1] && $x_high > [lindex $span 0]} {
        set overlap 1
      }
    }
  }
  if {$overlap} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
check_placement -verbose
puts "eco: $restored fillers back in place, [llength $dropped] under new cells"
set remaining [route_to_clean]
set opens [wiring_faults]
puts "eco: $remaining markers and $opens wiring faults after the route"

write_db $::env(OUT_DB)
write_def $stem.def
write_verilog -remove_cells $filler_cells $stem.v
write_verilog -include_pwr_gnd -remove_cells $filler_cells ${stem}_pg.v

# Record of the change
set added [lmap inst [new_cells] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set inst
}]
set record [open ${stem}_changes.txt w]
puts $record "# Cells added, spares taken and cells removed by flow/rounding_eco.tcl"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $record [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach entry $spares_taken {
  puts $record "spare [lindex $entry 0] [lindex $entry 1]"
}
foreach entry $removed {
  puts $record "removed [join $entry { }]"
}
close $record
puts "eco: [llength $added] cells added, [llength $spares_taken] spares taken, [llength $removed] cells removed, $rerouted nets routed again"

# Timing on extracted wires, each corner's own, as the finish reports it
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $stem.spef
read_spef $stem.spef
set report $stem.rpt
file delete $report
foreach command [list \
  report_design_area \
  {report_clock_skew -corner slow} \
  {report_clock_skew -hold -corner fast} \
  {report_worst_slack -max} \
  report_tns \
  {report_worst_slack -min} \
  {report_tns -min} \
  [list report_checks -to $ends -path_delay max -corner slow -fields {slew cap fanout}] \
  [list report_checks -to $ends -path_delay min -corner fast] \
  {report_checks -path_delay max -corner slow -group_path_count 10 -format end} \
  {report_checks -path_delay min -corner fast -group_path_count 10 -format end} \
  {report_check_types -max_slew -max_capacitance -max_fanout}] {
  tee -append -file $report $command
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: after the change, worst setup slack %.2f ps, hold %.2f ps" $setup $hold]
if {$remaining > 0 || $opens > 0 || $setup < 0 || $hold < 0} {
  error "eco: $remaining markers and $opens wiring faults left, setup slack $setup ps, hold slack $hold ps"
}
