# Top placement

source [file dirname [info script]]/setup.tcl
load_stage 2_floorplan
apply_routing_layers
run_hook settings
run_hook top_settings

# Cells that serve only the given registers: their fan-in cones, as far as
# every load of a cell lies in the set
proc own_logic {registers} {
  set members {}
  foreach inst $registers {
    dict set members $inst 1
  }
  set front $registers
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
          continue
        }
        foreach source [$net getITerms] {
          set cell [$source getInst]
          if {![$source isOutputSignal] || [dict exists $members $cell]
              || [[$cell getMaster] isBlock] || [[$cell getMaster] isSequential]} {
            continue
          }
          set own 1
          foreach output [$cell getITerms] {
            set load_net [$output getNet]
            if {![$output isOutputSignal] || $load_net eq "NULL"} {
              continue
            }
            if {[llength [$load_net getBTerms]]} {
              set own 0
            }
            foreach load [$load_net getITerms] {
              if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
                set own 0
              }
            }
          }
          if {$own} {
            dict set members $cell 1
            lappend next $cell
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $members]
}

# Find each eye's array, each lane side's planner registers, and the lane
# that each side serves, which takes the side's quad valid at its pin
set block [ord::get_db_block]
set arrays {}
set planners {}
set served {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] eq $bank_master && [regexp $eye_pattern $name -> eye]} {
    set box [$inst getBBox]
    set edges [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[dict exists $arrays $eye]} {
      lassign [dict get $arrays $eye] x0 y0 x1 y1
      set edges [list [expr {min($x0, [lindex $edges 0])}] [expr {min($y0, [lindex $edges 1])}] \
        [expr {max($x1, [lindex $edges 2])}] [expr {max($y1, [lindex $edges 3])}]]
    }
    dict set arrays $eye $edges
  } elseif {[regexp $planner_pattern $name -> eye side]} {
    dict lappend planners [list $eye $side] $inst
  } elseif {[regexp $quad_valid_pattern $name -> eye side]} {
    foreach load [[[$inst findITerm QN] getNet] getITerms] {
      foreach output [[$load getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach pin [[$output getNet] getITerms] {
          if {[[[$pin getInst] getMaster] getName] eq $lane_master} {
            dict set served [list $eye $side] [$pin getInst]
          }
        }
      }
    }
  }
}

# Keep the link band under the lanes for the link buffers
create_blockage -soft -region [list 0 $south_margin [um [[$block getDieArea] xMax]] $lane_bottom]

# Place for timing at the slow corner, with ideal clocks
global_placement -timing_driven -routability_driven -density $place_density

# Gather the planners of each eye's outer sides, whose lanes lie farthest
# from the array's end nearer the middle of the die, into boxes beside that
# end, where the other sides stand, and hold them there while the rest is
# placed again around them. Left alone, their cells spread along the thin
# bands between and above the bank rows, from their lanes to the ring copy.
# A box is sized for its side's cells at the planner density, and the cells
# keep their order in it.
set die_middle [expr {[um [[$block getDieArea] xMax]] / 2}]
set dbu [$block getDbUnitsPerMicron]
set held {}
dict for {eye edges} $arrays {
  lassign $edges x0 y0 x1 y1
  set inner [expr {($x0 + $x1) / 2 < $die_middle ? $x1 : $x0}]

  # Rank the eye's sides by the distance of their lanes from the array's end
  set ranked {}
  dict for {key lane} $served {
    lassign $key served_eye side
    set box [$lane getBBox]
    if {$served_eye eq $eye} {
      lappend ranked [list $side [expr {abs(([um [$box xMin]] + [um [$box xMax]]) / 2 - $inner)}]]
    }
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]

  foreach offset $planner_offsets entry [lrange $ranked 0 [expr {[llength $planner_offsets] - 1}]] {
    lassign $entry side distance
    set cells [own_logic [dict get $planners [list $eye $side]]]
    set area 0
    set xs {}
    set ys {}
    foreach inst $cells {
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set height [expr {$area / ($planner_density * $planner_width)}]
    set bottom [expr {($y0 + $y1 - $height) / 2}]
    if {$inner == $x1} {
      set left [expr {$x1 + $macro_halo + $offset}]
    } else {
      set left [expr {$x0 - $macro_halo - $planner_width - $offset}]
    }
    set from_x [tcl::mathfunc::min {*}$xs]
    set from_y [tcl::mathfunc::min {*}$ys]
    set span_x [expr {max(1, [tcl::mathfunc::max {*}$xs] - $from_x)}]
    set span_y [expr {max(1, [tcl::mathfunc::max {*}$ys] - $from_y)}]
    foreach inst $cells x $xs y $ys {
      $inst setLocation [expr {round(($left + $planner_width * ($x - $from_x) / $span_x) * $dbu)}] \
        [expr {round(($bottom + $height * ($y - $from_y) / $span_y) * $dbu)}]
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
    flow_note [format "planner of eye %s, side %s (lane %.0f um from the array's end): %d cells, %.0f um2, gathered into x %.1f to %.1f, y %.1f to %.1f um" \
      $eye $side $distance [llength $cells] $area $left [expr {$left + $planner_width}] $bottom [expr {$bottom + $height}]]
  }
}

# Stitch the chains by location, each lane chain as one piece of the length
# that the lane's own stitching reports, then place again with their wires
set lane_chain 0
set channel [open [file join [file dirname $results] $lane_master reports scan_chains.tsv]]
gets $channel
while {[gets $channel line] >= 0} {
  set lane_chain [expr {max($lane_chain, [lindex [split $line \t] 2])}]
}
close $channel
stitch_scan_chains $scan_chains [list $lane_master $lane_chain]
global_placement -incremental -timing_driven -routability_driven -density $place_density
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Buffer every link port in the band row right under its lane, each buffer
# below its lane pin, in the pins' order and clear of the taps. The clock,
# data and valid of a link get the same cell and the same wires, so that
# the data keep their offsets to the forwarded clock.
set db [ord::get_db]
set site [[lindex [$block getRows] 0] getSite]
set link_y [expr {round(($lane_bottom - $macro_halo) * $dbu) - [$site getHeight]}]
set link_row ""
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $link_y} {
    set link_row $row
  }
}
if {$link_row eq ""} {
  error "no placement row at y [um $link_y] in the link band"
}
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] <= $link_y && [$box yMax] > $link_y && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}
set link_buffers {}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne $lane_master} {
    continue
  }
  set pins {}
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {[string match tx_* [[$iterm getMTerm] getName]] && $net ne "NULL" && [llength [$net getBTerms]] == 1} {
      lappend pins [list [lindex [$iterm getAvgXY] 1] $iterm]
    }
  }
  set next 0
  foreach entry [lsort -integer -index 0 $pins] {
    lassign $entry pin_x iterm
    set net [$iterm getNet]
    set bterm [lindex [$net getBTerms] 0]
    set name "link_[string map {\[ _ \] {}} [$bterm getName]]"
    set output [$iterm isOutputSignal]
    set buffer [odb::dbInst_create $block [$db findMaster [expr {$output ? $link_buffer : $link_input_buffer}]] $name]
    set lane_side [odb::dbNet_create $block ${name}_lane]
    $iterm disconnect
    $iterm connect $lane_side
    if {$output} {
      [$buffer findITerm A] connect $lane_side
      [$buffer findITerm Y] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $lane_side
    }

    # Take the first free sites at or after the pin
    set width [[$buffer getMaster] getWidth]
    set x [expr {max($next, ($pin_x - $width / 2) / [$site getWidth] * [$site getWidth])}]
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set x [expr {($high + [$site getWidth] - 1) / [$site getWidth] * [$site getWidth]}]
      }
    }
    $buffer setOrient [$link_row getOrient]
    $buffer setLocation $x $link_y
    $buffer setPlacementStatus FIRM
    lappend taken [list $x [expr {$x + $width}]]
    set next [expr {$x + $width}]
    lappend link_buffers $buffer
  }
}
flow_note "link buffers in the band row at y [um $link_y] um: [llength $link_buffers]"

# Buffer the other ports, so that none meets logic directly, and hold the
# links' buffers and wires against repair
hold_links
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
run_hook top_place_repair
repair_timing -setup
cap_slvt_share $slvt_limit
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
