# Top clock tree

source [file dirname [info script]]/setup.tcl
load_stage 3_place $corners
apply_routing_layers
run_hook settings
run_hook top_settings
set block [ord::get_db_block]

# Read the lane's own clock insertion from its slow timing view. The tree
# builder takes it from the view too, and taps each lane's clock pin that
# much earlier than the top's registers.
set lane_table [lane_clock_table]
flow_note [format "lane clock insertion from its timing view: %.1f to %.1f ps" \
  [lindex $lane_table 1] [lindex $lane_table end]]

# Split each clock gate of the RTL whose loads spread along the die into
# copies, one for each stretch of about $clock_gate_reach um. Behind one gate
# the frame geometry's branch ran 660 um and its far leaves came 75 ps later
# once routed than the estimate that the tree was balanced on.
set copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match *?u_icg [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach load [$net getITerms] {
    if {![$load isOutputSignal]} {
      lappend loads [list [lindex [$load getAvgXY] 1] $load]
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set width [um [expr {[lindex $loads end 0] - [lindex $loads 0 0]}]]
  set parts [expr {int(ceil($width / $clock_gate_reach))}]
  if {$parts < 2} {
    continue
  }
  set size [expr {int(ceil(double([llength $loads]) / $parts))}]
  for {set part 1} {$part < $parts} {incr part} {
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$part"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_$part"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach entry [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
      set load [lindex $entry 1]
      $load disconnect
      $load connect $copy_net
    }
    incr copies
  }
}
flow_note "clock gates of the RTL copied along their loads: $copies copies"

# Stand each clock gate of the RTL amid the sinks that it drives, banks
# included, so that its own tree stays local and the root tree reaches
# every gate near one arrival
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match *?u_icg* [$inst getName]]} {
    continue
  }
  set x 0.0
  set y 0.0
  set count 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set box [$load getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count > 0} {
    $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
    $inst setPlacementStatus PLACED
    incr moved
  }
}
detailed_placement
flow_note "clock gates of the RTL placed amid their sinks: $moved"

# Swap every clock gate for the SLVT gate of twice the drive. Most registers
# sit behind two levels of gates, and the RVT x1 gate that synthesis picks
# puts the tree over the insertion cap.
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst swapMaster [[ord::get_db] findMaster $clock_gate]]} {
    incr gates
  }
}
flow_note "clock gates swapped to $clock_gate: $gates"

# Keep repair off the links: a buffer on a data wire and none on its clock
# would move the data edge against the forwarded clock
hold_links

# Build a balanced tree, without skew on purpose, since the specification
# bounds the skew. Price clock wires on M5, where most of the tree is
# routed, not by the platform's default, which is over twice as resistive.
# The banks stay on their gates' nets and are balanced with the registers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew \
  -sink_clustering_max_diameter $clock_cluster_diameter {*}[hook_options top_clock_tree]

# Even out the tree, and read the constraints again behind it, so that
# port budgets count from the registers' clock
run_hook top_even_clock_tree
set ::clock_tree_built 1
read_constraints
run_hook top_settings
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
free_scan_enable $scan_enable
estimate_parasitics -placement
report_clock_sinks 4_built $lane_table

# Delay the branches that the builder left early. It balances the gated
# branches against the free ones only roughly, and spreads the top's
# sinks over about 90 ps.
balance_clock_tree $clock_window $lane_table {apply_clock_edits}
report_clock_sinks 4_tree $lane_table

# Keep repair off the tree's cells. A gate's enable path would otherwise
# move its clock edge, and the SLVT cap would trade the tree's buffers,
# which show no data slack, for slower ones.
set tree_cells 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  set output [$inst findITerm Y]
  if {[string match ICG* $cell]
      || ([string match BUF* $cell] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK")} {
    $inst setDoNotTouch 1
    incr tree_cells
  }
}
flow_note "clock tree cells held against repair: $tree_cells"

# Buffer the scan enable, which was held constant until now, and whatever
# else breaks a slew or load limit
repair_design

# Repair setup at the slow corner and hold at both. A clock that misses by
# over a tenth of its period is left to the RTL, not to buffers, and hold
# repair may take setup slack, since only hold stops the chip at any clock.
repair_timing -setup {*}[hook_options top_setup_repair]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
cap_slvt_share $slvt_limit
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
report_clocks 4_cts $links
report_clock_sinks 4_cts $lane_table
save_stage 4_cts
