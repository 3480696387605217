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
# the period, and left run 35 at -61.9 ps at SS.
proc hook_top_eco_repair {} {
  repair_routed_timing -rounds 6 -all_gains -hold_margin $::hold_margin -hold_args {-allow_setup_violations} \
    -extract_args [list -ext_model_file [flow_env FLOW_PLATFORM]/rcx_patterns.rules -allow_connection_faults]
  detailed_route -check_only -output_drc $::reports/5_eco.drc.rpt
}
