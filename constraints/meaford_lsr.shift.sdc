# meaford_lsr scan shift constraints

source /opt/signoff/sdc.tcl

# Shift clocks, 200 MHz in phase from the tester. The tx*_clk ports carry no
# clock in this mode.
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name noc_clk -period 5000 [get_ports noc_clk]
create_clock -name hclk -period 5000 [get_ports hclk]

# Uncertainty and on-chip variation
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks have a typical timing view only, so they take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Shift with every scan multiplexer on its chain input, every clock gate
# open and the reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Every port is driven and sampled by the tester on the shift clock of its
# domain
set core [at_mean_arrival core_clk]
set noc [at_mean_arrival noc_clk]
set host [at_mean_arrival hclk]

# Links, almost-full flags and the core reset on core_clk
set inputs [get_ports {tx*_afull core_rst_n}]
set outputs [get_ports {tx*_clk tx*_data* tx*_valid}]
set_input_delay {*}$core -max 2000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 2000 $outputs
set_output_delay {*}$core -min 0 $outputs

# AXI4, tokens and the interconnect reset on noc_clk
set inputs [get_ports {axi_arready axi_rvalid axi_rdata* axi_rresp* axi_rlast tok_valid tok_data* noc_rst_n}]
set outputs [get_ports {axi_arvalid axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_rready tok_ready}]
set_input_delay {*}$noc -max 2000 $inputs
set_input_delay {*}$noc -min 0 $inputs
set_output_delay {*}$noc -max 2000 $outputs
set_output_delay {*}$noc -min 0 $outputs

# AHB-Lite, pose, the interrupt and the control reset on hclk
set inputs [get_ports {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hready pose_* hrst_n}]
set outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$host -max 2000 $inputs
set_input_delay {*}$host -min 0 $inputs
set_output_delay {*}$host -max 2000 $outputs
set_output_delay {*}$host -min 0 $outputs

# Scan chains stay in one domain each, but a chain's ports are timed
# against all three clocks
set inputs [get_ports scan_in*]
set outputs [get_ports scan_out*]
foreach clock [list $core $noc $host] {
  set_input_delay {*}$clock -max 2000 -add_delay $inputs
  set_input_delay {*}$clock -min 0 -add_delay $inputs
  set_output_delay {*}$clock -max 2000 -add_delay $outputs
  set_output_delay {*}$clock -min 0 -add_delay $outputs
}
