# Top ECO

source [file dirname [info script]]/setup.tcl
load_stage [flow_env FLOW_ECO_FROM 4_cts]
apply_routing_layers
run_hook settings
run_hook top_settings

# Apply each change script in turn, then place what it added
foreach change [flow_env FLOW_ECO_SCRIPTS] {
  flow_note "ECO: $change"
  source $change
}
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 5_eco
save_stage 5_eco
