# Lane placement

source [file dirname [info script]]/setup.tcl
load_stage 2_floorplan
apply_routing_layers
run_hook settings

# Place for timing at the slow corner, with ideal clocks
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the chains by location, then place again with their wires
stitch_scan_chains $scan_chains
global_placement -incremental -timing_driven -routability_driven -density $place_density
hold_link_cells $links $link_flop $link_driver

# Buffer the inputs, so that no port meets logic directly
buffer_ports -inputs
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
cap_slvt_share $slvt_limit
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
