# lsr_lane scan shift constraints

source /opt/signoff/sdc.tcl

# Shift clock, 200 MHz from the tester. tx_clk carries no clock in this mode.
create_clock -name core_clk -period 5000 [get_ports core_clk]

# Uncertainty and on-chip variation
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift with every scan multiplexer on its chain input, every clock gate
# open and the reset synchronizer bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Every port is driven and sampled by the tester on the shift clock
set core [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 2000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 2000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
