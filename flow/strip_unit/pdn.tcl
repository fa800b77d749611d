# strip_unit power grid: M1 and M2 rails, M5 and M6 straps, pins on M6

source flow/load.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros: their supply pins are M4 bars across the whole macro, so M5
# straps over each one join them to the M6 straps of the core grid.
define_pdn_grid -name line_buffer -macro -cells $line_buffer_master \
  -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo] \
  -voltage_domains CORE
add_pdn_stripe -grid line_buffer -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid line_buffer -layers {M4 M5}
add_pdn_connect -grid line_buffer -layers {M5 M6}

define_pdn_grid -name tile_store -macro -cells $tile_store_master \
  -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo] \
  -voltage_domains CORE
add_pdn_stripe -grid tile_store -layer M5 -width $m5_width -spacing $m5_spacing -pitch $store_strap_pitch -offset $store_strap_offset
add_pdn_connect -grid tile_store -layers {M4 M5}
add_pdn_connect -grid tile_store -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DB)
