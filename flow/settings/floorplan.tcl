# Outline, pins and macros

# L-shaped outline in a bounding-box die; the notch is the transport's
set fp_aspect 1.3
set fp_notch_width 0.40
set fp_notch_height 0.45
set fp_utilization 0.48

# L area = ((cell area + scan swap growth) x (1 + repair growth) + macro area) / utilization
# The scan growth is computed from the swap map; repair covers hold buffers at
# the macro inputs (about five per input), the clock tree and placement repair.
set fp_repair_growth 0.20

# Frozen outline {width height} in um; the formula above is then only reported.
# It comes from run route_final's routed cell and macro area, fill excluded
# (65,396 um2), at 48% of the L with the same aspect and notch.
set fp_frozen_die {464.75 357.50}

set fp_core_margin 1.08

# Pin edges by prefix
set pin_edges {
  rsp_  notch_horizontal
  desc_ notch_vertical
  flow_ notch_vertical
  drn_  bottom
  ack_  bottom
  ahb_  left
  clk_  left
  rst_  left
  scan_ left
}
set pin_layer_horizontal_edge M5
set pin_layer_vertical_edge M4
set pin_depth 0.3
set pin_notch_gap 0.1
set pin_corner_clearance 3.0
set pin_bottom_offset_from_notch -80.0
set pin_bottom_pitch_tracks 5
set pin_left_pitch_tracks 20
set pin_notch_vertical_pitch_tracks 10

# Macro channels and halos in um
set macro_halo 2.0
# Each channel takes the pins of both macros of its bank, and the near column of
# the lower leg also folds the leg's read data in its own, so 16 um.
set macro_bank_channel 16.0
set macro_edge_margin 0.0
# The lower leg's free height goes below, between and above its two bank rows.
# The middle gap carries every route that crosses the leg; at 0.15 of the free
# height (4.13 um) the global route overflowed at its mouth in bank 2's pin
# channel, with or without blockages there, and at 0.30 (8.24 um) it did not
# (trials t3, t4 and t6 of the closure record).
set macro_lower_gaps {0.10 0.30 0.60}
set macro_upper_right_gap 18.0
set macro_spine_offset 40.0
set macro_spine_channel 10.0
# The gaps between the spine's macros lie at the height of the lowest pins on
# the notch's left edge, whose nets run west through them: at 3 um the one
# under the segment map overflowed, at 6 um it did not (trial t6).
set macro_spine_gap 6.0
set macro_elbow_left 15.0
# Gaps between facing macros narrower than this hold no rows, and a soft
# placement blockage this deep keeps cells off each of their open ends. Half
# the bank channel, so that the two ends facing each other across a channel
# cover it from side to side.
set macro_mouth_gap 5.0
set macro_mouth_reach 8.0

# The macros hold 40 of the 48 points, so 2 points either way is a quarter of
# the logic area: room for the hold buffers still to come after placement and
# for the error of the repair guess above.
set fp_utilization_tolerance 0.02
