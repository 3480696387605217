# Lane routing

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_scenes 4_cts $corners
read_scene_constraints
free_scan_enable $scan_enable
apply_routing_layers
run_hook settings

# Route globally. The router stops with an error on overflow, so a route
# that goes on has none.
global_route -congestion_report_file $reports/5_route.congestion.rpt
estimate_parasitics -global_routing
report_stage 5_global

# Repair on the global routes, and route the changes again
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
cap_slvt_share $slvt_limit
detailed_placement
check_placement
global_route
estimate_parasitics -global_routing
report_stage 5_global_repaired
report_scenes 5_global_repaired
report_clocks 5_global_repaired $links

# Route in detail on more threads
set_thread_count [flow_env FLOW_ROUTE_THREADS [flow_env FLOW_THREADS 1]]
detailed_route -output_drc $reports/5_route.drc.rpt -verbose 1
set_thread_count [flow_env FLOW_THREADS 1]
set violations [route_violations $reports/5_route.drc.rpt]

# Check antennas. The kit's LEF gives no antenna rules and no diode cell, so
# there is nothing for a repair to do unless this finds a violation.
set antennas [check_antennas -report_file $reports/5_route.antenna.rpt]
flow_note "detailed route: $violations violations, $antennas antenna violations"

set channel [open $reports/5_route.summary w]
puts $channel "overflow 0"
puts $channel "drc_violations $violations"
puts $channel "antenna_violations $antennas"
close $channel
save_stage 5_route
