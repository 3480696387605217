#!/usr/bin/env tclsh
# SLVT share of a netlist

set limit 25.0
set macros {fakeram_256x128}
set physical {^(FILLER|TAPCELL|DECAP)}
set keywords {input output inout wire reg tri wand wor supply0 supply1 assign parameter localparam defparam integer genvar}

proc fail {message} {
  puts "slvt: FAIL, $message"
  exit 1
}

if {[llength $argv] == 0} {
  fail "no netlist given"
}

# Count the instances of each master in every module
array set uses {}
set modules {}
foreach netlist $argv {
  if {![file readable $netlist]} {
    fail "can't read $netlist"
  }
  puts "slvt: reading $netlist"
  set channel [open $netlist]
  set text [read $channel]
  close $channel

  # Drop escaped names, comments and directives, which may hold a semicolon
  regsub -all {\\\S+} $text { escaped } text
  regsub -all {/\*([^*]|\*+[^*/])*\*+/} $text { } text
  regsub -all {//[^\n]*} $text {} text
  regsub -all -line {^\s*`.*$} $text {} text
  regsub -all {\mendmodule\M} $text {;endmodule;} text

  set module ""
  foreach statement [split $text ";"] {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)} $statement -> first]} {
      if {[string trim $statement] ne "" && $module ne ""} {
        fail "can't parse '[string range [string trim $statement] 0 60]' in $netlist"
      }
      continue
    }
    if {$first eq "module"} {
      if {![regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $statement -> module]} {
        fail "can't parse a module header in $netlist"
      }
      if {$module in $modules} {
        fail "module $module is defined twice"
      }
      lappend modules $module
      continue
    }
    if {$first eq "endmodule"} {
      set module ""
      continue
    }
    if {$first in $keywords} {
      continue
    }
    if {$module eq ""} {
      fail "statement outside a module in $netlist: '[string range [string trim $statement] 0 60]'"
    }

    # One master may name several instances, separated by commas
    set count [expr {1 + [regexp -all {\)\s*,\s*[A-Za-z_]} $statement]}]
    if {![info exists uses($module,$first)]} {
      set uses($module,$first) 0
    }
    incr uses($module,$first) $count
  }
}

# Sort each module's masters into cells by flavour, left-out cells, macros and submodules
foreach module $modules {
  foreach key {R L SL physical macro} {
    set own($module,$key) 0
  }
  set children($module) {}
}
set instantiated {}
foreach key [array names uses] {
  lassign [split $key ,] module master
  set count $uses($key)
  if {[regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
    if {[regexp $physical $base]} {
      incr own($module,physical) $count
    } else {
      incr own($module,$flavour) $count
    }
  } elseif {$master in $macros} {
    incr own($module,macro) $count
  } elseif {$master in $modules} {
    lappend children($module) $master $count
    lappend instantiated $master
  } else {
    fail "module $module instantiates $master, which is neither a cell, a macro nor a module of the netlists"
  }
}

# Add up a module with everything below it
proc total {module} {
  global own children
  foreach key {R L SL physical macro} {
    set sum($key) $own($module,$key)
  }
  foreach {child count} $children($module) {
    set below [total $child]
    foreach key {R L SL physical macro} {
      incr sum($key) [expr {$count * [dict get $below $key]}]
    }
  }
  return [array get sum]
}

proc share {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

# Report each module, then the whole design
foreach module $modules {
  set cells [expr {$own($module,R) + $own($module,L) + $own($module,SL)}]
  set below ""
  foreach {child count} $children($module) {
    append below ", $count $child"
  }
  puts [format "slvt: %s: %d cells (RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%), %d fillers, taps and decaps left out, %d macros%s" \
    $module $cells [share $own($module,R) $cells] [share $own($module,L) $cells] [share $own($module,SL) $cells] \
    $own($module,physical) $own($module,macro) $below]
}

set roots {}
foreach module $modules {
  if {$module ni $instantiated} {
    lappend roots $module
  }
}
if {[llength $roots] != 1} {
  fail "the netlists hold [llength $roots] designs ([join $roots {, }]), not one"
}
set design [lindex $roots 0]
set sum [total $design]
set cells [expr {[dict get $sum R] + [dict get $sum L] + [dict get $sum SL]}]
if {$cells == 0} {
  fail "$design has no cells"
}
set slvt [share [dict get $sum SL] $cells]
puts [format "slvt: %s with every instance: %d cells, %d of them SLVT, %d fillers, taps and decaps left out" \
  $design $cells [dict get $sum SL] [dict get $sum physical]]
puts [format "slvt_pct %.1f" $slvt]
if {$slvt > $limit} {
  fail [format "SLVT is %.1f%% of the cells of %s, over the limit of %.0f%%" $slvt $design $limit]
}
puts [format "slvt: PASS, %.1f%% against the limit of %.0f%%" $slvt $limit]
