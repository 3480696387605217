# Top timing ECO

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 5_route $corners
set_propagated_clock [all_clocks]
free_scan_enable $scan_enable
apply_routing_layers
run_hook settings
run_hook top_settings
if {[flow_env FLOW_ECO_HOOKS] ne ""} {
  source [flow_env FLOW_ECO_HOOKS]
}
run_hook top_eco_settings
set lane_table [lane_clock_table]
hold_links

# Time the routed layout at both corners
set rules [flow_env FLOW_PLATFORM]/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules {*}[hook_options top_extraction]
report_stage 5_eco_routed

# Repair setup and hold on extracted wires in rounds, each routed and
# extracted again
run_hook top_eco_repair

extract_parasitics -for_timing -ext_model_file $rules {*}[hook_options top_extraction]
report_stage 5_eco
report_clocks 5_eco $links
report_clock_sinks 5_eco $lane_table

set violations [route_violations $reports/5_eco.drc.rpt]
set antennas [check_antennas -report_file $reports/5_eco.antenna.rpt]
flow_note "ECO route: $violations violations, $antennas antenna violations"
save_stage 5_eco
