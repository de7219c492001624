Global route of the leg folds
=============================

These runs take the netlist with 48 outstanding reads (70,903 cells, 22,650
flops) through placement and global route. The first one
(``grt_head48``) uses the flow as it stood after ``place_channel14``. It
placed with +42 ps on clk_core and then left 1,637 gcells over capacity and a
clk_core miss of 179 ps at global route:

.. code-block:: text

   M6             2093585        808590           38.62%             1 /  0 / 1427
   Total         14092117       3715837           26.37%             5 /  3 / 1762
   [INFO GRT-9011] Tightest area (320.3, 5.7) (322.6, 8.0) um: 132% of what detailed routing can fill
   u_buffer.g_bank[4].g_half[1].u_ram.u_macro/wd_in[118] (fakeram7_256x256)  920.00 1098.70 -178.70 (VIOLATED)

.. image:: grt_head48.png
   :width: 480

The picture shows the macros in green, the placed cells in blue and the
overflowed gcells in yellow.

Cause
-----

We traced ``u_buffer.hub_data[85]`` and ``[103]`` back to the macros on the
routed database. Synthesis does not keep the three leg folds of
``rpb_buffer``. It merges ``lower_leg | upper_leg | elbow_leg`` into one OR
of eight terms per bit and splits it again as AO332 over banks 0, 1 and 2,
AO222 over banks 4, 5 and 6, and AO32 over banks 3 and 7. Bank 3 sits in the
far column of the lower leg and bank 7 in the elbow, so the AO32 gates land
near the hub at x = 150 to 225 um, and all 512 read bits of bank 3 cross the
lower leg over the left macros of banks 2 and 0. That is the M6 overflow of
the earlier runs, and the detours round it are what the far-leg write data
(``u_buffer.write_data`` to bank 4) lost at global route. The write data net
of every bit also reaches all eight banks, and its repair tree shared buffers
between banks 7 and 2.

Fixes
-----

The RTL fix is to mark the three leg buses kept (``(* keep *)`` on
``lower_leg``, ``upper_leg`` and ``elbow_leg``), which synthesis honours and
which adds no register stage. The cell count grows by 864, mostly the AND of
the elbow bank that is now kept apart. We tried it on a copy of the RTL
outside the repository (netlist ``keep`` below). With it, each leg folds in
its own channels, and only one 512-bit bus per leg runs to the hub.

In the flow we changed, in this order:

* Global route keeps 10 % of M2 and M3 back for pin access and nothing on
  M4 to M7. The reserved quarter of M6 and M7 is already out of the track
  grid, and no cell has a pin above M1.
* The global-route stage repairs design rules and setup on the routed
  parasitics and then routes again from scratch. An incremental update of the
  first route ripped up only around the new buffers, and left more overflow
  and a 500 ps detour on a write data net to bank 4.
* The bank channels are 16 um wide instead of 14. The channel of the near
  column of the lower leg takes the pins of both macros and folds the whole
  leg.
* Global placement is routability-driven, with the same layer adjustments.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Flow
     - Overflowed gcells
     - clk_core WNS at global route (ps)
   * - grt_head48
     - committed
     - as after place_channel14
     - 1,637
     - -178.7
   * - grt_repair
     - committed
     - repair and second route, M6 and M7 not adjusted
     - 533
     - -160.9
   * - grt_keep
     - keep
     - as after place_channel14
     - 1,710
     - -44.0
   * - grt_keep_repair
     - keep
     - repair and second route, M6 and M7 not adjusted
     - 222
     - +61.7
   * - grt_channel16
     - keep
     - and 16 um channels
     - 206
     - +41.4
   * - grt_upper_layers
     - keep
     - and M4 to M7 not adjusted
     - 160
     - +96.9
   * - grt_routability
     - keep
     - and routability-driven placement
     - 75
     - -21.0

.. image:: grt_routability.png
   :width: 480

The keep netlist alone moves the overflow from the lower leg into the bank
channels of the upper-left leg, where the fold now takes place, but cuts the
timing miss from 179 to 44 ps. The layer adjustments take most of the rest.
In ``grt_routability`` the 75 gcells left are all on M3, in the near channel
of the lower leg where it meets the 4 um gap between the two rows of banks,
and under the spine macros. The router reports them within the layer's real
tracks:

.. code-block:: text

   [INFO GRT-9010] 75 gcell edges exceed the adjusted capacity by 77 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (336.3, 92.3) (338.6, 94.6) um: 119% of what detailed routing can fill

The M2 rails reach M9 by via stacks under every M9 strap, which is why M3
capacity in that channel is 11 to 13 tracks a gcell instead of 14.

With the current RTL (71,043 cells) and the power grid of the routing runs
(no M8 straps), the same stage leaves 5 gcells in the M3 margin and misses
by 24 ps (``route_final`` in the run table):

.. image:: grt_final.png
   :width: 480

What is open
------------

The netlist without the kept legs still overflows (533 gcells and -161 ps)
with the new flow. The RTL change has since been made, and its synthesis
gives the same 71,767 cells as the copy used here. The global-route stage
still fails on the 75 gcells in the margin of M3. Routability-driven placement costs timing before
repair (-215 ps at the first route against -58 ps without it), and repair
at global route brought it back to -21 ps. Hold was not looked at in these
runs.
