# Idle-to-load power check

source scripts/timing_session.tcl
set level [session_env CHECK_LEVEL meaford_lsr]
set corner [session_env CHECK_CORNER tt]
set runs [session_env CHECK_POWER_DIR .]
set reports [session_env CHECK_REPORTS $runs]
set limit 15.0
set scope [session_env CHECK_SAIF_SCOPE [expr {$level eq "lsr_lane" ? "power_dump_tb bench dut u_lane0" : "power_dump_tb bench dut"}]]
foreach window {load idle} {
  foreach file [list $runs/$window.log $runs/$window.saif] {
    if {![file readable $file]} {
      session_fail power "can't read $file"
    }
  }
}
load_level power $level $corner
set period_ns [expr {[get_property [get_clocks core_clk] period] / [session_time 1e-9]}]

# Read a window's activity: the simulator's log gives the window, and its
# SAIF the high time and toggles of every net under the scope, as the duty
# and the toggles per core_clk period. The dump starts at the window, so its
# times and toggles count from there; its duration counts from zero and is
# not used.
proc read_window {window} {
  set channel [open $::runs/$window.log]
  set text [read $channel]
  close $channel
  if {![regexp {POWER window ([0-9.]+) to ([0-9.]+) ns} $text -> from to]} {
    session_fail power "no window in $::runs/$window.log"
  }
  set length [expr {$to - $from}]
  set cycles [expr {$length / $::period_ns}]

  set nets {}
  set stack {}
  set scale ""
  set channel [open $::runs/$window.saif]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\(TIMESCALE\s+([0-9]+)\s*(fs|ps|ns|us)\)} $line -> number unit]} {
      set scale [expr {$number * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
    } elseif {[regexp {^\s*\(INSTANCE\s+(\S+)\s*$} $line -> name]} {
      lappend stack [string map {\\ {}} $name]
    } elseif {[regexp {^\s*\(NET\s*$} $line]} {
      lappend stack ""
    } elseif {[regexp {^\s*\)\s*$} $line]} {
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^\s*\((\S+)\s+\(T0 [0-9]+\)\s*\(T1 ([0-9]+)\).*\(TC ([0-9]+)\)\)} $line -> name high toggles]} {
      set path [lrange $stack 0 end-1]
      if {$scale ne "" && [lrange $path 0 [expr {[llength $::scope] - 1}]] eq $::scope} {
        set key [join [concat [lrange $path [llength $::scope] end] [list [string map {\\ {}} $name]]] .]
        dict set nets $key [list [expr {min(1.0, $high * $scale / $length)}] [expr {$toggles / $cycles}]]
      }
    }
  }
  close $channel
  if {[dict size $nets] == 0} {
    session_fail power "no nets under [join $::scope /] in $::runs/$window.saif"
  }
  puts [format "power: %s window %.0f to %.0f ns, %d nets under %s" $window $from $to [dict size $nets] \
    [join $::scope /]]
  return $nets
}

# Registers by their output. Synthesis keeps each register under its RTL
# name with a suffix for its kind, so the RTL net gives the output's
# toggles; the QN output is high while the register holds 0.
set targets {}
set named {}
set unnamed 0
set registers [all_registers -cells -edge_triggered]
foreach cell $registers {
  if {[get_property $cell is_memory]} {
    continue
  }
  set name [string map {/ .} [get_full_name $cell]]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {![regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> rtl] || [llength $outputs] != 1} {
    incr unnamed
    continue
  }
  set pin [lindex $outputs 0]
  lappend targets [list $pin $rtl [expr {[get_property $pin lib_pin_name] eq "QN"}]]
  dict set named $name 1
}

# Cells that the RTL places itself (clock gates, banks, synchronizer
# cells) keep their instance names, so each output takes its own net
set load [read_window load]
set instances {}
dict for {key value} $load {
  dict set instances [string range $key 0 [expr {[string last . $key] - 1}]] 1
}
set placed 0
foreach cell [get_cells -hierarchical *] {
  set name [string map {/ .} [get_full_name $cell]]
  if {![dict exists $instances $name] || [dict exists $named $name] || [get_property $cell is_hierarchical]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set key $name.[get_property $pin lib_pin_name]
    if {[dict exists $load $key]} {
      lappend targets [list $pin $key 0]
    }
  }
  incr placed
}
puts "power: [llength $targets] outputs to annotate, of registers and of $placed cells that the RTL places; $unnamed registers without an RTL name"

# Give every target and input port its window's activity; the clocks keep
# theirs, and every other net gets its activity propagated from these
proc annotate {nets} {
  set done 0
  set missing {}
  foreach target $::targets {
    lassign $target pin key inverted
    if {![dict exists $nets $key]} {
      lappend missing $key
      continue
    }
    lassign [dict get $nets $key] duty activity
    if {$inverted} {
      set duty [expr {1.0 - $duty}]
    }
    set_power_activity -pins $pin -activity $activity -duty $duty -clock core_clk
    incr done
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  set ports 0
  foreach port [all_inputs] {
    set key [get_full_name $port]
    if {[dict exists $nets $key] && $key ni $clock_ports} {
      lassign [dict get $nets $key] duty activity
      set_power_activity -input_ports $port -activity $activity -duty $duty -clock core_clk
      incr ports
    }
  }
  return [list $done $ports $missing]
}

# Standard-cell power of a window: every group but the macros
proc cell_power {nets} {
  lassign [annotate $nets] done ports missing
  with_output_to_variable text {report_power -digits 6}
  set groups {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage sum]} {
      dict set groups $group $sum
    }
  }
  if {![dict exists $groups Total]} {
    session_fail power "no total in the power report"
  }
  set macro [expr {[dict exists $groups Macro] ? [dict get $groups Macro] : 0.0}]
  return [list $done $ports $missing $groups [expr {[dict get $groups Total] - $macro}]]
}

puts "power: note, the RTL testbench gives the activity of register outputs, cells that the RTL places and input ports; clocks follow their definitions, and every other net, the enables of inferred clock gates among them, is propagated by the timer"
# Standard-cell power by unit, and of the level's own cells, its clock tree
# among them
proc unit_power {} {
  set cells {}
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && ![get_property $cell is_memory]} {
      lappend cells $cell
    }
  }
  with_output_to_variable text {report_power -instances $cells -digits 9}
  set units {}
  foreach line [split $text \n] {
    if {[regexp {^\s*\S+\s+\S+\s+\S+\s+([0-9.eE+-]+)\s+(\S+)$} $line -> total name]} {
      set unit [lindex [split $name ./] 0]
      if {![regexp {^u_[a-z_]+[0-9]*$} $unit]} {
        set unit $::level
      }
      if {![dict exists $units $unit]} {
        dict set units $unit 0.0
      }
      dict set units $unit [expr {[dict get $units $unit] + $total}]
    }
  }
  set parts {}
  foreach {unit total} [lsort -stride 2 -index 1 -real -decreasing $units] {
    if {$total >= 1e-5} {
      lappend parts [format "%s %.2f mW" $unit [expr {1e3 * $total}]]
    }
  }
  return [join $parts {, }]
}

set results {}
foreach window {load idle} {
  if {$window eq "load"} {
    set nets $load
  } else {
    set nets [read_window idle]
  }
  lassign [cell_power $nets] done ports missing groups cells
  puts [format "power: %s, %d outputs and %d input ports annotated, %d outputs not in the dump%s" \
    $window $done $ports [llength $missing] [expr {[llength $missing] ? " (such as [lrange $missing 0 2])" : ""}]]
  set parts {}
  dict for {group value} $groups {
    lappend parts [format "%s %.3f mW" $group [expr {1e3 * $value}]]
  }
  puts "power: $window at [string toupper $corner], [join $parts {, }]"
  puts [format "power_cells_mw_%s %.4f" $window [expr {1e3 * $cells}]]
  report_power -highest_power_instances 40 > $reports/power_$window.rpt
  puts "power: $window by unit, [unit_power]"
  dict set results $window $cells
  if {$done < 0.9 * [llength $registers]} {
    session_fail power "only $done outputs annotated in the $window window, for [llength $registers] registers"
  }
}

set ratio [expr {100.0 * [dict get $results idle] / [dict get $results load]}]
puts [format "power_idle_to_load_pct %.2f" $ratio]
set text [format "idle %.3f mW against load %.3f mW of standard-cell power, %.1f%% against %.0f%%" \
  [expr {1e3 * [dict get $results idle]}] [expr {1e3 * [dict get $results load]}] $ratio $limit]
if {$ratio > $limit} {
  puts "power: FAIL, $text"
  exit 1
}
puts "power: PASS, $text"
