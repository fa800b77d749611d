# strip_unit settings, by stage of the flow

# Libraries
set macro_masters {fakeram_256x64 fakeregfile_32x46}
set block_views {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# Floorplan
set target_utilization 0.54
set top_aspect 1.6
set spine_width 113.0
set partition_channel 10.0
set top_margin 2.16
set core_margin 2.16
# Outline frozen with the RTL at e2f928a: 54% of the placeable rows of that
# netlist, and the top at 1.6:1
set frozen_core_size {149.256 120.960}
set line_buffer_master fakeram_256x64
set tile_store_master fakeregfile_32x46
set pin_channel 10.0
set macro_halo 1.08
set tap_distance 25
set tile_store_offset 12.96
set requantizer_pattern *u_requantizer.*
set requantizer_density 0.6
set region_min_side 8.0
set spare_cells {NAND2xp5 8 NOR2xp33 8 INVx1 8 BUFx2 4 XOR2xp5 4 XNOR2xp5 4
                 AOI22xp5 4 OAI22xp5 4 AO21x1 4 OA21x2 4 MAJx2 2 DFFHQNx1 6}
set spare_vt R
set spare_density 0.5
set pin_layers {M4 M6}
set pin_order {
  st_* cfg_* in_* rst_n clk_en bc_valid bc_start bc_layer* bc_round bc_param*
  clk
  bc_weight* out_* scan_*
}
set centre_pin clk
set pin_edge_margin 2.0

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 2.7
set m6_offset 0.513
set supply_pin_layer M6
set macro_grid_halo 1.08
set macro_strap_offset 1.0
set macro_strap_pitch 2.16
# Each register file draws about 7 mW in sign-off's workload, through
# eleven thin M4 bars, so it gets M5 straps at twice the density.
set store_strap_pitch 1.08
set store_strap_offset 0.3

# Scan
set scan_exclude {}
set scan_chains {clk {0 1 2 3}}
set sync_first_stage_pattern *stage1*
set sync_stage_map {stage1 stage2}
set scan_band_height 5.4
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R

# Placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.62
set place_repair_timing 1
set place_route_estimate 1
set picture_width 800

# Clock tree
set clock_estimate_layer M5
set macro_clock_pins {clk wclk rclk}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 32
set clock_max_skew 40
set clock_ports {clk pclk}
set port_buffer BUFx2_ASAP7_75t_R
set hold_cells {}
set memory_clock_buffer BUFx12f_ASAP7_75t_L
set cts_setup_margin 10
set cts_hold_margin 15

# Routing
set grt_setup_margin 10
set grt_hold_margin 10
set route_end_iteration 64

# Routed ECO
set eco_rounds 3
set eco_setup_margin 5
set eco_hold_margin 5

# Finish
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# IR estimate
set ir_supply 0.7
set ir_activity 0.2
set ir_clock_gate_power 0.05
# Sign-off loads a macro with its Liberty power plus the specification's figure
set ir_macro_power {fakeram_256x64 6.0 fakeregfile_32x46 7.3}
set ir_source_kind landing
