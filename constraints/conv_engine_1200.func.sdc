# conv_engine, 1.2 GHz grade, functional mode

set_cmd_units -time ps -capacitance fF

# Clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The weight memories come with a typical view alone, so they take 10% each way.
set memories [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Mode
# Scan shift is off, so every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so both resets leave through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Partition outputs
set sign_bits {}
for {set channel 0} {$channel < 16} {incr channel} {
  lappend sign_bits "u_strip*/out_data\[[expr {8 * $channel + 7}]\]"
}
# The partition ties the top bit of every output byte low, because ReLU
# leaves no negative value, so its timing view gives those pins no arc.
set_case_analysis 0 [get_pins $sign_bits]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Core clock: the AXI master and the scan ports of chains 0 to 19
set core [at_mean_arrival clk]
set core_inputs [get_ports -filter "direction == input" m_axi_*]
set core_outputs [get_ports -filter "direction == output" m_axi_*]
lappend core_inputs {*}[delete_from_list [get_ports scan_in*] [get_ports {scan_in[20]}]]
lappend core_outputs {*}[delete_from_list [get_ports scan_out*] [get_ports {scan_out[20]}]]
set_input_delay {*}$core -max 470 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 470 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB clock: the register port, the interrupt and the scan chain 20
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports -filter "direction == input" s_apb_*]
set apb_outputs [get_ports -filter "direction == output" {s_apb_* irq}]
set_input_delay {*}$apb -max 2000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs
set_input_delay {*}$apb -max 470 [get_ports {scan_in[20]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$apb -max 470 [get_ports {scan_out[20]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[20]}]

# Resets
# rst_n and presetn are asserted asynchronously. Each clears its reset
# synchronizers and, for rst_n, gates the AXI valid and ready outputs at once.
# Their paths are bounded to one core period, and hold does not apply.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Clock crossings
# The start, done and reset-notice handshakes cross in two-flop
# synchronizers. Their first stages are bounded to one core period so that
# the resolution time stays predictable, and hold does not apply.
set into_core [get_cells {
  u_cdc.u_sync_start_request.stage1*
  u_cdc.u_sync_done_acknowledge.stage1*
  u_cdc.u_sync_apb_notice.stage1*
  u_cdc.u_sync_core_notice_acknowledge.stage1*}]
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to $into_core
set_false_path -hold -from [get_clocks pclk] -to $into_core

# Same for the synchronizers into the APB clock.
set into_apb [get_cells {
  u_cdc.u_sync_start_acknowledge.stage1*
  u_cdc.u_sync_done_request.stage1*
  u_cdc.u_sync_core_notice.stage1*
  u_cdc.u_sync_apb_notice_acknowledge.stage1*}]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to $into_apb
set_false_path -hold -from [get_clocks clk] -to $into_apb

# The descriptor is held steady from the start request until the core has
# acknowledged it. The core copies it when it sees the synchronized request
# and keeps the copy only if the request is still up three cycles later. The
# copy is bounded like a synchronizer input, and hold does not apply.
set descriptor [get_cells {
  u_apb_regs.in_address*
  u_apb_regs.out_address*
  u_apb_regs.weight_address*
  u_apb_regs.width*
  u_apb_regs.height*
  u_apb_regs.layers*}]
set_max_delay 833 -ignore_clock_latency -from $descriptor -to [get_clocks clk]
set_false_path -hold -from $descriptor -to [get_clocks clk]

# The error bits of a finished group are held with the done request, and the
# APB side takes them only with the synchronized request.
set done_error [get_cells u_cdc.done_error*]
set_max_delay 833 -ignore_clock_latency -from $done_error -to [get_clocks pclk]
set_false_path -hold -from $done_error -to [get_clocks pclk]
