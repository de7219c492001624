Spare cells, first routed build
===============================

Run ``spares`` is the first build with spare cells: closure_e's synthesis and
floorplan, then ``make final`` with the spare stage of commit fcdf25f at 8
threads. It checks that the spares survive every later stage and that the
checks which judge the netlist and the layout accept them. The margin work
of the release was not in this build.

The placement stage placed 137 clusters on the 30 um grid (none were needed
to fill a gap), 1,718 cells in all: 1,507 gates, 137 tie cells for the
inputs and 74 flip-flops. After routing every spare was still free, with
its inputs on its cluster's tie net and its output open:

.. code-block:: text

   PASS spares: 1718 cells (1718 free, 0 in use), 1.89% of 91,013 placed cells
   PASS area: 170.8 um2 of spares, 1.14% of the 14,938.9 um2 of other cells (limit 3%)
   PASS reach nand2: 274 free, farthest row point 25.7 um at (352.1, 90.7) (limit 50 um)
   PASS reach xor2: 137 free, farthest row point 25.8 um at (355.1, 90.7) (limit 50 um)
   PASS reach tie: 274 free, farthest row point 23.9 um at (353.1, 90.7) (limit 50 um)
   PASS reach flop: 74 free, farthest row point 68.7 um at (209.9, 355.3) (limit 100 um)
   SPARES PASS

The farthest gate point lies in the channel between banks 0 and 2, and the
farthest flop point at the top of the gap between the halves of bank 6.

Checks on the routed build
--------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - Equivalence of the placed netlist with the RTL
     - EQUIVALENT (the spare flops stand unpaired, as registers are free)
   * - Sign-off structure, placement, equiv, rtl, lvs, electrical, constrained
     - PASS, 7 of 7 run with ``--only``
   * - Own rules report, clock check, scan check, four-state run
     - PASS
   * - Flow's timing, extracted
     - setup +35.0 ps over all groups (+50.6 ps clk_core), hold at SS +27.8 ps

The clock check now reports register clock pins driven only by a tie cell and
leaves them out (74 at each corner and mode). The scan check found the 12
chains at 1,887 and 1,888 flops, as before, since the spares are added after
the stitch and the reorder after the tree leaves them out. The rtl check took
673 s and equiv 658 s, against 1,283 and 717 s on closure_e.

The spares moved the placement. Worst setup at placement went from +85.5 to
+69.0 ps, and the cell area other than the spares from 14,891.9 to
14,938.9 um², mostly in hold cells. Sign-off's slack was not run on this
build, only on the ECO trial built from it (runs/eco_trial.rst).
