Runs
====

Each row is one run of the physical flow. Slack is setup at the slow corner
with ideal clocks, at placement unless the column says otherwise. The last
slack column covers every path group, the reset paths to the ports among them.
Area is the placed standard-cell and macro area as the router reports it.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS core / fab (ps)
     - TNS core (ps)
     - WNS all groups (ps)
     - Core WNS at global route (ps)
     - Hold
     - Overflow (gcells)
     - DRC
     - Area (um2)
   * - trial_floorplan
     - trial, 2,692 flops
     - global route, overflow
     - -174 / +664
     - -395
     - not kept
     - not kept
     - not run
     - 9,444
     - not run
     - 52,044
   * - place_channel10
     - 71,110 cells, 22,650 flops
     - global route, overflow
     - +40 / +479
     - 0
     - -211
     - -143
     - not run
     - 8,161
     - not run
     - 63,906
   * - place_channel14
     - 71,110 cells, 22,650 flops
     - global route, overflow
     - +24 / +478
     - 0
     - -200
     - -215
     - not run
     - 1,157
     - not run
     - 63,870
   * - grt_head48
     - 70,903 cells, 22,650 flops
     - global route, overflow
     - +42 / +380
     - 0
     - +42
     - -179
     - not run
     - 1,637
     - not run
     - 63,824
   * - grt_repair
     - 70,903 cells, 22,650 flops
     - global route, overflow
     - +42 / +380
     - 0
     - +42
     - -161
     - not run
     - 533
     - not run
     - 63,888
   * - grt_keep
     - 71,767 cells, legs kept
     - global route, overflow
     - +55 / +428
     - 0
     - +55
     - -44
     - not run
     - 1,710
     - not run
     - 63,897
   * - grt_keep_repair
     - 71,767 cells, legs kept
     - global route, overflow
     - +55 / +428
     - 0
     - +55
     - +62
     - not run
     - 222
     - not run
     - 63,946
   * - grt_channel16
     - 71,767 cells, legs kept
     - global route, overflow
     - +68 / +394
     - 0
     - +68
     - +41
     - not run
     - 206
     - not run
     - 63,940
   * - grt_upper_layers
     - 71,767 cells, legs kept
     - global route, overflow
     - +68 / +394
     - 0
     - +68
     - +97
     - not run
     - 160
     - not run
     - 63,944
   * - grt_routability
     - 71,767 cells, legs kept
     - global route, overflow in the M3 margin
     - +47 / +399
     - 0
     - +47
     - -21
     - not run
     - 75
     - not run
     - 63,929
   * - route_pdn
     - 71,767 cells, legs kept
     - detailed route, 22,733 violations (grid and notch pins)
     - +47 / +399
     - 0
     - +47
     - -23 (after the tree)
     - slow +24, fast +9 (after the tree)
     - 6 (after the tree)
     - 22,733
     - 64,627
   * - route_first
     - 71,767 cells, legs kept
     - GDS
     - +77 / +389
     - 0
     - +77
     - -34 (before the tree)
     - slow +40.5, fast +13.1 (extracted)
     - 130 before the tree, 77 after
     - 0
     - 65,582
   * - route_final
     - 71,043 cells, legs kept
     - GDS
     - +50 / +453
     - 0
     - +50
     - -24 (before the tree)
     - slow +29.4, fast +13.6 (extracted)
     - 5 before the tree, 9 after
     - 0
     - 65,396
   * - route_macro_lag
     - 71,043 cells, legs kept
     - GDS
     - +50 / +453
     - 0
     - +50
     - not run
     - slow +31.7, fast +20.3 (extracted)
     - 7 after the tree
     - 0
     - 65,564
   * - route_single_cut
     - 71,043 cells, legs kept
     - detailed route, 107,050 violations (M6 minimum area of the grid)
     - +64 / not kept
     - 0
     - +64
     - not run
     - not run
     - not run
     - 107,050
     - not kept
   * - route_closing
     - 71,043 cells, port buffers
     - GDS
     - +29 / +390
     - 0
     - +29
     - +27 (before the tree)
     - slow +40.8, fast +10.1 (sign-off, both modes)
     - 198 before the tree, 124 after
     - 0
     - not kept
   * - route_macro_chains
     - 71,043 cells, port buffers
     - GDS
     - +29 / +390
     - 0
     - +29
     - not run
     - +11.5 (extracted, worst scene)
     - 118 after the tree
     - 0
     - not kept
   * - route_macro_lag
     - 71,043 cells, port buffers
     - GDS
     - +29 / +390
     - 0
     - +29
     - not run
     - slow +27.6, fast +6.7 (sign-off, both modes)
     - 93 after the tree
     - 0
     - 65,461
   * - pdn_middle_track
     - 71,043 cells
     - detailed route, 68 violations at the straps, stopped at extraction
     - +31 / +394
     - 0
     - +31
     - -60 (after the tree)
     - not run
     - 26 edges after the tree
     - 68
     - 63,880
   * - pdn_m7_enclosure
     - 71,043 cells
     - detailed route
     - +68 / +433
     - 0
     - +68
     - not run
     - not run
     - 87 edges after the tree
     - 0, and 0 V7.M7.EN.1 on the floorplan
     - 63,866
   * - route_scan_split
     - 71,043 cells, port buffers
     - GDS
     - +29 / +390
     - 0
     - +29
     - not run
     - +12.3 (extracted, worst scene)
     - 98 after the tree
     - 0
     - not kept
   * - route_freeze
     - 71,021 cells, frozen RTL and outline
     - GDS and a whole sign-off run (runs/signoff_freeze.rst)
     - +51 / +401
     - 0
     - +51
     - +66 (before the tree)
     - slow +30.4, fast +11.9 (sign-off, both modes)
     - 5 before the tree
     - 0, and 0 in sign-off's DRC
     - 65,548
   * - route_trim
     - 71,021 cells, frozen RTL and outline
     - GDS and a whole sign-off run (runs/signoff_trim.rst)
     - +51 / +401
     - 0
     - +51
     - +66 (before the tree)
     - slow +23.1, fast +9.3 (sign-off, both modes)
     - 5 before the tree
     - 0, and 0 in sign-off's DRC
     - 65,653
   * - route_release
     - 71,021 cells, frozen RTL and outline
     - GDS and a whole sign-off run (runs/signoff_release.rst)
     - +62 / +368
     - 0
     - +62
     - not run
     - +10.7 (extracted, worst scene)
     - 6 after the tree
     - 0, and 0 in sign-off's DRC
     - 65,576
   * - case_trees t1 / t2
     - 71,021 cells, frozen RTL and outline
     - GDS, sign-off electrical and slack only (runs/case_trees.rst)
     - +60 / +417 (t1)
     - 0
     - +60 (t1)
     - not run
     - +9.1 / +12.0 (sign-off, worst corner)
     - 6 (t1)
     - 0 router violations
     - 65,166 (t1)
   * - closure trials t4 / t6
     - 71,021 cells, frozen RTL and outline
     - GDS, sign-off electrical and slack only (runs/closure_trials.rst)
     - +52 (t4, all groups) / +66 and +416 (t6)
     - 0
     - +52 / +66
     - +103 (t6, before the tree)
     - -0.02 (t4, fails) / +1.3 (t6), sign-off, FF
     - 1 / 1 before the tree, 2 / 0 after
     - 0 router violations
     - 65,951 (t6)
   * - closure (trial t3 repeated)
     - 71,021 cells, frozen RTL and outline
     - GDS and a whole sign-off run, SIGNOFF PASS (runs/signoff_closure.rst)
     - +103 / +384
     - 0
     - +103
     - +86 (before the tree)
     - slow +29.7, fast +6.5 (sign-off, both modes)
     - 7 before the tree, 14 after
     - 0, and 0 in sign-off's DRC
     - 65,925
   * - closure_b (trial t9 repeated)
     - 71,021 cells, frozen RTL and outline
     - GDS and a whole sign-off run, SIGNOFF FAIL on the clock check's register clock-pin slew at TT, 64.8 ps against 60 (runs/signoff_closure_b.rst)
     - +74.8 (sign-off, all groups)
     - 0
     - +74.8
     - not kept
     - +7.5 (sign-off, FF)
     - 0 before the tree, 1 after
     - 0, and 0 in sign-off's DRC
     - not kept
   * - closure trials t10 to t12
     - 71,021 cells, frozen RTL and outline
     - route stage on closure_b's tree; t11 sign-off electrical and slack only (runs/closure_trials.rst)
     - +80.4 (t12, flow's timer, extracted)
     - 0
     - +80.4 (t12)
     - as closure_b
     - +0.9 (t11, sign-off, FF) / +10.1 (t12, flow)
     - 1 after the tree
     - 0 router violations
     - not kept
   * - closure_c (trial t12 repeated)
     - 71,021 cells, frozen RTL and outline
     - GDS and a whole sign-off run, SIGNOFF PASS (runs/signoff_closure_c.rst)
     - +75.4 (sign-off, all groups) / +253.9 (clk_fab)
     - 0
     - +75.4
     - +111.6 (before the tree)
     - slow +37.6, fast +9.0 (sign-off, func; shift +37.0 / +9.0)
     - 0 before the tree, 1 after
     - 0, and 0 in sign-off's DRC
     - 65,574
   * - hold trials t13 to t22
     - 71,021 cells (70,064 in t20 and t22), frozen RTL and outline
     - GDS; t18 to t22 also sign-off's power step (runs/hold_recovery.rst)
     - +22.7 to +58.4 (flow's timer, extracted, all groups)
     - 0
     - +22.7 to +58.4
     - not kept
     - +10.4 to +11.2 (flow, FF)
     - 0 to 1 before the tree (t20, t22: 1), 0 to 7 after
     - 0 router violations
     - 14,756 to 15,287 of cells
   * - closure_d (trial t19, 12 ps routed hold margin)
     - 71,021 cells, frozen RTL and outline
     - GDS and a sign-off run stopped at its slack check, FAIL (runs/signoff_closure_d.rst)
     - +39.6 (flow's timer, extracted, all groups)
     - 0
     - +39.6
     - not kept
     - fast -4.0 (sign-off, func and shift, one input port); +11.1 (flow)
     - 0 before the tree, 1 after
     - 0 router violations
     - 14,932 of cells
   * - closure_e (closure_d with 18 ps more hold at input ports)
     - 71,021 cells, frozen RTL and outline
     - GDS and a whole sign-off run, SIGNOFF PASS (runs/signoff_closure_e.rst)
     - +39.6 (sign-off, all groups) / +346.0 (clk_fab, flow)
     - 0
     - +39.6
     - not kept
     - slow +28.7, fast +8.4 (sign-off, func; shift +28.7 / +7.5)
     - 0 before the tree, 2 after
     - 0, and 0 in sign-off's DRC
     - 64,272
   * - spares (closure_e's netlist and floorplan with the spare stage, runs/spares_trial.rst)
     - 71,021 cells, frozen RTL and outline
     - GDS, own checks and seven sign-off checks PASS
     - +50.6 / +337.2 (flow's timer, extracted)
     - 0
     - +35.0
     - not run
     - slow +27.8 (flow)
     - not run
     - 0 router violations
     - 14,938.9 of cells and 170.8 of spares
   * - eco_trial (one spare inverter on the routed build with spares, runs/eco_trial.rst)
     - the spare build's netlist, CTRL bit 0 inverted into the admission unit
     - metal-only ECO to GDS, frozen check and sign-off slack PASS
     - +31.0 (sign-off, all groups)
     - 0
     - +31.0
     - not run
     - fast +9.1 (sign-off, func and shift)
     - not run
     - 0 router violations
     - unchanged, no cell added or moved
   * - h1 (closure_e's placement, port delays from each scene's reference register, no 18 ps at ports)
     - 71,021 cells, frozen RTL and outline
     - GDS, no sign-off (runs/hold_correlation.rst)
     - +47.3 / +245.9 (flow's timer, extracted)
     - 0
     - +47.3
     - +34.8
     - fast +11.7 (flow)
     - 1 after the tree
     - 0 router violations
     - 14,879 of cells
   * - h2 (h1 with routed hold margin 14 ps, more at SRAM inputs and clock crossings, BUFx2 for hold)
     - 71,021 cells, frozen RTL and outline
     - GDS and sign-off's slack check, PASS (runs/hold_correlation.rst)
     - +23.3 (sign-off, all groups) / +258.6 (clk_fab, flow)
     - 0
     - +23.3
     - +33.1
     - slow +30.1, fast +9.6 (sign-off, func and shift alike); +13.6 (flow)
     - 1 after the tree
     - 0 router violations
     - 14,898 of cells
   * - h3 (h2 with the global-route hold margin at 14 ps and delay cells swapped rather than stacked)
     - 71,021 cells, frozen RTL and outline
     - GDS and sign-off's slack check, PASS (runs/hold_correlation.rst)
     - +30.7 (sign-off, all groups) / +322.2 (clk_fab, flow)
     - 0
     - +30.7
     - +61.8
     - slow +29.1, fast +9.4 (sign-off, func and shift alike); +14.0 (flow)
     - 1 after the tree
     - 0 router violations
     - 14,980 of cells
   * - tour_t1 (closure_e, scan runs in a short tour)
     - 71,021 cells, frozen RTL and outline
     - detailed route (runs/scan_tour.rst)
     - +65.2 / +349.8 (flow's timer, extracted)
     - 0
     - +42.5
     - +38.6 (after the tree)
     - +11.9 (flow, FF)
     - 0 before the tree, 1 after
     - 0 router violations
     - 64,752 (flow's last report)
   * - tour_t2 (tour_t1 with SRAM clock taps)
     - 71,021 cells, frozen RTL and outline
     - GDS, own clock and scan checks passed (runs/scan_tour.rst)
     - +80.3 / +348.6 (flow's timer, extracted)
     - 0
     - +25.4
     - +48.1 (after the tree)
     - +12.0 (flow, FF)
     - 0 before the tree, 1 after
     - 0 router violations
     - 64,776 (flow's last report)
   * - closure_f (closing run: spares, port references and hold margins by class, scan tour, SRAM clock taps)
     - 71,021 cells, frozen RTL and outline
     - GDS and a whole sign-off run, SIGNOFF PASS (runs/signoff_closure_f.rst)
     - +45.1 (sign-off, all groups) / +244.1 (clk_fab, flow)
     - 0
     - +45.1
     - +87.6 (make grt at commit dda5115, same placement)
     - slow +25.8, fast +11.6 (sign-off, func and shift alike)
     - 0 at global route (dda5115)
     - 0, and 0 in sign-off's DRC
     - 64,428 (14,876.7 of cells, 170.8 of spares)
   * - eco_trial on closure_f (one spare inverter on closing run closure_f's database, runs/eco_trial.rst)
     - closure_f's netlist, CTRL bit 0 inverted into the admission unit
     - metal-only ECO to GDS, frozen check PASS
     - +53.7 (flow's timer, extracted, unchanged by the ECO)
     - 0
     - +53.7
     - not run
     - fast +13.8 (flow)
     - not run
     - 0 router violations
     - unchanged, no cell added or moved
   * - eco_hold (one spare inverter on release 1.2's rebuilt database, every other net held as fixed metal, runs/eco_hold.rst)
     - release 1.2's netlist, CTRL bit 0 inverted into the admission unit
     - metal-only ECO to GDS, frozen check PASS with M6 to M9 kept, sign-off slack PASS
     - +22.4 (flow's timer, on the changed path) / +35.3 (sign-off)
     - 0
     - +22.4
     - not run
     - fast +13.8 (flow), +11.6 (sign-off)
     - not run
     - 0 router violations
     - unchanged, no cell added or moved
   * - release_1_3 trial (release 1.3's patch, 14 spares, on release 1.2's rebuilt database, runs/release_1_3_patch.rst)
     - release 1.2's netlist with RNR_FORCE and ID 0x52504202
     - metal-only ECO to GDS, frozen, equivalence and RTL check PASS
     - +46.3 (flow's timer, extracted; +63.6 on the worst patched path)
     - 0
     - +46.3
     - not run
     - fast +13.8 (flow)
     - not run
     - 0 router violations
     - unchanged, no cell added or moved
   * - closure_g (closing run of release 1.3: release 1.2 rebuilt, its digest checked, the patch through 14 spares)
     - release 1.2's netlist with the patch; 71,855 cells resynthesized from the patched RTL as files.synth
     - GDS and a whole sign-off run, SIGNOFF PASS (runs/signoff_closure_g.rst)
     - +45.2 (sign-off, all groups); +63.6 on the worst patched path (flow)
     - 0
     - +45.2
     - not run (the base is release 1.2's)
     - slow +25.9, fast +11.6 (sign-off, func and shift alike)
     - not run
     - 0, and 0 in sign-off's DRC
     - 64,428 (14,876.7 of cells, 170.8 of spares), no cell added or moved
   * - speed_833 (release 1.3's RTL with clk_core at 833 ps, runs/speed_trial.rst)
     - 71,858 cells synthesized at 833 ps, 11,393.1 um² of cells; SLVT 6.1% synthesized, 5.8% placed, 6.3% at global route
     - global route, overflow; the tree stage, -7.5 ps with 80 failing ends (flow's timer)
     - -9.9 (2 failing ends) / +394.7
     - -11.5
     - -9.9
     - +12.5 (0 failing ends)
     - not judged
     - 1
     - not run
     - 64,394
   * - speed_909 (release 1.3's RTL with clk_core at 909 ps, runs/speed_trial.rst)
     - 71,259 cells synthesized at 909 ps, 11,367.0 um² of cells; SLVT 2.4% synthesized, 7.1% placed, 9.0% at global route
     - global route, overflow; the tree stage, +24.0 ps (flow's timer)
     - +14.0 (0 failing ends) / +431.8
     - 0
     - +14.0
     - +29.5 (0 failing ends)
     - not judged
     - 1
     - not run
     - 64,384
   * - speed_1000 (the speed trial's reference, release 1.3's RTL at 1000 ps, runs/speed_trial.rst)
     - 71,877 cells synthesized, 11,428.6 um² of cells; SLVT 2.4% synthesized, 4.3% placed and at global route
     - global route
     - +69.2 (0 failing ends) / +398.9
     - 0
     - +69.2
     - +66.6 (0 failing ends)
     - not run
     - 0
     - not run
     - 64,704
   * - layout_h1 (release 1.4's RTL with the new shift constraints, commit 84c8e2e's flow, runs/signoff_closure_h.rst)
     - 71,136 cells synthesized, 22,656 flops
     - GDS; sign-off's slack check failed on one hold end, then the hold ECO stage (9 ends, 8 cells added, 1 resized) and slack, electrical, sdc and constrained PASS
     - +32.1 / +401.3
     - 0
     - +32.1
     - +2.4 (0 failing ends; routed +31.9, flow's timer)
     - fast -0.4 in sign-off before the hold ECO stage, +10.1 after; slow +25.0
     - 0
     - 0
     - 64,476.6 (14,925.5 of cells, 170.8 of spares) after the hold ECO stage
   * - closure_h (closing run of release 1.4: a new layout from a clean checkout of commit 5804d3d)
     - 71,136 cells synthesized (71,114 in sign-off's count), 22,656 flops
     - GDS and a whole sign-off run, SIGNOFF PASS (runs/signoff_closure_h.rst)
     - +32.1 / +401.3
     - 0
     - +41.8 (sign-off, all groups)
     - +2.4 (0 failing ends)
     - slow +25.0, fast +10.1 (sign-off, func and shift alike, gated registers timed in shift)
     - 0
     - 0, and 0 in sign-off's DRC
     - 64,476.6 (14,925.5 of cells, 170.8 of spares); final DEF identical to layout_h1's after its hold ECO stage
   * - t1 (release 1.5's RTL on release 1.4's flow, commit ce6896c, runs/signoff_closure_j.rst)
     - 73,120 cells synthesized, 22,658 flops
     - GDS; sign-off's slack check only
     - +61.7 / +410.7
     - 0
     - +32.3 (sign-off, ``rst_core_n`` into its synchronizer)
     - +49.4 (0 failing ends)
     - fast +11.0 (sign-off)
     - 0
     - 0
     - 64,920 (the router's count after the hold ECO stage)
   * - t2 (synchronizers at their pins, setup repair to 50 ps)
     - the same
     - GDS; sign-off's slack check only
     - +45.7 / +410.7
     - 0
     - +31.1 (sign-off, the same end; the next +75.8)
     - +66.4 (0 failing ends)
     - fast +7.4 (sign-off)
     - 0
     - 0
     - 64,966 (the router's count)
   * - t3 (and the earliest register leaf in reach for ``rst_core_n``'s synchronizer)
     - the same
     - GDS; sign-off's slack check only
     - +45.7 / +410.7
     - 0
     - +116.4 (sign-off, the same end; the next +121.2)
     - +98.2 (0 failing ends)
     - fast +8.3 (sign-off)
     - 0
     - 0
     - 64,948 (the router's count)
   * - t4, and closing run closure_i from a clean checkout of commit 66b3ac9 (hold margins 17 ps)
     - the same
     - GDS and a whole sign-off run, SIGNOFF PASS; the project's clock check failed (skew 81.1 ps, two emptied leaf drivers)
     - +45.7 / +410.7
     - 0
     - +93.3 (sign-off, the same end)
     - +105.7 (0 failing ends)
     - slow +32.8, fast +11.1 (sign-off, func and shift)
     - 0
     - 0, and 0 in sign-off's DRC
     - 65,049 (the router's count); final DEF of closure_i identical to t4's
   * - t5, and closing run closure_j from a clean checkout of commit 413114e (the synchronizer's leaf aimed 20 ps ahead of the mean)
     - 73,120 cells synthesized (73,098 in sign-off's count), 22,658 flops
     - GDS and a whole sign-off run, SIGNOFF PASS, every own check passed (runs/signoff_closure_j.rst)
     - +45.7 / +410.7
     - 0
     - +81.0 (sign-off, the same end)
     - +81.4 (0 failing ends)
     - slow +25.7, fast +10.0 (sign-off, func and shift)
     - 0
     - 0, and 0 in sign-off's DRC
     - 64,552.7 (15,001.7 of cells, 170.8 of spares); final DEF of closure_j identical to t5's
