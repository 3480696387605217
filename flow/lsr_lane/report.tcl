# Lane timing by mode and corner

source [file dirname [info script]]/setup.tcl
set corner [flow_env FLOW_CORNER ss]
set mode [flow_env FLOW_MODE func]

# Time one mode at one corner in a session of its own, as sign-off does,
# on the final layout's extracted wires
read_db $results/6_final.odb
read_views $corner
set ::clock_tree_built 1
read_sdc [flow_env [expr {$mode eq "func" ? "FLOW_SDC" : "FLOW_SHIFT_SDC"}]]
source [flow_env FLOW_PLATFORM]/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $results/6_final_$corner.spef

set stage 6_final_${mode}_$corner
set channel [open $reports/$stage.summary w]
set setup [worst_slack -max]
set hold [worst_slack -min]
puts $channel [format "setup_worst_ps %.1f" $setup]
puts $channel [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $channel [format "hold_worst_ps %.1f" $hold]
puts $channel [format "hold_tns_ps %.1f" [total_negative_slack -min]]
close $channel
flow_note [format "%s: setup %.1f ps, hold %.1f ps" $stage $setup $hold]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/$stage.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/$stage.hold.rpt
if {$mode eq "func"} {
  report_clocks $stage $links
}
