Molecule-RPB integration notes
==============================

Molecule-RPB is delivered as one hard block, ``rpb_top``, an L-shaped ASAP7 macro whose upper-right notch holds the RDMA transport. The chip carries two of them, one per 400GbE port. Each has its own transport in its notch and its own flash back end below its bottom edge. What the block does at its ports is specified in the Molecule-RPB interface, and how it works inside is in the Molecule-RPB specification. These notes give what the chip team needs to place the block, clock it, power it and time it.

The figures below come from the closing run closure_j (release 1.5's RTL on the frozen outline, commit 413114e), recorded in run record signoff_closure_j, unless a row names another run. Its sign-off verdict was SIGNOFF PASS in both modes, and release 1.5 is the release run on its build. Release 1.5 is a new layout, so every cell, wire and clock figure differs from release 1.4's, while the outline, the notch, the pin order, the power grid and the reserved tracks come from the same scripts.

Outline and notch
-----------------

The block's origin is the lower-left corner of its bounding box, which is also the outer corner of the L. All coordinates are in um from that origin, in the block's own orientation.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - bounding box (die)
     - (0, 0) to (464.724, 357.48), 166,130 um², aspect 1.30:1
   * - notch
     - (278.856, 196.56) to (464.724, 357.48), 185.868 x 160.92 um, 40.0% of the width by 45.0% of the height
   * - notch's inner corner
     - (278.856, 196.56)
   * - L area
     - 136,220 um²
   * - core (rows, rails and straps)
     - (1.08, 1.08) to (463.644, 356.40), and rows stop 1.08 um short of the notch
   * - utilization of the L (closing run)
     - 47.4%, from 64,552.7 um² of cells, spares and macros

The notch is a placement and routing blockage on every layer of the block. The transport fills it, and its own pins face the block's pins on the notch's two inner edges. The outline was frozen at RTL freeze and will not change.

Placement and reserved tracks
-----------------------------

Every fourth track on M6 and M7 is left out of the block's routing, power included, for the chip's own wires. The chip may route across the block on those tracks and on no other M6 or M7 track. The block's track grid starts from the kit's tracks (offset 0.016 um and pitch 0.064 um on both layers) and drops phase 3 of every four, so the reserved tracks are at, in block coordinates:

- M6 (horizontal): y = 0.208 + 0.256 j um, for j = 0 to 1395 (1,396 tracks, the last at y = 357.328).
- M7 (vertical): x = 0.208 + 0.256 j um, for j = 0 to 1814 (1,815 tracks, the last at x = 464.592).

The rules report of the closing run finds no block shape on or within spacing of any of them.

For the chip's wires to run on these tracks, they must fall on the chip's own M6 and M7 tracks, which the kit also starts 0.016 um from the chip's origin. The block's signal pins must also fall on the chip's M4 tracks (offset 0.012 um, pitch 0.048 um) and M5 tracks (the same), so that the chip's router reaches them. With the block placed at (X, Y) and the chip reserving phase 3 of its own grid as we do, the conditions work out as follows.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Reserved tracks land on the chip's every-fourth grid when
     - Pins on the chip's M4 and M5 tracks need
     - Result
   * - R0 (N)
     - X ≡ 0 and Y ≡ 0 (mod 0.256)
     - X ≡ 0 and Y ≡ 0 (mod 0.048)
     - both hold for X and Y on a 0.768 um grid
   * - MY (FN)
     - X + 464.724 - 0.208 ≡ 0.208, so X ≡ 0.076 (mod 0.256)
     - X + 464.724 - 0.012 ≡ 0.012, so X ≡ 0.036 (mod 0.048)
     - never: modulo 0.016 the first gives 0.012 and the second 0.004
   * - MX (FS)
     - Y + 357.48 - 0.208 ≡ 0.208, so Y ≡ 0.056 (mod 0.256)
     - Y + 357.48 - 0.012 ≡ 0.012, so Y ≡ 0 (mod 0.048)
     - never: modulo 0.016 the first gives 0.008 and the second 0
   * - R180 (S)
     - both of the above
     - both of the above
     - never

The mirrored cases fail because the block's grids are not symmetric about its centre lines. A mirror maps each track to a position set by the width (464.724 um) or the height (357.48 um), and there the M6 and M7 grid and the M4 and M5 grid end up at different offsets modulo 0.016 um, the finest step that both grids share. A mirror can put the reserved tracks on the chip's grid, but only at an offset that moves the M5 pins (under MY) or the M4 pins (under MX) off the chip's tracks by 8 nm or more. A rotation by 90 degrees turns the block's M6 wires across the chip's M6 direction, so it is ruled out as well. Besides, a mirrored copy would no longer have its notch in the upper right.

Both slices are therefore placed in R0, with X and Y each a multiple of 0.768 um, the least common multiple of 0.256 and 0.048. For example, a block at (768.0, 153.6) puts its first reserved M7 track at x = 768.208, which is chip track 12,003 and so phase 3 of the chip's fours. If the chip reserves another phase p of its own grid, the origin must satisfy X ≡ 0.064 (p - 3) (mod 0.256) with X still a multiple of 0.048, which again leaves one position every 0.768 um, and the same holds for Y. The block's rows need not line up with the chip's, because the block brings its own rails, taps and fill.

Pins
----

The pins are placed by the floorplan script, on M5 along the horizontal edges and on M4 along the vertical ones. Each pin is 0.3 um deep and 24 nm wide, centred on a track. On the bottom and left edges the pins reach the outline. On the notch's two edges they stop 0.1 um short of it, because the notch's blockage starts at the edge. Within each edge the single-bit controls come first, then the buses from the narrowest to the widest, each from bit 0 upwards. ``rpb_top.lef`` has the exact shapes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer and pin centres
     - Pitch
     - Order, from the first position
   * - notch's horizontal inner edge (y = 196.56)
     - M5, y = 196.31, x from 282.012 to 459.996
     - 0.288 um
     - ``rsp_tlast``, ``rsp_tready``, ``rsp_tvalid``, ``rsp_tuser[39:0]``, ``rsp_tkeep[63:0]``, ``rsp_tdata[511:0]``, from the inner corner outwards
   * - notch's vertical inner edge (x = 278.856)
     - M4, x = 278.606, y from 199.788 to 242.508
     - 0.48 um
     - ``desc_ready``, ``desc_valid``, ``flow_credit``, ``flow_pub_valid``, ``flow_rnr``, ``flow_slot_free``, ``flow_slot_qp[7:0]``, ``flow_pub_tag[11:0]``, ``desc_data[63:0]``, from the inner corner upwards
   * - bottom (y = 0)
     - M5, y = 0.15, x from 125.532 to 272.172
     - 0.24 um
     - ``ack_valid``, ``drn_tlast``, ``drn_tready``, ``drn_tvalid``, ``ack_handle[5:0]``, ``drn_tid[5:0]``, ``drn_tuser[19:0]``, ``drn_tkeep[63:0]``, ``drn_tdata[511:0]``, from left to right
   * - left (x = 0)
     - M4, x = 0.15, y from 123.084 to 234.444
     - 0.96 um
     - ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hsel``, ``ahb_hwrite``, ``ahb_irq``, ``clk_core``, ``clk_fab``, ``rst_core_n``, ``rst_fab_n``, ``scan_en``, ``scan_mode``, ``ahb_htrans[1:0]``, ``ahb_hsize[2:0]``, ``ahb_haddr[11:0]``, ``scan_in[11:0]``, ``scan_out[11:0]``, ``ahb_hrdata[31:0]``, ``ahb_hwdata[31:0]``, from bottom to top

The ingress sits on the notch's bottom edge and the descriptors and flow reports on its left edge, so the transport reaches all of them across a short gap. The drain pins sit under the drain hub, about 80 um left of the notch's x. Every port that switches has a buffer of its own just inside the pin.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional
     - Scan shift
     - Relation
   * - ``clk_core``
     - 1.0 GHz
     - 100 MHz
     - the clock of the transport and the back end, since every core port is timed to it
   * - ``clk_fab``
     - 500 MHz
     - 100 MHz
     - asynchronous to ``clk_core``, the clock of the AHB-Lite fabric

Every crossing between the two clocks goes through a two-flop synchronizer inside the block, and the block's constraints bound each one at 1.0 ns. The chip should treat the two clocks as asynchronous. In scan shift the tester drives both ports with the same 100 MHz clock.

The port budgets below count from the mean clock arrival at the block's registers, as its constraints do. The chip's tree should therefore reach the block's clock pins that much earlier than it reaches the registers of the transport and the back end, so that the registers on both sides of each port see the same edge. The table gives the figures for that balancing, from the closing run. The mean arrival is sign-off's measure, taken over the registers only, midway between early and late. The latest pin and the spread come from our own clock check, which also counts the SRAMs' clock pins, so they bound the block's own skew.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean register arrival (ps)
     - Latest clock pin, SRAMs included (ps)
     - Spread over all clock pins (ps)
   * - ``clk_core``
     - SS, 0.63 V, 100 C
     - 272.9
     - 322.0
     - 77.0
   * - ``clk_core``
     - TT, 0.70 V
     - 215.6
     - 251.7
     - 56.4
   * - ``clk_core``
     - FF, 0.77 V, 0 C
     - 186.3
     - 221.9
     - 51.3
   * - ``clk_fab``
     - SS
     - 66.0
     - 68.5
     - 4.9
   * - ``clk_fab``
     - TT
     - 48.6
     - 50.6
     - 3.5
   * - ``clk_fab``
     - FF
     - 39.8
     - 41.6
     - 2.7

The ``clk_core`` tree serves 22,606 clock pins (registers and the 22 SRAMs), and the ``clk_fab`` tree 75. The earliest ``clk_core`` pin is the first stage of the ``rst_core_n`` synchronizer, which hangs on an early leaf by the pin so that its reset input needs little hold delay (Molecule-RPB specification, section Clock tree). Both trees route their trunks on M6 and M7, on the block's own tracks. The figures are the routed block's, and the chip should balance to these rather than to an abstract taken before routing.

Resets
------

``rst_core_n`` and ``rst_fab_n`` are active low and may be asserted and released at any time relative to their clocks. The block synchronizes both edges of each, and both clocks must run throughout a reset, because the logic uses synchronous reset. Each reset must stay low for at least its minimum length, with both clocks running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - At nominal clocks
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles and 8 ``clk_fab`` cycles
     - 16 ns
   * - ``rst_fab_n``
     - 8 ``clk_fab`` cycles and 8 ``clk_core`` cycles
     - 16 ns

Both cycle counts must be met, so a slow clock lengthens the time. The two resets can be asserted and released separately or together, and their release needs no order. Within each domain the logic leaves reset first and the ports open one cycle later. The rules for accesses and traffic around a reset are in the Molecule-RPB interface, section Clocks and resets. In this build ``READS`` is 48, so the transport receives 48 credits after each core reset, one per cycle.

With ``scan_mode`` at 1 the reset ports reach the logic directly, bypassing the synchronizers, so the tester drives them on the shift clock.

Port budgets
------------

The block's constraints assume the following of its neighbours. An input delay is the time after the clock edge at which the neighbour's data arrives at the block's pin, the latest (max) and the earliest (min). An output delay is the time before the next edge that the neighbour needs the data (max), and its hold requirement (min). Both count from the block's mean register arrival above. The block's uncertainty (30 ps for setup on ``clk_core``, 60 ps on ``clk_fab``, 8 ps for hold on both) and its derates (5%, and 10% on the SRAMs) apply to its own side of each port path, so the neighbours' figures need no margin for them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input max / min (ps)
     - Output max / min (ps)
   * - ``rsp_tvalid``, ``rsp_tdata``, ``rsp_tkeep``, ``rsp_tlast``, ``rsp_tuser``
     - ``clk_core``
     - 350 / 0
     -
   * - ``rsp_tready``
     - ``clk_core``
     -
     - 400 / 0
   * - ``desc_valid``, ``desc_data``
     - ``clk_core``
     - 450 / 0
     -
   * - ``desc_ready``
     - ``clk_core``
     -
     - 400 / 0
   * - ``flow_*``
     - ``clk_core``
     -
     - 400 / 0
   * - ``drn_tvalid``, ``drn_tdata``, ``drn_tkeep``, ``drn_tlast``, ``drn_tid``, ``drn_tuser``
     - ``clk_core``
     -
     - 500 / 0
   * - ``drn_tready``, ``ack_valid``, ``ack_handle``
     - ``clk_core``
     - 500 / 0
     -
   * - AHB-Lite inputs
     - ``clk_fab``
     - 1000 / 0
     -
   * - AHB-Lite outputs and ``ahb_irq``
     - ``clk_fab``
     -
     - 1000 / 0
   * - ``rst_core_n``, ``rst_fab_n``
     - their own clock
     - 500 / 0, and at most 1 ns from the pin to the first synchronizer stage
     -
   * - ``scan_in``, ``scan_out`` in functional mode (idle)
     - ``clk_core``
     - 500 / 0
     - 500 / 0
   * - every port in scan shift
     - the shift clock
     - 2500 / 0
     - 2500 / 0

Every input is taken as driven by a ``BUFx4_ASAP7_75t_R`` and every output as loaded by 8 fF. For example, the transport's register that drives ``rsp_tdata`` must have its data at the block's pin within 350 ps of the edge, which leaves 650 ps of the cycle to the block, and it must not change the data before the edge itself.

Power
-----

The block takes its supply on M9 only. Its VDD and VSS pins are 226 vertical M9 straps, 0.8 um wide, alternating between the nets every 2.048 um, so each net has a strap every 4.096 um (64 M7 tracks).

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Centres (x, um)
   * - VDD
     - 113
     - 2.128 + 4.096 i, for i = 0 to 112 (the last at 460.880)
   * - VSS
     - 113
     - 4.176 + 4.096 i, for i = 0 to 112 (the last at 462.928)

The 135 straps from x = 2.128 to 276.560 run the full height, from y = 1.04 to 356.41. The 91 straps from x = 278.608 to 462.928 lie under the notch and run from y = 1.04 to 196.06.

Each strap is centred on the middle open M7 track of its group of four (x ≡ 0.080 mod 0.256 in block coordinates), so on the R0 placement grid above the straps of both slices have the same phase on the chip's grid. The block has no M8 straps. Its M8 holds only the pads of the via stacks that join the M1 and M2 rails and the SRAMs' M4 supply pins to the straps, so the chip routes no M8 over the block.

The requirement of 2.5% static drop per rail covers the chip's grid and the block together, because the drops add. Sign-off measured the block's own drop at 1.52% (10.6 mV at the typical 0.70 V) on the worst rail at 275.1 mW on the sustained workload, of which 226.0 mW are the SRAMs (closing run). That leaves the chip 0.98%, or 6.9 mV, from its supply to the worst point on the block's straps. The block's figure holds every point of every strap at the supply, so the drop along the straps themselves is in the chip's share.

That drop matters. The block draws about 393 mA a rail, about 3.5 mA a strap. By the kit's extraction value for M9 (8.9 ohm a micron at 40 nm width), an 0.8 um strap has about 0.45 ohm a micron, so a full-height strap fed only at its two ends would drop about 3.5 mA x 0.45 x 355 / 8 = 69 mV at its middle. Fed every s um along its length it drops about 9.9 uA/um x 0.45 ohm/um x s² / 8, which is 0.2 mV at s = 20 um and 1.4 mV at s = 50 um. The chip should therefore feed every strap along its length from above M9, for example with straps or bumps on the Pad layer crossing the block's straps every few tens of microns.

Scan
----

The block has 12 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, stitched by location after placement and put in clock-leaf order once the clock tree is built. In the closing run chains 0 and 1 hold 1,889 flops and the other ten 1,888. The kit's scan flop has only an inverted output, so a chain of even length passes data through true and one of odd length inverts it, and our shift check passes every chain end to end on that netlist. Chain 0 starts with the 74 ``clk_fab`` flops and passes to the core flops through a lockup latch (``DLLx1``). No chain ends on a synchronizer's first stage.

In scan shift the tester drives both clock ports with the same 100 MHz clock and holds ``scan_en`` and ``scan_mode`` at 1. ``scan_en`` is also the test enable of every clock gate, and ``scan_mode`` bypasses the reset synchronizers. The hand-off shift constraints hold ``scan_en`` at 1 at the scan flops' SE pins and time it into the clock gates as a tester input, because OpenSTA passes no rising edge through the kit's clock gate while its SE pin is held at 1, and the registers below the gates would go untimed. The chip must hold both at 0 in functional operation. Patterns must be generated from the final netlist ``rpb_top.v``, since the chain order comes from placement and the clock tree.

Duties of the neighbours
------------------------

The block relies on its neighbours for a few rules that it cannot check. They are specified in the Molecule-RPB interface, and the chip must keep them.

- The transport sends a read's RDMA read request only after the block has reported the read on ``flow_pub_valid`` (section Descriptors). Responses for a read that was not reported are dropped as out of window.
- The transport keeps at most four descriptors per QP outstanding, each counted from its handshake until ``flow_slot_free`` reports its QP (section Descriptors). A fifth waits at the head of the queue and blocks every QP behind it.
- The transport spends one credit per descriptor, and after a core reset it clears its credits and its per-QP counts and forgets every descriptor that was not reported as published (sections Credits and publish reports, and Clocks and resets).
- The transport does not reuse a PSN range on a QP while responses from its last use can still arrive (section Descriptors).
- The back end acknowledges each read exactly once, no earlier than the cycle of its last beat, and after a core reset it drops every read that it had not acknowledged (sections Drain, and Clocks and resets).

Quiescing the transport
-----------------------

Before a core reset or a change of ``FLOOR``, firmware can stop the credits to the transport and let the reads in flight finish, so that no descriptor is lost. This needs ``CTRL.RNR_FORCE``, which release 1.3 added. Firmware tells a block with ``RNR_FORCE`` from an older one by ``ID``, which reads 0x52504202 on releases 1.3 to 1.5 and 0x52504201 on releases 1.0 to 1.2 (Molecule-RPB interface, section Revisions). Bits 31:8 read "RPB" in both, and bits 7:0 give the revision. On an older block the sequence below cannot work, because ``CTRL`` bit 1 is not held there.

A write of ``CTRL`` sets ``ADMIT_EN`` and ``RNR_FORCE`` together, so firmware writes 0x3 to set ``RNR_FORCE`` and 0x1 to clear it. ``ADMIT_EN`` must stay 1 throughout, because a descriptor that waits in the queue is lost in a core reset, and ``STATUS`` does not show the queue. The sequence is:

1. Write 0x3 to ``CTRL``. When the write completes on the bus, ``flow_rnr`` is already high and no more credits go out, within the bound on the clock periods given in the interface (section Credits and publish reports). ``STATUS`` bit 24 then reads 1.
2. Stop the transport from sending descriptors, or wait until it has spent the credits that it holds. The block cannot see those credits, so firmware must learn this from the transport. Descriptors that arrive in the meantime are taken and granted as usual, and their reads complete.
3. Read ``STATUS`` until bits 22:16, the read ids in use, are 0. A read id comes back only after its read has drained, been acknowledged and had its segments freed, and at least 16 cycles after the read retired, so at that point no read is left in the block and bits 8:0 read 256. A read that the back end never acknowledges keeps its id, and the count never reaches 0.
4. Assert ``rst_core_n`` for at least its minimum length, or write the new ``FLOOR``.
5. After a change of ``FLOOR``, write 0x1 to ``CTRL``. The held credits go out, one per cycle, as soon as the free segments are at or above the new ``FLOOR``. Each of them has counted once in ``CREDITS_HELD``.

After a core reset there is nothing to clear. The reset returns ``RNR_FORCE`` to 0 with the other core registers (``FLOOR`` to 0 and ``ADMIT_EN`` to 1), and the block drops the held credits and owes the transport ``READS`` credits again. It sends them one per cycle from the cycle after its ports open, a few core cycles after ``rst_core_n`` rises. That is earlier than firmware can reach any core register, so firmware cannot hold back the first of them. If firmware sets ``RNR_FORCE`` again straight after the reset, the credits that have not gone out by the time the write arrives are held and counted in ``CREDITS_HELD``, and they follow when the bit is cleared. The transport must therefore clear its own credit count while the core is in reset and be ready for credits when the reset ends, and firmware that uses a floor must write ``FLOOR`` again after every core reset.

Hand-off views
--------------

Make builds every view from a clean checkout and the installed tools into ``build/rpb/views/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rpb_top.lef``
     - the abstract: the L outline with the notch blocked, the signal pins, the M9 straps as VDD and VSS pins, and obstructions on M6 and M7 that leave the reserved tracks open
   * - ``rpb_top_SS.lib``, ``rpb_top_TT.lib``, ``rpb_top_FF.lib``
     - the block's timing model at each corner
   * - ``rpb_top_SS.spef``, ``rpb_top_TT.spef``, ``rpb_top_FF.spef``
     - the extracted parasitics of the routed block
   * - ``rpb_top_func.sdc``, ``rpb_top_shift.sdc``
     - the block's constraints in the functional and scan shift modes, by clock and interface, with the budgets above
   * - ``rpb_top.v``
     - the routed netlist with the scan chains stitched, for timing, simulation and test patterns
   * - ``rpb_top_physical.v``
     - the same netlist with the physical-only cells (taps, decaps and fillers), for LVS
   * - ``rpb_top.gds``
     - the routed block merged with the layouts of its cells and SRAMs
   * - ``rules_report.txt``
     - the manufacturability rules on the routed database: no block shape on or too close to a reserved track, clock trunks on M6 and M7 only, and padding beside every listed cell

The views leave some things out, and the chip's analysis must allow for them:

- The Liberty models are estimates where a path meets an SRAM, because the ASAP7 fakerams have one typical timing view, which the block uses at every corner with a 10% derate.
- The kit has one set of extraction rules, so the three SPEF files carry the same parasitics (336.3 pF, the sum of the nets' totals, at each corner in the closing run).
- Nothing models signal integrity. Coupling between the chip's wires on the reserved tracks and the block's wires on the tracks beside them was not analysed.
- There is no power model. The block's power is the sign-off figure above, on the sustained workload.
- The kit has no antenna rules, so the views carry no antenna data.

Metal-only fixes
----------------

The block carries spare cells in its base layers, so that a late logic fix can be made in the metal and via masks alone. The spares stand in clusters on a regular grid over the standard-cell area. On the first routed build with spares (run ``spares``) there were 137 clusters, about 29 um apart in x and in y. Each cluster ``NNN`` holds cells named ``spare_NNN_<kind>_<k>``:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell (all ``_ASAP7_75t_R``)
     - Per cluster on run ``spares``
   * - ``nand2``, ``nor2``, ``inv``
     - NAND2x1, NOR2x1, INVx1
     - 2 each
   * - ``buf``, ``ao22``, ``oa22``, ``xor2``
     - BUFx2, AO22x1, OA22x2, XOR2x1
     - 1 each
   * - ``dff``
     - SDFHx1, the design's scan flop
     - 0 to 2 (74 in the block)
   * - ``tiehi``, ``tielo``
     - TIEHIx1, TIELOx1
     - 1 each

Every input of a cluster, the flops' D, SI, SE and CLK included, is tied to ``spare_NNN_tie``, the output of the cluster's TIELO cell, and every output is open. The gates and the tie nets are held with dont_touch, so that no repair sizes or removes them, and the flops are only fixed in place. Note that this build has no ``xnor2`` spare, so an XNOR must be made from an ``xor2`` and an ``inv``.

The spare map in the hand-off views lists every spare as built, with its name, cell and place. A fix is planned on it: each new gate takes the nearest spare of its kind to the pins that it joins. A spare is free while its inputs are on its tie net, so after one fix the map still lists the spares that it used, and the next fix must be planned on the database, not on the map alone.

We make a fix with ``make eco``, which reads a change file and the routed database. For example, the trial in run record eco_trial puts an inverter between the CTRL register's bit 0 and the admission unit::

    change admit_invert
    kind inv
    input A u_regs.u_core.admit_enable$_SDFFE_PP1P_/QN
    output Y rebuffer25862/A

Each ``input`` line moves one input of the spare from the tie net to the net of the named driver pin (or the named net). Each ``output`` line puts the spare's output on a new net, ``eco_<change>_<pin>``, and moves the named input pins onto it. Those nets exist before any input is joined, so a change may read the output of a later one, as a new register's feedback does. A ``spare`` line names the spare to take; without it the stage takes the nearest free one. Either way the spare must lie within 50 um of the middle of the pins that it joins, and the stage stops if it does not.

The stage then routes only the nets that the change touched (the new nets, the nets that gained or lost a pin, and the spares' tie nets). Each of them keeps the wires that still serve it, less the branch to a pin that it lost, and the router joins the new pins to them on M2 to M5 in a session where every other net is held as fixed metal. No other net's wires change, and M6 to M9 with their vias stay as they were, so a fix costs the masks of M1 to M5 and the vias below M6. The stage stops if a cell was added, removed, moved or resized, if any other net's wires differ from the start, if the router leaves a violation, or if the wiring has more faults than before. A used flop needs its CLK on a clock leaf, which adds a load to that leaf, so the clock check must follow.

``make check-eco`` runs sign-off's frozen check on a trial fix, keeping the start's base layers, placement, pins, outline and M6 to M9, and our rules report on its layout. A fix that changes function also needs the RTL change as a patch and the equivalence of the new netlist with the patched RTL, as release 1.3 had.

Release 1.3 used 14 spares (run record release_1_3_patch): the flip-flop ``spare_086_dff_0`` for ``RNR_FORCE``, the buffers ``spare_084_buf_0``, ``spare_085_buf_0`` and ``spare_069_buf_0``, the AO22s of clusters 069, 082 and 083, the NOR2s ``spare_069_nor2_0`` and ``spare_083_nor2_0``, both NAND2s of cluster 070, and the inverters ``spare_070_inv_0``, ``spare_070_inv_1`` and ``spare_084_inv_0``. The spare map in release 1.3's views marks them as used. Release 1.4 is a new layout with all 1,718 spares free, and those names belong to release 1.2's layout alone.
