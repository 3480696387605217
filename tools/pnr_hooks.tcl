# Layout tool settings, read by every layout stage

# Pin the effort of placement and repair, so that a changed default of the
# tool can't move results between runs
proc hook_settings {} {
  set_effort normal
}
