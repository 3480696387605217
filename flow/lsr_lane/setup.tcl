# Lane settings

source [file dirname [info script]]/../common.tcl

# Outline: fixed width so that eight lanes and their gaps fill the die's
# width, height from the cell area at the target utilization
set lane_width 100.0
set utilization 0.68
set utilization_tolerance 4.0
set core_margin 1.08
set site_width 0.054
set row_height 0.27
set outline_step 0.432

# Pins, routing and supply
set south_pins {tx_*}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers M2-M6
set clock_layers M4-M6
set supply_pin_layer M6

# Well taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Fill, in the flavour of each row piece's neighbours
set filler_cells {}
foreach flavour {R L SL} {
  lappend filler_cells FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}

# Placement; the SLVT share is held a point under the specification's 25%
# to leave room for later repairs
set place_density 0.76
set slvt_limit 0.24

# Scan
set scan_enable scan_en
set scan_chains 4

# Timing corners from the clock tree on: setup binds at SS, hold at both.
# The top reads timing views of the lane at these and at TT.
set corners {ss ff}
set view_corners {ss ff tt}

# Clock tree: skew within the level under the specification's 60 ps, and
# hold kept with a margin for the fast corner
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_skew 40
set hold_margin 10

# Setup repair from the tree on aims this far past zero, because sign-off's
# extraction read the lane's paths up to 4 ps slower than the flow's
set setup_margin 8

# The link: forwarded clock port and the ports timed against it, and the
# cells that every one of these ports is driven through
set links {tx_clk {tx_data* tx_valid}}
set link_flop SDFHx1_ASAP7_75t_SL
set link_driver INVx2_ASAP7_75t_SL
