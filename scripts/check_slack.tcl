#!/usr/bin/env tclsh
# Placed slack check
#
# Usage: check_slack.tcl BUILD LEVEL.. ; a level whose placement misses
# setup fails unless signoff/pending lists flow.LEVEL.setup

lassign $argv build
set levels [lrange $argv 1 end]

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

set failed 0
foreach level $levels {
  set summary $build/$level/reports/3_place.summary
  if {![file exists $summary]} {
    puts "slack: FAIL $level: no placement summary ($summary)"
    incr failed
    continue
  }
  set channel [open $summary]
  array unset figure
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
      set figure([lindex $line 0]) [lindex $line 1]
    }
  }
  close $channel
  set text [format "%s placed at SS: WNS %.1f ps, TNS %.1f ps" $level $figure(setup_wns_ps) $figure(setup_tns_ps)]
  if {$figure(setup_wns_ps) >= 0} {
    puts "slack: pass $text"
  } elseif {[lsearch -exact $pending flow.$level.setup] >= 0} {
    puts "slack: open $text (pending as flow.$level.setup)"
  } else {
    puts "slack: FAIL $text"
    incr failed
  }
}
exit [expr {$failed > 0}]
