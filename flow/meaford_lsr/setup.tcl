# Top settings

source [file dirname [info script]]/../common.tcl

# Die: the lanes, the band above them, the arrays and the north band set
# the height, and the aspect ratio sets the width
set aspect_ratio 3.4
set outline_step 0.432
set height_step 2.16
set lane_master lsr_lane
set lane_gap 6.0
set lane_bottom 4.32
set side_margin 4.32
set north_band 12.0
set north_margin 1.08
set south_margin 1.08

# Row-strip cache arrays: per eye two rows of six facing pairs of banks,
# centered over the eye's four lanes. The gap between the bank rows carries
# the banks' read data to the return logic, so it is the widest that puts
# the rows on the 2.16 um grid within the specification's 12 um channels.
set bank_master fakeram_256x128
set eye_pattern {u_cache([01])}
set array_gap 12.0
set pin_channel 12.0
set back_gap 1.936
set row_gap 11.04
set pin_channel_density 40

# Bank index to place in the array as {row column}; row 0 is the south row,
# columns run west to east. Each 512-pixel region of the source (luma banks
# 4r to 4r+3, CbCr banks 16+2r and 17+2r) sits above the lane that reads it
# most: its luma pairs fill one column in both rows, its CbCr pair shares
# the next column with a neighbour region's.
set bank_slots {
  0 {0 0}  1 {0 1}  2 {1 0}  3 {1 1}  16 {0 2} 17 {0 3}
  4 {0 4}  5 {0 5}  6 {1 4}  7 {1 5}  18 {1 2} 19 {1 3}
  8 {0 6}  9 {0 7}  10 {1 6} 11 {1 7} 20 {0 8} 21 {0 9}
  12 {0 10} 13 {0 11} 14 {1 10} 15 {1 11} 22 {1 8} 23 {1 9}
}

# Pins, routing and supply; the north pins stand in the column between the
# arrays, one group for each interface from west to east
set north_groups {
  host {ahb_* pose_* irq hclk hrst_n}
  core {core_clk core_rst_n scan_en test_mode scan_in* scan_out*}
  noc {axi_* tok_* noc_clk noc_rst_n}
}
set pin_inset 2.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers M2-M7
set clock_layers M4-M7
set macro_halo 1.08
set row_min_width 8.0

# Supply bumps over the die, VDD columns from x = 25 um and VSS columns
# between them, in rows every 50 um from y = 25 um
set bump_pitch 50.0
set bump_offset 25.0

# Supply grid: M5 straps at the lane's pitch, since the short rows in the
# bank pin channels draw only on the straps that cross them, and M8 and M9
# straps at the widest that the rules allow
set cell_strap_pitch 5.4
set mesh_width 2.0

# Well taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Placement; the SLVT share is held a point under the specification's 25%
# to leave room for later repairs
set place_density 0.55
set slvt_limit 0.24

# The request planners of the two lane sides that serve an eye's outer
# lanes are gathered beside the inner end of the array, where the planners
# of the other two sides stand, next to the ring copy, the arbiter and the
# fill buffer that they all read. Each box is 20 um wide, and at half
# density it is about 70 um tall. The outermost lane's box stands against
# the array and the next one's beside it; with only the outermost gathered,
# the next one was pushed out along the bank rows.
set planner_pattern {^u_cache([01])\.g_lane\[([0-9]+)\]\.u_lane\.(?!u_queue\.)}
set quad_valid_pattern {^u_cache([01])\.g_return\[([0-9]+)\]\.u_return\.quad_valid}
set planner_density 0.5
set planner_width 20.0
set planner_offsets {0.0 20.0}

# Scan
set scan_enable scan_en
set scan_chains 16

# Fill after routing, in each threshold voltage, since a row takes fill of
# its neighbours' kind; no decap, whose metal can break spacing to the wires
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

# Timing corners from the clock tree on: setup binds at SS, hold at both
set corners {ss ff}

# Clock tree: SLVT buffers and gates. With LVT ones the latest sinks of a
# tree across the die land about 35 ps later, over the specification's
# 650 ps.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_gate ICGx2_ASAP7_75t_SL

# Widest stretch of loads behind one clock gate of the RTL, beyond which the
# gate is copied
set clock_gate_reach 160.0

# Skew limit of the tree builder, and hold kept with a margin for the fast
# corner. The builder keeps about 58 ps of its limit back for legalizing and
# routing, so the former 30 ps left it nothing to balance with, and it
# padded the gates' branches to 675 ps. At 66 ps the same placement lands
# at 531 to 618 ps. Leaf clusters of 25 um gave the narrowest spread of the
# top's sinks, against 18 um, 35 um and the builder's own choice.
set clock_skew 66
set clock_cluster_diameter 25
set hold_margin 10

# Window of arrivals that the built tree is evened to, lanes' registers
# included. Routing put the top's sinks 26.5 ps later on average than the
# placement estimate that the tree is balanced on, and up to 75 ps later,
# so the window ends 35 ps under the specification's 650 ps.
set clock_window {565 615}
set clock_delay_buffer BUFx4_ASAP7_75t_SL

# The links: each forwarded clock port and the ports timed against it
set links {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend links tx${lane}_clk [list tx${lane}_data* tx${lane}_valid]
}

# Link buffers in the band under the lanes: one cell on every net of a
# link, clock included, and one on each almost-full input. BUFx3 drives the
# port's 5 fF fastest of the small buffers. After routing each link takes
# the slowest of its flavours whose forwarded clock stays under the ceiling
# at SS, which lies 20 ps under the specification's 760 ps, because flat
# timing reads the forwarded clocks about 12 ps later than the lanes' models.
set link_buffer BUFx3_ASAP7_75t_SL
set link_buffer_flavours {BUFx3_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R}
set link_clock_ceiling 740.0
set link_input_buffer BUFx2_ASAP7_75t_R

# Hold every link buffer and the wires on either side of it against repair
proc hold_links {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match link_tx* [$inst getName]]} {
      continue
    }
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr count
  }
  if {$count != 144} {
    error "link: $count link buffers held, not 144"
  }
}

# Options that the layout tool's hooks add to a step, none without them
proc hook_options {name} {
  if {[llength [info procs ::hook_${name}_options]]} {
    return [::hook_${name}_options]
  }
  return {}
}

# Clock insertion inside the lane, as its slow timing view gives it: pairs
# of clock slew at the lane's pin and insertion
proc lane_clock_table {} {
  set table {0 0}
  foreach lib [flow_env FLOW_MACRO_LIBS_SS] {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set start [string first {pin("core_clk")} $text]
    if {$start < 0 || ![regexp -start $start -indices {max_clock_tree_path;} $text found]} {
      continue
    }
    regexp -start [lindex $found 1] {cell_rise\(([^)]*)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
    set table [list 0 $values]
    if {$template ne "scalar"} {
      set start [string first "lu_table_template($template)" $text]
      regexp -start $start {index_1\("([^"]*)"\)} $text -> slews
      set table {}
      foreach slew [split $slews ,] value [split $values ,] {
        lappend table $slew $value
      }
    }
  }
  return $table
}

proc lane_clock_insertion {table slew} {
  set insertion [lindex $table 1]
  foreach {low below} [lrange $table 0 end-2] {high above} [lrange $table 2 end] {
    if {$high eq ""} {
      break
    }
    if {$slew >= $low} {
      set share [expr {min(1.0, double($slew - $low) / ($high - $low))}]
      set insertion [expr {$below + $share * ($above - $below)}]
    }
  }
  return $insertion
}

# Clock arrival at each kind of sink of core_clk: the top's registers, the
# banks, and the lanes' clock pins with each lane's own insertion behind them
proc report_clock_sinks {stage lane_table} {
  set kinds {registers {} banks {} lane_pins {} lane_registers {}}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {$master ne $::bank_master && $master ne $::lane_master
        && [lsearch [get_property [get_property $pin clocks] name] core_clk] >= 0} {
      dict lappend kinds registers [get_property $pin arrival_max_rise]
    }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::bank_master" *] -filter "name == clk"] {
    dict lappend kinds banks [get_property $pin arrival_max_rise]
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::lane_master" *] -filter "name == core_clk"] {
    set arrival [get_property $pin arrival_max_rise]
    dict lappend kinds lane_pins $arrival
    dict lappend kinds lane_registers [expr {$arrival + [lane_clock_insertion $lane_table [get_property $pin slew_max_rise]]}]
  }
  set all [concat [dict get $kinds registers] [dict get $kinds banks] [dict get $kinds lane_registers]]
  set channel [open $::reports/$stage.summary a]
  set text "$stage core_clk sinks:"
  dict for {kind arrivals} $kinds {
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $channel [format "%s_arrival_ps %.1f %.1f" $kind $low $high]
    append text [format " %s %.1f to %.1f ps," [string map {_ " "} $kind] $low $high]
  }
  set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  puts $channel [format "sink_spread_ps %.1f" $spread]
  close $channel
  flow_note [format "%s all within %.1f ps" $text $spread]
}

# Clock tree of core_clk as nodes (buffers and gates), each with its parent,
# its children and the arrivals of the sinks that it drives. A lane counts
# with the arrival at its registers, its pin's plus its own insertion.
set clock_refused [dict create]

proc read_clock_tree {lane_table} {
  set block [ord::get_db_block]
  set ::clock_parent [dict create]
  set ::clock_children [dict create]
  set ::clock_arrivals [dict create]
  set ::clock_order {}
  set pending [list [list [[$block findBTerm core_clk] getNet] ROOT]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net parent
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set cell [[$inst getMaster] getName]
      set output NULL
      if {[string match BUF* $cell]} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $cell]} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        dict set ::clock_parent $name $parent
        dict lappend ::clock_children $parent $name
        lappend ::clock_order $name
        lappend pending [list [$output getNet] $name]
        continue
      }
      set pin [get_pins $name/[[$iterm getMTerm] getName]]
      set arrival [get_property $pin arrival_max_rise]
      if {$cell eq $::lane_master} {
        set arrival [expr {$arrival + [lane_clock_insertion $lane_table [get_property $pin slew_max_rise]]}]
      }
      dict lappend ::clock_arrivals $parent $arrival
    }
  }

  # Earliest and latest sink below each node, children before parents
  set ::clock_range [dict create]
  foreach name [lreverse $::clock_order] {
    set arrivals {}
    if {[dict exists $::clock_arrivals $name]} {
      set arrivals [dict get $::clock_arrivals $name]
    }
    if {[dict exists $::clock_children $name]} {
      foreach child [dict get $::clock_children $name] {
        lappend arrivals {*}[dict get $::clock_range $child]
      }
    }
    if {[llength $arrivals] == 0} {
      set arrivals {1e9 -1e9}
    }
    dict set ::clock_range $name [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

# Put a buffer behind each highest node whose sinks all arrive before the
# window and stay inside it by the buffer's delay. A node whose buffer was
# taken back before passes the task to its children.
proc delay_early_branches {low high step} {
  set block [ord::get_db_block]
  set ::clock_added {}
  set pending [dict get $::clock_children ROOT]
  while {[llength $pending]} {
    set name [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lassign [dict get $::clock_range $name] first last
    if {$first >= $low} {
      continue
    }
    if {$last + $step > $high || [dict exists $::clock_refused $name]} {
      if {[dict exists $::clock_children $name]} {
        lappend pending {*}[dict get $::clock_children $name]
      }
      continue
    }
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set cell [expr {[string match BUF* $master] ? $master : $::clock_delay_buffer}]
    set net [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
    lassign [$inst getLocation] x y
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
      -location [list [um $x] [um $y]] -buffer_name clock_delay -net_name clock_delay]
    set buffer [$block findInst [get_full_name $buffer]]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    lappend ::clock_added [$buffer getName]
  }
  return [llength $::clock_added]
}

# Take back each buffer just put in whose branch now ends after the window
proc undo_late_delays {high} {
  set late {}
  foreach name $::clock_added {
    if {[lindex [dict get $::clock_range $name] 1] > $high} {
      lappend late $name
      dict set ::clock_refused [dict get $::clock_parent $name] 1
    }
  }
  if {[llength $late]} {
    remove_buffers {*}[get_cells $late]
  }
  return [llength $late]
}

# Even the tree into a window in rounds; update is the command that places
# and times the edits of a round
proc balance_clock_tree {window lane_table update} {
  lassign $window low high
  for {set round 1} {$round <= 10} {incr round} {
    read_clock_tree $lane_table
    set added [delay_early_branches $low $high 15]
    if {$added == 0} {
      break
    }
    {*}$update
    read_clock_tree $lane_table
    set undone [undo_late_delays $high]
    if {$undone} {
      {*}$update
    }
    flow_note "clock balance round $round: $added delay buffers put in, $undone taken back"
  }
}

# Place the buffers of a balance round and time them on placement wires
proc apply_clock_edits {} {
  detailed_placement
  estimate_parasitics -placement
}
