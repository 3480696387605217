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

# Launch buffers tried at the strongest tree buffer, for the most missed
# paths first, and buffers of the latest branches, for the most late
# registers first; the clock pins' slew bound at SS, where run 41's worst pin
# read 67.4 ps against 62.0 ps at TT, so that 60 ps at SS keeps TT about
# 5 ps under sign-off's 60 ps; the buffer past the tree's list for a leaf
# that is already the strongest of it; and the rounds of leakage recovery,
# by setup slack at SS, with the margin that a swapped cell keeps and the
# slew that its nets may reach, 20 ps under the libraries' 320 ps: without
# that bound sign-off read three pins of run 43's first layout over the
# limit, up to 335.8 ps, behind cells that had gone to LVT
set launch_trials 20
set late_trials 12
set late_gated_trials 16
set clock_gate_strong ICGx4_ASAP7_75t_SL
set early_register_span 95.0
set early_trials 150
set clock_pin_slew_ss 60.0
set clock_strongest_buffer BUFx16f_ASAP7_75t_SL
set leakage_thresholds {100 70 50 40 30 20 15}
set leakage_margin 5.0
set leakage_slew_bound 300.0

# Floor of the lanes' register arrival at SS, under which a lane's clock
# is delayed: it takes the four lanes of eye 1 (558 to 569 ps on run 41's
# layout) one buffer later each, and leaves eye 0 (586 to 607 ps), whose
# link outputs hold in shift and whose forwarded clocks stand nearest their
# ceiling, as built
set lane_register_floor 590.0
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

# Tree cells from a sink's clock pin up to the root, nearest first
proc clock_chain {inst} {
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set net [$iterm getNet]
    }
  }
  set chain {}
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set input A
    } elseif {[string match ICG* $master]} {
      set input CLK
    } else {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm $input] getNet]
  }
  return $chain
}

# Useful skew at the launch side. A missed path whose launch branch holds a
# weak tree buffer comes earlier at its start once that buffer is upsized:
# on run 41's layout the worst path left bank 16 through a BUFx4 of the
# banks' branch that drove eight leaves at 74 ps of slew, 70 ps of delay,
# and was captured 100 ps earlier on a branch of its own. Each such buffer
# on the launch branch alone, below the point that it shares with the
# capture branch and behind a clock gate, is tried at the strongest clock
# buffer, most missed paths
# first, in a trial that is placed, routed and extracted, and kept only if
# setup gets better, hold stays met and the top's registers stay within the
# arrivals that they spanned: without that bound the upsizing put the
# earliest 16 ps earlier and widened the skew by 9 ps on run 41's layout.
# Paths into the same subtree lose what its start gains, and the trial's
# timing judges that.
# Earliest and latest clock arrival of the top's own registers at SS
proc register_clock_range {} {
  set low 1e9
  set high -1e9
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {$master eq $::bank_master || $master eq $::lane_master
        || [lsearch [get_property [get_property $pin clocks] name] core_clk] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

proc speed_launch_clocks {follow trial limit} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set strong [$db findMaster [lindex $::clock_buffers end]]
  set weight [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
    set start [$block findInst [get_full_name [get_property [get_property $path startpoint] instance]]]
    set end [$block findInst [get_full_name [get_property [get_property $path endpoint] instance]]]
    if {$start eq "NULL" || $end eq "NULL"} {
      continue
    }
    set capture [clock_chain $end]
    set launch [clock_chain $start]
    foreach cell $launch {
      if {[lsearch -exact $capture $cell] >= 0} {
        break
      }
      # Only buffers behind a clock gate: the free tree runs in the idle
      # window too, and a stronger buffer there raises idle power as much
      # as load power
      set gated 0
      foreach above [lrange $launch [expr {[lsearch -exact $launch $cell] + 1}] end] {
        if {[string match ICG* [[$above getMaster] getName]]} {
          set gated 1
        }
      }
      if {$gated && [string match BUF* [[$cell getMaster] getName]] && [$cell getMaster] ne $strong} {
        dict incr weight [$cell getName]
      }
    }
  }
  {*}$follow
  set kept 0
  set tried 0
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $weight] {
    if {$tried >= $limit} {
      break
    }
    incr tried
    lassign [timing_state] wns tns hold
    lassign [register_clock_range] low high
    set inst [$block findInst $name]
    set old [[$inst getMaster] getName]
    {*}$trial begin
    $inst setDoNotTouch 0
    $inst swapMaster $strong
    $inst setDoNotTouch 1
    {*}$follow
    lassign [timing_state] new_wns new_tns new_hold
    lassign [register_clock_range] new_low new_high
    set better [expr {$new_wns > $wns + 0.5 || ($new_wns >= $wns - 0.2 && $new_tns > $tns + 0.5)}]
    if {$better && $new_hold >= 0.0 && $new_low >= $low - 0.5 && $new_high <= $high + 0.5} {
      {*}$trial keep
      incr kept
      set verdict kept
    } else {
      {*}$trial undo
      {*}$follow
      set verdict "taken back"
    }
    flow_note [format "launch buffer %s (%s, %d missed paths) to %s: setup %.1f to %.1f ps (TNS %.1f to %.1f), hold %.1f to %.1f ps, registers %.1f to %.1f ps after %.1f to %.1f ps, %s" \
      $name $old $count [$strong getName] $wns $new_wns $tns $new_tns $hold $new_hold $new_low $new_high $low $high $verdict]
  }
  return $kept
}

set sped [speed_launch_clocks hook_top_eco_follow hook_top_eco_trial $launch_trials]
flow_note "launch clock buffers upsized: $sped"

# Earlier clocks for the latest registers. Routing put whole branches of
# the tree up to 60 ps later than the estimate that it was balanced on
# (run 41: the top's registers at 566 to 623 ps after the tree, 561 to
# 683 ps routed), which sets the insertion and the skew. The weak buffers
# on the clock path of the latest register, nearest first, are tried at the
# strongest tree buffer, each kept if the latest arrival comes earlier,
# setup is no worse by more than half a picosecond, TNS by no more than the
# bound, and hold stays met; then the latest register is found again.
proc latest_register {} {
  set latest ""
  set high -1e9
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {$master eq $::bank_master || $master eq $::lane_master
        || [lsearch [get_property [get_property $pin clocks] name] core_clk] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $high} {
      set high $arrival
      set latest $pin
    }
  }
  return $latest
}

proc speed_late_branches {follow trial limit tns_bound {gated 0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set strong [$db findMaster [lindex $::clock_buffers end]]
  set strong_gate [$db findMaster $::clock_gate_strong]
  set tried {}
  set kept 0
  {*}$follow
  while {[llength $tried] < $limit} {
    set pin [latest_register]
    set candidate NULL
    set chain [clock_chain [$block findInst [get_full_name [get_property $pin instance]]]]
    for {set index 0} {$index < [llength $chain]} {incr index} {
      set cell [lindex $chain $index]
      set master [[$cell getMaster] getName]
      if {[lsearch -exact $tried [$cell getName]] >= 0} {
        continue
      }
      if {!$gated} {
        if {[string match BUF* $master] && [$cell getMaster] ne $strong} {
          set candidate $cell
          set target $strong
          break
        }
        continue
      }
      # Behind a gate only: a weak gate itself, or a buffer that a gate feeds
      if {[regexp {^ICGx[123]_} $master]} {
        set candidate $cell
        set target $strong_gate
        break
      }
      set behind 0
      foreach above [lrange $chain [expr {$index + 1}] end] {
        if {[string match ICG* [[$above getMaster] getName]]} {
          set behind 1
        }
      }
      if {$behind && [string match BUF* $master] && [$cell getMaster] ne $strong} {
        set candidate $cell
        set target $strong
        break
      }
    }
    if {$candidate eq "NULL"} {
      flow_note "late branch: no weak cell left on the clock path of [get_full_name $pin]"
      break
    }
    set name [$candidate getName]
    lappend tried $name
    lassign [timing_state] wns tns hold
    lassign [register_clock_range] low high
    set old [[$candidate getMaster] getName]
    {*}$trial begin
    $candidate setDoNotTouch 0
    $candidate swapMaster $target
    $candidate setDoNotTouch 1
    {*}$follow
    lassign [timing_state] new_wns new_tns new_hold
    lassign [register_clock_range] new_low new_high
    if {$new_high < $high - 0.5 && $new_low >= $low - 0.5 && $new_wns >= $wns - 0.5
        && $new_tns >= $tns - $tns_bound && $new_hold >= 0.0} {
      {*}$trial keep
      incr kept
      set verdict kept
    } else {
      {*}$trial undo
      {*}$follow
      set verdict "taken back"
    }
    flow_note [format "late branch %s (%s) above %s to %s: registers %.1f to %.1f ps after %.1f to %.1f ps, setup %.1f to %.1f ps (TNS %.1f to %.1f), hold %.1f to %.1f ps, %s" \
      $name $old [get_full_name $pin] [$target getName] $new_low $new_high $low $high $wns $new_wns $tns $new_tns $hold $new_hold $verdict]
  }
  return $kept
}

set late [speed_late_branches hook_top_eco_follow hook_top_eco_trial $late_trials 200.0]
flow_note "late clock branches upsized: $late"

# Then, behind the gates alone, the weak gates and buffers above the latest
# registers. After the first trials the latest registers of run 43's layout
# stood behind an ICGx2 of 78.7 ps (tile_rsp_coef, 668.4 ps at SS) and
# BUFx4 leaves of 35 ps behind gates. A gate goes to the flow's strong gate,
# a buffer to the strongest tree buffer; a cell behind a gate toggles only
# while the gate is open, so the idle window's power does not rise.
set late_gated [speed_late_branches hook_top_eco_follow hook_top_eco_trial $late_gated_trials 200.0 1]
flow_note "late gated branches upsized: $late_gated"

# Later clocks for the earliest registers. Once the latest branches have
# come earlier, the span of the top's registers is set at its low end by a
# few subtrees that the tree reaches first (run 43: 979 of 22,660 registers
# under 575 ps at SS, behind 124 drivers, most of them clock gates of eight
# registers, from 560.7 ps, against the latest at 668.4 ps). Each subtree
# whose registers all arrive under the floor, the latest arrival less the
# span aimed at, and that clocks no bank or lane, gets a delay buffer at
# its highest such cell, earliest subtree first, in a trial kept if its
# registers come later, the latest register does not, setup is no worse by
# more than 0.1 ps, TNS by no more than the bound, and hold stays met.
# Paths out of a delayed register lose what its clock comes later, and the
# trial's timing judges that. The span aimed at is run 39's skew within the
# top, 98.0 ps, less 3 ps for what the checks' readings differ from the
# flow's.

# Clock pins of the top's own registers below each tree cell, and the cells
# that clock a bank or a lane
proc clock_subtrees {} {
  set sinks [dict create]
  set macros [dict create]
  set block [ord::get_db_block]
  foreach pin [all_registers -clock_pins] {
    if {[lsearch [get_property [get_property $pin clocks] name] core_clk] < 0} {
      continue
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    set macro [expr {$master eq $::bank_master || $master eq $::lane_master}]
    foreach cell [clock_chain $inst] {
      if {$macro} {
        dict set macros [$cell getName] 1
      } else {
        dict lappend sinks [$cell getName] $pin
      }
    }
  }
  return [list $sinks $macros]
}

proc subtree_range {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# The highest cell of each clock chain whose registers all arrive under the
# floor and that clocks no bank or lane, with the earliest of its registers
proc early_subtrees {floor skip} {
  set block [ord::get_db_block]
  lassign [clock_subtrees] sinks macros
  set candidates [dict create]
  set ranges [dict create]
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival >= $floor} {
      continue
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [lsearch [get_property [get_property $pin clocks] name] core_clk] < 0} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master eq $::bank_master || $master eq $::lane_master} {
      continue
    }
    set top ""
    foreach cell [clock_chain $inst] {
      set name [$cell getName]
      if {[dict exists $macros $name]} {
        break
      }
      if {![dict exists $ranges $name]} {
        dict set ranges $name [subtree_range [dict get $sinks $name]]
      }
      if {[lindex [dict get $ranges $name] 1] >= $floor} {
        break
      }
      set top $name
    }
    if {$top ne "" && [lsearch -exact $skip $top] < 0} {
      dict set candidates $top [list [lindex [dict get $ranges $top] 0] [dict get $sinks $top]]
    }
  }
  return $candidates
}

# Where a subtree's delay goes: after a clock gate, on its output net, or
# before a buffer that a gate feeds; either toggles only while the gate is
# open. A buffer of the free tree gets none, since a delay there would run
# in the idle window too, whose power stands within 0.03 mW of its bound
# on run 43's layout
proc early_delay_loads {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/GCLK]] -filter "direction == input"]
  }
  foreach above [clock_chain $inst] {
    if {[string match ICG* [[$above getMaster] getName]]} {
      return [get_pins [$inst getName]/A]
    }
  }
  return ""
}

# Passes over the subtrees under the floor, earliest first, until none is
# left that has not been tried twice or the trials run out. A delay shifts
# the load of its parent net, so that a sibling comes a picosecond or so
# earlier (run 43's layout: up to 1.4 ps): a trial may let the earliest
# register come up to 2 ps earlier, since that sibling lies under the floor
# and is found again in the next pass
proc delay_early_branches {follow trial span limit tns_bound} {
  set block [ord::get_db_block]
  {*}$follow
  set kept 0
  set tried {}
  set delayed {}
  set pass 0
  while {[llength $tried] < $limit} {
    incr pass
    lassign [register_clock_range] low high
    set floor [expr {$high - $span}]
    set skip {}
    foreach name [lsort -unique $tried] {
      if {[llength [lsearch -all -exact $tried $name]] >= 2 || [lsearch -exact $delayed $name] >= 0} {
        lappend skip $name
      }
    }
    set candidates [early_subtrees $floor $skip]
    flow_note [format "early branches, pass %d: %d subtrees wholly under %.1f ps, registers %.1f to %.1f ps" \
      $pass [dict size $candidates] $floor $low $high]
    if {[dict size $candidates] == 0} {
      break
    }
    set order {}
    dict for {name entry} $candidates {
      lappend order [list [lindex $entry 0] $name]
    }
    foreach pair [lsort -real -index 0 $order] {
      set name [lindex $pair 1]
      if {[llength $tried] >= $limit} {
        break
      }
      lappend tried $name
      set pins [lindex [dict get $candidates $name] 1]
      lassign [timing_state] wns tns hold
      lassign [register_clock_range] low high
      lassign [subtree_range $pins] first last
      set inst [$block findInst $name]
      set load_pins [early_delay_loads $inst]
      if {$load_pins eq ""} {
        flow_note "early branch $name ([llength $pins] registers): on the free tree, not delayed"
        continue
      }
      lassign [$inst getLocation] x y
      {*}$trial begin
      $inst setDoNotTouch 0
      set buffer [insert_buffer -buffer_cell $::clock_delay_buffer -load_pins $load_pins \
        -location [list [um $x] [um $y]] -buffer_name early_delay -net_name early_delay]
      set buffer [$block findInst [get_full_name $buffer]]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      $buffer setDoNotTouch 1
      $inst setDoNotTouch 1
      {*}$follow
      lassign [timing_state] new_wns new_tns new_hold
      lassign [register_clock_range] new_low new_high
      lassign [subtree_range $pins] new_first new_last
      if {$new_first > $first + 0.5 && $new_low >= $low - 2.0 && $new_high <= $high + 0.5
          && $new_wns >= $wns - 0.1 && $new_tns >= $tns - $tns_bound && $new_hold >= 0.0} {
        {*}$trial keep
        incr kept
        lappend delayed $name
        set verdict kept
      } else {
        {*}$trial undo
        {*}$follow
        set verdict "taken back"
      }
      flow_note [format "early branch %s (%d registers): %.1f to %.1f ps after %.1f to %.1f ps, top %.1f to %.1f ps after %.1f to %.1f ps, setup %.1f to %.1f ps (TNS %.1f to %.1f), hold %.1f to %.1f ps, %s" \
        $name [llength $pins] $new_first $new_last $first $last $new_low $new_high $low $high \
        $wns $new_wns $tns $new_tns $hold $new_hold $verdict]
    }
  }
  lassign [register_clock_range] low high
  flow_note [format "early branches: %d of %d trials kept, registers %.1f to %.1f ps" $kept [llength $tried] $low $high]
  # What is left under the floor, and the drivers of those registers
  set left {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set master [get_property [get_property $pin instance] ref_name]
    if {$arrival eq "" || $arrival eq "INF" || $arrival >= $high - $span || $master eq $::bank_master || $master eq $::lane_master
        || [lsearch [get_property [get_property $pin clocks] name] core_clk] < 0} {
      continue
    }
    set chain [clock_chain [$block findInst [get_full_name [get_property $pin instance]]]]
    lappend left [list $arrival [get_full_name $pin] [join [lmap cell [lrange $chain 0 2] {$cell getName}] " < "]]
  }
  flow_note [format "early branches: %d registers left under %.1f ps" [llength $left] [expr {$high - $span}]]
  foreach entry [lrange [lsort -real -index 0 $left] 0 9] {
    lassign $entry arrival pin chain
    flow_note [format "early branches: %.1f ps at %s, behind %s" $arrival $pin $chain]
  }
  return $kept
}

set early [delay_early_branches hook_top_eco_follow hook_top_eco_trial $early_register_span $early_trials 200.0]
flow_note "early clock branches delayed: $early"

# Clock slew at the registers' clock pins. Sign-off bounds it at TT, where
# it reads below SS, and the flow times SS and FF, so the bound is taken at
# SS with the margin that the slew limit's setting gives. The driver of
# each pin over it goes next to its sinks where it drives a few that lie
# together, and is upsized otherwise, in a trial kept only if the pin's
# slew falls under the bound with setup no worse and hold met. On run 41's
# layout one leaf buffer stood 54 um from its only register.
proc clock_pins_over {limit} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew ne "" && $slew ne "INF" && $slew > $limit} {
      lappend over [list $slew $pin]
    }
  }
  return [lsort -real -decreasing -index 0 $over]
}

proc mend_clock_slew {follow trial limit} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set drivers {}
  foreach entry [clock_pins_over $limit] {
    lassign $entry slew pin
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set driver [lindex [clock_chain $inst] 0]
    if {$driver ne "" && [lsearch -exact $drivers $driver] < 0} {
      lappend drivers $driver
    }
  }
  {*}$follow
  set mended 0
  foreach driver $drivers {
    set output [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]]
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
      }
    }
    set pins {}
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        lappend pins $pin
      }
    }
    set worst_before 0.0
    foreach pin $pins {
      set worst_before [expr {max($worst_before, [get_property $pin slew_max_rise])}]
    }
    lassign [timing_state] wns tns hold
    set box_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set box_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    {*}$trial begin
    $driver setDoNotTouch 0
    if {[llength $sinks] <= 4 && [um [expr {$box_x + $box_y}]] < 10.0} {
      set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
      set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      set action [format "moved to %.1f, %.1f um" [um $x] [um $y]]
    } else {
      set bigger [$db findMaster [lindex $::clock_buffers end]]
      if {[$driver getMaster] eq $bigger} {
        set bigger [$db findMaster $::clock_strongest_buffer]
      }
      $driver swapMaster $bigger
      set action "upsized to [$bigger getName]"
    }
    $driver setDoNotTouch 1
    {*}$follow
    set worst_after 0.0
    foreach pin $pins {
      set worst_after [expr {max($worst_after, [get_property $pin slew_max_rise])}]
    }
    lassign [timing_state] new_wns new_tns new_hold
    if {$worst_after <= $limit && $new_wns >= $wns - 0.5 && $new_hold >= 0.0} {
      {*}$trial keep
      incr mended
      set verdict kept
    } else {
      {*}$trial undo
      {*}$follow
      set verdict "taken back"
    }
    flow_note [format "clock slew behind %s (%d sinks): %s, worst pin %.1f to %.1f ps at SS, setup %.1f to %.1f ps, hold %.1f to %.1f ps, %s" \
      [$driver getName] [llength $sinks] $action $worst_before $worst_after $wns $new_wns $hold $new_hold $verdict]
  }
  return $mended
}

# Later clocks for lanes whose registers come early. The tree reaches the
# lanes of eye 1 about 30 ps before those of eye 0 (run 41: registers at
# 534 to 582 ps against 562 to 620 ps at SS), which sets the skew across
# the levels, and in shift their link outputs change before the top's mean
# clock at FF, where the output hold missed by 17.2 ps. A delay buffer goes
# before the clock pin of each lane whose registers arrive under the floor,
# one at a time, in a trial kept if setup is no worse by more than half a
# picosecond, TNS by no more than 500 ps, and hold stays met; the lane's
# outputs into the top lose what its clock comes later, 100 to 310 ps of
# TNS for each lane on run 41's layout, with the worst slack unmoved. The lane's
# links take the same delay on clock and data alike, and the forwarded
# clock stays under its ceiling.
proc lane_register_arrival {lane lane_table} {
  set pin [get_pins $lane/core_clk]
  return [expr {[get_property $pin arrival_max_rise] + [lane_clock_insertion $lane_table [get_property $pin slew_max_rise]]}]
}

proc forwarded_clock_latency {port} {
  set port [get_ports $port]
  set half [expr {[get_property [lindex [get_property $port clocks] 0] period] / 2.0}]
  return [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall] - $half)}]
}

proc delay_early_lanes {follow trial lane_table floor step tns_bound} {
  set block [ord::get_db_block]
  set delayed 0
  {*}$follow
  set lanes {}
  foreach cell [get_cells -filter "ref_name == $::lane_master" *] {
    lappend lanes [get_full_name $cell]
  }
  foreach inst [lsort $lanes] {
    regexp {([0-9]+)$} $inst -> index
    while {[lane_register_arrival $inst $lane_table] + $step <= $floor} {
      set before [lane_register_arrival $inst $lane_table]
      lassign [timing_state] wns tns hold
      {*}$trial begin
      set lane [$block findInst $inst]
      lassign [[$lane findITerm core_clk] getAvgXY] found x y
      set buffer [insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [get_pins $inst/core_clk] \
        -location [list [um $x] [um $y]] -buffer_name lane_clock_delay -net_name lane_clock_delay]
      set buffer [$block findInst [get_full_name $buffer]]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      $buffer setDoNotTouch 1
      {*}$follow
      set after [lane_register_arrival $inst $lane_table]
      set forwarded [forwarded_clock_latency tx${index}_clk]
      lassign [timing_state] new_wns new_tns new_hold
      if {$new_wns >= $wns - 0.5 && $new_tns >= $tns - $tns_bound && $new_hold >= 0.0 && $forwarded <= $::link_clock_ceiling} {
        {*}$trial keep
        incr delayed
        set verdict kept
      } else {
        {*}$trial undo
        {*}$follow
        set verdict "taken back"
      }
      flow_note [format "delay before %s/core_clk: registers %.1f to %.1f ps, tx%s_clk %.1f ps, setup %.1f to %.1f ps (TNS %.1f to %.1f), hold %.1f to %.1f ps, %s" \
        $inst $before $after $index $forwarded $wns $new_wns $tns $new_tns $hold $new_hold $verdict]
      if {$verdict ne "kept"} {
        break
      }
    }
  }
  return $delayed
}

set lane_delays [delay_early_lanes hook_top_eco_follow hook_top_eco_trial $lane_table $lane_register_floor 10.0 500.0]
flow_note "lane clock delay buffers: $lane_delays"

set mended [mend_clock_slew hook_top_eco_follow hook_top_eco_trial $clock_pin_slew_ss]
flow_note "clock slew mended behind $mended drivers"
report_stage 5_eco_delayed
run_hook top_eco_last_repair

# Leakage recovery. Idle power is the free tree's and the leakage of the
# top's cells, whose SLVT share repair raised to a quarter; on run 41's
# layout 57% of the SLVT cells outside the tree had over 30 ps of setup
# slack at SS. Each such cell goes back to its LVT twin, the ones with the
# most slack first, in rounds of falling slack; after each round every
# swapped cell whose slack fell under the margin returns to SLVT. The twin
# has the same outline and pins, so the wires stay.
proc recover_leakage {thresholds margin} {
  set db [ord::get_db]
  set swapped {}
  set before [timing_state]
  foreach threshold $thresholds {
    set round 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {![string match *_SL [$master getName]] || [$inst isDoNotTouch] || [$master isBlock]} {
        continue
      }
      if {[cell_slack $inst] < $threshold} {
        continue
      }
      set twin [$db findMaster [regsub {_SL$} [$master getName] _L]]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        lappend swapped $inst
        incr round
      }
    }
    set back 0
    foreach inst $swapped {
      set name [[$inst getMaster] getName]
      if {[string match *_L $name] && [cell_slack $inst] < $margin} {
        $inst swapMaster [$db findMaster [regsub {_L$} $name _SL]]
        incr back
      }
    }
    lassign [timing_state] wns tns hold
    flow_note [format "leakage recovery at %.0f ps of slack: %d cells to LVT, %d back; setup %.1f ps (TNS %.1f), hold %.1f ps" \
      $threshold $round $back $wns $tns $hold]
  }
  # A twin drives less, so take back each one whose net now has a pin over
  # the slew bound
  set slewed 0
  foreach inst $swapped {
    set name [[$inst getMaster] getName]
    if {[string match *_L $name] && [net_slew $inst] > $::leakage_slew_bound} {
      $inst swapMaster [$db findMaster [regsub {_L$} $name _SL]]
      incr slewed
    }
  }
  set kept 0
  foreach inst $swapped {
    if {[string match *_L [[$inst getMaster] getName]]} {
      incr kept
    }
  }
  flow_note [format "leakage recovery: %d cells back to SLVT for a pin over %.0f ps of slew" $slewed $::leakage_slew_bound]
  lassign $before wns tns hold
  lassign [timing_state] new_wns new_tns new_hold
  flow_note [format "leakage recovery: %d cells on LVT, setup %.1f to %.1f ps (TNS %.1f to %.1f), hold %.1f to %.1f ps" \
    $kept $wns $new_wns $tns $new_tns $hold $new_hold]
  return $kept
}

# Worst slew at SS on the nets that a cell drives
proc net_slew {inst} {
  set slew 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [[$iterm getNet] getName]]] {
      foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && $value ne "INF"} {
          set slew [expr {max($slew, $value)}]
        }
      }
    }
  }
  return $slew
}

proc cell_slack {inst} {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set value [get_property $pin slack_max]
        if {$value ne "" && $value ne "INF"} {
          set slack [expr {min($slack, $value)}]
        }
      }
    }
  }
  return $slack
}

recover_leakage $leakage_thresholds $leakage_margin

extract_parasitics -for_timing -ext_model_file $rules {*}[hook_options top_extraction]
report_stage 5_eco
report_clocks 5_eco $links
report_clock_sinks 5_eco $lane_table
set over [clock_pins_over $clock_pin_slew_ss]
flow_note [format "clock pins over %.0f ps of slew at SS: %d%s" $clock_pin_slew_ss [llength $over] \
  [expr {[llength $over] ? [format ", worst %.1f ps at %s" [lindex $over 0 0] [get_full_name [lindex $over 0 1]]] : ""}]]

set violations [route_violations $reports/5_eco.drc.rpt]
set antennas [check_antennas -report_file $reports/5_eco.antenna.rpt]
flow_note "ECO route: $violations violations, $antennas antenna violations"
save_stage 5_eco
