# Timing session of one corner

proc session_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc session_fail {check text} {
  puts "$check: FAIL, $text"
  exit 1
}

proc session_time {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Parasitics of a stage at one corner: a file per corner, or one for both
proc session_spef {folder stage corner} {
  foreach name [list ${stage}_$corner.spef $stage.$corner.spef $stage.spef] {
    if {[file exists $folder/$name]} {
      return $folder/$name
    }
  }
  return ""
}

# Read a level at one corner from its netlist and extracted parasitics. The
# lane stands alone; the top is read flat, with each lane instance linked to
# the lane's netlist and given the lane's parasitics by its path.
proc load_level {check level corner} {
  set stage [session_env CHECK_STAGE 6_final]
  set lane_folder [session_env CHECK_LANE_DIR build/lsr_lane]
  set top_folder [session_env CHECK_TOP_DIR build/meaford_lsr]
  set libraries [session_env FLOW_LIBS_[string toupper $corner]]
  set bank_library [session_env CHECK_BANK_LIB]
  if {[llength $libraries] == 0 || $bank_library eq ""} {
    session_fail $check "no cell or bank library for corner $corner in the environment"
  }

  # Find every input first, so that a missing one fails before any work
  set netlists [list $lane_folder/$stage.v]
  set lane_spef [session_spef $lane_folder $stage $corner]
  set top_spef ""
  if {$level eq "meaford_lsr"} {
    lappend netlists $top_folder/$stage.v
    set top_spef [session_spef $top_folder $stage $corner]
    if {$top_spef eq ""} {
      session_fail $check "no parasitics of $stage at $corner in $top_folder"
    }
  }
  if {$lane_spef eq ""} {
    session_fail $check "no parasitics of $stage at $corner in $lane_folder"
  }
  foreach file [concat $libraries $bank_library $netlists] {
    if {![file readable $file]} {
      session_fail $check "can't read $file"
    }
  }
  puts "$check: $level at [string toupper $corner], $stage of [join $netlists { and }]"

  # Drop the notes that summed parasitics of tied lane pins give
  suppress_message STA 3280
  foreach library [concat $libraries $bank_library] {
    read_liberty $library
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $level

  # Parasitics of the level, then of each lane instance under its path
  set lanes {}
  if {$level eq "meaford_lsr"} {
    read_spef $top_spef
    foreach cell [get_cells -filter "ref_name == lsr_lane" *] {
      lappend lanes [get_full_name $cell]
    }
    if {[llength $lanes] != 8} {
      session_fail $check "the top holds [llength $lanes] lanes, not 8"
    }
    foreach lane $lanes {
      read_spef -path $lane $lane_spef
    }
    puts "$check: parasitics from $top_spef, and from $lane_spef for [llength $lanes] lanes"
  } else {
    read_spef $lane_spef
    puts "$check: parasitics from $lane_spef"
  }

  # Fail on parasitics that reach only part of the design
  set nets [llength [get_nets -hierarchical *]]
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    session_fail $check "no count of annotated drivers in the report"
  }
  puts "$check: $unannotated of $nets nets without parasitics"
  if {$unannotated > 0.01 * $nets} {
    session_fail $check "$unannotated of $nets nets have no parasitics"
  }

  # Constraints of the built tree, with every clock propagated
  set ::clock_tree_built 1
  read_sdc constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
  return $lanes
}
