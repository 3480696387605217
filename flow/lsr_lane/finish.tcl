# Lane finish

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_scenes 5_route $corners
read_scene_constraints
run_hook settings

# Fill the rows
filler_placement $filler_cells
check_placement
global_connect

# Extract the routed wires. The kit has one set of extraction rules, so the
# corners' SPEF files hold the same values.
extract_parasitics -ext_model_file [flow_env FLOW_PLATFORM]/rcx_patterns.rules
foreach corner $view_corners {
  write_spef $results/6_final_$corner.spef
}
read_spef $results/6_final_[lindex $corners 0].spef

report_stage 6_final
report_scenes 6_final
report_clocks 6_final $links

write_verilog -remove_cells $filler_cells $results/6_final.v
save_stage 6_final
