# Top timing ECO

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_scenes 5_route $corners
read_scene_constraints
set_mode func
free_scan_enable $scan_enable
apply_routing_layers
run_hook settings
run_hook top_settings
if {[flow_env FLOW_ECO_HOOKS] ne ""} {
  source [flow_env FLOW_ECO_HOOKS]
}
run_hook top_eco_settings
set block [ord::get_db_block]
set lane_table [lane_clock_table]
hold_links

# Free the port side of each link data and valid buffer. In shift the
# tester samples these ports on the top's mean clock, which the lanes'
# link registers lead at FF, so they need hold buffers there. The clock
# buffers stay held, and so do the lane sides, so that the functional
# constraints against each forwarded clock bound what repair adds.
set released 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^link_tx[0-9]+_(data_[0-9]+|valid)$} $name]} {
    [[$inst findITerm Y] getNet] setDoNotTouch 0
    incr released
  }
}
if {$released != 128} {
  error "link: $released data and valid nets freed, not 128"
}
flow_note "link data and valid nets freed for hold repair: $released"

# Time the routed layout in every mode at both corners
set rules [flow_env FLOW_PLATFORM]/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules {*}[hook_options top_extraction]
report_stage 5_eco_routed
report_scenes 5_eco_routed

# Repair setup and hold on extracted wires in rounds, each routed and
# extracted again
run_hook top_eco_repair

extract_parasitics -for_timing -ext_model_file $rules {*}[hook_options top_extraction]
report_stage 5_eco
report_scenes 5_eco
report_clocks 5_eco $links
report_clock_sinks 5_eco $lane_table

set violations [route_violations $reports/5_eco.drc.rpt]
set antennas [check_antennas -report_file $reports/5_eco.antenna.rpt]
flow_note "ECO route: $violations violations, $antennas antenna violations"
save_stage 5_eco
