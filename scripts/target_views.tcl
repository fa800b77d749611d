# Cell and macro views for the target scripts

set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x64 fakeregfile_32x46 fakeram_256x128}

proc read_layout_views {blocks} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  foreach block $blocks {
    read_lef $block
  }
}

# Process is SS, FF or TT. The memories have one view, which serves every
# corner.
proc read_timing_views {process} {
  global platform macro_masters
  set lib_dir $platform/lib/NLDM
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour $process]
    }
  }
  foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
}

proc require_file {path} {
  if {![file readable $path]} {
    puts "missing input: $path"
    puts FAIL
    exit 2
  }
}
