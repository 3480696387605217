# Lane clock tree

source [file dirname [info script]]/setup.tcl
load_stage 3_place
apply_routing_layers
run_hook settings

# Price clock wires on M5, where the tree is routed, not by the platform's
# default, which is over twice as resistive
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx12f_ASAP7_75t_R -max_skew $clock_skew
set_propagated_clock [all_clocks]

# Read the constraints again behind the tree, so that port budgets count
# from the registers' clock
set ::clock_tree_built 1
read_sdc [flow_env FLOW_SDC]
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
cap_slvt_share $slvt_limit
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
save_stage 4_cts
