# Top floorplan

source [file dirname [info script]]/setup.tcl
load_netlist meaford_lsr
set block [ord::get_db_block]

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc last_index {name} {
  return [lindex [regexp -all -inline {[0-9]+} $name] end]
}

proc master_size {master} {
  set master [[ord::get_db] findMaster $master]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Find the lanes, west to east by their index
set lanes [lsort -command {apply {{a b} {
  expr {[last_index [$a getName]] - [last_index [$b getName]]}
}}} [instances_of $lane_master]]
if {[llength $lanes] != 8} {
  error "expected 8 lanes of $lane_master, found [llength $lanes]"
}
lassign [master_size $lane_master] lane_width lane_height

# Find each eye's banks by their index in the eye
set banks {}
foreach inst [instances_of $bank_master] {
  if {![regexp $eye_pattern [$inst getName] -> eye]} {
    error "bank [$inst getName] belongs to no eye"
  }
  dict lappend banks $eye [list [last_index [$inst getName]] $inst]
}
foreach eye {0 1} {
  set indexes [lsort -integer [lmap entry [dict get $banks $eye] {lindex $entry 0}]]
  if {$indexes ne [lsort -integer [dict keys $bank_slots]]} {
    error "eye $eye has banks $indexes, not 0 to 23"
  }
}
lassign [master_size $bank_master] bank_width bank_height

# Size the die: the height is the stack of the link band, the lanes, the
# band above them, the two bank rows and the north band, and the width
# follows from the aspect ratio. The bank rows snap to 2.16 um, which puts
# their M4 pins on the top's tracks and their edges on the placement rows.
set pair_width [expr {2 * $bank_width + $pin_channel}]
set array_width [expr {6 * $pair_width + 5 * $back_gap}]
set bank_pitch [snap [expr {$bank_height + $row_gap}] $height_step ceil]
set array_height [expr {$bank_pitch + $bank_height}]
set lane_span [expr {8 * $lane_width + 7 * $lane_gap}]
set lane_top [expr {$lane_bottom + $lane_height}]
set array_bottom [snap [expr {$lane_top + $array_gap}] $height_step floor]
set die_height [snap [expr {$array_bottom + $array_height + $north_band}] $height_step ceil]
set die_width [snap [expr {max($aspect_ratio * $die_height, $lane_span + 2 * $side_margin)}] $outline_step ceil]
set lane_pitch [expr {$lane_width + $lane_gap}]
set lane_left [snap [expr {($die_width - $lane_span) / 2}] $outline_step]
flow_note [format "die %.3f x %.3f um (%.2f:1), lanes %.3f x %.3f um from x %.3f, arrays %.2f um above them" \
  $die_width $die_height [expr {$die_width / $die_height}] $lane_width $lane_height $lane_left \
  [expr {$array_bottom - $lane_top}]]

# Start the rows in the link band under the lanes, where the link buffers
# stand between the lanes' pins and the ports, and end them short of both
# edges, so that the M5 straps stop clear of the pins on M5, which they
# would short at the edge.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $south_margin $die_width [expr {$die_height - $north_margin}]]
source $env(FLOW_PLATFORM)/openRoad/make_tracks.tcl

# Place the lanes in a row along the south edge
set index 0
foreach lane $lanes {
  set x [expr {$lane_left + $index * $lane_pitch}]
  place_macro -macro_name [$lane getName] -location [list $x $lane_bottom] -orientation R0 -exact
  $lane setPlacementStatus FIRM
  incr index
}

# Place each eye's arrays over its lanes: the west bank of a pair is
# mirrored so that both banks face their pins into the channel between them
set array_left {}
foreach eye {0 1} {
  set west [expr {$lane_left + 4 * $eye * $lane_pitch}]
  set east [expr {$west + 4 * $lane_width + 3 * $lane_gap}]
  set left [snap [expr {($west + $east - $array_width) / 2}] 0.048]
  dict set array_left $eye $left
  foreach entry [dict get $banks $eye] {
    lassign $entry index inst
    lassign [dict get $bank_slots $index] row column
    set pair [expr {$column / 2}]
    set x [expr {$left + $pair * ($pair_width + $back_gap)}]
    if {$column % 2} {
      set x [expr {$x + $bank_width + $pin_channel}]
      set orientation R0
    } else {
      set orientation MY
    }
    set y [expr {$array_bottom + $row * $bank_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}
flow_note [format "arrays %.2f x %.2f um at x %.2f and %.2f" \
  $array_width $array_height [dict get $array_left 0] [dict get $array_left 1]]

# Keep cells out of the gaps between the lanes
for {set index 0} {$index < 7} {incr index} {
  set x [expr {$lane_left + $index * $lane_pitch + $lane_width}]
  create_blockage -region [list $x $lane_bottom [expr {$x + $lane_gap}] $lane_top]
}

# Thin out cells in the bank pin channels, where every bank's 267 pins
# come out on M4, so that the wires can get through. Each keep-out stops
# short of the row ends, whose taps must not lie under it.
set inset [expr {$macro_halo + 0.27}]
foreach eye {0 1} {
  for {set pair 0} {$pair < 6} {incr pair} {
    set x [expr {[dict get $array_left $eye] + $pair * ($pair_width + $back_gap) + $bank_width}]
    for {set row 0} {$row < 2} {incr row} {
      set y [expr {$array_bottom + $row * $bank_pitch}]
      create_blockage -region [list [expr {$x + $inset}] $y [expr {$x + $pin_channel - $inset}] [expr {$y + $bank_height}]] \
        -max_density $pin_channel_density
    }
  }
}

# Place each link pin on the south edge right under the lane pin that it
# joins, so that a forwarded clock and its data get equal straight wires
set link_pins {}
foreach lane $lanes {
  foreach iterm [$lane getITerms] {
    if {![string match tx_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    foreach bterm [[$iterm getNet] getBTerms] {
      place_pin -pin_name [$bterm getName] -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
      lappend link_pins [$bterm getName]
    }
  }
}
flow_note "link pins under their lanes' pins: [llength $link_pins]"

# Place every other pin on the north edge in the column between the arrays,
# each interface in a stretch as wide as its share of the pins
set column_west [expr {[dict get $array_left 0] + $array_width + $pin_inset}]
set column_east [expr {[dict get $array_left 1] - $pin_inset}]
set grouped $link_pins
set groups {}
foreach {group patterns} $north_groups {
  set pins [lmap port [get_ports $patterns] {get_full_name $port}]
  dict set groups $group $pins
  lappend grouped {*}$pins
}
set strays [lmap port [get_ports *] {
  if {[get_full_name $port] in $grouped} continue
  get_full_name $port
}]
if {[llength $strays]} {
  error "ports in no pin group: $strays"
}
set north_count [expr {[llength $grouped] - [llength $link_pins]}]
set x $column_west
dict for {group pins} $groups {
  set width [expr {($column_east - $column_west) * [llength $pins] / $north_count}]
  set_io_pin_constraint -pin_names $pins -region top:[format %.3f-%.3f $x [expr {$x + $width}]]
  flow_note [format "%s pins: %d on the north edge from x %.1f to %.1f" $group [llength $pins] $x [expr {$x + $width}]]
  set x [expr {$x + $width}]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

# Insert well taps; the row pieces in the lane gaps and between banks back
# to back are dropped, those in the pin channels kept
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Stop here if a tap lies under a keep-out, which legal placement forbids
foreach blockage [$block getBlockages] {
  set area [[$blockage getBBox] getBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [[[$inst getBBox] getBox] overlaps $area]} {
      error "tap [$inst getName] lies under a keep-out"
    }
  }
}

# Build the supply grid: rails and M5 and M6 straps for the cells, M7
# straps that also take up the lanes' M6 grid, and an M8 and M9 mesh
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $cell_strap_pitch -offset 0.3

# Count the horizontal straps from the lanes' south edge, as before the
# link band had rows, since offsets count from the core's edge
set band [expr {$lane_bottom - $south_margin}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset [expr {0.513 + $band}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 21.6 -offset 2.0

# Straddle each bump row with an M8 pair, VDD below and VSS above, eight
# pairs to a bump pitch, so that every feed point lies within 1.6 um of an
# M8 strap of its net
set pair_pitch [expr {$bump_pitch / 8}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$pair_pitch / 2 - $mesh_width}] \
  -pitch $pair_pitch -offset [expr {fmod($bump_offset - $pair_pitch / 4 - $south_margin, $pair_pitch)}] \
  -starts_with POWER -extend_to_boundary

# Alternate VDD and VSS on M9 every 5 um, which puts a strap of its net
# under every bump column
set column_pitch [expr {$bump_pitch / 5}]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$column_pitch / 2 - $mesh_width}] \
  -pitch $column_pitch -offset [expr {fmod($bump_offset, $column_pitch)}] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the banks' M4 rails and the lanes' M6 straps to the grid above them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# Build it. A row in a bank pin channel is under 10 um long and draws only
# on the M5 straps that cross it, so where the layout tool can, it adds a
# strap where such a row runs on past its last one.
pdngen {*}[hook_options top_grid]

# Stop here if a bump column has no M9 strap of its net under it
set m9 [[[ord::get_db] getTech] findLayer M9]
foreach net {VDD VSS} first [list $bump_offset [expr {$bump_offset + $bump_pitch / 2}]] {
  set centers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m9 && [$wire getDY] > [$wire getDX]} {
        lappend centers [expr {([um [$wire xMin]] + [um [$wire xMax]]) / 2}]
      }
    }
  }
  set columns 0
  for {set x $first} {$x < $die_width - $mesh_width} {set x [expr {$x + $bump_pitch}]} {
    set found 0
    foreach center $centers {
      if {abs($center - $x) < 0.01} {
        set found 1
      }
    }
    if {!$found} {
      error "no $net strap on M9 under the bump column at x $x"
    }
    incr columns
  }
  flow_note "$net: $columns bump columns, each over an M9 strap"
}

swap_scan_flops $scan_enable
connect_clock_gate_test_enables $scan_enable

save_stage 2_floorplan
