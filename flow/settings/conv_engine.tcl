# conv_engine settings, by stage of the flow

# Libraries
set macro_masters {fakeram_256x128}
set block_views {strip_unit}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# Floorplan
set core_margin 2.16
set partition_master strip_unit
set partition_channel 10.0
set partition_halo 1.08
set partition_places {u_strip0 {west north MY} u_strip1 {east north R0}
                      u_strip2 {west south MY} u_strip3 {east south R0}}
set partner_strip_width 18.0
set partner_bin_height 6.48
set weight_master fakeram_256x128
set weight_channel 10.0
set weight_band 16.2
set macro_halo 1.08
set tap_distance 25
set pin_layers {M5 M7}
set pin_order {
  s_apb_* irq pclk presetn m_axi_ar* m_axi_r*
  clk
  rst_n m_axi_aw* m_axi_w* m_axi_b*
}
set centre_pin clk
set south_pin_order {test_mode scan_in* scan_en scan_out*}
set south_centre_pin scan_en
set pin_edge_margin 2.0
set spare_cells {}

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch 10.8
set m7_offset 2.0
# M8 and M9 stay below the 1 um width at which the spacing rule doubles
set m8_width 0.96
set m8_spacing 0.5
set m8_pitch 2.92
set m8_offset 1.0
set m9_width 0.96
set m9_spacing 0.5
set m9_pitch 2.92
set m9_offset 1.0
set macro_grid_halo 0.54
set macro_strap_offset 1.0
set macro_strap_pitch 2.16
# M7 over a partition: a lattice centred on the partition with one pitch
# between its centre and the tile-store column, so that both orientations
# land on the same points.  VDD is one strap on each lattice line, as wide
# as M7 may be (0.64 um), and VSS a strap each side.
set part_m7_pitch 9.771
set part_m7_lattice 8.391
set part_m7_centre_width 0.64
set part_m7_side 1.2
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set supply_pin_layer M9

# Scan
set scan_exclude {*u_core_reset.* *u_core_reset_hold.* *u_apb_reset.*}
set scan_chains {clk {16 17 18 19} pclk {20}}
set sync_first_stage_pattern *stage1*
set sync_stage_map {stage1 stage2}
set scan_band_height 5.4
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.55
set place_repair_timing 1
set place_route_estimate 1
set picture_width 1700

# Clock tree
set clock_estimate_layer M5
set macro_clock_pins {clk wclk rclk}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 32
set clock_max_skew 40
set clock_ports {clk pclk}
set port_buffer BUFx2_ASAP7_75t_R
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
                HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set memory_clock_buffer BUFx12f_ASAP7_75t_L
set cts_setup_margin 10
# Chains are stitched again leaf by leaf once the tree stands (in ps)
set scan_order_window 10
# Sign-off read 321 ps on a delay cell into a weight macro where the
# router's extraction gave 312, against the libraries' 320
set layout_slew_limit 300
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
# Sign-off loads a macro with its Liberty power plus the specification's
# figure, and a partition with its own run's power
set ir_macro_power {fakeram_256x128 8.0 strip_unit 95.5}
set ir_source_kind bumps
# Bumps: each rail on a 40 um pitch, VDD and VSS in alternate rows of the
# same columns, which pass 6.7 um from each partition's centre line.
set bump_pitch 40.0
set bump_pad 16.0
set bump_vdd_origin {32.22 12.84}
set bump_vss_origin {32.22 32.84}
