Grid stacks: M7 enclosure and the reserved M6 tracks
====================================================

The rails and the macro pins reach the M9 straps through single-cut stacks
(M2 or M4 up to M9), 101,326 of them on the full floorplan. The first whole
sign-off run on ``route_final`` failed DRC on them, and the rules report found
their M6 pads too close to the reserved M6 tracks:

.. code-block:: text

   fail rule/V7.M7.EN.1: 16434 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   FAIL tracks M6: 178529 of 789849 shapes on or too close to the 1393 reserved tracks (phase 3 of 4, pitch 0.064 um)

Cause
-----

The M7-M8 cut of a stack sits at its rail or pin, while the M6-M7 cut sits on
the open M6 track nearest it, up to 64 nm away. pdngen's M7-M8 via has no M7
enclosure, so the M7 between the two cuts ended flush with the M7-M8 cut
wherever the offset was 11 nm or more and the piece already had the minimum
area. pdngen added no fill there.

The rails (270 nm apart) drift through the 256 nm period of the track
pattern, so 74,494 of the stacks have their M6 level on a track next to a
reserved one. Their M6 pad is 54 by 54 nm, which is wide metal on M6 and needs
72 nm to a wire on the reserved track. It has 21 nm.

Fix in the flow
---------------

After pdngen, ``flow/pdn.tcl`` draws the M7 piece of every stack again, from
the M6-M7 cut to the M7-M8 cut, with 11 nm beyond both cuts
(``pdn_v7_enclosure``) and at least the layer's minimum area. Nothing else in
the grid changes.

Middle-track stacks, tried and left out
---------------------------------------

We also moved the M5-M6 and M6-M7 cuts of each stack, with its M6 pad, to the
nearest middle track of the three open ones (phase 1 of 4), 128 nm from the
reserved tracks on both sides, and joined pad and M5 bar with M5 as wide as
the bar (a narrow stub gave 148,988 M5.AUX.3 markers, since M5 must stay
rectangular). On the floorplan this cleared both the DRC marker and the
reserved tracks, and the drop estimate after placement stayed at 0.36 % on
both nets. Detailed routing (``pdn_middle_track``) then ended with 68
violations, 63 of them within 0.6 um of a strap centre and most on M6, and
extraction stopped on 116 faults where a net touches another. A 54 nm pad on a
middle track is within the 72 nm wide-metal spacing of both open tracks
beside it, so each pad closes all three open tracks of its period at the
strap, where a pad on an outer track left one open. The script of this try is
kept out of the repository.

The pads need to be 32 nm tall, the M6 wire width, so that they need only
the 32 nm spacing and can stay on any open track. That wants an M5-M6 via
whose M6 enclosure lies along the track only, and pads at least 70 nm long
for the minimum area, which is the step that ``route_single_cut`` left.

Results
-------

DRC is the kit's deck, its sections from M4 to V8, on the whole merged GDS of
the floorplan (grid only). Sign-off checks windows of the routed block only,
so its count is lower than ours. The rules report was run on the floorplan
DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grid before
     - pdn_m7_enclosure
     - pdn_middle_track
   * - V7.M7.EN.1, whole floorplan
     - 52,674
     - 0
     - 0
   * - Stock rules M5.W.2, M8.W.2, M8.W.3
     - 100,246, 3,014, 201,364
     - 100,246, 3,014, 201,364
     - 100,286, 3,014, 201,364
   * - Stock rules V4.M5.AUX.2, V5.M6.AUX.2, V7.M8.AUX.2
     - 1,197,645, 101,326, 101,391
     - 1,197,645, 101,326, 101,391
     - 1,197,645, 101,433, 101,391
   * - M6 shapes too close to a reserved track, special wires read as drawn
     - 148,988
     - 148,988
     - 0
   * - M7 shapes too close to a reserved track
     - 0
     - 0
     - 0
   * - Drop estimate after placement, VDD / VSS
     - not kept
     - 0.35 % / 0.36 % (2.46 / 2.50 mV)
     - 0.36 % / 0.36 % (2.49 / 2.52 mV)
   * - Detailed route
     - 0 violations (``route_final``)
     - 0 violations
     - 68 violations, stopped at extraction

Both nets pass ``check_power_grid`` in every case. No rule other than
V7.M7.EN.1 changed its count with ``pdn_m7_enclosure``, and the others in the
table are ones that stock blocks break, which sign-off counts but does not
fail. The drop estimate is the flow's own, with the macros' figures and 50 mW
of logic.

The rules report then read a special-wire path in the DEF as extended by
half its width at both ends, as a regular wire is. OpenROAD's DEF reader and
KLayout take such a path as ending at its points, and the GDS has the pads at
54 by 54 nm. The reader now ends special wires at their points; with it the
report counts 148,988 M6 shapes too close to reserved tracks on the grid of
``pdn_m7_enclosure``.

Minimum-width M6 at the stacks
------------------------------

Two 54 nm M6 shapes stand at each stack: the grid builder's M5-M6 via, whose
11 nm enclosure of the 24 x 32 nm cut makes it 46 x 54 nm, and its M6 fill
square over both cuts. Either is wide metal. Naming M5 among the
minimum-width layers builds the same via, and fixing the kit's VIA56 for the
stacks switches every level to arrays with 800 nm long M6. So the grid script
now swaps each stack's M5-M6 via for the kit's VIA56 after the grid is built,
whose M6 is 46 x 32 nm, removes the M6 fill there and draws a 32 nm tall bar
along the track over both cuts, long enough for M6's minimum area. The old
via's M5 and VIA56's M5 both lie inside other M5 of the stack in all 101,326
stacks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - With the M6 bars
   * - Rules report, M6 tracks, floorplan
     - 148,988 of 713,383 shapes
     - 0 of 303,978
   * - Rules report, M6 tracks, routed trial
     - 148,988 of 685,207 shapes
     - 0 of 567,113
   * - Detailed route of the trial
     - 0 violations
     - 0 violations
   * - Drop estimate after placement, VDD / VSS
     - 0.35 % / 0.36 %
     - 0.35 % / 0.36 %

The kit's deck, its M5, V4, V5, M6, M7, V6 and V7 sections in deep mode,
found no M6, M7, V6 or V7 marker on the trial's GDS, and the stock rules'
counts did not grow (M5.S.5 went from 4,222 to 3,868). Deep mode counts a
via cell's fault once per cell rather than per instance, so these counts are
not comparable with the table above.

Not checked
-----------

Sign-off's DRC, grid and IR checks were not run on a layout with either
grid, nor the kit's deck on a routed GDS. The drop estimate of the grid before
the change was not kept from these runs (sign-off gave 1.53 % at the
workload's power in its first whole run). The routed runs used the flow as it
stood at the time of the runs, with the netlist of ``route_final``.
