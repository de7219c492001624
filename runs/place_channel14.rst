First placements of the full netlist
====================================

These runs take the first synthesis of the complete RTL (71,110 cells, 22,650
flops, 127 clock gates, 11,365 um2 of cells) through floorplan, placement and
global route. The outline came from the formula: a die of 463.3 x 356.4 um,
the notch from (278.0, 196.0) um to the corner, and 135,404 um2 for the L. The
placed design holds 46.8 % of the L, within the 48 +- 2 % of the floorplan
check, which passed all nine of its items on the placed DEF.

.. image:: place_channel14.png
   :width: 480

Congestion in the lower leg
---------------------------

The first run (place_channel10) placed and timed well, but global route left
8,161 gcells over capacity, 6,000 of them horizontal and most on M6. They sat
in and over the left column of the lower leg (banks 0 and 2, x = 300 to 340 um),
whose 10 um channel has to take about 1,050 pins of its two macros. Over a
macro M6 is the only horizontal signal layer, with a quarter of its tracks
reserved, so wires into the channel from the spine run short of room. The
drain's 605 output pins also reached under bank 2, which filled the strip
under the banks with the hub's wires.

For place_channel14 we widened the bank channels to 14 um and moved the
bottom pins 60 um to the left, so that they end at the notch's vertical edge
and sit under the hub. The overflow fell to 1,157 gcells, still mostly M6 over
the left macro of banks 0 and 2.

.. list-table::
   :header-rows: 1

   * - Figure
     - place_channel10
     - place_channel14
   * - Overflowed gcells
     - 8,161
     - 1,157
   * - M6 / M5 / M3 overflow (gcell edges)
     - 5,935 / 1,710 / 1,386
     - 1,054 / 34 / 11
   * - clk_core WNS at placement (ps)
     - +40
     - +24
   * - clk_core WNS at global route (ps)
     - -143
     - -215
   * - Static drop VDD / VSS
     - 0.27 % / 0.41 %
     - 0.27 % / 0.26 %

Worst paths
-----------

At placement both clocks meet timing. The worst core endpoint is the
admission free count (``u_admit.u_lists.total_free[8]``, +24 ps), which starts
at ``u_regs.u_core.admit_enable`` near the left edge and runs through about 28
cells of grant logic. Repair of setup at placement is needed for this: with
slew and load repair alone the same path missed by 124 ps.

The reset paths from ``rst_core_n`` on the left edge to ``flow_rnr``,
``desc_ready``, ``flow_credit``, ``flow_slot_free`` and ``rsp_tready`` miss by
about 200 ps. The constraints give them 1,000 ps less 500 ps of input delay
and 400 ps of output delay, so 100 ps remain for a path that crosses 280 um of
the die. This needs a decision on the constraint or on where the reset pin
stands, not more repair.

At global route the far leg shows: write data from ``u_buffer.write_data`` at
the spine to bank 4 misses by 215 ps, and read data from the legs into
``u_buffer.hub_data`` by 158 ps, on routes that detour round the congestion.

Run times
---------

With four threads: floorplan 3 s, placement 35 s (global placement 21 s,
setup repair 13 s), global route about 70 s, of which the router took 53 s. A
second placement from the same floorplan gave the same slack to the picosecond.

Not checked
-----------

Hold, the clock tree and detailed routing were not run. The drop figures use
the macros' specification power and 50 mW of logic spread evenly over the
placed cells at 0.70 V, not a measured workload.
