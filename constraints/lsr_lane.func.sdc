# lsr_lane functional constraints

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 714 [get_ports core_clk]

# Forwarded clock, a quarter of core_clk. It is created on the tx_clk port and
# not on the register that makes it, because the clock tree builder stops on a
# generated clock at a divider's own output.
create_generated_clock -name fwd_clk -source [get_ports core_clk] -divide_by 4 [get_ports tx_clk]

# Ideal clocks before the tree would start fwd_clk at the core_clk edge,
# without the clock-to-output and pin wire of its register that the link data
# carry too. It takes an estimate of them until the tree is built, and its
# measured latency after it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  unset_clock_latency -source [get_clocks fwd_clk]
} else {
  set_clock_latency -source 60 [get_clocks fwd_clk]
}

# Uncertainty and on-chip variation
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls stay low in functional operation, which takes the scan
# multiplexers and the reset bypass out of every timed path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Ports that face top-level registers
set core [at_mean_arrival core_clk]
set inputs [get_ports {ctl_* tile_rsp_* tex_credit tex_quad_* scan_in*}]
set_input_delay {*}$core -max 300 $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [get_ports {tile_req_* tex_req_* sts_* scan_out*}]
set_output_delay {*}$core -max 400 $outputs
set_output_delay {*}$core -min 0 $outputs

# Link, each data and valid edge 714 +- 70 ps from the nearest tx_clk edge
set link [get_ports {tx_data* tx_valid}]
set_output_delay -clock fwd_clk -max 644 $link
set_output_delay -clock fwd_clk -min -644 $link
set_output_delay -clock fwd_clk -clock_fall -max 644 -add_delay $link
set_output_delay -clock fwd_clk -clock_fall -min -644 -add_delay $link

# The link registers load only in the core cycle after a tx_clk edge, never
# with the edge itself (testbench assertion link_update_phase), so hold is
# checked from the launch one core cycle after the default one.
set_multicycle_path -hold 1 -start -from [get_clocks core_clk] -to $link

# Almost-full flag, asynchronous into a two-flop synchronizer
set_max_delay 300 -ignore_clock_latency -from [get_ports tx_afull]
set_false_path -hold -from [get_ports tx_afull]

# Reset, asserted asynchronously and released through the reset synchronizer
set_max_delay 300 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
