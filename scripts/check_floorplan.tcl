# Floorplan and scan check
#
# Usage: openroad -exit scripts/check_floorplan.tcl, with CHECK_LEVEL,
# CHECK_DEF and CHECK_LEFS in the environment. A failed item whose key
# (floorplan.LEVEL.ITEM) stands in signoff/pending is reported as open.

set level $env(CHECK_LEVEL)
set env(FLOW_HOOKS) ""
set env(FLOW_RESULTS) [file dirname $env(CHECK_DEF)]
source flow/$level/setup.tcl

read_lef $env(FLOW_TECH_LEF)
foreach lef [concat $env(FLOW_CELL_LEFS) $env(CHECK_LEFS)] {
  read_lef $lef
}
read_def $env(CHECK_DEF)
set block [ord::get_db_block]
puts "check: $level, $env(CHECK_DEF)"

set pending {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(floorplan\.\S+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $channel
}

set passed 0
set failed 0
set open 0
proc item {name ok text} {
  set key floorplan.$::level.$name
  if {$ok} {
    puts "check: pass $name: $text"
    incr ::passed
  } elseif {[lsearch -exact $::pending $key] >= 0} {
    puts "check: open $name: $text (pending as $key)"
    incr ::open
  } else {
    puts "check: FAIL $name: $text"
    incr ::failed
  }
}

proc near {a b {tolerance 0.01}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

proc box {object} {
  set box [$object getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc top_layer {range} {
  return [lindex [split $range -] 1]
}

proc layer_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

set die [$block getDieArea]
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_x0 die_y0 die_x1 die_y1
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# Utilization of cells and taps in the core, as sign-off counts it
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set placed_utilization [expr {100.0 * $cell_area / $core_area}]

# Pins by edge and layer
set max_layer [layer_level [top_layer $signal_layers]]
proc pin_side {bterm} {
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set x [expr {([um [$shape xMin]] + [um [$shape xMax]]) / 2}]
      set y [expr {([um [$shape yMin]] + [um [$shape yMax]]) / 2}]
      if {[um [$shape yMax]] >= $::die_y1 - 0.001} {
        lappend sides [list north $x [$shape getTechLayer]]
      } elseif {[um [$shape yMin]] <= $::die_y0 + 0.001} {
        lappend sides [list south $x [$shape getTechLayer]]
      } else {
        lappend sides [list other $x [$shape getTechLayer]]
      }
    }
  }
  return $sides
}

set wrong_side {}
set high_pins {}
set link_spans {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want north
  set span {}
  if {$level eq "lsr_lane" && [string match {tx_*} $name]} {
    set want south
  }
  if {$level eq "meaford_lsr" && [regexp {^tx([0-7])_} $name -> lane]} {
    set want south
    set span $lane
  }
  set sides [pin_side $bterm]
  if {$sides eq ""} {
    lappend wrong_side "$name (unplaced)"
    continue
  }
  foreach side $sides {
    lassign $side edge x layer
    if {$edge ne $want} {
      lappend wrong_side "$name ($edge)"
    }
    if {[$layer getRoutingLevel] > $max_layer} {
      lappend high_pins "$name ([$layer getName])"
    }
    if {$span ne ""} {
      dict lappend link_spans $span $x
    }
  }
}
item pin_sides [expr {[llength $wrong_side] == 0}] \
  "links on the south edge, every other port on the north edge[expr {[llength $wrong_side] ? ": [lrange $wrong_side 0 9]" : ""}]"
item pin_layers [expr {[llength $high_pins] == 0}] \
  "signal pins at or below [top_layer $signal_layers][expr {[llength $high_pins] ? ": [lrange $high_pins 0 9]" : ""}]"

# Supply wiring by layer
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        dict set supply_layers [$layer getName] [$net getName] 1
      }
    }
  }
}

# Scan flip-flops and chains; the enable may reach them through buffers and
# pairs of inverters, which repair puts in
proc driving_port {net} {
  set inversions 0
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inversions % 2 ? "~" : ""}][$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} $cell]} {
        set next [[[$iterm getInst] findITerm A] getNet]
        if {[regexp {^(INV|CKINV)} $cell]} {
          incr inversions
        }
      }
    }
    set net $next
  }
  return ""
}

set plain 0
set scan 0
set off_enable 0
set stitched 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx} $cell]} {
    incr plain
  }
  if {[regexp {^SDFHx} $cell]} {
    incr scan
    if {[driving_port [[$inst findITerm SE] getNet]] ne $scan_enable} {
      incr off_enable
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
item scan_flops [expr {$plain == 0 && $scan > 0}] "$scan scan flip-flops, $plain plain ones left"
item scan_enable [expr {$off_enable == 0}] "$off_enable scan flip-flops off $scan_enable"
if {$stitched == 0} {
  puts "check: note scan_chains: not stitched yet, so chains are not checked"
} else {
  # Walk each chain from its scan_in port through the scan inputs, and
  # through buffers and inverters between stages
  proc scan_loads {net} {
    set found {}
    set nets [list $net]
    for {set hops 0} {$hops < 64 && [llength $nets]} {incr hops} {
      set next {}
      foreach net $nets {
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm]
          }
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] || [$iterm getMTerm] eq "NULL"} {
            continue
          }
          set pin [[$iterm getMTerm] getName]
          set cell [[[$iterm getInst] getMaster] getName]
          if {$pin eq "SI"} {
            lappend found [list pin $iterm]
          } elseif {[[[$iterm getInst] getMaster] isBlock] && [string match scan_in* $pin]} {
            lappend found [list block $iterm]
          } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
            foreach output [[$iterm getInst] getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
    return $found
  }
  set chain_faults {}
  set on_chains {}
  set on_blocks {}
  set lengths {}
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    incr chains
    set net [$bterm getNet]
    set length 0
    set last ""
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend chain_faults "[$bterm getName] splits or stops after [expr {$last eq "" ? "the port" : $last}] ([llength $loads] loads)"
        break
      }
      lassign [lindex $loads 0] kind load
      if {$kind eq "port"} {
        break
      }
      set inst [$load getInst]
      set last [$inst getName]

      # A block's chain goes in whole, from its scan input to the scan
      # output of the same index
      if {$kind eq "block"} {
        set exit [string map {scan_in scan_out} [[$load getMTerm] getName]]
        set last "$last/$exit"
        if {[dict exists $on_blocks $last]} {
          lappend chain_faults "$last is on two chains or in a loop"
          break
        }
        dict set on_blocks $last 1
        set net [[$inst findITerm $exit] getNet]
        if {$net eq "NULL"} {
          lappend chain_faults "[$bterm getName] stops at $last"
          break
        }
        continue
      }
      if {[dict exists $on_chains $last]} {
        lappend chain_faults "$last is on two chains or in a loop"
        break
      }
      dict set on_chains $last 1
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend chain_faults "[$bterm getName] stops at $last"
        break
      }
    }
    if {[regexp {\.g_stage\\?\[0\\?\]\.} $last]} {
      lappend chain_faults "[$bterm getName] ends on the first stage of a synchronizer, $last"
    }
    lappend lengths $length
  }
  set stitched [dict size $on_chains]
  set block_chains 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[string match scan_in* [[$iterm getMTerm] getName]]} {
          incr block_chains
        }
      }
    }
  }
  item scan_chains [expr {$stitched == $scan && [dict size $on_blocks] == $block_chains && $chains == $scan_chains && [llength $chain_faults] == 0}] \
    "$stitched of $scan flip-flops and [dict size $on_blocks] of $block_chains block chains on $chains chains of [join $lengths {, }] flip-flops, $scan_chains chains wanted[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 5]" : ""}]"
}

if {$level eq "lsr_lane"} {
  # Lane outline and utilization
  item outline [near $die_width [snap $lane_width $outline_step] 0.5] \
    [format "%.3f x %.3f um, width %.1f um wanted" $die_width $die_height $lane_width]
  item utilization [expr {abs($placed_utilization - 100.0 * $utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of the core, %.0f%% +- %.0f wanted" $placed_utilization [expr {100.0 * $utilization}] $utilization_tolerance]
  set over {}
  dict for {layer nets} $supply_layers {
    if {[layer_level $layer] > [layer_level $supply_pin_layer]} {
      lappend over $layer
    }
  }
  item supply_layers [expr {[llength $over] == 0 && [dict exists $supply_layers $supply_pin_layer]}] \
    "supply on [lsort [dict keys $supply_layers]], up to $supply_pin_layer wanted"
  item routing_layers [expr {[top_layer $signal_layers] eq "M6"}] "signals routed on $signal_layers"
}

if {$level eq "meaford_lsr"} {
  item aspect_ratio [near [expr {$die_width / $die_height}] $aspect_ratio 0.1] \
    [format "die %.1f x %.1f um, %.2f:1, %.1f:1 wanted" $die_width $die_height [expr {$die_width / $die_height}] $aspect_ratio]
  item utilization 1 [format "%.1f%% of the core" $placed_utilization]

  # Lanes in a row along the south edge
  set lanes [lsort -command {apply {{a b} {
    expr {[lindex [regexp -all -inline {[0-9]+} [$a getName]] end] - [lindex [regexp -all -inline {[0-9]+} [$b getName]] end]}
  }}} [instances_of $lane_master]]
  set lane_faults {}
  set previous ""
  set index 0
  foreach lane $lanes {
    lassign [box $lane] x0 y0 x1 y1
    if {[$lane getOrient] ne "R0"} {
      lappend lane_faults "[$lane getName] [$lane getOrient]"
    }
    if {$y0 - $die_y0 > 5.0} {
      lappend lane_faults "[$lane getName] [format %.1f $y0] um above the south edge"
    }
    if {$previous ne "" && ![near [expr {$x0 - [lindex [box $previous] 2]}] $lane_gap]} {
      lappend lane_faults "[$lane getName] [format %.2f [expr {$x0 - [lindex [box $previous] 2]}]] um from its west neighbour"
    }
    if {[dict exists $link_spans $index]} {
      foreach x [dict get $link_spans $index] {
        if {$x < $x0 || $x > $x1} {
          lappend lane_faults "tx${index} pin at [format %.1f $x] outside its lane"
        }
      }
    }
    set previous $lane
    incr index
  }
  item lanes [expr {[llength $lanes] == 8 && [llength $lane_faults] == 0}] \
    "[llength $lanes] lanes, R0, $lane_gap um apart on the south edge, links under their lanes[expr {[llength $lane_faults] ? ": [lrange $lane_faults 0 9]" : ""}]"

  # Banks in facing pairs, two rows of six pairs per eye over its lanes
  set banks [instances_of $bank_master]
  set bank_faults {}
  set channel_faults {}
  foreach bank $banks {
    lassign [box $bank] x0 y0 x1 y1
    set orientation [$bank getOrient]
    if {$orientation ni {MY R0}} {
      lappend bank_faults "[$bank getName] $orientation"
      continue
    }
    set partner ""
    foreach other $banks {
      lassign [box $other] u0 v0 u1 v1
      if {![near $v0 $y0]} {
        continue
      }
      if {$orientation eq "MY" && [$other getOrient] eq "R0" && [near $u0 [expr {$x1 + $pin_channel}]]} {
        set partner $other
      }
      if {$orientation eq "R0" && [$other getOrient] eq "MY" && [near $u1 [expr {$x0 - $pin_channel}]]} {
        set partner $other
      }
    }
    if {$partner eq ""} {
      lappend bank_faults "[$bank getName] $orientation faces no bank across a $pin_channel um channel"
    }
  }
  item bank_orientation [expr {[llength $banks] == 48 && [llength $bank_faults] == 0}] \
    "[llength $banks] banks, west MY and east R0, pins facing across $pin_channel um[expr {[llength $bank_faults] ? ": [lrange $bank_faults 0 5]" : ""}]"

  foreach eye {0 1} {
    set members {}
    foreach bank $banks {
      if {[regexp $eye_pattern [$bank getName] -> found] && $found == $eye} {
        lappend members $bank
      }
    }
    set xs {}
    set ys {}
    set rows {}
    foreach bank $members {
      lassign [box $bank] x0 y0 x1 y1
      lappend xs $x0 $x1
      lappend ys $y0 $y1
      dict lappend rows [format %.3f $y0] [list $x0 $x1]
    }
    set eye_lanes [lrange $lanes [expr {4 * $eye}] [expr {4 * $eye + 3}]]
    set lanes_x0 [lindex [box [lindex $eye_lanes 0]] 0]
    set lanes_x1 [lindex [box [lindex $eye_lanes end]] 2]
    set lanes_top [lindex [box [lindex $eye_lanes 0]] 3]
    set center_offset [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - ($lanes_x0 + $lanes_x1) / 2}]
    set above [expr {[tcl::mathfunc::min {*}$ys] - $lanes_top}]
    set per_row [lsort -unique [lmap {y spans} $rows {llength $spans}]]
    item array_$eye [expr {[llength $members] == 24 && [dict size $rows] == 2 && $per_row eq "12" && abs($center_offset) <= 1.0 && $above >= 0 && $above <= 12.0}] \
      [format "%d banks in %d rows of %s, %.2f um off the lanes' center, %.2f um above them" \
        [llength $members] [dict size $rows] $per_row $center_offset $above]

    # Channels between neighbouring banks of a row, between the rows and
    # between the array and the lanes
    dict for {y spans} $rows {
      set spans [lsort -real -index 0 $spans]
      for {set index 1} {$index < [llength $spans]} {incr index} {
        set gap [expr {[lindex $spans $index 0] - [lindex $spans [expr {$index - 1}] 1]}]
        if {$gap > 12.0 + 0.001} {
          lappend channel_faults [format "eye %d row at %s: %.2f um" $eye $y $gap]
        }
      }
    }
    set row_ys [lsort -real [dict keys $rows]]
    if {[llength $row_ys] == 2} {
      set gap [expr {[lindex $row_ys 1] - [lindex $row_ys 0] - [lindex [box [lindex $members 0]] 3] + [lindex [box [lindex $members 0]] 1]}]
      if {$gap > 12.0 + 0.001} {
        lappend channel_faults [format "eye %d between rows: %.2f um" $eye $gap]
      }
    }
    if {$above > 12.0 + 0.001} {
      lappend channel_faults [format "eye %d above its lanes: %.2f um" $eye $above]
    }
  }
  for {set index 1} {$index < [llength $lanes]} {incr index} {
    set gap [expr {[lindex [box [lindex $lanes $index]] 0] - [lindex [box [lindex $lanes [expr {$index - 1}]]] 2]}]
    if {$gap > 12.0 + 0.001} {
      lappend channel_faults [format "lanes %d and %d: %.2f um" [expr {$index - 1}] $index $gap]
    }
  }
  item channels [expr {[llength $channel_faults] == 0}] \
    "no channel between macros or partitions over 12 um[expr {[llength $channel_faults] ? ": $channel_faults" : ""}]"

  # Keep-outs: hard ones in the lane gaps, thinned density in pin channels
  set hard 0
  set thinned 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      incr thinned
    } elseif {![$blockage isSoft]} {
      incr hard
    }
  }
  item keep_outs [expr {$hard >= 7 && $thinned == 24}] \
    "$hard hard blockages (7 lane gaps at least), $thinned thinned pin channel pieces (24 wanted)"

  # Supply only on M8 and M9 above the signal layers, fed on M9
  set power_only {M8 M9}
  item routing_layers [expr {[top_layer $signal_layers] eq "M7"}] "signals routed on $signal_layers"
  item supply_layers [expr {[dict exists $supply_layers M9] && [dict exists $supply_layers M8] && [llength [dict keys [dict get $supply_layers M9]]] == 2}] \
    "supply on [lsort [dict keys $supply_layers]], M8 and M9 wanted with both rails on M9"

  # Every feed point of the sign-off configuration on an M9 wire of its net
  set channel [open signoff/$level.toml]
  set configuration [read $channel]
  close $channel
  set points 0
  set misses {}
  foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(.*?)\n\\\]" $configuration -> list]} {
      lappend misses "no sources for $net"
      continue
    }
    set wires {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
          lappend wires [list [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]
        }
      }
    }
    foreach {-> x y} [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $list] {
      incr points
      set found 0
      foreach wire $wires {
        lassign $wire x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set found 1
          break
        }
      }
      if {!$found} {
        lappend misses "$net at $x $y"
      }
    }
  }
  item feed_points [expr {$points > 0 && [llength $misses] == 0}] \
    "$points feed points in signoff/$level.toml, [llength $misses] off an M9 strap of their net[expr {[llength $misses] ? ": [lrange $misses 0 5]" : ""}]"
}

puts "check_floorplan $level: $passed passed, $failed failed, $open open"
if {$failed > 0} {
  exit 1
}
