# strip_unit, 1.2 GHz grade, scan shift: the same 100 MHz shift as the
# 1.06 GHz grade

set_cmd_units -time ps -capacitance fF

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The memories come with a typical view alone, so they take 10% each way.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Mode
# Shift holds every scan flop on its scan input and forces the root clock
# gate open, whatever clk_en does.
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
# The tester gets 4.0 ns of the 10 ns shift period at every port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n clk_en bc_* in_* cfg_* scan_in*}]
set outputs [get_ports {out_* st_* scan_out*}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
