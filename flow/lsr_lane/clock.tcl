# Lane clock tree

source [file dirname [info script]]/setup.tcl
load_scenes 3_place $corners
set_mode func
apply_routing_layers
run_hook settings

# Price clock wires on M5, where the tree is routed, not by the platform's
# default, which is over twice as resistive
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew
share_link_leaf $links

# Read the constraints again behind the tree, so that port budgets count
# from the registers' clock
set ::clock_tree_built 1
read_scene_constraints
set_wire_rc -clock -layer M5
free_scan_enable $scan_enable

# Repair setup and hold in both modes, at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
cap_slvt_share $slvt_limit
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
report_scenes 4_cts
report_clocks 4_cts $links
save_stage 4_cts
