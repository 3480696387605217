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

source [file join [file dirname [file normalize [info script]]] .. scripts scan_chains.tcl]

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

# Load a saved stage at one corner, or at several as timing corners
proc load_stage {stage {corners ss}} {
  read_db $::results/$stage.odb
  if {[llength $corners] == 1} {
    read_views $corners
  } else {
    read_corner_views $corners
  }
  read_constraints
}

# Load a saved stage with a timing scene for each mode and corner, so that
# repairs see the functional and the shift constraints at every corner. The
# functional mode is left as the mode of commands.
proc load_scenes {stage corners} {
  read_db $::results/$stage.odb
  set read {}
  set libraries {}
  foreach corner $corners {
    set name [string toupper $corner]
    foreach lib [concat [flow_env FLOW_LIBS_$name] [flow_env FLOW_MACRO_LIBS_$name]] {
      if {![dict exists $read $lib]} {
        read_liberty $lib
        dict set read $lib 1
      }
      dict lappend libraries $corner $lib
    }
  }
  set ::scenes {}
  foreach {mode variable} {shift FLOW_SHIFT_SDC func FLOW_SDC} {
    read_sdc -mode $mode [flow_env $variable]
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
      lappend ::scenes ${mode}_$corner
    }
  }
  source [flow_env FLOW_PLATFORM]/setRC.tcl
  set_dont_use [flow_env FLOW_DONT_USE]
}

# Read each mode's constraints again behind the tree, so that port budgets
# count from the registers' clock, and time the tree as built
proc read_scene_constraints {} {
  foreach {mode variable} {shift FLOW_SHIFT_SDC func FLOW_SDC} {
    read_sdc -mode $mode [flow_env $variable]
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

proc read_corner_views {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set name [string toupper $corner]
    foreach lib [concat [flow_env FLOW_LIBS_$name] [flow_env FLOW_MACRO_LIBS_$name]] {
      read_liberty -corner $corner $lib
    }
  }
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

# Time the scan paths too. The constraints hold scan_en at 0 in the
# functional mode, and the flow lets it go, so that hold repair covers the
# shift paths between scan flip-flops and sign-off's shift mode finds them met.
proc free_scan_enable {port} {
  if {![info exists ::scenes]} {
    unset_case_analysis [get_ports $port]
    return
  }
  foreach mode {shift func} {
    set_mode $mode
    unset_case_analysis [get_ports $port]
  }
}

proc apply_routing_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Timing reports of a stage at the slow corner, and a summary for the runs
# table and the slack check
proc report_stage {stage} {
  set worst [worst_slack -max]
  set tns [total_negative_slack -max]
  set hold [worst_slack -min]
  if {[info exists ::scenes]} {
    foreach scene $::scenes {
      set worst [expr {min($worst, [worst_slack -max -scene $scene])}]
      set hold [expr {min($hold, [worst_slack -min -scene $scene])}]
    }
  }
  set wns [expr {min(0.0, $worst)}]
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cell_area 0
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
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
    if {[string match *_SL [$master getName]] && ![$inst isDoNotTouch]} {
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

# Clock figures of a stage: the latest arrival at every register's clock pin,
# the forwarded clocks at their pins, and each link's data and valid offset
# from its clock (the data edge lands 714 ps plus the offset after a clock
# edge). With several corners loaded, the figures are the latest over them,
# which are the slow corner's; sessions of one corner give that corner's.
proc report_clocks {stage links {suffix ""}} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set channel [open $::reports/$stage.summary a]
  puts $channel [format "clock_insertion_ps%s %.1f" $suffix $latest]
  puts $channel [format "clock_spread_ps%s %.1f" $suffix [expr {$latest - $earliest}]]
  set text [format "%s%s clocks: registers at %.1f to %.1f ps (%.1f ps apart)" $stage $suffix $earliest $latest [expr {$latest - $earliest}]]

  foreach {clock_port data_ports} $links {
    set clock [lindex [get_property [get_ports $clock_port] clocks] 0]
    set half [expr {[get_property $clock period] / 2.0}]
    set clock_pin [get_ports $clock_port]
    set edges [list [get_property $clock_pin arrival_max_rise] [expr {[get_property $clock_pin arrival_max_fall] - $half}]]
    set offsets {}
    foreach port [get_ports $data_ports] {
      foreach data [list [get_property $port arrival_max_rise] [get_property $port arrival_max_fall]] {
        foreach edge $edges {
          lappend offsets [expr {$data - $edge}]
        }
      }
    }
    set pin_latency [tcl::mathfunc::max {*}$edges]
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    puts $channel [format "fwd_clock_pin_ps_%s%s %.1f" $clock_port $suffix $pin_latency]
    puts $channel [format "link_offset_min_ps_%s%s %.1f" $clock_port $suffix $low]
    puts $channel [format "link_offset_max_ps_%s%s %.1f" $clock_port $suffix $high]
    append text [format ", %s at %.1f ps with data %+.1f to %+.1f ps" $clock_port $pin_latency $low $high]
  }
  close $channel
  flow_note $text
  report_clock_latency > $::reports/$stage.clocks$suffix.rpt
  report_clock_skew >> $::reports/$stage.clocks$suffix.rpt
}

# Violations that detailed routing left, from its report
proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Worst setup and hold slack of each scene, added to the stage's summary
proc report_scenes {stage} {
  set channel [open $::reports/$stage.summary a]
  set text "$stage by scene:"
  foreach scene $::scenes {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    puts $channel [format "setup_worst_ps_%s %.1f" $scene $setup]
    puts $channel [format "hold_worst_ps_%s %.1f" $scene $hold]
    append text [format " %s %.1f/%.1f ps," $scene $setup $hold]
    report_checks -path_delay min_max -scenes $scene -group_path_count 5 -digits 1 \
      > $::reports/$stage.$scene.rpt
  }
  close $channel
  flow_note "[string trimright $text ,] (setup/hold)"
}


# Flip-flop and output driver behind each port of a link, the forwarded
# clock first: {port flop driver}, where driver is the inverter or buffer
# between them or empty
proc link_cells {links} {
  set block [ord::get_db_block]
  set found {}
  foreach {clock_port data_ports} $links {
    set ports [concat [list $clock_port] [lsort [lmap port [get_ports $data_ports] {get_full_name $port}]]]
    foreach port [lsort -unique $ports] {
      set net [[$block findBTerm $port] getNet]
      set driver ""
      set flop ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne "" && [string match SDFH* [[$driver getMaster] getName]]} {
        set flop $driver
        set driver ""
      } elseif {$driver ne ""} {
        foreach iterm [[[$driver findITerm A] getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set flop [$iterm getInst]
          }
        }
      }
      if {$flop eq "" || ![string match SDFH* [[$flop getMaster] getName]]} {
        error "link: $port is not driven by a flip-flop through one cell"
      }
      lappend found [list $port $flop $driver]
    }
  }
  return $found
}

# Give every link flip-flop and every output driver of a link one cell each,
# and keep repairs off them, so that data and clock leave the lane through
# equal cells and their offset is the difference of their clock arrivals
proc hold_link_cells {links flop_master driver_master} {
  set db [ord::get_db]
  foreach cells [link_cells $links] {
    lassign $cells port flop driver
    $flop swapMaster [$db findMaster $flop_master]
    $flop setDoNotTouch 1
    if {$driver ne "" && [string match INV* [[$driver getMaster] getName]]} {
      $driver swapMaster [$db findMaster $driver_master]
      $driver setDoNotTouch 1
    }
  }
  flow_note "link cells held: [llength [link_cells $links]] flip-flops of $flop_master"
}

# Clock every link flip-flop from one leaf buffer of their own, a twin of
# the forwarded clock's leaf on the same branch, so that only their own cells
# and wires differ and they still land near the mean arrival of the tree
proc share_link_leaf {links} {
  set block [ord::get_db_block]
  set cells [link_cells $links]
  set leaf [[[lindex $cells 0 1] findITerm CLK] getNet]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
    error "link: the leaf of [lindex $cells 0 0] is not driven by a buffer"
  }
  # Name the cell and its net apart, because a netlist reader takes one
  # name for both as a clash
  set buffer [odb::dbInst_create $block [$driver getMaster] link_clock_buffer]
  set net [odb::dbNet_create $block link_clock_leaf]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $net

  # Move the flip-flops over, and stand the buffer amid them
  set x 0
  set y 0
  foreach entry $cells {
    set flop [lindex $entry 1]
    set held [$flop isDoNotTouch]
    $flop setDoNotTouch 0
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $net
    $flop setDoNotTouch $held
    lassign [$flop getLocation] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  $buffer setLocation [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]
  $buffer setPlacementStatus PLACED
  global_connect
  flow_note "link flip-flops on a leaf of their own: [llength $cells], beside [$driver getName]"
}
