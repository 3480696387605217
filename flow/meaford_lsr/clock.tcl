# Top clock tree

source [file dirname [info script]]/setup.tcl
load_stage 3_place $corners
apply_routing_layers
run_hook settings
set block [ord::get_db_block]

# Read the lane's own clock insertion from its slow timing view. The tree
# builder takes it from the view too, and taps each lane's clock pin that
# much earlier than the top's registers.
set lane_table [lane_clock_table]
flow_note [format "lane clock insertion from its timing view: %.1f to %.1f ps" \
  [lindex $lane_table 1] [lindex $lane_table end]]

# Take the banks off their clock nets. The builder would put them on a macro
# tree of their own, well ahead of the registers.
set bank_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set pin [$inst findITerm clk]
    lappend bank_clocks $inst [$pin getNet]
    $pin disconnect
  }
}

# Swap every clock gate for the LVT gate of twice the drive. Most registers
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
set_dont_touch [get_nets -of_objects [get_ports tx*]]

# Build a balanced tree, without skew on purpose, since the specification
# bounds the skew. Price clock wires on M5, where most of the tree is
# routed, not by the platform's default, which is over twice as resistive.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew \
  {*}[hook_options top_clock_tree]

# Hang each bank on the tree that its own clock gate drives: a buffer of
# its own at its clock pin, fed from the level above the nearest register
# leaf, so that the 25 fF pin lands with the registers and slows no leaf
set buffer_master [[ord::get_db] findMaster $bank_clock_buffer]
set hung 0
set farthest 0.0
foreach {inst root} $bank_clocks {
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nets [list $root]
  set best ""
  for {set level 0} {$level < 32 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      set leaf 0
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set cell [[[$load getInst] getMaster] getName]
        if {[string match BUF* $cell]} {
          set output [[$load getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        } elseif {[regexp {^(SDF|DFF)} $cell]} {
          set leaf 1
        }
      }
      if {!$leaf} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lassign [[$driver getInst] getLocation] u v
          set distance [expr {abs($u - $x) + abs($v - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_driver [$driver getInst]
            set best_distance $distance
          }
        }
      }
    }
    set nets $next
  }
  if {$best eq ""} {
    error "no register leaf under the clock of [$inst getName]"
  }
  set feed $best
  if {[string match BUF* [[$best_driver getMaster] getName]]} {
    set feed [[$best_driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_bank_$hung]
  set net [odb::dbNet_create $block clknet_bank_$hung]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  set bank_box [$inst getBBox]
  if {$x - [$bank_box xMin] < [$bank_box xMax] - $x} {
    set x [expr {[$bank_box xMin] - $halo - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$bank_box xMax] + $halo}]
  }
  $buffer setLocation $x [expr {$y - [$buffer_master getHeight]}]
  $buffer setPlacementStatus PLACED
  incr hung
  set farthest [expr {max($farthest, [um $best_distance])}]
}
global_connect
detailed_placement
flow_note [format "banks on buffers of their own: %d, the farthest %.1f um from its leaf" $hung $farthest]

# Even out the tree with the banks' buffers in it, then keep repair off the
# gates, whose enable paths would otherwise move their clock edges
run_hook top_even_clock_tree
set_dont_touch [get_cells -filter "ref_name == $clock_gate" *]

# Read the constraints again behind the tree, so that port budgets count
# from the registers' clock
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
free_scan_enable $scan_enable
estimate_parasitics -placement
report_clock_sinks 4_tree $lane_table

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
