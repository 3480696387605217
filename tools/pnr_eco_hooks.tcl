# Layout tool settings of the top's timing ECO

# Keep a buffer at every port through the repairs. Without it, the repair
# on run 34's layout took out the buffer of pose_valid, and the port met
# logic directly.
proc hook_top_eco_settings {} {
  set_opt_config -keep_port_buffers 1
}

# Repair in rounds for any gain, which also moves the clocks of late
# registers and shortens late nets that go round at the end of a narrow
# miss. The route stage's own rounds stop once a round gains under 0.2% of
# the period, and left run 35 at -61.9 ps at SS. A second pass, whose
# rounds begin afresh, took run 38's layout from -20.1 to -11.0 ps; a third
# gained nothing (run 38), and more rounds in the first pass gained nothing
# either (run 39).
proc eco_repair_pass {} {
  repair_routed_timing -rounds 6 -all_gains -hold_margin $::hold_margin -hold_args {-allow_setup_violations} \
    -extract_args [list -ext_model_file [flow_env FLOW_PLATFORM]/rcx_patterns.rules -allow_connection_faults]
}

proc hook_top_eco_repair {} {
  eco_repair_pass
  eco_repair_pass
}

# Place, route and extract the edits of the clock gate step
proc hook_top_eco_follow {} {
  follow_edits -detailed \
    -extract_args [list -ext_model_file [flow_env FLOW_PLATFORM]/rcx_patterns.rules -allow_connection_faults]
}

# Open a trial of the clock gate step, and keep it or take it back with its
# wires
proc hook_top_eco_trial {what} {
  switch $what {
    begin {begin_trial}
    keep {end_trial -keep}
    undo {end_trial -undo}
    default {error "ECO trial: unknown action $what"}
  }
}

# Repair once more after the clock gate step, which may leave hold under
# its margin, and report what the router leaves
proc hook_top_eco_last_repair {} {
  eco_repair_pass
  detailed_route -check_only -output_drc $::reports/5_eco.drc.rpt
}
