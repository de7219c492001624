Whole sign-off run after the clock trim and the scan-enable split
=================================================================

Run ``route_trim`` is ``route_freeze`` with the route stage of commit
09f9af8: SRAM clock pins more than 60 ps ahead of the latest register get
SLVT delay buffers after the first detailed route, the SRAM chains are aimed
20 ps after the registers' mean, the scan-enable split takes the near half
again while its net spans more than 80 um, and the last repair keeps a 15%
slew margin. The placement is the same as route_freeze's. We ran
``signoff run signoff/rpb.toml --record -j 8`` on it (47 minutes) and the
project's own checks.

.. image:: route_trim.png
   :width: 360

Every check of the command passed. The verdict was still SIGNOFF FAIL,
because the pending row for the slew misses had nothing left to cover:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1046 s
           fail pending/*: nothing fails under the pending row rpb:electrical: remove the row
   SIGNOFF FAIL rpb (not signed off): 27 passed; failed: electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

The own checks:

.. code-block:: text

   FAIL tracks M6: 148988 of 685207 shapes on or too close to the 1396 reserved tracks
   PASS tracks M7: 0 of 497028 shapes on or too close to the 1815 reserved tracks
   FAIL clock clk_core: 1 trunk shapes off M6/M7 on 460 trunk nets (1340 leaf nets exempt)
     macro_clock_delay41087 wire on M2 (51.480 140.310 52.524 140.328) away from its pins
   PASS clock func SS clk_core skew 54.3 ps (limit 80.0)
   PASS clock func SS clk_core insertion 345.1 ps (limit 350.0)
   VT PASS, SCAN PASS, XPROP PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - route_freeze
     - route_trim
   * - Setup slack, func, SS / TT / FF
     - +43.7 / +155.7 / +217.2 ps
     - +36.1 / +154.2 / +214.8 ps
   * - Hold slack, both modes, SS / TT / FF
     - +30.4 / +24.3 / +11.9 ps
     - +23.1 / +15.5 / +9.3 ps
   * - Slew misses at SS
     - 47
     - 0
   * - Skew / insertion with the SRAMs (own check, SS)
     - 86.6 / 341.4 ps
     - 54.3 / 345.1 ps
   * - Clock latency / skew (sign-off's measure, registers)
     - 296.4 / 37.7 ps
     - 298.1 / 42.4 ps
   * - Static IR drop / power on the workload
     - 1.39% / 278.0 mW
     - 1.39% / 278.2 mW
   * - DRC markers beyond a stock block's
     - 0
     - 0

Two SRAMs (bank 7's first half and the drain memory's context macro) got two
delay buffers each. The one off-layer trunk shape is on the net between the
two buffers in front of bank 7's macro: the trunk nets were listed before the
buffers went in, so that net was routed without the M6 and M7 limit. The
route stage now lists the trunk nets again after the buffers. The M6 fault
is the grid's pads, answered in runs/pdn_stacks.rst by minimum-width M6 at
the stacks; both fixes go into the next run.
