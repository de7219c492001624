Clock trees and first routes
============================

These runs take the netlist with the leg folds kept (71,767 cells, 22,650
flops) on from placement through the clock tree, global and detailed routing,
fill and the GDS merge (``make final``). The flow is the one of
``grt_routability`` with the stages added for this. ``route_final`` is the
flow as it stands, on the netlist of the current RTL.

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
       parent feeds the block on M9. The drop estimate after placement rose
       from 0.27 to 0.41 % on VDD and stayed at 0.27 % on VSS.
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

``route_final`` differs from ``route_first`` in the netlist (a change to the
register slave, 71,043 cells), in decaps and fillers placed before detailed routing
(320,505 instances instead of 2.08 million), in a hold margin of 20 ps for
the repair on global routes, and in the clock trunks being held to M6 and M7
for the router as well (``set_net_routing`` in the router's hooks).
``route_macro_lag`` is ``route_final`` with the macro chains aimed 20 ps
after the registers' mean arrival, which we tried against the skew and then
dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_first
     - route_final
     - route_macro_lag
   * - Router violations
     - 0
     - 0
     - 0
   * - clk_core setup, extracted, slow corner (ps)
     - +34.0
     - -63.8
     - -70.4
   * - clk_fab setup, extracted, slow corner (ps)
     - +340.2
     - +248.8
     - +234.0
   * - Hold, extracted, slow / fast corner (ps)
     - +40.5 / +13.1
     - +29.4 / +13.6
     - +31.7 / +20.3
   * - clk_core skew, slow corner (ps)
     - 76.2
     - 84.6
     - 78.3
   * - clk_core insertion, slow corner (ps)
     - 358.8
     - 352.3
     - 372.0
   * - Worst clock-path slew, slow corner (ps)
     - 81.1
     - 71.0
     - 81.6
   * - SLVT share
     - 5.4 %
     - 5.6 %
     - not run
   * - Reserved M6 tracks
     - 178,529 grid shapes
     - 178,529 grid shapes
     - not run
   * - Reserved M7 tracks, padding
     - clean
     - clean
     - not run
   * - clk_core trunk shapes off M6 and M7
     - 342 on 390 nets
     - 427 on 369 nets
     - not run
   * - Global route before the tree (gcells, clk_core WNS)
     - 130, -33.5 ps
     - 5, -24.4 ps
     - not run

.. image:: route_final.png
   :width: 480

The skew and insertion figures come from the clock-tree check on the final
DEF and SPEF, at the slow and fast corners in the functional mode. In
``route_final`` the insertion delay misses its limit of 350 ps by 2 ps and the
skew its limit of 80 ps by 5 ps. The earliest sink is the clock pin of bank 7
and the latest a ``claimed`` bit of the per-read state in the lower leg. The
clock pin stands on the left edge, and the far column of the lower leg is
about 450 um away from it, so the register tree is ten levels deep. Larger
trunk buffers (up to BUFx24) and a looser slew aim at the leaves each moved
the latency by less than 6 ps in trials of the tree alone. Aiming the macros
later brought the skew within its limit but added 20 ps to the insertion
delay, because the tree was then evened out round the later macros.

The setup misses in ``route_final`` are all write data from
``u_buffer.write_data`` to bank 4, the far end of the upper-left leg, about
250 um from the spine:

.. code-block:: text

   u_buffer.g_bank[4].g_half[1].u_ram.u_macro/wd_in[62] (fakeram7_256x256) 1184.84 1248.63  -63.80 (VIOLATED)
   u_buffer.g_bank[4].g_half[0].u_ram.u_macro/wd_in[54] (fakeram7_256x256) 1202.88 1262.34  -59.46 (VIOLATED)

Repair at global route found 25 such ends and could not close them. One
register per bit drives all eight banks, so it stands near the spine. A copy
of the write data register for the upper-left leg, in the same pipeline
stage, would let the placer put it by that leg.

The rules report finds the stacks of the power grid too close to the
reserved M6 tracks. pdngen puts each stack's M6 pad on the M6 track nearest
its rail or macro pin, and the pads are 54 nm tall, so on a track next to a
reserved one they come within the spacing rule of a wire on it. We tried
moving the upper part of each such stack to the open track midway between
two reserved ones, with its M5 pad stretched to meet it. That left 99,076
shapes too close (the wider M6 pads of the macro stacks need more than the
minimum spacing), cost two minutes in the floorplan and left the detailed
route with over a hundred violations in the near channel of the lower leg,
so we took it out again.

A second try (``route_single_cut``) kept the stacks in place and made their
M5-M6 and M6-M7 vias single cuts of the kit's VIA56 and VIA67, then cut every
M6 pad down to the 32 nm wire width about its track. On the floorplan the
rules report then found no grid shape too close to a reserved M6 or M7
track, and the drop estimate rose to 0.55 % on VDD. Detailed routing then
left 100,049 M6 minimum-area violations (a pad of 54 by 32 nm is below the
layer's 0.0022 um2) and 7,001 M5 rectangle-only violations, so it is not in
the flow either. Widening each trimmed pad along its track to at least 70 nm
is the next step; the script of this try is kept out of the repository.

The clock trunks keep short wires and vias on M2 to M5 that lie more than
0.5 um from the pins that they serve, most of them where the router leaves a
pin or climbs round the grid's stacks. Holding the trunk nets to M6 and M7
for the router did not remove them.

Not checked
-----------

The rules report ran with a fix to the project's LEF reader, which takes the
fakeram LEFs' property definition ``MACRO width INTEGER`` for a macro and so
finds no fakeram. Without it the clock and padding items stop on the macros.
The clock-tree check ran at the slow and fast corners in the functional mode
only, not at the typical corner or in scan shift. The drop figures are the
flow's own estimate with the macros' specification power and 50 mW of logic.
Sign-off, equivalence of the routed netlist and the scan and four-state runs
were not run on these layouts.
