#!/usr/bin/env tclsh
# Cell counts of a netlist
#
# Usage: count_cells.tcl NETLIST.v

set netlist [lindex $argv 0]

# Read cell sizes from the kit's cell views
array set size {}
foreach lef $env(FLOW_CELL_LEFS) {
  set channel [open $lef]
  set macro ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
      continue
    }
    if {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      set size($macro) [expr {$width * $height}]
      set macro ""
    }
  }
  close $channel
}

# Count instances by cell
array set count {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> cell] ||
      [regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(\s*\.} $line -> cell]} {
    if {$cell ne "module"} {
      incr count($cell)
    }
  }
}
close $channel

set cells 0
set registers 0
set gates 0
set area 0.0
array set by_vt {R 0 L 0 SL 0}
set macros {}
foreach cell [array names count] {
  set n $count($cell)
  if {![info exists size($cell)]} {
    lappend macros "$cell $n"
    continue
  }
  incr cells $n
  set area [expr {$area + $n * $size($cell)}]
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $cell]} {
    incr registers $n
  }
  if {[regexp {^ICG} $cell]} {
    incr gates $n
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
    incr by_vt($vt) $n
  }
}

puts "cells $cells"
puts "registers $registers"
puts "clock_gates $gates"
puts [format "area_um2 %.1f" $area]
foreach vt {R L SL} name {rvt lvt slvt} {
  puts [format "%s_pct %.1f" $name [expr {$cells ? 100.0 * $by_vt($vt) / $cells : 0}]]
}
foreach macro [lsort $macros] {
  puts "macro [join $macro { }]"
}
