# Top timing ECO

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_scenes 5_route $corners
read_scene_constraints
set_mode func
free_scan_enable $scan_enable
apply_routing_layers
run_hook settings
run_hook top_settings
if {[flow_env FLOW_ECO_HOOKS] ne ""} {
  source [flow_env FLOW_ECO_HOOKS]
}
run_hook top_eco_settings
set block [ord::get_db_block]
set lane_table [lane_clock_table]
hold_links

# Time the routed layout in every mode at both corners
set rules [flow_env FLOW_PLATFORM]/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules {*}[hook_options top_extraction]
report_stage 5_eco_routed
report_scenes 5_eco_routed

# Pad the links for hold in shift. There the tester samples the link ports
# on the top's mean clock, which the lanes' link registers lead at FF, and
# the repair leaves ports behind held buffers alone. A link takes one pad
# buffer on its forwarded clock and on each of its data and valid ports a
# round, while the clock stays under its ceiling at SS, so that the data
# keep their offsets from the clock. A port that still misses then takes
# pads of its own while its offset stays 12 ps inside the window of 714 +-
# 70 ps, the margin of the clock's ceiling. The pads' wires are timed only
# once routed, so the counts come from the routed layout's timing before
# the pads and what a routed pad gave on run 35: 12 ps of hold at FF, and
# 32 ps of delay at SS on a forwarded clock and 30 ps on a data port.
set link_hold_margin $hold_margin
set link_offset_limit 58.0
set link_pad_buffer BUFx2_ASAP7_75t_R
set link_pad_rounds 3
set link_pad_hold 12.0
set link_clock_pad_delay 32.0
set link_data_pad_delay 30.0

proc link_hold_slack {port} {
  set paths [find_timing_paths -path_delay min -scenes shift_ff -to $port -group_path_count 1]
  if {![llength $paths]} {
    error "link: no shift hold path to [get_full_name $port]"
  }
  return [get_property [lindex $paths 0] slack]
}

proc link_clock_latency {clock_port} {
  set port [get_ports $clock_port]
  set half [expr {[get_property [lindex [get_property $port clocks] 0] period] / 2.0}]
  return [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall] - $half)}]
}

proc link_offset {port clock_port} {
  set clock [get_ports $clock_port]
  set half [expr {[get_property [lindex [get_property $clock clocks] 0] period] / 2.0}]
  set offset -1e9
  foreach data [list [get_property $port arrival_max_rise] [get_property $port arrival_max_fall]] {
    foreach edge [list [get_property $clock arrival_max_rise] [expr {[get_property $clock arrival_max_fall] - $half}]] {
      set offset [expr {max($offset, $data - $edge)}]
    }
  }
  return $offset
}

# Put a pad buffer between a port and its driver, next to the driver
proc pad_port {port} {
  set block [ord::get_db_block]
  set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] x y
  $net setDoNotTouch 0
  set held [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  set pad [insert_buffer -buffer_cell $::link_pad_buffer -net [get_nets -of_objects $port] \
    -location [list [um $x] [um $y]] -buffer_name link_pad -net_name link_pad]
  $driver setDoNotTouch $held
  return [get_full_name $pad]
}

global_route -start_incremental
set pads {}
set link_ports {}
foreach {clock_port data_ports} $links {
  set ports [get_ports $data_ports]
  dict set link_ports $clock_port $ports
  set needs {}
  foreach port $ports {
    lappend needs [expr {$link_hold_margin - [link_hold_slack $port]}]
  }
  set latency [link_clock_latency $clock_port]
  set shared 0
  while {$shared < $link_pad_rounds && [tcl::mathfunc::max {*}$needs] > $shared * $link_pad_hold
         && $latency + ($shared + 1) * $link_clock_pad_delay <= $link_clock_ceiling} {
    incr shared
  }
  set own 0
  foreach port $ports need $needs {
    set wanted [expr {int(ceil(($need - $shared * $link_pad_hold) / $link_pad_hold))}]
    set room [expr {int(floor(($link_offset_limit - [link_offset $port $clock_port]) / $link_data_pad_delay))}]
    set count [expr {max(0, min($wanted, $room, $link_pad_rounds))}]
    for {set pad 0} {$pad < $shared + $count} {incr pad} {
      lappend pads [pad_port $port]
    }
    incr own $count
  }
  for {set pad 0} {$pad < $shared} {incr pad} {
    lappend pads [pad_port [get_ports $clock_port]]
  }
  flow_note [format "link %s: %d pads on the whole link, %d on single ports" $clock_port $shared $own]
}

# Hold the pads and their wires against the repairs to come
foreach name $pads {
  set pad [$block findInst $name]
  $pad setDoNotTouch 1
  foreach iterm [$pad getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
detailed_placement
check_placement
global_route -end_incremental
set_thread_count [flow_env FLOW_ROUTE_THREADS [flow_env FLOW_THREADS 1]]
detailed_route -output_drc $reports/5_eco.drc.rpt -verbose 0
set_thread_count [flow_env FLOW_THREADS 1]
extract_parasitics -for_timing -ext_model_file $rules {*}[hook_options top_extraction]
foreach {clock_port ports} $link_ports {
  set worst [tcl::mathfunc::min {*}[lmap port $ports {link_hold_slack $port}]]
  set offset [tcl::mathfunc::max {*}[lmap port $ports {link_offset $port $clock_port}]]
  flow_note [format "link %s routed: shift hold at FF %.1f ps, forwarded clock at %.1f ps, latest offset %+.1f ps" \
    $clock_port $worst [link_clock_latency $clock_port] $offset]
}
flow_note "link hold pads: [llength $pads]"

# Repair setup and hold on extracted wires in rounds, each routed and
# extracted again
run_hook top_eco_repair

extract_parasitics -for_timing -ext_model_file $rules {*}[hook_options top_extraction]
report_stage 5_eco
report_scenes 5_eco
report_clocks 5_eco $links
report_clock_sinks 5_eco $lane_table

set violations [route_violations $reports/5_eco.drc.rpt]
set antennas [check_antennas -report_file $reports/5_eco.antenna.rpt]
flow_note "ECO route: $violations violations, $antennas antenna violations"
save_stage 5_eco
