# Clock tree

# SLVT buffers: the register tree is ten levels deep, and with LVT its
# insertion delay came within 20 ps of the 350 ps limit before routing.
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Slew aim at the register clock pins. Left to the libraries' pace the leaves
# aimed at 37.5 ps at SS and drove 23 registers on average (992 leaves for
# 22,583 sinks on t2); a larger cluster size changed nothing, since the aim
# bound the leaves. At 75 ps (an aim of 60 ps at the pins, under a quarter of
# the 320 ps limit at SS) t3 had 809 leaves and a tree latency of 271 to 293 ps
# against t2's 294 to 310, and 312.9 ps of routed insertion against 343.5. On
# t4's placement the same aim gave 298 to 320 ps and 347.4 ps, so it does not
# hold the insertion on every placement (runs/closure_trials.rst).
set cts_max_slew 75

# Candidate settings of the tree builder, each a name and options over the
# ones above. The builder's tree moves with the placement, and so does which
# setting gives the earliest tree: BUFx16f inner buffers made the latest
# falling edge 14 ps earlier on t6's placement and the latest rising edge
# 19 ps later on t3's. The flow builds each candidate, keeps the
# one with the least lateness (the latest register at SS, or the registers'
# mean plus the SRAMs' lag if that is later), and builds the first alone where
# the router can't take a tree back. Lateness before the SRAMs, in ps, on the
# placement estimate (runs/closure_trials.rst):
#
#   placement     plain   inner_x12   leaves_48
#   t3            321.5       317.3       317.6
#   t6            336.1       318.2       327.4
#   t9            331.0       319.0       322.5
set cts_tree_trials {
  plain {}
  inner_x12 {-tree_buf BUFx12f_ASAP7_75t_SL}
  leaves_48 {-sink_clustering_size 48}
}

# The tree aims at 50 ps of skew, leaving 30 ps of the 80 ps limit for routing
set cts_max_skew 50

# Each SRAM hangs on the register tree by a chain of buffers from a net up
# to this many levels above the nearest leaf, one buffer every 40 um
set cts_macro_clock_pin clk
set cts_macro_buffer BUFx8_ASAP7_75t_SL
set cts_macro_levels 8
set cts_macro_spacing 40

# Sizes and spacings tried on the chosen net, within a slew aim at the macro pin
set cts_macro_chain_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_macro_spacings {30 40 55 70}
set cts_macro_max_slew 75

# Every chain from one tree net starts at a tap of this size there
set cts_macro_tap_buffer BUFx16f_ASAP7_75t_SL

# The chains are aimed this much after the registers' mean arrival. Routed on
# M6 and M7 their wires come out faster than the placement estimate prices
# them: with 10 ps the macros arrived 14 ps ahead of the registers on average
# and the earliest 63 ps ahead.
set cts_macro_lag 20

# Scan chains are taken in clock-leaf order, in runs of flops no farther
# apart than this many um
set cts_scan_reach 20

# The runs of a chain follow a short tour. A hop into a leaf clocked more than
# the window later (ps at SS on the placement estimate) is priced as this
# many um more per ps.
set cts_scan_clock_window 0
set cts_scan_late_cost 10

# Hold at both corners. An end that misses gets one delay cell that takes it
# to the global-route stage's margin, and ends that meet wait for the better
# estimate there. On trial t15, mending the misses to 0 ps here left 696 ends
# with two cells, and on t17, taking every end to 12 ps here took 2,423 cells
# where t15 took 1,124.
set cts_hold_margin 0

# Delay cells for hold, each with its least delay at the fast corner and its
# delay at the slow corner in ps, at the pin load of one register. The
# platform bars them with its other weak cells, and only the hold step takes
# them. An end gets one when its setup slack keeps the reserve as well.
# BUFx2 gives about the hold of an HB2 for two thirds of its slow-corner
# delay, which the reset input into its synchronizer needs: on trial h1 an
# HB2 there left that end 50.3 ps of setup at SS under its 1 ns bound.
set hold_delay_cells {
  {HB1xp67_ASAP7_75t_R 9 30}
  {BUFx2_ASAP7_75t_R 14 33}
  {HB2xp67_ASAP7_75t_R 15 50}
  {HB3xp67_ASAP7_75t_R 22 75}
  {HB4xp67_ASAP7_75t_R 30 100}
}
set hold_delay_rounds 6
set hold_setup_reserve 20
set hold_scenes {fast shift_fast}

# Hold kept in hand by class of end, in ps on top of each stage's margin.
# The flow's extraction puts these ends' hold at FF above sign-off's more than
# elsewhere: on closing run closure_e, over the ends under 25 ps, by 7.1 ps at
# the 99th percentile and 8.6 ps at most at the SRAM inputs, and by 9.5 ps at
# most from the fabric into the core registers, which shift times as one
# clock. The other direction had no end under 25 ps and takes the same.
set hold_class_extras {
  macro_inputs 5
  fabric_to_core 6
  core_to_fabric 6
}

# Setup repair after the tree and before routing works to this margin (ps).
# On release 1.5's first layout, repaired to 0, the flow's timer read the
# worst ends 2.7 ps (drn_tready into the drain output) to 9.5 ps (QP context
# macro into u_match.near2) under sign-off, and sign-off read the macro path
# at +43.6 ps, under release 1.3's +45.2 ps at SS.
set cts_setup_margin 50

# Reset synchronizers that take the register leaf of this root within reach
# (um) of their pin whose arrival is nearest the registers' mean less the lead
# (ps, SS, placement estimate)
set cts_early_synchronizers {
  rst_core_n {u_reset.u_core.u_sync.sync_stage1* u_reset.u_core.u_sync.sync_stage2*}
}
set cts_early_synchronizer_root clk_core
set cts_early_synchronizer_reach 80
set cts_early_synchronizer_lead 20
