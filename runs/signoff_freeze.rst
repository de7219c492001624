Whole sign-off run on the frozen RTL and outline
=================================================

Run ``route_freeze`` is the first run of the frozen RTL (commit cfdf3f1,
71,021 synthesized cells) on the frozen outline of 464.724 x 357.48 um, with
the flow of commit ffee6a0: both modes repaired after the tree, port
buffers, clock trunks held to M6 and M7 in detailed routing, the grid's
stacks redrawn for M7 enclosure and kept narrow on M3 and M4. The router
finished with 0 violations. We then ran ``signoff run signoff/rpb.toml
--record -j 8`` on it (44 minutes) and the project's own checks.

.. image:: route_freeze.png
   :width: 360

The verdict was SIGNOFF FAIL, but every check that failed did so only because
its row in ``signoff/pending`` had nothing left to cover (drc, slack and
record). One check was open on a real miss:

.. code-block:: text

   OPEN  electrical   9 of 13 items passed, 816 s
           fail slew/func/SS: 47 pins over; worst scan_enable_split29317/A 0.4247 ns (at most 0.32),
           rebuffer776/A 0.4245 ns (at most 0.32)
   FAIL  drc          3 of 4 items passed, 2623 s
           fail pending/*: nothing fails under the pending row rpb:drc: remove the row
   FAIL  slack        36 of 37 items passed, 824 s
           fail pending/*: nothing fails under the pending row rpb:slack: remove the row

The own checks:

.. code-block:: text

   FAIL tracks M6: 148988 of 713383 shapes on or too close to the 1396 reserved tracks
   PASS tracks M7: 0 of 512824 shapes on or too close to the 1815 reserved tracks
   PASS clock clk_core: 0 trunk shapes off M6/M7 on 456 trunk nets (1340 leaf nets exempt)
   FAIL clock func SS clk_core skew 86.6 ps (limit 80.0)
   PASS clock func SS clk_core insertion 341.4 ps (limit 350.0)
   PASS vt_share: 4852 SLVT of 101315 cells, 4.8% (limit 35%)
   SCAN PASS (12 chains of 1,887 and 1,888 flops, each shifted end to end)
   XPROP PASS

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_first (route_final)
     - route_freeze
   * - Setup slack, func, SS / TT / FF
     - +53.5 / +175.8 / +231.6 ps
     - +43.7 / +155.7 / +217.2 ps
   * - Hold slack, func, SS / TT / FF
     - +12.4 / +3.9 / +0.6 ps
     - +30.4 / +24.3 / +11.9 ps
   * - Hold slack, shift, SS
     - -190.9 ps (21 endpoints)
     - +30.4 ps
   * - Clock latency / skew (sign-off's measure, registers)
     - 300 / 41 ps
     - 296.4 / 37.7 ps
   * - Skew / insertion with the SRAMs (own check, SS)
     - 84.6 / 352.3 ps
     - 86.6 / 341.4 ps
   * - Slew misses / ports without a buffer
     - 6 / 70
     - 47 / 0
   * - DRC markers beyond a stock block's
     - 16,434 (V7.M7.EN.1)
     - 0
   * - Clock trunk shapes off M6 and M7
     - 427
     - 0
   * - Static IR drop / power on the workload
     - 1.53% / 278.6 mW
     - 1.39% / 278.0 mW
   * - Routed cell and macro area, fill excluded
     - 65,396 um²
     - 65,548 um² (48.1% of the L)

Everything else passed: lock, design, bench, coverage, mutants (29 of 30 and
18 of 20), gate-level simulation (24 runs), size, equivalence, RTL match,
structure, crossings, placement, macros, grid, routing, LVS, corners,
parasitics, power, IR drop, clocks, sdc, constrained, exceptions and goals.
Antennas are not applicable, because the kit has no antenna rules. The main
figures went into ``runs/signoff.csv``.

Causes and next steps
---------------------

The slew misses are all on the scan-enable tree. The flow splits its nets
that span more than 100 um, but only the far half of each went to a new
buffer, and the net that kept the near half and fed that buffer could still
be long: the worst pins are the inputs of those split buffers. The route
stage now splits the near half again while its net is too long, at 80 um.

The skew miss is one SRAM, the context macro of the drain memory, whose
clock pin arrived at 254.9 ps against 341.4 ps at the latest register. The
macros' chains are aimed before routing, and once routed their arrivals
spread from 254.9 to 317.7 ps. The route stage now times the first detailed
route on its extraction and puts delay buffers in front of any SRAM clock
pin more than 60 ps ahead of the latest register, before the hold repair.
A first try with a BUFx2 of RVT added about 90 ps a buffer at the slow
corner and left 21.7 ps of hold misses at the delayed macros' inputs, so the
buffer is now an SLVT BUFx6f and the hold repair comes after it.

The M6 reserved-track fault is the grid's: each stack's 54 nm square M6 pad
sits on the open track next to a reserved one, and a chip wire on the
reserved track would stand closer to it than the spacing rule allows. A
trial that moved every pad to the middle open track cleared the report but
left 68 router violations at the straps, because the pad is then within the
wide-metal spacing of both open tracks beside it (runs/pdn_stacks.rst).
Pads of minimum width laid along the track are the likely answer and were
not tried.

The global route before the tree left 5 gcells over the margin on M3 (about
200 with full-width stacks), so ``make grt`` still exits 1. Detailed routing
after the tree finished with 0 violations.
