# strip_unit, functional mode

set_cmd_units -time ps -capacitance fF

# Clock
create_clock -name clk -period 943 [get_ports clk]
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
# Scan shift is off in functional mode, so the root clock gate follows clk_en.
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port but clk_en has a register at the pin, and the top's partner
# register sits within 25 um of it, except for rst_n, which comes from the
# core's reset synchronizer. We give the top 60% of the period, which
# covers its own clock skew against our mean and the wire, and keep 40% for
# the pin-to-register path and the hold buffers that it may need.
set registered_inputs [get_ports {rst_n bc_* in_* cfg_* scan_in*}]
set registered_outputs [get_ports {out_* st_* scan_out*}]
set_input_delay {*}$outside -max 566 $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs
set_output_delay {*}$outside -max 566 $registered_outputs
set_output_delay {*}$outside -min 0 $registered_outputs

# clk_en ends on the root clock gate, which the tree clocks about one
# insertion delay ahead of the registers. From the mean arrival that leaves
# about 600 ps (943 less 250 of insertion, 60 of gate setup and 28 of
# uncertainty), and the top takes 60% of it.
set_input_delay {*}$outside -max 360 [get_ports clk_en]
set_input_delay {*}$outside -min 0 [get_ports clk_en]
