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

foreach net {VDD VSS} {
  set sources($net) $build_dir/ir_sources_$net.csv
  set file($net) [open $sources($net) w]
  set count($net) 0
}
set supply_volts(VDD) $ir_supply
set supply_volts(VSS) 0.0
if {$ir_source_kind eq "landing"} {
  # The top's M7 lattice lands on our M6 straps, VDD on each lattice line
  # and VSS on either side of it
  set top [interp create]
  $top eval source flow/settings/conv_engine.tcl
  set pitch [$top eval set part_m7_pitch]
  set first [$top eval set part_m7_lattice]
  set side [$top eval set part_m7_side]
  interp delete $top
  foreach net {VDD VSS} offsets {{0.0} {-1 1}} {
    set spots {}
    foreach offset $offsets {
      for {set x $first} {$x < double([[$block getDieArea] xMax]) / $dbu} {set x [expr {$x + $pitch}]} {
        lappend spots [expr {$x + $offset * ($net eq "VSS" ? $side : 0.0)}]
      }
    }
    set feed($net) $spots
  }
  foreach net {VDD VSS} {
    foreach strap [strap_boxes [$block findNet $net] M6] {
      lassign $strap x1 y1 x2 y2
      foreach x $feed($net) {
        if {$x > $x1 && $x < $x2} {
          puts $file($net) [format "%.3f, %.3f, 0.5, %.3f" $x [expr {($y1 + $y2) / 2.0}] $supply_volts($net)]
          incr count($net)
        }
      }
    }
  }
} else {
  # Bumps sit on the M9 straps, each rail every bump pitch both ways, and
  # the points are spread along the strap under each pad.
  set die [$block getDieArea]
  set die_x [expr {double([$die xMax]) / $dbu}]
  set die_y [expr {double([$die yMax]) / $dbu}]
  set half [expr {$bump_pad / 2.0}]
  foreach net {VDD VSS} origin [list $bump_vdd_origin $bump_vss_origin] {
    lassign $origin x0 y0
    foreach strap [strap_boxes [$block findNet $net] M9] {
      lassign $strap x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2.0}]
      for {set bump_x $x0} {$bump_x < $die_x} {set bump_x [expr {$bump_x + $bump_pitch}]} {
        if {abs($x - $bump_x) > $half} {
          continue
        }
        for {set bump_y $y0} {$bump_y < $die_y} {set bump_y [expr {$bump_y + $bump_pitch}]} {
          for {set y [expr {max($y1, $bump_y - $half)}]} {$y <= min($y2, $bump_y + $half)} {set y [expr {$y + 1.0}]} {
            puts $file($net) [format "%.3f, %.3f, 0.5, %.3f" $x $y $supply_volts($net)]
            incr count($net)
          }
        }
      }
    }
  }
}
foreach net {VDD VSS} {
  close $file($net)
  puts "ir: $net $count($net) source points"
  analyze_power_grid -net $net -vsrc $sources($net) -voltage_file $build_dir/ir_voltage_$net.csv
}
