# Clock insertion and skew check

source scripts/timing_session.tcl
set level [session_env CHECK_LEVEL lsr_lane]
set corner [session_env CHECK_CORNER ss]
set insertion_limit 650.0
set forwarded_limit 760.0
set level_skew_limit 60.0
set cross_skew_limit 120.0
load_level clocks $level $corner

# Group the core_clk sinks (register and bank clock pins) by level and lane,
# each with its late arrival
set groups {}
foreach pin [all_registers -clock_pins -rise_clock core_clk -edge_triggered] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival < -1e6 || $arrival > 1e6} {
    session_fail clocks "no clock arrival at [get_full_name $pin]"
  }
  set name [get_full_name $pin]
  set group $level
  if {[regexp {^(u_lane[0-9]+)/} $name -> lane]} {
    set group $lane
  }
  dict lappend groups $group [list $arrival $name]
}
if {[dict size $groups] == 0} {
  session_fail clocks "no core_clk sinks found"
}

set failed {}
proc judge {name value limit text} {
  set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
  puts [format "clocks: %s %s: %.1f ps against %.0f ps, %s" $verdict $name $value $limit $text]
  if {$verdict eq "FAIL"} {
    lappend ::failed $name
  }
}

proc spread {sinks} {
  set sorted [lsort -real -index 0 $sinks]
  return [list [lindex $sorted 0] [lindex $sorted end] [llength $sorted]]
}

# Insertion and skew within each group
set everything {}
set lane_sinks {}
dict for {group sinks} $groups {
  lassign [spread $sinks] first last count
  set skew [expr {[lindex $last 0] - [lindex $first 0]}]
  set text [format "%d sinks from %.1f (%s) to %.1f ps (%s)" $count [lindex $first 0] [lindex $first 1] \
    [lindex $last 0] [lindex $last 1]]
  judge "insertion $group" [lindex $last 0] $insertion_limit $text
  judge "skew within $group" $skew $level_skew_limit $text
  puts [format "clocks_insertion_ps_%s_%s %.1f" [string map {u_ {}} $group] $corner [lindex $last 0]]
  puts [format "clocks_skew_ps_%s_%s %.1f" [string map {u_ {}} $group] $corner $skew]
  lappend everything {*}$sinks
  if {$group ne $level} {
    lappend lane_sinks {*}$sinks
  }
}

# Skew across the levels: every sink of the top and its lanes together
if {$level eq "meaford_lsr"} {
  if {[dict size $groups] != 9} {
    session_fail clocks "sinks in [dict size $groups] groups, not the top and 8 lanes"
  }
  lassign [spread $lane_sinks] first last count
  puts [format "clocks: note, the %d sinks of all lanes lie from %.1f to %.1f ps (%.1f ps apart)" \
    $count [lindex $first 0] [lindex $last 0] [expr {[lindex $last 0] - [lindex $first 0]}]]
  lassign [spread $everything] first last count
  set skew [expr {[lindex $last 0] - [lindex $first 0]}]
  judge "skew across levels" $skew $cross_skew_limit \
    [format "%d sinks from %.1f (%s) to %.1f ps (%s)" $count [lindex $first 0] [lindex $first 1] \
      [lindex $last 0] [lindex $last 1]]
  puts [format "clocks_skew_ps_across_%s %.1f" $corner $skew]
}

# Forwarded clocks at their pins, both edges, each from its own edge
set forwarded 0
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  set pin [get_property $clock sources]
  set fall_time [session_time [lindex [$clock waveform] 1]]
  set rise [get_property $pin arrival_max_rise]
  set fall [expr {[get_property $pin arrival_max_fall] - $fall_time}]
  set latest [expr {max($rise, $fall)}]
  judge "[get_full_name $clock] at [get_full_name $pin]" $latest $forwarded_limit \
    [format "rise %.1f ps, fall %.1f ps" $rise $fall]
  puts [format "clocks_forwarded_ps_%s_%s %.1f" [get_full_name $clock] $corner $latest]
  incr forwarded
}
set wanted [expr {$level eq "lsr_lane" ? 1 : 8}]
if {$forwarded != $wanted} {
  session_fail clocks "$forwarded forwarded clocks, not $wanted"
}

if {[llength $failed]} {
  puts "clocks: FAIL at [string toupper $corner], [llength $failed] over: [join $failed {, }]"
  exit 1
}
puts "clocks: PASS at [string toupper $corner], [llength $everything] sinks and $forwarded forwarded clocks within the limits"
