# Link offset check

source scripts/timing_session.tcl
set level [session_env CHECK_LEVEL lsr_lane]
set corner [session_env CHECK_CORNER ss]
set window 70.0
set lanes [load_level link $level $corner]

# Ports of each link: the lane's own, or the top's under each lane
set links {}
if {$level eq "lsr_lane"} {
  lappend links tx tx_clk {tx_data* tx_valid}
} else {
  foreach lane $lanes {
    regexp {([0-9]+)$} $lane -> index
    lappend links $lane tx${index}_clk [list tx${index}_data* tx${index}_valid]
  }
}

# Take each edge from the core_clk edge that launches it. A forwarded
# clock's arrival counts from its own edge, so its fall is moved back by the
# time of that edge. Late arrivals are compared with late ones and early with
# early, so that the derates scale the offset and never add to it.
set worst_all 0.0
set failed {}
foreach {name clock_port data_ports} $links {
  set clock_pin [get_ports $clock_port]
  set clock {}
  foreach candidate [all_clocks] {
    if {[get_full_name [get_property $candidate sources]] eq $clock_port} {
      lappend clock $candidate
    }
  }
  if {[llength $clock] != 1} {
    session_fail link "$clock_port is the source of [llength $clock] clocks, not one"
  }
  set fall_time [session_time [lindex [$clock waveform] 1]]
  set data_pins [get_ports $data_ports]
  if {[llength $data_pins] != 16} {
    session_fail link "$name has [llength $data_pins] data and valid ports, not 16"
  }

  set worst 0.0
  set worst_text ""
  set clock_text {}
  foreach side {max min} {
    set edges [list rise [get_property $clock_pin arrival_${side}_rise] \
      fall [expr {[get_property $clock_pin arrival_${side}_fall] - $fall_time}]]
    lappend clock_text [format "%s rise %.1f fall %.1f" $side [dict get $edges rise] [dict get $edges fall]]
    foreach port $data_pins {
      foreach data_edge {rise fall} {
        set data [get_property $port arrival_${side}_$data_edge]
        if {$data eq "" || $data < -1e6 || $data > 1e6} {
          session_fail link "no $side $data_edge arrival at [get_full_name $port]"
        }
        dict for {clock_edge time} $edges {
          set offset [expr {$data - $time}]
          if {abs($offset) > abs($worst) || $worst_text eq ""} {
            set worst $offset
            set worst_text "[get_full_name $port] $data_edge after the clock's $clock_edge ($side)"
          }
        }
      }
    }
  }
  puts [format "link: %s %s, clock at the pin %s ps, worst offset %+.1f ps, %s" \
    $name [string toupper $corner] [join $clock_text {, }] $worst $worst_text]
  puts [format "link_offset_ps_%s_%s %.1f" [string map {u_ {}} $name] $corner $worst]
  if {abs($worst) > $window} {
    lappend failed $name
  }
  if {abs($worst) > abs($worst_all)} {
    set worst_all $worst
  }
}

if {[llength $failed]} {
  puts [format "link: FAIL, %s outside 714 +- %.0f ps at %s (worst offset %+.1f ps)" \
    [join $failed {, }] $window [string toupper $corner] $worst_all]
  exit 1
}
puts [format "link: PASS, %d links within 714 +- %.0f ps at %s, worst offset %+.1f ps" \
  [expr {[llength $links] / 3}] $window [string toupper $corner] $worst_all]
