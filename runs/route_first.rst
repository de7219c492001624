First clock trees and routes
============================

These runs take the netlist with the leg folds kept (71,767 cells, 22,650
flops) on from placement through the clock tree, global and detailed routing,
fill and the GDS merge (``make final``). The flow is the one of
``grt_routability`` with the stages added for this.

Clock tree
----------

The 22 SRAM clock pins are taken off the clock net before the tree is built,
so that the tree builder does not give them a tree of their own. After the
tree each macro hangs on the register tree by a chain of buffers, one every
40 um, from the parent net of the nearest register leaf or from one of its
ancestors. The script tries up to eight levels and keeps the one that brings
the macro's arrival nearest the mean arrival at the registers (315 ps). The
banks of the upper-left leg have no registers near them, so their chains
start two to four levels below the root and run 200 to 300 um. The tree is
then evened out with the macros on it, the SDC is read again with the tree
built, and setup and hold are repaired at the slow and fast corners.

.. code-block:: text

   [INFO CTS-0901]  Latency 292.7 - 311.2 ps, skew 18.4 ps, largest slew at a register 45.2 ps
   cts: u_buffer.g_bank\[5\].g_half\[0\].u_ram.u_macro on clknet_2_0_0_clk_core through 7 buffers, 290.3 um, arrives at 356.1 ps against 314.8
   [INFO CTS-0904] Round 2 kept: skew of clk_core 59.8 ps

Detailed routing
----------------

The first detailed route (``route_pdn``) left 22,733 violations, and all
but about a hundred were in the power grid rather than in the signal routing:

.. list-table::
   :header-rows: 1

   * - Violation
     - Count
     - Cause
     - Fix
   * - V8 cut spacing, M8 spacing
     - 17,478 and 3,346
     - The M8 straps lay between two rails, next to the M8 pads and V8
       cuts of the rails' stacks to M9.
     - The M8 straps are gone. The rails' stacks reach M9 directly, and the
       parent feeds the block on M9. The drop estimate stayed at 0.27 %.
   * - M6 rectangle only and spacing
     - 460
     - Where an M9 strap overhangs the end of a macro's M4 pin, pdngen clips
       the stack, and the M5-M6 and M6-M7 cuts no longer overlap.
     - Such stacks are removed after pdngen (2,172 shapes). The pins keep
       the stacks under the other straps.
   * - Shorts on M4 and M5 at the notch
     - 1,418
     - The pins on the notch's edges overlapped its routing blockage by 1 to
       2 nm after snapping.
     - The pins stop 0.1 um short of the notch.

The stage also stopped at fill, because fillers of RVT alone cannot fill a
gap between LVT or SLVT cells. With the fixes, ``route_first`` routed with
no violations in 115 s. Its fillers were all FILLER and FILLERxp5 cells,
placed after routing, and came to 2.08 million instances and a 395 MB DEF.
Decaps of each Vt now go in before detailed routing instead.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route_first
   * - Router violations
     - 0
   * - clk_core / clk_fab setup, extracted, slow corner (ps)
     - +34.0 / +340.2
   * - Hold, extracted, slow / fast corner (ps)
     - +40.5 / +13.1
   * - clk_core skew / insertion, slow corner (ps)
     - 76.2 / 358.8
   * - clk_core skew / insertion, fast corner (ps)
     - 41.4 / 228.7
   * - Worst clock-path slew, slow corner (ps)
     - 81.1
   * - SLVT share
     - 5.4 %
   * - Reserved M7 tracks, padding
     - clean
   * - Reserved M6 tracks
     - 178,529 shapes of the grid too close
   * - clk_core trunk shapes off M6 and M7
     - 342 on 390 trunk nets

.. image:: route_first.png
   :width: 480

The skew and insertion figures come from the clock-tree check on the final
DEF and SPEF, at the slow and fast corners in the functional mode. The
insertion delay misses its limit of 350 ps by 9 ps at the slow corner, at a
register in the far column of the lower leg. The earliest sink is the clock
pin of bank 3. The skew passes with 4 ps to spare.

The rules report finds the stacks of the power grid too close to the
reserved M6 tracks. pdngen puts each stack's M6 pad on the M6 track nearest
its rail or macro pin, and the pads are 54 nm tall, so on a track next to a
reserved one they come within the spacing rule of a wire on it. The clock
trunks have short wires and vias on M2 to M5 that lie more than 0.5 um from
the pins that they serve, most of them where the router leaves a pin or
climbs round the grid's stacks.

Not checked
-----------

The rules report ran with a fix to the project's LEF reader, which takes the
fakeram LEFs' property definition ``MACRO width INTEGER`` for a macro and so
finds no fakeram. Without it the clock and padding items stop on the macros.
The clock-tree check ran at the slow and fast corners in the functional mode
only. Sign-off itself was not run on these layouts.
