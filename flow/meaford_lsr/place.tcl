# Top placement

source [file dirname [info script]]/setup.tcl
load_stage 2_floorplan
apply_routing_layers
run_hook settings

# Place for timing at the slow corner, with ideal clocks
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the chains by location, each lane chain as one piece of the length
# that the lane's own stitching reports, then place again with their wires
set lane_chain 0
set channel [open [file join [file dirname $results] $lane_master reports scan_chains.tsv]]
gets $channel
while {[gets $channel line] >= 0} {
  set lane_chain [expr {max($lane_chain, [lindex [split $line \t] 2])}]
}
close $channel
stitch_scan_chains $scan_chains [list $lane_master $lane_chain]
global_placement -incremental -timing_driven -routability_driven -density $place_density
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
