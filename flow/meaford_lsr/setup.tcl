# Top settings

source [file dirname [info script]]/../common.tcl

# Die: eight lanes in a row along the south edge set the width, and the
# height follows from the aspect ratio unless the lanes and arrays need more
set die_width 850.0
set aspect_ratio 3.4
set outline_step 0.432
set height_step 2.16
set lane_master lsr_lane
set lane_gap 6.0
set lane_bottom 4.32

# Row-strip cache arrays: per eye two rows of six facing pairs of banks,
# centered over the eye's four lanes
set bank_master fakeram_256x128
set eye_pattern {u_cache([01])}
set array_gap 12.0
set pin_channel 12.0
set back_gap 1.936
set row_gap 8.64
set pin_channel_density 40

# Bank index to place in the array as {row column}; row 0 is the south row,
# columns run west to east. Each 512-pixel region of the source (luma banks
# 4r to 4r+3, CbCr banks 16+2r and 17+2r) sits above the lane that reads it
# most: its luma pairs fill one column in both rows, its CbCr pair shares
# the next column with a neighbour region's.
set bank_slots {
  0 {0 0}  1 {0 1}  2 {1 0}  3 {1 1}  16 {0 2} 17 {0 3}
  4 {0 4}  5 {0 5}  6 {1 4}  7 {1 5}  18 {1 2} 19 {1 3}
  8 {0 6}  9 {0 7}  10 {1 6} 11 {1 7} 20 {0 8} 21 {0 9}
  12 {0 10} 13 {0 11} 14 {1 10} 15 {1 11} 22 {1 8} 23 {1 9}
}

# Pins, routing and supply
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers M2-M7
set clock_layers M4-M7
set macro_halo 1.08
set row_min_width 8.0

# Well taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Placement; the SLVT share is held a point under the specification's 25%
# to leave room for later repairs
set place_density 0.55
set slvt_limit 0.24

# Scan
set scan_enable scan_en
set scan_chains 16

# Clock tree: skew within the level under the specification's 60 ps, and
# hold kept with a margin for the fast corner
set clock_skew 40
set hold_margin 10
