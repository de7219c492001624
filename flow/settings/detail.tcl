# Detailed routing, fill and extraction

# Hold margin of the repair on global routes. On the layout of closing run
# closure_c, sign-off's extraction read the ends' hold at FF a median 0.6 ps
# below the global routes' estimate, and 1 in 100 more than 6.4 ps (scan
# inputs), 7.3 ps (D pins) or 10.5 ps (SRAM pins) below it, at most 13.9 ps.
# The ends that fall under the routed margin are mended after routing. The
# margin equals the routed one, so that an end gets one cell of the delay it
# needs here: on trial h2, at 12 ps, the reset input into its synchronizer
# took an HB1 here and a second one after routing, 60 ps at SS.
set detail_hold_margin 17

set detail_bottom_layer M2
set detail_top_layer M7
set detail_drc_limit 0

# Decaps and fillers of each Vt, since a gap takes its neighbours' implant.
# They go in before detailed routing, which then routes round their M1, and
# the decaps keep the filler count near a tenth of what fillers alone take.
set detail_fillers {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

set detail_rc_rules rcx_patterns.rules

# Via resistance per cut, in ohms
set detail_via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# Hold margins on the extracted wires: the routed repair mends the ends that
# miss, and delay cells then take every end to the margin. The flow's
# extraction reads hold at FF above sign-off's: on closure_e by a median
# 1.4 ps at D pins and 0.7 ps at scan inputs, and by 3.4 ps at the 99th
# percentile, over the ends under 25 ps. Sign-off's figure must stay at 9 ps
# or more, and on trial t19 the last route took the flow's worst end from
# the 11 ps margin to 10.8 ps. The SRAM inputs and the crossings keep more
# (hold_class_extras). On release 1.5's third trial layout, at a 14 ps margin,
# sign-off read the 699 ends under 16 ps at FF a median 1.4 ps (below a clock
# gate) and 3.1 ps (elsewhere) under the flow, 6.4 and 4.5 ps at the 99th
# percentile and 7.2 ps at most, and its worst end at +8.3 ps. The margin
# now keeps that largest gap above the 9 ps.
set detail_routed_repair_hold_margin 0
set detail_routed_hold_margin 17

# Slew margin in percent of the last repair, on extracted wires. Without it
# sign-off found one pin 6% over the limit at the slow corner.
set detail_slew_margin 15

# SRAM clock pins more than this far ahead of the latest register clock pin, in
# ps, get delay buffers after the first detailed route. The skew limit is 80 ps,
# and the second route moves the arrivals by a few ps. A BUFx2 of RVT added
# about 90 ps at the slow corner in front of a macro's clock pin.
set detail_macro_clock clk_core
set detail_macro_window 60
set detail_macro_max_buffers 3
set detail_macro_delay_cell BUFx6f_ASAP7_75t_SL

# Leaves whose slowest register clock pin is over this slew at SS on the
# extracted wires, in ps, give their registers beyond detail_leaf_reach um from
# the driver to a buffer of their own, and take a driver one size up.
# Sign-off's limit is 60 ps at TT. On the layout of commit df39fab the slowest
# pin on each of the 809 nets that clock registers read 1.20 to 1.39 times
# slower at SS than at TT, least on the leaf with the most wire, so 66 ps at SS
# is at most 55 ps at TT. On that layout 767 of the 856 leaf nets had every
# register within 30 um of the driver, and 79 of the other 89 had one to four
# beyond (cell origins).
set detail_leaf_slew 66
set detail_leaf_reach 30
set detail_leaf_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
