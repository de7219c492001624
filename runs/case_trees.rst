Scan-enable trees built by location
===================================

Route_release failed sign-off's electrical check on three scan-enable pins at
the slow corner (410 and 403 ps against 320 ps). Both sign-off modes hold
``scan_en`` and ``scan_mode`` by case analysis, so the flow's timer computed no
slew on their nets, and the only repair of them was a margin that held on one
placement and not on the next. Walking the tree on route_release's routed
database showed why the margin could not work: the repairs had made the
distribution a chain up to 32 levels deep, with nets of two loads spanning
up to 190 um, and one path from the port ran through 27 buffers and
inverters (2.27 ns). The route stage's split of long nets then placed each
new buffer at the centre of loads that lay on opposite sides of it.

.. code-block:: text

   L19 scan_enable_split28117   drv scan_enable_split29030:BUFx4   fan 2  span 190.1
   L24 net609                   drv rebuffer609:INVx1              fan 2  span 147.0
   rebuffer609/Y  423.0 ps  (max slew 320.0 ps, case-free scene at SS)

Fix
---

The flow now strips whatever tree placement built on the two ports and builds
its own from the loads' locations (``flow/case_tree.tcl``; the sizing is in
the specification under Scan-enable distribution): leaf groups of at most 16
loads within 30 um, upper groups of at most 8 within 60 um, ``BUFx6f`` drivers,
repeaters every 60 um on longer links, and loads that take the port inverted
behind one inverter at the root. A third flow mode, ``case_free``, leaves the
ports free with no clocks at the slow corner, so that every electrical repair
sees the trees. The split of long nets in the route stage is gone. The same
commit also defines the shift scenes in the clock tree stage, which a flag
shared between the stage's two reads of the modes had skipped.

Trial t1
--------

Trial t1 ran the flow of commit f3c14d5 on the frozen netlist (placement, tree
and route; 0 router violations) and then ``signoff run --only
electrical,slack`` on its final layout. Placement built the scan_en tree with
22,780 loads, 11 levels, 2,512 buffers and 30 repeaters, after removing the
1,319 cells of placement's own tree.

.. image:: case_trees.png
   :width: 360

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 413 s
         slew/func/SS pass 0 pins over; worst rebuffer15289/Y 0.2723 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 414 s
   figures: period_ns=1 setup_slack_ns=0.041742 hold_slack_ns=0.009057

.. list-table::
   :header-rows: 1

   * - Figure
     - route_release
     - t1
   * - Slew misses at SS (sign-off)
     - 3, worst 410 ps
     - 0, worst pin 272 ps (not on the scan trees)
   * - Setup, func, SS (sign-off)
     - +22.2 ps
     - +41.7 ps (drn_tready to u_drain.u_output.head_side[59])
   * - Hold, worst corner (sign-off)
     - not kept here
     - +9.1 ps at FF (write data into bank 3's wd_in[91])
   * - Flow's setup slack at route, all groups
     - +29.5 ps
     - +38.3 ps
   * - Skew / insertion with the SRAMs, SS (own clock check)
     - 56.8 / 346.2 ps
     - 60.5 / 333.2 ps, with the tree settings unchanged
   * - Overflow before the tree (``make grt``)
     - 6 gcells
     - 6 gcells
   * - Routed cell and macro area, fill and taps excluded
     - 65,576 um²
     - 65,166 um²

Walking t1's routed tree showed that the later repairs had not kept it as
built: they removed buffers and resized others, which left nets of one to six
loads spanning up to 166 um. Sign-off still found no scan-enable pin near the
limit, but the design margin was gone, so the tree's cells are now held with
``dont_touch`` once both trees stand (trial t2 below).

Not checked on t1: the rest of the sign-off command (a whole run was started
and stopped after a few minutes to free the machine for trial t2) and the
project's own checks other than the clock check at SS.

Trial t2
--------

Trial t2 is t1 with the tree's cells held (the flow of this commit), from
placement on. The walk of its routed tree found the cells as built, and the
deep levels and long nets that remain are the builder's own: a repeater that
falls on a macro is moved to the nearest free row, so links across the banks
reach up to 155 um with one load, against the 60 um aim. The flow's timer, on
the extracted wires of the final layout with the ports free, reads the
trees' worst slew as 191 ps at SS (u_place.g_stage[2].u_gate.u_icg/SE, 25,337
pins), where the same measure on route_release read 429 ps.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 458 s
         slew/func/SS 0 pins over; worst rebuffer17505/Y 0.2701 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 459 s
         setup/func/SS 0.017823 ns, rst_core_n to u_reset.u_core.u_sync.sync_stage1$_DFF_P_/D
         hold/func/FF  0.012025 ns, u_place.stage_data[1128]$_DFF_P_/QN to u_place.next_data[131]$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * - Figure
     - t1
     - t2
   * - Slew misses at SS (sign-off)
     - 0
     - 0
   * - Worst slew on the scan trees, SS, flow's timer on extracted wires
     - not measured
     - 191 ps
   * - Setup / hold (sign-off)
     - +41.7 / +9.1 ps
     - +17.8 / +12.0 ps
   * - Flow's setup slack at route, all groups
     - +38.3 ps
     - +24.5 ps
   * - Skew / insertion with the SRAMs, SS (own clock check)
     - 60.5 / 333.2 ps
     - 59.3 / 343.5 ps
   * - Overflow before the tree (``make grt``)
     - 6 gcells
     - not run (same placement inputs up to the tree)

The setup figure moved by 24 ps between two placements that differ only in
the scan tree, and the worst path at SS is now the core reset's input into
its synchronizer. The insertion delay moved by 10 ps the same way. Both are
open in the closure work, and neither trial is a closing run.

Open
----

- Repeaters over the banks need a path round the macros, or the tree's
  upper links a wider driver, to keep every link at 60 um.
- ``make grt`` on t1 still leaves 6 gcells at the margin or one track over.
  They sit at two places. Four are at the lower end of the pin channel
  between bank 0's halves (x 325 to 338 um, y 91 to 92 um), where the channel
  meets the 4.1 um gap between bank 2's top edge and bank 0's bottom edge.
  Two are at the upper left corner of the QP context's upper macro (x 222 um,
  y 197 to 200 um). Both are channel mouths at macro corners. The fix is not
  yet made: a partial placement blockage at the two mouths, or a wider gap
  between the lower leg's bank rows.
- The route stage's ``case_trees.txt`` reports the worst slew of the whole
  case-free scene, which covers every net, not the trees alone.
- Not run on either trial: the whole sign-off command and the own checks
  other than the clock check.
