# Scan chains

# Stages of one synchronizer bit, named by the generate loop of lsr_sync
set scan_nets 0
set scan_synchronizer_pattern {^(.*)\.g_stage\\?\[([0-9]+)\\?\]\.value(.*)$}

proc scan_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Hold every clock gate open in shift. Synthesis ties the test enable of the
# gates that it infers low, which would stop the registers behind them.
proc connect_clock_gate_test_enables {enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set connected 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test [$inst findITerm SE]
    if {[$test getNet] ne $enable} {
      $test disconnect
      $test connect $enable
      incr connected
    }
  }
  flow_note "clock gates' test enables on $enable_port: $connected connected"
}

# Name of the port that clocks an instance pin, through buffers, inverters
# and clock gates
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      foreach input {A CLK} {
        set pin [$inst findITerm $input]
        if {$pin ne "NULL"} {
          set next [$pin getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

proc scan_position {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port {name index count} {
  set block [ord::get_db_block]
  foreach candidate [list "$name\[$index\]" "$name\\\[$index\\\]" $name] {
    set bterm [$block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  error "scan: no port $name for chain $index of $count"
}

# Join a pin to the net of a port, or put a new net between them
proc scan_join_port {iterm bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  $iterm disconnect
  $iterm connect $net
}

# Drive a scan output from the last flip-flop of its chain. The RTL ties the
# port low, so a buffer that drives it from a tie cell is taken over, and a
# port driven straight from a tie cell moves to the flip-flop's net.
proc scan_drive_port {output bterm} {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set input [[$driver getInst] findITerm A]
        if {$input ne "NULL"} {
          $input disconnect
          $input connect [scan_output_net $output]
          return
        }
      }
    }
    $bterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  $bterm connect [scan_output_net $output]
}

# Stitch every scan flip-flop into COUNT chains from scan_in[k] to
# scan_out[k], by location after global placement. Chains keep to one clock
# domain, and get a share of the count by their length. Each chain of a block
# (a pin pair scan_in[k], scan_out[k] of a macro) goes in whole, and
# BLOCK_LENGTHS gives the flip-flops of one chain of each block master, such
# as {lsr_lane 2501} at the top. Synchronizer stages follow each other in
# order and never end a chain.
proc stitch_scan_chains {count {block_lengths {}}} {
  set block [ord::get_db_block]

  # Collect units by clock domain: lone flip-flops, synchronizer bits and
  # block chains, each with its entry pin, exit pin, length and place
  set units {}
  set synchronizers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[scan_is_flop $inst]} {
      set clock [scan_clock_port [$inst findITerm CLK]]
      if {$clock eq ""} {
        error "scan: no clock port found for [$inst getName]"
      }
      if {[regexp $::scan_synchronizer_pattern [$inst getName] -> prefix stage bit]} {
        dict set synchronizers "$prefix$bit" $stage [list $inst $clock]
        continue
      }
      dict lappend units $clock [list flops [list $inst] 1 [scan_position $inst]]
      continue
    }
    if {![$master isBlock]} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {![regexp {^scan_in\\?\[?([0-9]*)\\?\]?$} [$mterm getName] -> index]} {
        continue
      }
      if {![dict exists $block_lengths [$master getName]]} {
        error "scan: no chain length given for block [$master getName]"
      }
      set entry [$inst findITerm [$mterm getName]]
      set exit [$inst findITerm [string map {scan_in scan_out} [$mterm getName]]]
      set clock [scan_clock_port [$inst findITerm core_clk]]
      dict lappend units $clock [list block [list $entry $exit] [dict get $block_lengths [$master getName]] \
        [scan_position $entry]]
    }
  }
  dict for {key stages} $synchronizers {
    set members {}
    foreach stage [lsort -integer [dict keys $stages]] {
      lassign [dict get $stages $stage] inst clock
      lappend members $inst
    }
    dict lappend units $clock [list flops $members [llength $members] [scan_position [lindex $members 0]]]
  }

  # Share the chains out by domain length, at least one chain a domain
  set total 0
  set lengths {}
  dict for {clock list} $units {
    set length 0
    foreach unit $list {
      incr length [lindex $unit 2]
    }
    dict set lengths $clock $length
    incr total $length
  }
  set domains [lsort [dict keys $units]]
  if {[llength $domains] > $count} {
    error "scan: [llength $domains] clock domains for $count chains"
  }
  set shares {}
  foreach clock $domains {
    dict set shares $clock 1
  }
  for {set given [llength $domains]} {$given < $count} {incr given} {
    set best ""
    foreach clock $domains {
      set per_chain [expr {double([dict get $lengths $clock]) / [dict get $shares $clock]}]
      if {$best eq "" || $per_chain > $best_length} {
        set best $clock
        set best_length $per_chain
      }
    }
    dict incr shares $best
  }

  # Order each domain's units along rows of bands, west to east and back,
  # and cut the order into chains of about equal length
  set core [$block getCoreArea]
  set band [expr {max(1, int(sqrt(double([$core dx]) * [$core dy] / max(1, $total)) * 2))}]
  set report [open $::reports/scan_chains.tsv w]
  puts $report "chain\tclock\tlength\tscan_in\tscan_out\tfirst\tlast"
  set chain 0
  set stitched 0
  foreach clock $domains {
    set keyed {}
    foreach unit [dict get $units $clock] {
      lassign [lindex $unit 3] x y
      set row [expr {($y - [$core yMin]) / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $unit]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
    set pieces [dict get $shares $clock]
    set target [expr {double([dict get $lengths $clock]) / $pieces}]
    set piece 0
    set length 0
    set current {}
    set chains {}
    foreach unit $ordered {
      set boundary [expr {($piece + 1) * $target}]
      set after [expr {$length + [lindex $unit 2]}]
      if {$piece < $pieces - 1 && [llength $current] && $after > $boundary
          && $boundary - $length < $after - $boundary} {
        lappend chains $current
        set current {}
        incr piece
      }
      lappend current $unit
      set length $after
    }
    lappend chains $current

    foreach members $chains {
      set scan_in [scan_port scan_in $chain $count]
      set scan_out [scan_port scan_out $chain $count]
      set previous ""
      set chain_length 0
      foreach unit $members {
        lassign $unit kind pins length
        if {$kind eq "block"} {
          lassign $pins entry exit
        } else {
          set entry ""
          set exit ""
          foreach inst $pins {
            set input [$inst findITerm SI]
            if {$exit eq ""} {
              set entry $input
            } else {
              scan_link $exit $input
            }
            set exit [$inst findITerm QN]
          }
        }
        if {$previous eq ""} {
          scan_join_port $entry $scan_in
          set first [[$entry getInst] getName]
        } else {
          scan_link $previous $entry
        }
        set previous $exit
        incr chain_length $length
      }
      scan_drive_port $previous $scan_out
      puts $report "$chain\t$clock\t$chain_length\t[$scan_in getName]\t[$scan_out getName]\t$first\t[[$previous getInst] getName]"
      flow_note "scan chain $chain on $clock: $chain_length flip-flops"
      incr stitched $chain_length
      incr chain
    }
  }
  close $report
  flow_note "scan chains: $stitched flip-flops in $chain chains"
}

# Join an output to the scan input of the next stage
proc scan_link {output input} {
  set net [scan_output_net $output]
  $input disconnect
  $input connect $net
}

# Net of an output pin, made where the pin has none
proc scan_output_net {output} {
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_net_[incr ::scan_nets]"]
    $output connect $net
  }
  return $net
}
