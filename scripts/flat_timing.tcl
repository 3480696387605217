# Flat timing across the levels

source scripts/timing_session.tcl
set corner [session_env CHECK_CORNER ss]
set reports [session_env CHECK_REPORTS .]
set path_count 5
set lanes [load_level flat meaford_lsr $corner]
file mkdir $reports

# Pins on the lanes' edges, by direction
set into_lanes {}
set out_of_lanes {}
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    if {[get_property $pin direction] eq "input"} {
      lappend into_lanes $pin
    } else {
      lappend out_of_lanes $pin
    }
  }
}
puts "flat: [llength $into_lanes] lane inputs and [llength $out_of_lanes] lane outputs"

# Whole design, setup and hold
set failed {}
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    session_fail flat "no $check paths found"
  }
  set worst [get_property [lindex $paths 0] slack]
  set tns [total_negative_slack -$side]
  set ends [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]]
  puts [format "flat: %s at %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints, worst path %.1f ps from %s to %s" \
    $check [string toupper $corner] [expr {min(0.0, $worst)}] $tns $ends $worst \
    [get_full_name [get_property [lindex $paths 0] startpoint]] [get_full_name [get_property [lindex $paths 0] endpoint]]]
  puts [format "flat_%s_wns_ps_%s %.1f" $check $corner [expr {min(0.0, $worst)}]]
  puts [format "flat_%s_tns_ps_%s %.1f" $check $corner $tns]
  if {$worst < 0} {
    lappend failed $check
  }
  report_checks -path_delay $side -group_path_count 10 -digits 1 -format full_clock_expanded \
    > $reports/flat_${check}_$corner.rpt
}

# Worst paths that cross a lane's edge, in each direction
foreach {direction pins} [list "into a lane" $into_lanes "out of a lane" $out_of_lanes] {
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -through $pins -path_delay $side -group_path_count $path_count \
      -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      session_fail flat "no $check paths $direction"
    }
    foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
      puts [format "flat: %s %s, %.1f ps: %s to %s" $check $direction [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    set file $reports/flat_${check}_[string map {{ } _} $direction]_$corner.rpt
    report_checks -through $pins -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
      -digits 1 -format full_clock_expanded > $file
  }
}
puts "flat: reports in $reports"

if {[llength $failed]} {
  puts "flat: FAIL at [string toupper $corner], negative [join $failed { and }] slack"
  exit 1
}
puts "flat: PASS at [string toupper $corner], setup and hold met"
