Molecule-RPB integration notes
==============================

Molecule-RPB is one hard block, ``rpb_top``, an L-shaped ASAP7 macro with the RDMA transport placed in its upper-right notch. The chip carries two of them, one per 400GbE port, each with its own transport and flash back end. The port behaviour is specified in the Molecule-RPB interface, and how the block works is in the Molecule-RPB specification. These notes cover what the chip must provide around the block.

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
     - the same clock as the transport and the back end, since all of their ports are timed to it
   * - ``clk_fab``
     - 500 MHz
     - 100 MHz
     - asynchronous to ``clk_core``, the clock of the AHB-Lite fabric

The block crosses between the two clocks internally, through synchronizers, and its constraints bound each crossing at 1.0 ns with no phase relation assumed. The chip's constraints should treat the two clocks as asynchronous. In scan shift both ports are driven from the same 100 MHz tester clock.

Resets
------

``rst_core_n`` and ``rst_fab_n`` are active low and may be asserted and released asynchronously. Each is synchronized inside the block on both edges. The chip must hold each reset low for at least its minimum length, given in the interface under Clocks and resets, and both clocks must run through every reset, because the logic uses synchronous reset. The two resets can be applied separately or together.

During a core reset the block's core handshakes are closed, ``flow_rnr`` is high and core register accesses get an AHB ERROR response. A fabric reset alone does not disturb the traffic. With ``scan_mode`` at 1 the synchronizers are bypassed and the tester drives both resets directly.

Pins
----

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge
   * - Responses
     - ``rsp_*``
     - notch, horizontal inner edge
   * - Descriptors
     - ``desc_*``
     - notch, vertical inner edge
   * - Credits, RNR, publish and slot reports
     - ``flow_*``
     - notch, vertical inner edge
   * - Drain
     - ``drn_*``
     - bottom edge
   * - Acknowledge
     - ``ack_*``
     - bottom edge
   * - Registers and interrupt
     - ``ahb_*``
     - left edge
   * - Clocks and resets
     - ``clk_core``, ``clk_fab``, ``rst_core_n``, ``rst_fab_n``
     - left edge
   * - Test
     - ``scan_en``, ``scan_mode``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - left edge

The ingress and descriptor pins face the transport across the notch's two inner edges, so those wires stay short. Pin shapes are placed by script, and their exact positions are in the LEF.

Every port except the AHB-Lite group, ``ahb_irq`` and the test ports is timed to ``clk_core``. The block's constraints assume the following budgets at its ports, in functional mode:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input arrives by
     - Output required by
   * - ``rsp_*``
     - 350 ps
     - 400 ps
   * - ``desc_*``
     - 450 ps
     - 400 ps
   * - ``flow_*``
     -
     - 400 ps
   * - ``drn_*``
     - 500 ps
     - 500 ps
   * - ``ack_*``
     - 500 ps
     -
   * - ``ahb_*``, on ``clk_fab``
     - 1.0 ns
     - 1.0 ns
   * - all ports in scan shift
     - 2.5 ns
     - 2.5 ns

An input figure is the latest arrival after the clock edge at the block's pin. An output figure is the time that the receiver outside needs before the next edge. Each input is taken as driven by a BUFx4, and each output as loaded by 8 fF.

Notch, layers and reserved tracks
---------------------------------

The block's bounding box has an aspect ratio of 1.3:1, and the notch is 40% of its width by 45% of its height. The block places and routes nothing in the notch, and the transport fills it. The outline is frozen at RTL freeze, and the LEF gives the final size.

The block routes signals on M1 to M7. M8 and M9 carry its power, and the M9 straps are its VDD and VSS pins, which the chip's grid must land on. The block's own static drop is held to about 2.0% from those pins, against its limit of 2.5% per rail. The chip's drop to the pins adds to it, so the chip must budget its grid within what is left of its total.

Every fourth track on M6 and M7, across the whole block, is reserved for the chip's own routing and carries no block wire. The chip may route over the block on those tracks only, at a pitch of 256 nm (four times the 64 nm track pitch). The LEF shows which tracks they are.

Scan
----

The block has 12 scan chains, ``scan_in[i]`` to ``scan_out[i]``, with lengths within 10% of each other. ``scan_en`` enables shift and is also the test enable of every clock gate. ``scan_mode`` is 1 throughout every test mode. The chip must hold both at 0 in functional operation. The fabric flops join their chain through a lockup latch. The kit's scan flop has only an inverted output, so the chains invert along their length, and patterns must be generated from the stitched netlist.

Duties of the transport
-----------------------

- Send a descriptor only while a credit is in hand, and spend one per descriptor. The block sends ``READS`` credits after each core reset, one per cycle.
- Send a read's RDMA read request only after ``flow_pub_valid`` has reported its tag. Responses for a read that was not reported are dropped as out of window.
- Keep at most four descriptors per QP outstanding, counting each from its handshake until ``flow_slot_free`` reports its QP on ``flow_slot_qp``. A fifth descriptor for a QP waits at the head of the queue and blocks every QP behind it.
- Send each response packet with its QP, PSN and opcode on every beat, and whole 64-byte beats (``rsp_tkeep`` is not used).
- On a core reset, clear the credit count and the per-QP slot counts, and forget every descriptor that was not reported as published.

``flow_rnr`` is high while the block holds credits back below its free-space floor, and while the core is in reset.

Duties of the back end
----------------------

- Take drain beats by ``drn_tvalid`` and ``drn_tready``. Beats of up to four reads may interleave, so each is sorted by ``drn_tid`` and placed at its beat index in ``drn_tuser``.
- Acknowledge each read once, by its ``drn_tid``, in the cycle in which its last beat (``drn_tlast``) is taken or later. The block frees the read's space only on that acknowledge.
- On a core reset, drop every read that was not acknowledged and never acknowledge it afterwards, because its handle can be reused by a new read.

Hand-off views
--------------

Make builds every view from a clean checkout of the repository and the installed tools.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block, merged with the layouts of its cells
   * - LEF
     - the abstract, with the L outline and nothing in the notch, pins on their edges, M9 supply pins, and M6 and M7 obstructions that leave the reserved tracks open
   * - Liberty
     - the block's timing model at each sign-off corner
   * - netlist
     - the routed Verilog netlist with scan stitched
   * - SPEF
     - the extracted parasitics of the routed block
   * - SDC
     - the constraints of ``func`` and ``shift``, arranged by clock and interface

The rules report of the routed database goes with the views. It shows that no block wire lies on a reserved track, that every clock net above the leaf level stays on M6 and M7, and that every listed cell has its padding.
