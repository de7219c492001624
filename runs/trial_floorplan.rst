Trial floorplan and power grid
==============================

This run settled the power grid and the stage scripts before the RTL was
complete. It used a throw-away netlist with the real port list, the 22 macros
under their real instance names and 2,692 flops in both clock domains, so its
timing and congestion say little about the design. The outline was forced to
the plan's 443 x 341 um, because the formula gives a smaller die for so few
cells.

.. image:: floorplan_trial.png
   :width: 480

Power grid
----------

The first grid put M2 rails, wide M8 straps and M9 straps in one grid, with
stacks from M2 to M9. No stack was built through an M8 strap, so the rails
under and beside every M8 strap were cut off and the channel repair gave up. Joining M2 to M8 where they
overlap only moved the fault, since those long vias were all removed again.

We now keep M8 in a grid of its own. Its straps are 0.096 um wide and sit
midway between two rails, which leaves the deck's 0.04 um to the 0.08 um pads
of the stacks. The M9 straps are 0.8 um on a pitch of 64 M7 tracks, so every
row piece between macros crosses both nets.

The stacks are held to the routing tracks on M6 and M7, which no longer hold
the reserved tracks. Where the nearest M7 track to a strap's centre was a
reserved one, pdngen jogged a full pitch and left the jog open, so the stack
joined nothing. VSS read 1.85 % of static drop against 0.49 % for VDD until the
M9 straps were centred on the middle one of the three open M7 tracks.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - M9 every 4.0 um, centres on any track
     - 0.49 %
     - 1.85 %
   * - M9 every 64 M7 tracks, centres on an open track
     - 0.76 %
     - 0.80 %

Both lines are at 0.70 V with the macros at their specification figures
(162 mW) and about 50 mW of logic spread over the placed cells, fed from
points every 10 um along each M9 strap. The floorplan check then passed every
item but utilization (41.7 % of the L against 48 %, the trial netlist being
small), and found no power shape on a reserved track.

Not checked
-----------

Timing, congestion and run times of the real design. Global route overflowed
(9,444 gcells, most of them horizontal over the left column of banks 0 and 2),
which the trial netlist's read mux explains only in part. The drop of the
logic at its own placement, rather than spread evenly, waits for the real run.
