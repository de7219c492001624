Whole sign-off run on the release flow
======================================

Run ``route_release`` is the frozen RTL (commit cfdf3f1) on the frozen
outline with the flow of commit 4a6e77b: the grid's stacks keep minimum-width
M6 along the track (the kit's VIA56 and a 32 nm bar in place of the 54 nm
via and fill), and the trunk nets are listed again after the SRAM clock delay
buffers. The grid change moved placement, so this is a new placement, not
route_trim's. The router finished with 0 violations. We ran ``signoff run
signoff/rpb.toml --record -j 8`` on it and the project's own checks.

.. image:: route_release.png
   :width: 360

The verdict was SIGNOFF FAIL (27 passed; failed: electrical), from 53 minutes
of checks. Its one miss is three scan-enable pins over the slew limit at the
slow corner, which the pending list, empty when the run started, did not
name; it now does:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 877 s
           fail slew/func/SS: 3 pins over; worst scan_enable_split28981/A 0.4099 ns (at most 0.32),
           rebuffer611/A 0.4032 ns (at most 0.32)

Every own check passed:

.. code-block:: text

   PASS tracks M6: 0 of 567122 shapes on or too close to the 1396 reserved tracks
   PASS tracks M7: 0 of 416610 shapes on or too close to the 1815 reserved tracks
   PASS clock clk_core: 0 trunk shapes off M6/M7 on 424 trunk nets (1008 leaf nets exempt)
   PASS padding: 0 sides without a free site, of 43441 flip-flops, clock gates and cells of 4 or more inputs
   PASS clock func SS clk_core skew 56.8 ps (limit 80.0)
   PASS clock func SS clk_core insertion 346.2 ps (limit 350.0)
   RULES PASS, CLOCK PASS, VT PASS, SCAN PASS, XPROP PASS

Figures
-------

The sign-off figures are in ``runs/signoff.csv``, which this run wrote.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_trim
     - route_release
   * - Flow's setup slack at route, core / fabric / all groups
     - +55.1 / +243.6 / +42.2 ps
     - +78.7 / +262.4 / +29.5 ps
   * - Flow's worst hold slack at route
     - +9.1 ps
     - +10.7 ps
   * - Slew misses at SS (sign-off)
     - 0
     - 3
   * - Skew / insertion with the SRAMs (own check, SS)
     - 54.3 / 345.1 ps
     - 56.8 / 346.2 ps
   * - M6 shapes too close to reserved tracks
     - 148,988
     - 0
   * - Clock trunk shapes off M6 and M7
     - 1
     - 0
   * - Routed cell and macro area, fill excluded
     - 65,653 um²
     - 65,576 um² (48.1% of the L)

Open
----

The three slew misses are again on the scan-enable tree, at the input of a
split buffer and of a repair buffer, as in route_freeze. The flow's own
timer reads these nets well under the limit: its repair on extracted wires
has a 15% slew margin, and sign-off still reads 28% over. Route_trim had no
miss with the same route stage, so the split and the margin leave too little
in hand for a new placement. Next steps are a larger margin for the
case-port trees alone or a shorter split span, judged by sign-off's
electrical check on a routed trial. The global route before the tree leaves
6 gcells over the margin on M3, so ``make grt`` still exits 1.
