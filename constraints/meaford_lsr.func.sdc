# meaford_lsr functional constraints

source /opt/signoff/sdc.tcl

# Port clocks
create_clock -name core_clk -period 714 [get_ports core_clk]
create_clock -name noc_clk -period 1000 [get_ports noc_clk]
create_clock -name hclk -period 2500 [get_ports hclk]

# Forwarded clocks, a quarter of core_clk, made in each lane. Each is created
# on its tx*_clk port, where the lane's own constraints create it too, and not
# on the register that makes it, which would stop the clock tree builder.
foreach lane {0 1 2 3 4 5 6 7} {
  create_generated_clock -name fwd_clk$lane -source [get_ports core_clk] -divide_by 4 [get_ports tx${lane}_clk]
}

# Ideal clocks before the tree would start each forwarded clock at the
# core_clk edge, without the lane's clock insertion and link register that
# its data carry too. They take the planned 300 ps until the tree is built,
# and their measured latency after it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  unset_clock_latency -source [get_clocks fwd_clk*]
} else {
  set_clock_latency -source 300 [get_clocks fwd_clk*]
}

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

# Each lane enters as its timing model, whose every arc runs through the
# lane's own clock tree and at least ten cells. The forwarded clock and its
# data share that tree, which flat timing credits and the model cannot, so
# the lanes take a depth derate of 5% over the square root of ten.
set_timing_derate -early 0.984 -cell_delay [get_lib_cells */lsr_lane]
set_timing_derate -late 1.016 -cell_delay [get_lib_cells */lsr_lane]

# Test controls stay low in functional operation, which takes the scan
# multiplexers and the reset bypass out of every timed path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# AXI4 read master and completion tokens on noc_clk
set noc [at_mean_arrival noc_clk]
set inputs [get_ports {axi_arready axi_rvalid axi_rdata* axi_rresp* axi_rlast tok_valid tok_data*}]
set outputs [get_ports {axi_arvalid axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_rready tok_ready}]
set_input_delay {*}$noc -max 450 $inputs
set_input_delay {*}$noc -min 0 $inputs
set_output_delay {*}$noc -max 450 $outputs
set_output_delay {*}$noc -min 0 $outputs

# AHB-Lite registers, pose samples and the interrupt on hclk
set host [at_mean_arrival hclk]
set inputs [get_ports {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hready pose_*}]
set outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$host -max 1350 $inputs
set_input_delay {*}$host -min 0 $inputs
set_output_delay {*}$host -max 1350 $outputs
set_output_delay {*}$host -min 0 $outputs

# Display links, each data and valid edge 714 +- 70 ps from the nearest edge
# of its forwarded clock at the pins
foreach lane {0 1 2 3 4 5 6 7} {
  set link [get_ports "tx${lane}_data* tx${lane}_valid"]
  set_output_delay -clock fwd_clk$lane -max 644 $link
  set_output_delay -clock fwd_clk$lane -min -644 $link
  set_output_delay -clock fwd_clk$lane -clock_fall -max 644 -add_delay $link
  set_output_delay -clock fwd_clk$lane -clock_fall -min -644 -add_delay $link

  # The link registers load only in the core cycle after a tx_clk edge, never
  # with the edge itself (testbench assertion link_update_phase), so hold is
  # checked from the launch one core cycle after the default one.
  set_multicycle_path -hold 1 -start -from [get_clocks core_clk] -to $link
}

# Almost-full flags, asynchronous into each lane's synchronizer
set_max_delay 714 -ignore_clock_latency -from [get_ports tx*_afull]
set_false_path -hold -from [get_ports tx*_afull]

# Resets, asserted asynchronously and released through a synchronizer in
# every domain that they clear
set_max_delay 714 -ignore_clock_latency -from [get_ports {core_rst_n noc_rst_n hrst_n}]
set_false_path -hold -from [get_ports {core_rst_n noc_rst_n hrst_n}]

# The core reset reaches each lane's pin within 414 ps, the top's share of
# the bound, because the lane's own constraints give it 300 ps from the pin.
# This bound applies where the lane enters as its timing model. Flat timing,
# with the lanes as netlists, times the path through to the lanes'
# synchronizers against 714 ps and needs none. The model checks only the
# release, so the assertion is left to flat timing: a bound on the falling
# edge at the pin matches no path in the sign-off timer.
if {[llength [get_lib_cells -quiet */lsr_lane]]} {
  set lane_resets [get_pins -of_objects [get_cells -filter "ref_name == lsr_lane" *] -filter "name == core_rst_n"]

  # Release, which the model checks as a setup to core_clk. Its setup of -78
  # to -94 ps at the slews of a buffered net is added to the bound, so the
  # bound is the share less 94 ps.
  set_max_delay 320 -ignore_clock_latency -from [get_ports core_rst_n] -rise_to $lane_resets
}

# Crossings go through Gray-coded FIFO pointers, handshakes and reset
# synchronizers. Each is bounded by the shorter period of its two clocks and
# has no hold check. noc_clk and hclk never meet: the configuration reaches
# the fetcher through core_clk.
set_max_delay 714 -ignore_clock_latency -from [get_clocks noc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks noc_clk] -to [get_clocks core_clk]
set_max_delay 714 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks noc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks noc_clk]
set_max_delay 714 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 714 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Scan ports, idle in functional operation, keep a nominal budget on the
# clock of their chain. The stitching shares the chains out by domain in name
# order, so chains 0 to 13 are on core_clk, 14 on hclk and 15 on noc_clk.
foreach {clock first last} {core_clk 0 13 hclk 14 14 noc_clk 15 15} {
  set budget [at_mean_arrival $clock]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}$budget -max 100 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$budget -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$budget -max 100 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$budget -min 0 [get_ports "scan_out\[$chain\]"]
  }
}
