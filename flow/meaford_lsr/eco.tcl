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
report_stage 5_eco_repaired

# Useful skew at clock gates. A setup miss at a gate's enable, or at a
# register right behind a gate, gains what the gate's clock comes later:
# the tree reaches a gate with a large subtree long before its registers
# (the fetcher's gate at 337 ps on run 38's layout, its registers from
# 578 ps). Each such gate gets one delay buffer before its clock pin, in a
# trial that is placed, routed and extracted, and kept only if setup gets
# better and hold stays met; the last repair brings hold back to its margin.
# The subtree comes later by the buffer's delay, so the gate's registers
# launch later too, and the trial's timing judges that.
proc clock_gate_of_end {pin} {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst getName]
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set net [$iterm getNet]
    }
  }
  # Up through at most four clock buffers
  for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc timing_state {} {
  return [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

proc delay_gate_clocks {follow trial} {
  set block [ord::get_db_block]
  set gates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
    set gate [clock_gate_of_end [get_property $path endpoint]]
    if {$gate ne "" && [lsearch $gates $gate] < 0} {
      lappend gates $gate
    }
  }
  {*}$follow
  set kept 0
  foreach gate $gates {
    lassign [timing_state] wns tns hold
    {*}$trial begin
    set inst [$block findInst $gate]
    lassign [$inst getLocation] x y
    $inst setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [get_pins $gate/CLK] \
      -location [list [um $x] [um $y]] -buffer_name gate_delay -net_name gate_delay]
    set buffer [$block findInst [get_full_name $buffer]]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    $buffer setDoNotTouch 1
    $inst setDoNotTouch 1
    {*}$follow
    lassign [timing_state] new_wns new_tns new_hold
    set better [expr {$new_wns > $wns + 0.5 || ($new_wns >= $wns - 0.2 && $new_tns > $tns + 0.5)}]
    if {$better && $new_hold >= 0.0} {
      {*}$trial keep
      incr kept
      set verdict kept
    } else {
      {*}$trial undo
      {*}$follow
      set verdict "taken back"
    }
    flow_note [format "delay before %s: setup %.1f to %.1f ps (TNS %.1f to %.1f), hold %.1f to %.1f ps, %s" \
      $gate $wns $new_wns $tns $new_tns $hold $new_hold $verdict]
  }
  return $kept
}

set delayed [delay_gate_clocks hook_top_eco_follow hook_top_eco_trial]
flow_note "clock gates delayed: $delayed"
report_stage 5_eco_delayed
run_hook top_eco_last_repair

extract_parasitics -for_timing -ext_model_file $rules {*}[hook_options top_extraction]
report_stage 5_eco
report_clocks 5_eco $links
report_clock_sinks 5_eco $lane_table

set violations [route_violations $reports/5_eco.drc.rpt]
set antennas [check_antennas -report_file $reports/5_eco.antenna.rpt]
flow_note "ECO route: $violations violations, $antennas antenna violations"
save_stage 5_eco
