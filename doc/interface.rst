Molecule-RPB interface
======================

This page gives what the transport, the flash back end and the register bus see of Molecule-RPB. The testbench checks the block against it, so every field, every outcome and every case where two requests meet is given here. Sizes and field positions are those of the RTL package ``rpb_pkg``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 1.0 GHz. Every port except the AHB-Lite slave and ``ahb_irq`` is timed to it.
   * - ``rst_core_n``
     - in
     - Core reset, active low, asynchronous to ``clk_core``.
   * - ``clk_fab``
     - in
     - Fabric clock, 500 MHz, asynchronous to ``clk_core``.
   * - ``rst_fab_n``
     - in
     - Fabric reset, active low, asynchronous to ``clk_fab``.

Both edges of each reset are synchronized to its own clock by two flip-flops. From the synchronized edge the block first takes its port handshakes down from flip-flops (``desc_ready``, ``rsp_tready``, ``drn_tvalid``, ``flow_credit``, ``flow_pub_valid`` and ``flow_slot_free`` low, ``flow_rnr`` high), and one cycle later resets the logic behind them. On release the logic leaves reset first and the ports open one cycle later. Counted in the domain's own clock, the ports close at the third clock edge after the pin falls and open at the fifth edge after it rises. A transfer that is accepted before the ports close is lost with the rest of the block's state. The clocks must run through a reset, because the logic uses synchronous reset. Outside a reset, ``clk_fab`` may stop while no AHB-Lite transfer is in progress.

A core reset drops every read and returns every core register (all but ``ID``) to its reset value. Afterwards the block returns ``READS`` credits on ``flow_credit``, one per cycle. The transport must clear its credit count and its per-QP slot counts when the core is reset, and forget every descriptor that was not reported on ``flow_pub_valid``. The back end must likewise drop every read that it had not acknowledged before the core reset, and never acknowledge it afterwards, because its handle can be reused. While the core is in reset, an AHB-Lite access to a core register gets the two-cycle ERROR response. The slave sees the core's reset through a synchronizer, so its view lags the pin at both ends: it counts the core as in reset from at most 3 core cycles plus 3 fabric cycles after ``rst_core_n`` falls, until 4 to 6 core cycles plus 1 to 3 fabric cycles after ``rst_core_n`` rises, in time from the pin's edge. An access taken 6 core cycles plus 3 fabric cycles or more after ``rst_core_n`` rises is answered normally. An access in the cycles between the pin's edge and that point may get either answer, and it has an effect only if it is answered OKAY.

A fabric reset alone leaves the traffic running and the core registers as they are. While the fabric is in reset the slave takes no transfer. Outside the ERROR responses that it gives in the reset (below), it holds ``ahb_hreadyout`` low, so a transfer that is presented while the bus's ready is this slave's waits and is taken once the ports open. This departs from the usual AHB-Lite practice of a high HREADYOUT in reset, because no port of this block accepts a transfer while the logic behind it is in reset.

A data phase can still fall to the slave while its ports are closed. The bus may complete an address phase to it with its ready from another slave, the interconnect's default or this slave's own ERROR response below, or a fabric reset may cut a data phase in progress. The slave ends such a phase with the two-cycle ERROR response while its ports are still closed, and the access has no effect, except that a cut write takes effect if its request had already reached the core. The response starts one fabric cycle after the address phase completes, and for a phase cut by the reset at the sixth fabric edge after ``rst_fab_n`` falls. A master that was reset with the slave ignores the response, and one that was not gets its answer during the reset. An ERROR response that has shown its first cycle when the ports close ends in the next cycle as usual. One that has not shown it waits and then gets the full response in the reset. A master therefore always sees HRESP high for two cycles, the second with ``ahb_hreadyout`` high. The slave's record of an owed phase has no reset, and in the first reset after power-up it can give this response once with no transfer in progress. Once the ports are open nothing is owed, and the slave answers an IDLE transfer with OKAY and no wait state, also where ``ahb_hready`` is wired to its ``ahb_hreadyout`` alone.

.. list-table:: Minimum reset lengths, with both clocks running
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Why
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles and 8 ``clk_fab`` cycles
     - two synchronizer stages, the port stage, the logic stage, and the fabric side seeing the core in reset and abandoning its handshake
   * - ``rst_fab_n``
     - 8 ``clk_fab`` cycles and 8 ``clk_core`` cycles
     - two synchronizer stages, the port stage, the logic stage, and the core side seeing the request fall

When ``scan_mode`` is 1 each reset port also resets its domain's logic directly, bypassing the synchronizers. The port enables still come from their flops behind the synchronizers, so the ports close and open as in functional mode.

Descriptors
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``desc_valid``
     - in
     - A descriptor is offered.
   * - ``desc_ready``
     - out
     - The block takes the descriptor in this cycle if ``desc_valid`` is high. Driven from a flip-flop.
   * - ``desc_data[63:0]``
     - in
     - The descriptor, below.

.. list-table:: ``desc_data`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - tag
     - Command tag, returned on ``flow_pub_tag`` and ``drn_tuser``.
   * - 19:12
     - QP
     - Queue pair, 0 to 255.
   * - 43:20
     - PSN
     - PSN of the read's first response packet.
   * - 58:44
     - length
     - Bytes, 1 to 16384.
   * - 61:59
     - PMTU code
     - 0 to 4 for 256, 512, 1024, 2048 and 4096 bytes. Codes 5 to 7 are reserved.
   * - 63:62
     - reserved
     - Ignored.

A read of L bytes at a PMTU of P has ceil(L/P) packets, at most 64, and ceil(L/64) beats, at most 256. It takes n = ceil(L/512) segments. A descriptor with length 0, length over 16384 or a reserved PMTU code is malformed. It waits in the queue like any other descriptor and is dropped when it reaches the head with ``CTRL.ADMIT_EN`` at 1. It is dropped, counted in ``DESC_DROPPED``, sets ``IRQ_STATUS.DESC_DROPPED``, and its credit is returned on ``flow_credit``. It takes no QP slot and is never reported on ``flow_pub_valid``.

The block queues two descriptors and grants them in order. The head of the queue is granted when all of these hold: ``CTRL.ADMIT_EN`` is 1, a read id is free, the QP has a free slot, and each bank's free count covers its share of the n segments. Segment k of the chain comes from bank (b0 + k) mod 8, where b0 advances by n at every grant. A granted read is published once its chain is written, which takes at most a few cycles. Publishing reports the read on ``flow_pub_valid`` with its tag. The transport must send the RDMA read request only after that report, and responses for a read that has not been reported are dropped as out of window. The transport must not reuse a PSN range on a QP while responses from its last use can still arrive.

A head that waits for a QP slot, segments or a read id waits without limit and blocks the descriptor behind it. To avoid blocking other QPs, the transport keeps at most four descriptors per QP outstanding, counting a descriptor from its handshake until the ``flow_slot_free`` report for its QP. A fifth descriptor for one QP is still taken and granted once a slot frees, and loses nothing.

Credits and publish reports
---------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``flow_credit``
     - out
     - One-cycle pulse: one more descriptor may be sent. Credits count read ids.
   * - ``flow_rnr``
     - out
     - Receiver not ready: high while the free segments are below ``FLOOR`` or ``CTRL.RNR_FORCE`` is 1, and while the core is in reset.
   * - ``flow_pub_valid``
     - out
     - One-cycle pulse: the read with tag ``flow_pub_tag`` is live, and its RDMA read may be sent.
   * - ``flow_pub_tag[11:0]``
     - out
     - Tag of the published read, valid with ``flow_pub_valid``.
   * - ``flow_slot_free``
     - out
     - One-cycle pulse: a read of QP ``flow_slot_qp`` has retired and its QP slot is free.
   * - ``flow_slot_qp[7:0]``
     - out
     - QP of the freed slot, valid with ``flow_slot_free``.

The transport starts with no credits, and spends one per descriptor. After a core reset the block sends ``READS`` credits, one per cycle. After that it sends one credit for each read id that comes back to the pool, and one for each malformed descriptor. While the free segments are below ``FLOOR``, credits that are due are held back, and each held credit counts once in ``CREDITS_HELD``. ``CTRL.RNR_FORCE`` holds credits in the same way: while it is 1 the block acts as if the free segments were below ``FLOOR``. Held credits are sent, one per cycle, once ``RNR_FORCE`` is 0 and the free segments are at or above ``FLOOR``. The first of them goes out in the cycle in which ``flow_rnr`` falls, and ``flow_credit`` is never high in a cycle in which ``flow_rnr`` is high. A credit that is held again before it was sent still counts only once. Holding credits changes nothing else. Descriptors are still taken and granted, so the transport can spend the credits that it already has, and placement, drain and acknowledges go on as before.

A write of ``FLOOR`` or ``CTRL`` acts on the credits after a fixed number of core cycles. Let the write reach the core registers in core cycle w. The register holds the new value from cycle w + 1, and ``flow_rnr`` and ``STATUS`` bit 24 show the new state from cycle w + 2. A credit decided in cycle w, against the old value, can still go out in cycle w + 1. If the write raises ``flow_rnr``, no credit goes out from cycle w + 2 until ``flow_rnr`` falls again. If it lowers ``flow_rnr`` and credits are held, the first one goes out in cycle w + 2. For example, a write of 0x3 to ``CTRL`` that reaches the core in cycle 100 may be followed by one last credit in cycle 101, and ``flow_rnr`` is high from cycle 102. While the ``clk_core`` period is at most twice the ``clk_fab`` period (half of it at the rated clocks), the acknowledge takes long enough to cross back to the slave that the new state is in place before the write completes on the bus, and a ``STATUS`` read that follows it shows bit 24 as set.

Responses
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rsp_tvalid``
     - in
     - AXI4-Stream valid.
   * - ``rsp_tready``
     - out
     - High whenever the core is out of reset, except for single-cycle bubbles that admission takes for a memory write. A bubble in cycle t follows first beats taken in cycles t - 3 and t - 2. Driven from a flip-flop.
   * - ``rsp_tdata[511:0]``
     - in
     - One 64-byte beat, byte 0 in bits 7:0.
   * - ``rsp_tkeep[63:0]``
     - in
     - Not used. Every beat is written whole.
   * - ``rsp_tlast``
     - in
     - Last beat of a packet.
   * - ``rsp_tuser[39:0]``
     - in
     - QP in bits 7:0, PSN in bits 31:8, opcode in bits 39:32, the same on every beat of a packet. The block reads them on the first beat.

Each packet is matched on its first beat against the QP's four slots. A slot matches when a read is live in it and rel = PSN - start PSN (mod 2^24) is below the read's packet count. If two slots match, the lowest slot wins. The packet index is rel, and beat b of the packet is beat rel x P/64 + b of the read. The outcome of a packet is exactly one of these:

.. list-table::
   :header-rows: 1

   * - Outcome
     - When
     - Effect
   * - placed
     - it matches, its claim bit was clear, its opcode is a read response and its beat count is the one expected
     - Every beat is written, and the packet is landed when its last beat is written. It counts in ``PKT_PLACED`` and its beats in ``BEATS_LANDED``.
   * - duplicate
     - it matches and the packet's claim bit is set
     - No beat is written. It counts in ``PKT_DUPLICATE``.
   * - out of window
     - no slot matches
     - No beat is written. It counts in ``PKT_OUT_OF_WINDOW``.
   * - malformed
     - it matches, and its opcode is not one of 0x0D, 0x0E, 0x0F, 0x10, or it ends before or after its expected beat count
     - Its claim is released, it never lands, and beats past the expected count are not written. It counts in ``PKT_MALFORMED``.

Any of the four read response opcodes (First 0x0D, Middle 0x0E, Last 0x0F, Only 0x10) is accepted at any packet index, because a responder that answers a partial retry restarts its opcode sequence at the retried PSN. The expected beat count of packet p is P/64 for every packet but the last, and ceil((L - p x P)/64) for the last. A malformed packet may have written some of its beats into its own rows. They are never drained, and a good retry of the packet writes them again. From the port register to the bank write of any beat takes at most 8 cycles, and a write never waits for the drain.

Drain
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``drn_tvalid``
     - out
     - AXI4-Stream valid. A beat stays unchanged until it is taken.
   * - ``drn_tready``
     - in
     - The back end takes the beat.
   * - ``drn_tdata[511:0]``
     - out
     - Beat of the read at offset 64 x ``drn_tuser[19:12]`` bytes.
   * - ``drn_tkeep[63:0]``
     - out
     - All ones, except on the read's last beat, where the low L - 64 x (beats - 1) bits are set.
   * - ``drn_tlast``
     - out
     - The read's last beat.
   * - ``drn_tid[5:0]``
     - out
     - The read's handle, which is its read id.
   * - ``drn_tuser[19:0]``
     - out
     - Tag in bits 11:0, beat index in bits 19:12.

Reads are drained in the order in which they were published. Up to four of the oldest undrained reads are active at once. A beat is sent only after the packet that holds it has landed. Within one read the beats leave in offset order. Beats of different active reads may interleave, and the order between reads is free.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ack_valid``
     - in
     - The back end acknowledges a read. There is no ready.
   * - ``ack_handle[5:0]``
     - in
     - Handle of the read, as given on ``drn_tid``.

An acknowledge is good when its handle names a live read whose last beat was taken in the same cycle or earlier. A good acknowledge retires the read. The read's QP slot is then free, which ``flow_slot_free`` reports, its segments return to the free lists, and its read id returns to the pool, with a credit, once its segments are free and at least 16 cycles have passed since it retired. Any other acknowledge is ignored, counted in ``ACK_ERRORS`` and sets ``IRQ_STATUS.ACK_ERROR``. The back end must acknowledge each read exactly once, because a second acknowledge for a handle that has since been reused and fully drained is indistinguishable from a good one.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hready``, ``ahb_hwdata[31:0]``
     - in
     - AHB-Lite slave inputs, on ``clk_fab``.
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - AHB-Lite slave outputs, on ``clk_fab``.
   * - ``ahb_irq``
     - out
     - Interrupt, level, on ``clk_fab``. High while ``IRQ_STATUS & IRQ_MASK`` is not zero.

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. Only 32-bit accesses (``ahb_hsize`` = 2) to aligned addresses are defined. Any other size, an unaligned address or an address that is not in the table gets the two-cycle ERROR response and has no effect. ``ID`` is answered in the fabric domain with no wait state. Every other register lives in the core domain, and the slave holds ``ahb_hreadyout`` low while the access crosses to the core and back, a few cycles of each clock (ten fabric wait cycles for a read or a write at 1.0 GHz and 500 MHz). Writes to read-only registers have no effect and get OKAY. Write data bits that no register field holds are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x52504202
     - Block identifier. Bits 31:8 hold "RPB" in ASCII and bits 7:0 the revision (see Revisions).
   * - 0x004
     - ``CTRL``
     - RW
     - 0x1
     - Bit 0 ``ADMIT_EN``. While it is 0 no descriptor is granted, and the queue holds and fills. Bit 1 ``RNR_FORCE``, reset 0. While it is 1 credits are held and ``flow_rnr`` is high, as below ``FLOOR`` (see Credits and publish reports). A write sets both bits.
   * - 0x008
     - ``FLOOR``
     - RW
     - 0x0
     - Bits 8:0: free-space floor in segments, 0 to 256. A larger value holds every credit, as ``RNR_FORCE`` does.
   * - 0x00C
     - ``STATUS``
     - RO
     - 
     - Bits 8:0 free segments, bits 22:16 read ids in use, bit 24 ``flow_rnr``.
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C
     - 0x0
     - Bit 0 ``DESC_DROPPED``, 1 ``DUPLICATE``, 2 ``OUT_OF_WINDOW``, 3 ``MALFORMED``, 4 ``ACK_ERROR``. An event sets its bit. Writing 1 clears a bit, and an event in the same cycle wins.
   * - 0x014
     - ``IRQ_MASK``
     - RW
     - 0x0
     - Bits 4:0: a bit at 1 lets its status bit raise ``ahb_irq``.
   * - 0x018
     - ``CNT_CLEAR``
     - WO
     - 
     - Writing 1 to bit k clears counter k. Reads as 0.
   * - 0x040 + 4k
     - counter k
     - RO
     - 0x0
     - 32-bit event counters that wrap, k = 0 to 11 below.

.. list-table:: Counters
   :header-rows: 1

   * - k
     - Name
     - Counts
   * - 0
     - ``DESC_ADMITTED``
     - descriptors granted
   * - 1
     - ``DESC_DROPPED``
     - malformed descriptors
   * - 2
     - ``PKT_PLACED``
     - packets placed
   * - 3
     - ``PKT_DUPLICATE``
     - duplicate packets
   * - 4
     - ``PKT_OUT_OF_WINDOW``
     - out-of-window packets
   * - 5
     - ``PKT_MALFORMED``
     - malformed packets
   * - 6
     - ``BEATS_LANDED``
     - beats written for placed packets
   * - 7
     - ``BEATS_DRAINED``
     - beats taken on the drain port
   * - 8
     - ``READS_FREED``
     - read ids returned to the pool
   * - 9
     - ``ACK_ERRORS``
     - acknowledges ignored
   * - 10
     - ``CREDITS_HELD``
     - credits held back by the floor or ``RNR_FORCE``
   * - 11
     - ``SLOT_STALLS``
     - cycles in which the queue head waited for a QP slot

Every event is counted within 80 core cycles of the port transfer that completes it. ``BEATS_LANDED`` counts a placed packet's beats one per cycle from the cycle in which the packet lands, because a packet's beats count only once it is known to be placed, so its transfer is the packet's last beat. A read of a counter returns its value before any event of the core cycle in which the read reaches it. A clear in the same cycle as an event leaves the counter at 1, so no event is lost.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable, also the test enable of every clock gate. 0 in functional mode.
   * - ``scan_mode``
     - in
     - 1 through all test modes, where it bypasses the reset synchronizers. 0 in functional mode.
   * - ``scan_in[11:0]``
     - in
     - Scan chain inputs.
   * - ``scan_out[11:0]``
     - out
     - Scan chain outputs, 0 until the chains are stitched.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two packets of one read in the same or adjacent cycles
     - Both are matched and placed by their own PSN. The second sees the first's claim through a bypass.
   * - a duplicate of a packet that is still in the pipeline
     - The duplicate sees the claim through the bypass and is dropped. If the first turns out malformed, its claim is released, and a duplicate that was already decided stays dropped.
   * - a packet for a read whose QP slot is being published
     - The read is set live only after every match lookup that could have read the old QP row has decided, so the packet is out of window unless its lookup read the new row.
   * - a packet for a read that is retiring
     - A packet decided after the acknowledge's retire is out of window. All of the read's packets landed before its last beat left, so any later packet is a duplicate or out of window.
   * - placement and drain on one bank in one cycle
     - Placement writes. The drain was told the bank a cycle ahead, and reads another bank or waits.
   * - a free and an allocation in one bank in one cycle
     - Both happen. The count changes by the difference, and the segment being freed is never the one allocated.
   * - an acknowledge in the cycle of the read's last beat
     - Good. The last beat counts as taken in that cycle.
   * - an AHB access to a counter while it increments
     - A read returns the value before that cycle's event, and a clear leaves the counter at 1.
   * - descriptors for a QP that already has four reads
     - The fifth waits at the queue head for a slot and blocks the descriptor behind it. Nothing is lost.
   * - back-to-back descriptors for one QP
     - Each sees the previous grant's slot reservation, so they take different slots.
   * - a write of ``CTRL`` or ``FLOOR`` while credits fall due
     - A credit decided in the write's cycle w, against the old value, can still go out in cycle w + 1. From cycle w + 2 on, ``flow_credit`` and ``flow_rnr`` follow the new value.
   * - a core reset while ``RNR_FORCE`` is 1 or credits are held
     - The held credits are dropped with the rest of the state, ``RNR_FORCE`` and ``FLOOR`` return to 0, and the block sends ``READS`` credits after the reset.

Revisions
---------

The transport and the back end see the same ports in every revision, and firmware tells the revisions apart by ``ID``, except 1.4 and 1.5, which keep 1.3's ``ID``.

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID``
     - Function
   * - 1.0, 1.1, 1.2
     - 0x52504201
     - as on this page, without ``CTRL.RNR_FORCE``. ``CTRL`` bit 1 reads as 0, and a write to it has no effect.
   * - 1.3
     - 0x52504202
     - adds ``CTRL.RNR_FORCE``, so that firmware can hold the transport's credits before a core reset or a change of ``FLOOR``
   * - 1.4
     - 0x52504202
     - as 1.3, except that a data phase that the AHB-Lite slave owes across its fabric reset ends with the ERROR response (see Clocks and resets), where 1.3 and earlier ended it OKAY without its effect
   * - 1.5
     - 0x52504202
     - as 1.4, except that the slave gives that ERROR response while its ports are still closed, so that it answers IDLE with OKAY once they open, and an ERROR response that the closing ports meet keeps both its cycles

Firmware written for release 1.2 keeps working on release 1.3 only if it writes ``CTRL`` bit 1 as 0.
