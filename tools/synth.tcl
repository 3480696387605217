# Synthesis script
#
# Settings come from the environment that tools/tools.mk sets for each level.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
set reports [setting SYNTH_REPORTS]
file mkdir [file dirname $out] $reports
puts "synth: $top at PIXELS=[setting SYNTH_PIXELS 1], [setting THREADS 1] threads"

set_thread_count [setting THREADS 1]

# Read cells, slow corner, macros last
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}

# Read the RTL
set pixels [setting SYNTH_PIXELS 1]
set read_options [list -top $top -parameter PIXELS=$pixels -define LSR_PIXELS=$pixels]
foreach box [setting SYNTH_BLACKBOXES] {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}[setting SYNTH_RTL]

# Keep every register of the RTL, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Bar cells that layout or scan can't use
set_dont_use [setting SYNTH_DONT_USE]

# Gate clocks where a register group shares an enable, but not for the
# registers that the level lists, whose enables come too late for a gate
set gating [list -cells [setting SYNTH_CLOCK_GATE] -min_bits [setting SYNTH_CLOCK_GATE_MIN_BITS 8]]
if {[setting SYNTH_CLOCK_GATE_EXCEPT] ne ""} {
  lappend gating -except [setting SYNTH_CLOCK_GATE_EXCEPT]
}
set_clock_gating {*}$gating

# Steer the threshold mix towards the leakier cells only where time is short
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.04]]

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Keep the inner stages as hints for the equivalence check when asked. They
# don't change the netlist.
set hints [setting SYNTH_HINTS ""]
if {$hints ne ""} {
  file delete -force $hints
  synthesize -effort [setting SYNTH_EFFORT medium] -stages $hints
} else {
  synthesize -effort [setting SYNTH_EFFORT medium]
}

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $out
if {$hints ne ""} {
  write_hints $hints
}
puts "synth: wrote $out"
