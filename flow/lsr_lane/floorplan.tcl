# Lane floorplan

source [file dirname [info script]]/setup.tcl
load_netlist lsr_lane

# Size the outline
set cell_area [placement_area]
set die_width [snap $lane_width $outline_step]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [snap [expr {$cell_area / $utilization / $core_width}] [expr {2 * $row_height}] ceil]
set die_height [expr {$core_height + 2 * $core_margin}]
flow_note [format "outline %.3f x %.3f um, %.1f um2 of cells, %.1f%% of the core" \
  $die_width $die_height $cell_area [expr {100 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $env(FLOW_PLATFORM)/openRoad/make_tracks.tcl

# Place the link's pins on the south edge, all others on the north edge
set south [get_ports $south_pins]
set north {}
foreach port [get_ports *] {
  if {[lsearch -exact $south $port] < 0} {
    lappend north $port
  }
}
set_io_pin_constraint -pin_names [lmap port $south {get_full_name $port}] -region bottom:*
set_io_pin_constraint -pin_names [lmap port $north {get_full_name $port}] -region top:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

# Insert well taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Build the supply grid up to M6, where the top picks it up
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name lane -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
pdngen

swap_scan_flops $scan_enable
connect_clock_gate_test_enables $scan_enable

save_stage 2_floorplan
