#!/usr/bin/env tclsh
# Layout figures check
#
# Usage: check_slack.tcl BUILD STAGE LEVEL..
# STAGE 3_place judges setup, STAGE 6_final judges setup and hold of the
# extracted layout together with the routing counts of 5_route. A miss fails
# unless signoff/pending lists flow.LEVEL.ITEM for it.

lassign $argv build stage
set levels [lrange $argv 2 end]

set pending {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(flow\.\S+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $channel
}

# Read one summary into the array named by var; a missing file or an
# unparsed line is a failure
proc read_summary {path var} {
  upvar $var figure
  if {![file exists $path]} {
    return "no summary ($path)"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    set values [lrange $line 1 end]
    if {[llength $values] == 0} {
      return "unparsed line in $path: $line"
    }
    foreach value $values {
      if {![string is double -strict $value]} {
        return "unparsed line in $path: $line"
      }
    }
    set figure([lindex $line 0]) $values
  }
  return ""
}

# Judge one figure against pending
proc judge {level item text ok} {
  global pending failed
  if {$ok} {
    puts "slack: pass $level $text"
  } elseif {[lsearch -exact $pending flow.$level.$item] >= 0} {
    puts "slack: open $level $text (pending as flow.$level.$item)"
  } else {
    puts "slack: FAIL $level $text"
    incr failed
  }
}

switch -- $stage {
  3_place {
    set checks {
      3_place setup_wns_ps setup {>= 0} "placed setup WNS %.1f ps at SS"
    }
  }
  6_final {
    set checks {
      5_route overflow overflow {== 0} "global route overflow %d"
      5_route drc_violations drc {== 0} "router DRC violations %d"
      5_route antenna_violations antenna {== 0} "antenna violations %d"
      6_final setup_wns_ps setup {>= 0} "extracted setup WNS %.1f ps at SS"
      6_final hold_worst_ps hold {>= 0} "extracted worst hold %.1f ps over SS and FF"
    }
  }
  default {
    puts "slack: FAIL unknown stage $stage"
    exit 1
  }
}

set failed 0
foreach level $levels {
  foreach {summary key item test format} $checks {
    array unset figure
    set problem [read_summary $build/$level/reports/$summary.summary figure]
    if {$problem ne ""} {
      puts "slack: FAIL $level: $problem"
      incr failed
      continue
    }
    if {![info exists figure($key)]} {
      puts "slack: FAIL $level: $summary.summary has no $key"
      incr failed
      continue
    }
    set value $figure($key)
    if {[llength $value] != 1} {
      puts "slack: FAIL $level: $key in $summary.summary holds [llength $value] values"
      incr failed
      continue
    }
    judge $level $item [format $format $value] [expr "\$value $test"]
  }
}
puts "slack: [expr {$failed ? {FAIL} : {PASS}}] at $stage"
exit [expr {$failed > 0}]
