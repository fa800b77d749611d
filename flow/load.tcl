# Libraries, design and constraints for one stage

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

# One corner a session.  Placement is judged at the slow one (SS, 0.63 V,
# 100 C), and the others serve only the partition's timing views.
set corner [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "slow"}]
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                 SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $process]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
foreach block $block_views {
  read_liberty [block_dir $block]/${block}_$corner.lib
}

# Design
if {$::env(IN_DB) eq ""} {
  read_verilog $::env(NETLIST)
  link_design $level
} else {
  read_db $::env(IN_DB)
}
tee -variable sdc_messages [list read_sdc $::env(SDC)]
source $platform/setRC.tcl

# Settings and commands of the place-and-route tool, kept apart
if {[info exists ::env(PNR_HOOK)]} {
  foreach hook $::env(PNR_HOOK) {
    source $hook
  }
}
set_dont_use $dont_use_cells
