# Abstract and timing view of the routed partition, for the top

# The view is written from the SDC without its driving cell, which would
# otherwise be counted into every arc of the clock port.
set session_corner [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "slow"}]
set plain_sdc $::env(BUILD_DIR)/abstract_$session_corner.sdc
set source [open $::env(SDC)]
set target [open $plain_sdc w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
set ::env(SDC) $plain_sdc

# The views come from the routed partition, so the port budgets follow its
# tree and every arc counts the extracted wires.
set ::clock_tree_built 1
source flow/load.tcl

# Each corner's view is written in a session of its own, because with two
# corners loaded the fast view takes the slow clock-to-output.
extract_for_timing $platform/rcx_patterns.rules
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DB)
}
write_timing_model -library_name ${level}_$corner [file rootname $::env(OUT_DB)]_$corner.lib
