# Static IR drop estimate of the placed level, with the sources where the level above feeds it

source flow/load.tcl
source flow/common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# M8 and M9 carry no resistance in the platform's values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Power
# Cells take the given switching activity with the clocks still ideal,
# macros the power that the specification assumes for them, and partitions
# the figure of their own estimate.
estimate_parasitics -placement
set_power_activity -input -activity $ir_activity
set_power_activity -global -activity $ir_activity
foreach {master milliwatts} $ir_macro_power {
  foreach inst [insts_of_master $master] {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts / 1000.0}]
  }
}

# With ideal clocks a clock gate's output carries the switching of every
# clock pin behind it, which would charge the whole tree to one cell.  The
# gates take a fixed share instead, until the tree is built.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ir_clock_gate_power / 1000.0}]
  }
}
report_power

# Sources: a point wherever a strap of the level above lands on one of ours
proc strap_boxes {net layer} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set result {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
        lappend result [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {
          expr {double($value) / $dbu}
        }]
      }
    }
  }
  return $result
}

set sources $build_dir/ir_sources.csv
set file [open $sources w]
set count 0
if {$ir_source_kind eq "landing"} {
  # The top's M7 straps cross our horizontal M6 straps every landing pitch
  foreach strap [strap_boxes [$block findNet VDD] M6] {
    lassign $strap x1 y1 x2 y2
    for {set x [expr {$x1 + $ir_source_offset}]} {$x < $x2} {set x [expr {$x + $ir_source_pitch}]} {
      puts $file [format "%.3f, %.3f, 0.5, %.3f" $x [expr {($y1 + $y2) / 2.0}] $ir_supply]
      incr count
    }
  }
} else {
  # Bumps sit on the M9 straps, each rail every bump pitch both ways, and
  # the points are spread along the strap under each pad.
  set die [$block getDieArea]
  set die_y [expr {double([$die yMax]) / $dbu}]
  set half [expr {$ir_pad / 2.0}]
  set straps [lsort -real -index 0 [strap_boxes [$block findNet VDD] M9]]
  set previous_x -1e9
  foreach strap $straps {
    lassign $strap x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2.0}]
    if {$x - $previous_x < $ir_source_pitch - 1.0} {
      continue
    }
    set previous_x $x
    for {set bump_y $ir_source_offset} {$bump_y < $die_y} {set bump_y [expr {$bump_y + $ir_source_pitch}]} {
      for {set y [expr {max($y1, $bump_y - $half)}]} {$y <= min($y2, $bump_y + $half)} {set y [expr {$y + 2.0}]} {
        puts $file [format "%.3f, %.3f, 0.5, %.3f" $x $y $ir_supply]
        incr count
      }
    }
  }
}
close $file
puts "ir: $count source points"

analyze_power_grid -net VDD -vsrc $sources -voltage_file $build_dir/ir_voltage.csv
