# conv_engine power grid: rails, M5 and M6 in the spine, M7 over all, M8 and M9 mesh

source flow/load.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M7 crosses the partitions' M6 straps and lands on them; M8 and M9 form the
# mesh that the bumps feed.  The via arrays between M6 and M7 and between M8
# and M9 get a cut pitch, because the default arrays break the cut spacing.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Weight macros: M4 supply bars joined by M5 straps over each macro
define_pdn_grid -name weights -macro -cells $weight_master \
  -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo] \
  -voltage_domains CORE
add_pdn_stripe -grid weights -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid weights -layers {M4 M5}
add_pdn_connect -grid weights -layers {M5 M6}

# Partitions: their supply pins are the M6 straps, reached from M7
define_pdn_grid -name partitions -macro -cells $partition_master \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo] \
  -voltage_domains CORE
add_pdn_stripe -grid partitions -layer M7 -width $part_m7_centre_width -pitch $part_m7_pitch -offset $part_m7_lattice -nets {VDD}
add_pdn_stripe -grid partitions -layer M7 -width $m7_width -pitch $part_m7_pitch -offset [expr {$part_m7_lattice - $part_m7_side}] -nets {VSS}
add_pdn_stripe -grid partitions -layer M7 -width $m7_width -pitch $part_m7_pitch -offset [expr {$part_m7_lattice + $part_m7_side}] -nets {VSS}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DB)
