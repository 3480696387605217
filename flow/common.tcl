# Flow library

proc flow_note {text} {
  puts "flow: $text"
}

proc flow_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set results [flow_env FLOW_RESULTS build/[flow_env FLOW_LEVEL]]
set reports $results/reports
file mkdir $reports
set_thread_count [flow_env FLOW_THREADS 1]

# Settings of the layout tool that are not OpenROAD's
if {[flow_env FLOW_HOOKS] ne ""} {
  source [flow_env FLOW_HOOKS]
}

proc run_hook {name} {
  if {[llength [info procs ::hook_$name]]} {
    ::hook_$name
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value step {mode round}} {
  return [expr "${mode}(double($value) / $step) * $step"]
}

proc read_views {corner} {
  set corner [string toupper $corner]
  foreach lib [concat [flow_env FLOW_LIBS_$corner] [flow_env FLOW_MACRO_LIBS_$corner]] {
    read_liberty $lib
  }
}

proc read_layout_views {} {
  read_lef [flow_env FLOW_TECH_LEF]
  foreach lef [concat [flow_env FLOW_CELL_LEFS] [flow_env FLOW_MACRO_LEFS]] {
    read_lef $lef
  }
}

proc read_constraints {} {
  read_sdc [flow_env FLOW_SDC]
  source [flow_env FLOW_PLATFORM]/setRC.tcl
  set_dont_use [flow_env FLOW_DONT_USE]
}

proc load_netlist {level} {
  read_layout_views
  read_views ss
  read_verilog $::results/1_synth.v
  link_design $level
  read_constraints
}

proc load_stage {stage {corner ss}} {
  read_db $::results/$stage.odb
  read_views $corner
  read_constraints
}

proc save_stage {stage} {
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
  flow_note "saved $stage"
}

# Area of the cells that enter placement, each flip-flop counted as its
# scan twin
proc placement_area {} {
  set db [ord::get_db]
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc scan_twin {cell} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $cell -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Put the scan flip-flop in place of each plain one. ASAP7's SDFH has only
# QN, like the DFFHQN that it replaces, so chains invert at every stage.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set plain {}
  foreach inst [$block getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] ne ""} {
      lappend plain $inst
    }
  }
  foreach inst $plain {
    set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $term] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
  }
  global_connect
  flow_note "scan flip-flops swapped in: [llength $plain]"
}

proc apply_routing_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Timing reports of a stage at the slow corner, and a summary for the runs
# table and the slack check
proc report_stage {stage} {
  set worst [worst_slack -max]
  set wns [expr {min(0.0, $worst)}]
  set tns [total_negative_slack -max]
  set hold [worst_slack -min]
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cell_area 0
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set channel [open $::reports/$stage.summary w]
  puts $channel [format "setup_worst_ps %.1f" $worst]
  puts $channel [format "setup_wns_ps %.1f" $wns]
  puts $channel [format "setup_tns_ps %.1f" $tns]
  puts $channel [format "hold_worst_ps %.1f" $hold]
  puts $channel "cells $cells"
  puts $channel [format "slvt_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
  puts $channel [format "area_um2 %.1f" $cell_area]
  puts $channel [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
  close $channel
  flow_note [format "%s at SS: WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps, %d cells, %.1f%% of the core" \
    $stage $wns $tns $hold $cells [expr {100.0 * $cell_area / $core_area}]]

  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::reports/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $::reports/$stage.hold.rpt
  report_worst_paths_by_unit $stage
}

# One line per failing endpoint, worst first, with the unit, start, end and
# the number of cells on the path; an endpoint at the top of the netlist,
# such as a clock gate or a port, goes to the unit of its startpoint
proc report_worst_paths_by_unit {stage} {
  set channel [open $::reports/$stage.paths.tsv w]
  puts $channel "slack_ps\tunit\tdepth\tstartpoint\tendpoint"
  set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set depth 0
    foreach point [lrange [get_property $end points] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        incr depth
      }
    }
    set unit [lindex [split $finish ./] 0]
    if {![string match *.* $finish]} {
      set unit [lindex [split $start ./] 0]
    }
    puts $channel [format "%.1f\t%s\t%d\t%s\t%s" [get_property $end slack] $unit $depth $start $finish]
  }
  close $channel
}

# Hold the share of SLVT cells to the specification's limit: where repair
# took more, the SLVT cells with the most slack go back to their LVT twins
proc cap_slvt_share {limit} {
  set db [ord::get_db]
  set cells 0
  set slvt {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      lappend slvt $inst
    }
  }
  set excess [expr {[llength $slvt] - int(floor($limit * $cells))}]
  if {$excess <= 0} {
    flow_note [format "SLVT share %.1f%%, within %.0f%%" [expr {100.0 * [llength $slvt] / $cells}] [expr {100 * $limit}]]
    return
  }
  set ranked {}
  foreach inst $slvt {
    set slack 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
          set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
      }
    }
    lappend ranked [list $slack $inst]
  }
  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    if {$swapped >= $excess} {
      break
    }
    set inst [lindex $entry 1]
    set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
  flow_note [format "SLVT share %.1f%% over %.0f%%: %d cells back to LVT" \
    [expr {100.0 * [llength $slvt] / $cells}] [expr {100 * $limit}] $swapped]
}
