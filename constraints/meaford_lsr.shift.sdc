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

# The lanes keep the full 5%. The depth derate of the functional
# constraints rests on the forwarded clock sharing the lane's tree with its
# data, and in shift the tx*_clk ports carry no clock.

# Shift with every scan multiplexer on its chain input, every clock gate
# open and the reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Hold every reset inactive, as the tester does while it shifts, since a
# reset would clear the chains
set_case_analysis 1 [get_ports {core_rst_n noc_rst_n hrst_n}]

# Drivers and loads
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Every port is driven and sampled by the tester on the shift clock of its
# domain
set core [at_mean_arrival core_clk]
set noc [at_mean_arrival noc_clk]
set host [at_mean_arrival hclk]

# Links and almost-full flags on core_clk
set inputs [get_ports {tx*_afull}]
set outputs [get_ports {tx*_clk tx*_data* tx*_valid}]
set_input_delay {*}$core -max 2000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 2000 $outputs
set_output_delay {*}$core -min 0 $outputs

# AXI4 and tokens on noc_clk
set inputs [get_ports {axi_arready axi_rvalid axi_rdata* axi_rresp* axi_rlast tok_valid tok_data*}]
set outputs [get_ports {axi_arvalid axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_rready tok_ready}]
set_input_delay {*}$noc -max 2000 $inputs
set_input_delay {*}$noc -min 0 $inputs
set_output_delay {*}$noc -max 2000 $outputs
set_output_delay {*}$noc -min 0 $outputs

# AHB-Lite, pose and the interrupt on hclk
set inputs [get_ports {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hready pose_*}]
set outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$host -max 2000 $inputs
set_input_delay {*}$host -min 0 $inputs
set_output_delay {*}$host -max 2000 $outputs
set_output_delay {*}$host -min 0 $outputs

# Scan ports on the clock of their chain. The stitching shares the chains
# out by domain in name order, so chains 0 to 13 are on core_clk, 14 on hclk
# and 15 on noc_clk.
foreach {clock first last} {core_clk 0 13 hclk 14 14 noc_clk 15 15} {
  set budget [at_mean_arrival $clock]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}$budget -max 2000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$budget -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$budget -max 2000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$budget -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# Each chain stays in one domain and no synchronizer's first stage is on a
# chain, so no shift path crosses domains. The functional crossings between
# the in-phase shift clocks carry nothing that a shift reads, and their hold
# would only measure the difference of the three trees.
foreach from {core_clk noc_clk hclk} {
  foreach to {core_clk noc_clk hclk} {
    if {$from ne $to} {
      set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}
