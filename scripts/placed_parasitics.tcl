# Netlist and estimated parasitics of a placed level, for the flat timing and
# power scripts until the routed database gives extracted ones

source scripts/target_views.tcl

set def_file $::env(DEF)
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]
require_file $def_file
foreach block $block_lefs {
  require_file $block
}
set_thread_count 4

read_layout_views $block_lefs
read_timing_views SS
read_def $def_file

# Placement estimate with the kit's layer values
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
write_verilog $::env(OUT_NETLIST)
puts "placed parasitics: [llength [get_nets *]] nets estimated from $def_file"
