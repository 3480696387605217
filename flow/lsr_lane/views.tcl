# Lane views for the top

source [file dirname [info script]]/setup.tcl
set corner [flow_env FLOW_CORNER ss]

# Time the lane without the drivers of its ports, which the top's own cells
# stand in for; a driver would be counted into every arc of the model
read_db $results/6_final.odb
read_views $corner
set source [open [flow_env FLOW_SDC]]
set constraints [open $results/views_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
set ::clock_tree_built 1
read_sdc $results/views_$corner.sdc
source [flow_env FLOW_PLATFORM]/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $results/6_final_$corner.spef

write_timing_model -library_name lsr_lane_$corner -cell_name lsr_lane $results/lsr_lane_$corner.lib
flow_note "timing model at $corner written"

# Write the outline once, from the slow session
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $results/lsr_lane.lef
  flow_note "abstract written"
}
