# Layout tool settings, read by every layout stage

# Pin the effort of placement and repair, so that a changed default of the
# tool can't move results between runs
proc hook_settings {} {
  set_effort normal
}

# Top level: a tree without skew on purpose, since the specification bounds
# the skew, built with the data paths in view (without -no_timing the top's
# sinks spread over 122 ps instead of 147 ps on one placement); setup repair
# only on clocks that miss by under a tenth of their period; extraction that
# keeps the faults that routing left
proc hook_top_clock_tree_options {} {
  return {}
}

proc hook_top_setup_repair_options {} {
  return {}
}

proc hook_top_extraction_options {} {
  return {-allow_connection_faults}
}

# Top level: estimates that foretell extraction, which read the built tree
# 50 ps later and 130 ps more setup miss than the platform's wire values,
# close to the routed layout; and repair that pays area for period, since
# the top's core is little more than half full
proc hook_top_settings {} {
  set_extraction_rules_file [flow_env FLOW_PLATFORM]/rcx_patterns.rules
  set_opt_config -area_per_period 20
}

# Repair setup at the top's placement at high effort, which places the
# rebuilt logic again before the tree is built
proc hook_top_place_repair {} {
  set_effort high
}

# Even out the top's tree once it is built
proc hook_top_even_clock_tree {} {
  repair_clock_tree -no_timing -max_skew $::clock_skew
}

# Even out the top's routed tree on extracted wires, rerouting each round
proc hook_top_routed_clock_tree {} {
  repair_clock_tree -max_skew $::clock_skew -rounds 3 \
    -extract_args [list -ext_model_file [flow_env FLOW_PLATFORM]/rcx_patterns.rules -allow_connection_faults]
}

# Repair setup and hold on the top's extracted wires, route the changes, and
# report what the router leaves
proc hook_top_routed_repair {} {
  repair_routed_timing -rounds 4 -hold_margin $::hold_margin -hold_args {-allow_setup_violations} \
    -extract_args [list -ext_model_file [flow_env FLOW_PLATFORM]/rcx_patterns.rules -allow_connection_faults]
  detailed_route -check_only -output_drc $::reports/5_route.drc.rpt
}

# Top level: short M5 straps where a row runs on over half a strap pitch
# past its last strap. On run 28's layout, clock buffers at the end of a row
# in a bank pin channel, 8.4 um from its strap, dropped 14 mV more than the
# full rows beside them.
proc hook_top_grid_options {} {
  return {-feed_rail_ends}
}
