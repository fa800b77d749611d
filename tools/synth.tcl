# Synthesis of one level at the slow corner: gatesyn tools/synth.tcl TOP OUT_DIR SOURCES..

set top [lindex $argv 0]
set out_dir [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count 4

# Libraries
# LVT is the main flavour. SLVT is read for logic and buffers only, never for
# flops or clock gates. RVT is barred from mapping, and its files serve only
# the cells that the RTL instantiates (the clock gate and the reset bypass)
# and the port driver that the SDC names. Macros go last, because the first
# library sets the units.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach name {SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz
              SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz
              OA_LVT_SS_nldm_211120.lib.gz
              INVBUF_SLVT_SS_nldm_220122.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz
              AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz
              SEQ_RVT_SS_nldm_220123.lib INVBUF_RVT_SS_nldm_220122.lib.gz
              SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz
              OA_RVT_SS_nldm_211120.lib.gz} {
  lappend libraries $lib_dir/asap7sc7p5t_$name
}
set macros [dict create \
  strip_unit {fakeram_256x64 fakeregfile_32x46} \
  conv_engine {fakeram_256x128}]
foreach macro [dict get $macros $top] {
  lappend libraries $lib_dir/$macro.lib
}
read_liberty $libraries

# The equivalence check reads the same list.
set channel [open $out_dir/libraries.txt w]
puts $channel [join $libraries \n]
close $channel

# Cells
# Flops are held to DFFHQN, whose scan twin SDFH replaces them after the
# floorplan. The asynchronous flop stays for the reset synchronizers, which
# are never scanned.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  *_ASAP7_75t_R
  DFFHQx4_* DFFLQ* SDF* DHL* DLL* ICG*
}

# SLVT leaks about six times as much as LVT at the slow corner. Pricing that
# leakage well above the default keeps SLVT to the paths that need it.
set_layout_estimate -figures {leak_price 0.5}

# Design
# The partitions are hardened on their own, so the top keeps them as boxes.
if {$top eq "conv_engine"} {
  read_rtl -top $top -blackbox strip_unit $sources
} else {
  read_rtl -top $top $sources
}

# Registers keep their names and values, so that the equivalence checks pair
# them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# The main units stay modules, so that their cells carry the unit's path for
# the floorplan's regions and the counts below. The APB port and the clock
# crossings are flattened into the top, because a kept module would name
# their registers with a slash, and the top's SDC names them as the flat
# netlist does.
set units [dict create \
  strip_unit {line_buffer tile_store input_transform product_lanes output_transform
              requantizer strip_sequencer} \
  conv_engine {weight_store broadcast group_sequencer axi_master}]
set_keep_hierarchy [lmap unit [dict get $units $top] {string cat $unit *}]

# A speed grade brings its own SDC and settings
set sdc constraints/$top.func.sdc
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
  set sdc $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc
set synth_options {-effort high}
if {[info exists ::env(SYNTH_EXTRA)] && $::env(SYNTH_EXTRA) ne ""} {
  source $::env(SYNTH_EXTRA)
}

# High effort keeps the better of two builds. On the partition it turned a
# 2 ps miss of the layout estimate into a meet, for 35 s more.
synthesize {*}$synth_options -stages $out_dir/stages
write_netlist -flat -paths $out_dir/synth.v

# Equivalence needs the gates and their registers named
if {[info exists synth_hints] && $synth_hints} {
  file delete -force $out_dir/hints
  write_hints $out_dir/hints
}

# Timing reports
report_results > $out_dir/synth_results.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_cell_usage -flat > $out_dir/synth_cells.txt

# Cell counts by unit and flavour
# A unit inside another (the requantizer) gets its own row.
set unit_instances [lmap unit [dict get $units $top] {string cat u_ $unit}]
set channel [open $out_dir/synth.v]
set netlist [read $channel]
close $channel
set total 0
set counts [dict create]
foreach {line cell name} [regexp -all -inline -line {^\s+(\w+)\s+\\?(\S+)\s+\($} $netlist] {
  if {$cell eq "module"} {
    continue
  }
  set parts [split $name .]
  set unit "(top)"
  if {[llength $parts] > 1} {
    set unit [lindex $parts 0]
  }
  for {set level 1} {$level < [llength $parts] - 1} {incr level} {
    if {[lindex $parts $level] in $unit_instances} {
      set unit [join [lrange $parts 0 $level] .]
    }
  }
  set kind logic
  if {[regexp {^(BUF|INV|HB|TIE)} $cell]} {
    set kind buffer
  } elseif {[regexp {^(DFF|SDF)} $cell]} {
    set kind flop
  } elseif {![regexp {_ASAP7_75t_} $cell]} {
    set kind macro
  }
  set flavour none
  regexp {_ASAP7_75t_(\w+)$} $cell -> flavour
  dict incr counts unit,$unit,$kind
  dict incr counts unit,$unit,all
  dict incr counts kind,$kind
  dict incr counts flavour,$flavour
  incr total
}

proc count {key} {
  upvar counts counts
  if {[dict exists $counts $key]} {
    return [dict get $counts $key]
  }
  return 0
}

set slvt_pct [expr {100.0 * [count flavour,SL] / $total}]
set channel [open $out_dir/cells.txt w]
puts $channel "# $top after synthesis: cells by unit"
puts $channel "# Logic of the flattened modules (APB port, crossings, wrappers) counts in (top)."
puts $channel [format "%-34s %8s %8s %8s %8s %8s" unit cells logic buffers flops macros]
foreach key [lsort [dict keys $counts unit,*,all]] {
  set unit [lindex [split $key ,] 1]
  puts $channel [format "%-34s %8d %8d %8d %8d %8d" $unit [count $key] \
    [count unit,$unit,logic] [count unit,$unit,buffer] [count unit,$unit,flop] \
    [count unit,$unit,macro]]
}
puts $channel [format "%-34s %8d %8d %8d %8d %8d" total $total [count kind,logic] \
  [count kind,buffer] [count kind,flop] [count kind,macro]]
puts $channel ""
puts $channel [format "LVT %d, SLVT %d (%.1f%%), RVT %d" [count flavour,L] \
  [count flavour,SL] $slvt_pct [count flavour,R]]
close $channel

# The specification caps SLVT at 28% of cells.
if {$slvt_pct > 28.0} {
  puts stderr [format "synthesis: SLVT is %.1f%% of cells, over the limit of 28%%" $slvt_pct]
  exit 1
}
