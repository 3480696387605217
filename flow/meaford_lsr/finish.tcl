# Top finish

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 5_eco $corners
set_propagated_clock [all_clocks]
run_hook settings
run_hook top_settings
set lane_table [lane_clock_table]

# Fill the rows and join the fill to the supply
filler_placement $filler_cells
global_connect
check_placement

# Save the layout before extraction, which drops the router's patches
save_stage 6_final
write_verilog -remove_cells $filler_cells $results/6_final.v

# Extract once and time both corners on the same parasitics, which ASAP7
# gives as one set. Faults that routing left, which the route stage
# counts, are kept, so that the timing of the rest is still reported.
extract_parasitics -ext_model_file [flow_env FLOW_PLATFORM]/rcx_patterns.rules {*}[hook_options top_extraction]
write_spef $results/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $results/6_final.spef
}
report_stage 6_final
set channel [open $reports/6_final.summary a]
foreach corner $corners {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  set tns [total_negative_slack -max -corner $corner]
  puts $channel [format "setup_worst_ps_%s %.1f" $corner $setup]
  puts $channel [format "setup_tns_ps_%s %.1f" $corner $tns]
  puts $channel [format "hold_worst_ps_%s %.1f" $corner $hold]
  flow_note [format "6_final at %s: worst setup %.1f ps, TNS %.1f ps, worst hold %.1f ps" \
    [string toupper $corner] $setup $tns $hold]
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $reports/6_final.hold_$corner.rpt
}
close $channel
report_clocks 6_final $links
report_clock_sinks 6_final $lane_table
write_sdc $results/6_final.sdc
