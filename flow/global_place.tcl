# Timing-driven global placement with ideal clocks, then the spare cells

source flow/load.tcl
source flow/common.tcl

set block [ord::get_db_block]
set db [ord::get_db]

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

# Spare cells
# The reserved area is opened now and the spares are set out in it row by
# row, inputs tied low, so that the rounding change finds them beside the
# requantizer.  Detailed placement legalizes them with the rest.
if {[llength $spare_cells] > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set record [open $build_dir/spare_area.txt]
  set spare_box [um_to_dbu [read -nonewline $record]]
  close $record
  lassign $spare_box x_low y_low x_high y_high
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == $x_low && [$box yMin] == $y_low} {
      odb::dbBlockage_destroy $blockage
    }
  }

  set row_height [expr {round(0.27 * $dbu)}]
  set x $x_low
  set y $y_low
  set tie_count 0
  set tie_net NULL
  set spare_index 0
  set untouchable {}
  foreach {cell count} $spare_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
    for {set i 0} {$i < $count} {incr i} {
      if {$spare_index % 8 == 0} {
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$spare_vt] spare_tie_$tie_count]
        set tie_net [odb::dbNet_create $block spare_tie_$tie_count]
        [$tie findITerm L] connect $tie_net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set x [expr {$x + [[$tie getMaster] getWidth]}]
        incr tie_count
      }
      set spare [odb::dbInst_create $block $master spare_${cell}_$i]
      if {![$master isSequential]} {
        lappend untouchable spare_${cell}_$i
      }
      foreach iterm [$spare getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      if {$x + [$master getWidth] > $x_high} {
        set x $x_low
        set y [expr {$y + $row_height}]
      }
      $spare setLocation $x $y
      $spare setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      incr spare_index
    }
  }
  global_connect
  # Spare flops stay free, because the tree builder stops on a dont_touch
  # flop.
  set_dont_touch [get_cells $untouchable]
  puts "spares: $spare_index cells and $tie_count tie cells in the reserved area"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUT_DB)
