# Libraries of the slow and the fast corner, design and constraints, for the
# stages from the clock tree on

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/settings/$level.tcl

# A speed grade lays out the same level with a few settings of its own, and
# its top reads the grade's partition
if {[info exists ::env(EXTRA_SETTINGS)]} {
  foreach settings $::env(EXTRA_SETTINGS) {
    source $settings
  }
}
proc block_dir {block} {
  global build_dir
  if {[info exists ::env(BLOCK_DIR)] && $::env(BLOCK_DIR) ne ""} {
    return $::env(BLOCK_DIR)
  }
  return $build_dir/../$block
}

set_thread_count $::env(THREADS)

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach block $block_views {
  read_lef [block_dir $block]/$block.lef
}

# Setup is repaired at the slow corner (SS, 0.63 V, 100 C) and hold at both,
# so the two are loaded side by side.  The memories have one typical view,
# which serves both corners under the derates of the SDC.
set corners {slow fast}
define_corners {*}$corners
set lib_dir $platform/lib/NLDM
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $process]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  foreach block $block_views {
    read_liberty -corner $corner [block_dir $block]/${block}_$corner.lib
  }
}

read_db $::env(IN_DB)
source $platform/setRC.tcl

# Settings and commands of the place-and-route tool, kept apart
if {[info exists ::env(PNR_HOOK)]} {
  foreach hook $::env(PNR_HOOK) {
    source $hook
  }
}
set_dont_use $dont_use_cells

# The kit's delay cells are barred by name with the other small cells.  The
# level may free them for hold repair, where one of them stands in for
# several buffers.
if {[llength $hold_cells] > 0} {
  unset_dont_use $hold_cells
}

# The functional SDC holds scan_en at 0.  The layout stages let it switch,
# so that repair also sees the scan_en tree and the shift paths, which
# sign-off judges in the shift mode, slews included.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# A level may aim below the libraries' slew limit, because sign-off's
# extraction reads a few percent more than the router's on long nets.
proc layout_constraints {} {
  global layout_slew_limit
  free_scan_enable
  if {[info exists layout_slew_limit]} {
    set_max_transition $layout_slew_limit [current_design]
  }
}
