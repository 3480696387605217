# Top routing

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 4_cts $corners
set_propagated_clock [all_clocks]
free_scan_enable $scan_enable
apply_routing_layers
run_hook settings
run_hook top_settings
set lane_table [lane_clock_table]
set block [ord::get_db_block]
hold_links

# Route globally. The router stops with an error on overflow, so a route
# that goes on has none.
global_route -congestion_report_file $reports/5_route.congestion.rpt
estimate_parasitics -global_routing
report_stage 5_global

# Repair on the global routes, and route the changes again. A clock that
# misses by over a tenth of its period is left to the RTL, and hold repair
# may take setup slack.
repair_timing -setup {*}[hook_options top_setup_repair]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
cap_slvt_share $slvt_limit
detailed_placement
check_placement
global_route
estimate_parasitics -global_routing
report_stage 5_global_repaired
report_clocks 5_global_repaired $links
report_clock_sinks 5_global_repaired $lane_table
write_db $results/5_global.odb

# Route in detail on more threads
set_thread_count [flow_env FLOW_ROUTE_THREADS [flow_env FLOW_THREADS 1]]
detailed_route -output_drc $reports/5_route.drc.rpt -verbose 1

# Even out the tree on the extracted wires, where its far leaves come later
# than on the estimate that it was balanced on. Its cells are released for
# this and held against the data repair again after.
set tree_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [regexp {^(ICG|BUF)} [[$inst getMaster] getName]]
      && ![string match link_tx* [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend tree_cells $inst
  }
}
run_hook top_routed_clock_tree
foreach inst $tree_cells {
  $inst setDoNotTouch 1
}
report_clock_sinks 5_routed_tree $lane_table

# Repair setup and hold on extracted wires, where the tree's own wires show,
# route the changes and count the violations again
run_hook top_routed_repair
set_thread_count [flow_env FLOW_THREADS 1]

# Give each link the slowest flavour of its buffer cell that keeps its
# forwarded clock under the ceiling at SS. In shift the link outputs must
# hold past the top's mean clock at FF, where the lanes' registers come
# earlier than the top's, and every picosecond of the buffers counts.
set db [ord::get_db]
foreach {clock_port data_ports} $links {
  regexp {^tx([0-9]+)_clk$} $clock_port -> lane
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match link_tx${lane}_* [$inst getName]] && ![string match *_afull [$inst getName]]} {
      lappend buffers $inst
    }
  }
  set port [get_ports $clock_port]
  set half [expr {[get_property [lindex [get_property $port clocks] 0] period] / 2.0}]
  set chosen [lindex $link_buffer_flavours 0]
  foreach flavour $link_buffer_flavours {
    foreach buffer $buffers {
      $buffer setDoNotTouch 0
      $buffer swapMaster [$db findMaster $flavour]
      $buffer setDoNotTouch 1
    }
    set latency [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall] - $half)}]
    if {$latency > $link_clock_ceiling} {
      break
    }
    set chosen $flavour
  }
  foreach buffer $buffers {
    $buffer setDoNotTouch 0
    $buffer swapMaster [$db findMaster $chosen]
    $buffer setDoNotTouch 1
  }
  set latency [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall] - $half)}]
  flow_note [format "link %d: %d buffers of %s, %s at %.1f ps" $lane [llength $buffers] $chosen $clock_port $latency]
}
set violations [route_violations $reports/5_route.drc.rpt]
set antennas [check_antennas -report_file $reports/5_route.antenna.rpt]
flow_note "detailed route: $violations violations, $antennas antenna violations"

set channel [open $reports/5_route.summary w]
puts $channel "overflow 0"
puts $channel "drc_violations $violations"
puts $channel "antenna_violations $antennas"
close $channel
save_stage 5_route
