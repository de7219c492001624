Molecule-RPB specification
==========================

Molecule-RPB is the read-response placement buffer of our NVMe-over-Fabrics target offload chip. For a host write command the target pulls the data with RDMA reads, and this block lands the read responses for the flash back end. The transport hands us a descriptor before it sends each RDMA read. We reserve buffer space for the whole read, match each response packet to its read by QP and PSN, write the payload into a 128 KB buffer of eight banks, and stream each read out in offset order as soon as its leading packets have landed. The back end acknowledges each read that it has taken, and we free its space.

The chip carries two slices, one per 400GbE port, so one slice is sized for 64 bytes a cycle at 1.0 GHz in each direction. The block is closed as one flat level, ``rpb``, with top module ``rpb_top``, on ASAP7. Everything seen at the ports and registers is specified in the Molecule-RPB interface, and the notes for chip integration are in Molecule-RPB integration notes. This page explains how the block works and where its sizes come from.

Three rules hold for every read, and the testbench checks each of them:

- Each packet is placed by its own PSN, whatever the arrival order.
- Each admitted read drains exactly once and is freed exactly once.
- A reserved segment is never reallocated, and never drained before its data has landed.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Drives
   * - ``clk_core``
     - 1.0 GHz
     - 100 MHz
     - everything except the AHB-Lite slave
   * - ``clk_fab``
     - 500 MHz, asynchronous to ``clk_core``
     - 100 MHz
     - the AHB-Lite slave and ``ahb_irq``

Setup and hold are closed at the slow corner (SS, 0.63 V, 100 C), and hold also at the fast corner. The two modes are ``func`` and ``shift``. In ``shift`` the tester drives both clock ports with the same 100 MHz clock and holds ``scan_en`` and ``scan_mode`` at 1, and both SDC clocks keep their names.

The only crossings are the register handshake (see Registers below), ``ahb_irq``, and each domain's view of the other domain's reset. Every one of them goes through a two-flop synchronizer wrapper (``rpb_sync``), and the constraints bound each crossing at 1.0 ns.

Reset sequence
~~~~~~~~~~~~~~

Each domain has its own active-low reset, ``rst_core_n`` and ``rst_fab_n``. Both edges of each reset are synchronized to the domain's clock by two flops in ``rpb_reset``, so a reset reaches running logic only through a synchronizer. Behind the synchronizer the sequence is:

1. The port enable falls from a flop. The handshakes of that domain close at once (for the core ``desc_ready``, ``rsp_tready``, ``drn_tvalid``, ``flow_credit``, ``flow_pub_valid`` and ``flow_slot_free`` go low and ``flow_rnr`` goes high).
2. One cycle later the logic reset is asserted. Control flops use synchronous reset, because ASAP7 scan flops have no asynchronous clear. Datapath registers have no reset.
3. On release the logic leaves reset first, and the ports open one cycle later.

Because the ports close before the logic resets and open after it leaves reset, no port accepts a transfer while the logic behind it is in reset. The clocks must run through a reset. In any test mode ``scan_mode`` is 1 and the logic reset bypasses the synchronizers, so the tester drives reset directly.

A core reset alone drops every read. The per-read state, the QP slot busy bits, the free lists (all 256 segments free again), the publish order, the drain FIFO and the pending frees are cleared, and every core register returns to its reset value. The contents of the macros are left as they are, which is safe because no row is trusted without a flop that says it is valid (see Per-read state below). When the ports open again we send ``READS`` credits, one per cycle. While the core is in reset the AHB-Lite slave, which still runs on ``clk_fab``, answers every core register access with the two-cycle ERROR response. The transport and the back end must forget every read from before the reset, as the integration notes say.

A fabric reset alone leaves the traffic running and the core registers as they are. Only the AHB-Lite slave and its side of the handshake are reset. A register access in progress is abandoned, and its write takes effect only if the request had already reached the core. The bus still waits for that data phase, and for one whose address phase it completed while the slave was in reset, so the slave keeps a record of the phase that it owes in a flop without reset and ends such a phase with the two-cycle ERROR response while its ports are still closed (Molecule-RPB interface, section Clocks and resets).

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must stay low long enough for both of its synchronizers, the port stage and the logic stage, and for the other domain to see it and settle any handshake in flight. The binding figures are in the interface's table of minimum reset lengths. They come from the following budget.

For ``rst_core_n``, counted from the falling edge at nominal clocks:

.. list-table::
   :header-rows: 1

   * - Step
     - Done by
   * - core synchronizer, two stages, the first edge coming up to a cycle late
     - 2 ns
   * - ports close
     - 3 ns
   * - logic reset asserted
     - 4 ns
   * - the fabric side sees the core in reset, two fabric stages after the ports close
     - 7 ns
   * - the slave abandons its access and drops its request, one fabric cycle
     - 9 ns
   * - the core side's request synchronizer sees the request low, two core stages
     - 11 ns

The core logic must still be in reset at that point, so that the core side of the handshake is cleared with the request already low and no stale request is taken after the release. The logic reset ends three or four cycles after ``rst_core_n`` rises, so the low time must be at least about 8 ns. We ask for 16 core cycles, which leaves margin for the phase of each crossing. Most of the path runs in fabric cycles, so the length is also stated as 8 fabric cycles, and both must hold when either clock runs slower than nominal. The pipelines themselves need only one cycle of logic reset, because every valid bit and pointer is a control flop with synchronous reset.

For ``rst_fab_n`` the path is the mirror image. The fabric synchronizer, the port stage and the logic stage take four fabric cycles. The core side must then see the request fall and drop its acknowledge (two core stages and a cycle), and the fabric side must see the acknowledge low (two fabric stages) before it leaves reset, or a new access could meet the old handshake. That gives 8 fabric cycles and 8 core cycles.

Units
-----

``READS`` is the number of outstanding reads tracked. It sets the read-id pool and the per-read state, which hold most of the flip-flops. The plan is 64, and any value from 48 to 64 is accepted. The value is set at the first synthesis (see Size below), and the RTL works for every value in the range with a 6-bit read id.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Owns
   * - Admission and allocation
     - ``rpb_admit``
     - descriptor queue, free lists, chain builder, publish, credits, QP slot busy bits
   * - Response match
     - ``rpb_match``, ``rpb_reads``
     - QP lookup, claim and landed bitmaps, per-read state
   * - Placement
     - ``rpb_place``, ``rpb_buffer``
     - payload delay line, bank write, the 16 data macros
   * - Drain and free
     - ``rpb_drain``, ``rpb_free``
     - publish order, beat scheduler, output FIFO, acknowledge, free engine, quarantine
   * - Registers
     - ``rpb_regs``
     - AHB-Lite slave, clock-domain handshake, control, status, counters, interrupt

``rpb_reset`` sequences both resets, and ``rpb_top`` connects the units.

Admission and allocation
~~~~~~~~~~~~~~~~~~~~~~~~

A descriptor (tag, QP, start PSN, length, PMTU code) is taken into a two-entry queue whenever there is room, so ``desc_ready`` comes from a flop. A malformed descriptor is dropped and flagged, and its credit is returned. It takes no slot and is not published.

The head of the queue is checked and granted in one cycle. A read of L bytes needs n = ceil(L/512) segments, and segment k of its chain comes from bank (b0 + k) mod 8. The start bank b0 advances by n at every grant, which keeps the eight per-bank free counts level. The grant needs ``CTRL.ADMIT_EN``, a free read id, a free slot among the QP's four, and a free count in every bank that covers that bank's share of the n segments. In the grant cycle itself the bank counts drop, the slot's busy bit is set and the read's claim and landed rows are cleared. The check and the grant are fixed at one cycle so that back-to-back descriptors see each other's reservations. For example, two descriptors for an idle QP in consecutive cycles take slots 0 and 1, because the second is checked against the busy bit that the first set.

A chain builder then takes one segment per bank per cycle from each bank's 32-bit free bitmap (lowest index first), so a 16 KB read of 32 segments is built in four cycles. It writes the 256-bit chain row into both copies of the segment map and the read's entry into both copies of the read context. Each of these writes waits behind the match or drain reads that own the port, and is served within four cycles. On the placement side the wait ends with a one-cycle bubble on ``rsp_tready``, planned a cycle ahead because ``rsp_tready`` is a register.

Publishing comes last. The QP slot (read id and start PSN) is written by a read-modify-write of the QP row, with a bypass for back-to-back publishes of one QP. The read is then set live, entered in the drain's publish order and reported on ``flow_pub_valid``, but only after every match lookup that could have read the old QP row has decided. Without that wait a late duplicate could read the old row just before the write, and the registered old row would then match the new read. The wait is the match pipeline's depth from the QP row read to the decision.

In the RTL the merged QP row is written in one cycle, and the read is set live and entered in the publish order two cycles later, with ``flow_pub_valid`` one cycle after that. The match samples the live bits one cycle after its QP row read, so one of the two cycles is margin. Publishes go one at a time, and consecutive grants are at least two cycles apart, because a new queue head needs a cycle to load its sizes.

The transport sends the RDMA read only after the publish report, so no response can arrive for a read that is not live. A head that waits for a slot, segments or a read id therefore loses nothing. It does block the descriptor behind it, which is why the transport keeps at most four descriptors per QP outstanding, counted until ``flow_slot_free`` reports the slot free.

Credits are read ids. After a core reset we send ``READS`` credits, one per cycle, and afterwards one for each read id that returns to the pool and one for each malformed descriptor. While the free segments are below ``FLOOR``, due credits are held back and counted, and ``flow_rnr`` is high.

``CTRL.RNR_FORCE`` is a floor that no free count reaches. The credit unit ORs it into the same below-floor term as the ``FLOOR`` compare, so while it is 1 the credits are held and counted exactly as below the floor, and the rest of the block runs on. Firmware sets it to stop new credits to the transport before a core reset or a change of ``FLOOR`` (Molecule-RPB integration notes, section Quiescing the transport). The below-floor term is registered as ``flow_rnr``, and the credit pulse is a register decided against the same term, so no credit goes out in a cycle in which ``flow_rnr`` is high. A write of either register therefore reaches the ports on one path, whose cycle counts are given in the Molecule-RPB interface, section Credits and publish reports.

Response match
~~~~~~~~~~~~~~

The QP, PSN and opcode ride on every beat, and the match reads them on a packet's first beat. It reads the QP row (four slots of read id and start PSN). A slot counts only if a read is live with this QP and slot in the per-read flops, so a stale or random row cannot match. The busy bits serve the grant, and the match takes the slot's read id from the per-read flops and only the start PSN from the row. Because the read is set live only after the publish delay, this is equivalent to checking the busy bit and the row's read id, and it saves a 256-way select. For each counting slot we form rel = PSN - start (mod 2^24) and take the lowest slot with rel below the read's packet count. The packet index is rel, so placement follows the packet's own PSN and arrival order does not matter.

The decision reads the read's claim bit for packet rel. If it is set, the packet is a duplicate and is dropped. If it is clear, the bit is set at the decision, and back-to-back packets of one read see each other's claims through a bypass. A packet that matches no slot is out of window and is dropped.

Any of the four read-response opcodes is accepted at any packet index, because a responder that answers a partial retry restarts its opcode sequence at the retried PSN (First or Only at a middle PSN). Any other opcode makes the packet malformed, and apart from that only the beat count expected at the PSN is checked. A short packet is known only at ``rsp_tlast`` and a long one only at its first extra beat, so a malformed packet has already claimed. It releases its claim (through the bypass as well), does not set its landed bit, and every beat past its expected count is suppressed. Its retry is then accepted, and it cannot write into the next packet's rows.

The landed bit of a packet is set at the end of the cycle in which its last beat is presented to the data buffer.

The pipeline, with c0 the cycle in which the beat is in the port register:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - c0
     - QP row read from both QP context macros, QP compared against every read
   * - c1
     - rel = PSN - start for the four slots, the live read in each slot and its packet count
   * - c2
     - window check (rel below the packet count), lowest slot wins
   * - c3
     - claim row selected by read id, segment map and read context read
   * - c4
     - claim decision with a two-cycle bypass, beat count and malformed check, bank and row of the beat
   * - c5
     - write bank announced to the drain
   * - c6
     - request presented to the data buffer, landed bit set at the end of the cycle
   * - c7
     - spine registers

The macro writes the beat at the edge that ends c7, eight edges after the edge that loaded the port register. Every beat takes exactly this path, because writes never wait.

Placement and the data buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The payload travels through a fixed delay line while its header is matched, then is written one beat per cycle. Beat j of a read goes to segment chain[j/8], at bank row {segment index, j mod 8}. The packet's offset is rel times the PMTU, always a multiple of 64 bytes, so no byte shifting is needed. Writes always win the bank, so placement never waits, and it announces its write bank one cycle ahead so that the drain can avoid it.

The data buffer (``rpb_buffer``) is eight banks of two fakeram7_256x256 macros side by side, 256 rows of 64 bytes a bank, 32 segments of eight rows. A request registers into the spine registers, the macros sample it at the next edge, each leg combines its banks' read data by AND-OR with a registered one-hot select, and the hub register holds the result. Read data is therefore ready three cycles after the request, and a write lands at the end of the cycle after the request. A read and a write to one bank in one cycle are illegal, and an assertion checks it.

Drain and free
~~~~~~~~~~~~~~

Reads are drained in publish order, with up to four of the oldest undrained reads active at once. A read enters the order only when it is published, so the drain cannot see a reused id's old bits or old chain row. Its PMTU, packet count and QP come from the per-read flops, because the drain copy of the read context holds only the tag and the length.

Each cycle the scheduler sends one beat read for the oldest active read whose next beat lies in a landed packet, whose bank is not announced for a write, and for which a drain credit is free. Within one read the beats leave in offset order. Beats of different reads may interleave, each with its read id on ``drn_tid`` and its tag and beat index on ``drn_tuser``. The FIFO entries carry a 6-bit byte count for the last beat, which is decoded into ``drn_tkeep`` at the port.

The back end acknowledges a read by its handle. The acknowledge is registered at the port and checked in the next cycle, and a good one retires the read at the end of that cycle, two cycles after the acknowledge (it leaves live then, so the match stops matching it). The QP slot busy bit clears one cycle later, when ``flow_slot_free`` reports the slot. The retire also sets the read's bit in a pending-free bitmap, since ``ack_valid`` has no ready. The free engine reads the chain from the drain copy of the segment map and returns up to eight segments a cycle, one per bank, so a read of n segments is freed in ceil(n/8) cycles. The read id returns to the pool, with its credit, only when its chain has been freed and at least 16 cycles have passed since it retired.

With the drain idle and the back end ready, a beat whose packet's last beat is presented to the buffer in cycle c is on ``drn_tvalid`` in cycle c + 9: the landed bit is seen at c + 1, the landed refresh and the scheduler take three cycles, then the buffer's three cycles and the output register. Counted from the response port, a one-packet read whose last beat is taken in cycle h is on ``drn_tvalid`` in cycle h + 16, of which eight cycles are the placement latency above and eight the drain's. The latency run subtracts these eight drain cycles from its port-to-port measure. Each other active read that is still waiting for data can add a cycle, because the landed refresh serves the four slots in turn.

The drain loop is six cycles: grant and credit, the buffer's spine register, the macro, the leg AND-OR and hub register, the output register or FIFO, and the port handshake, after which the credit is back for the next cycle. Eight credits and eight beats of storage (the output register and seven FIFO entries) cover the loop with two beats of reserve for the cycles that a bank write blocks.

Registers
~~~~~~~~~

A 32-bit AHB-Lite slave runs on ``clk_fab``. ``ID`` is answered there with no wait state. Every other register lives in the core domain and is reached through a four-phase request and acknowledge handshake, with a synchronizer on each side and the address and data held stable across it. The slave holds ``ahb_hreadyout`` low until the handshake completes, and gives the two-cycle ERROR response for bad accesses, for core registers while the core is in reset, and for a data phase that it owes across its own fabric reset. Counters are 32 bits and wrap. The error events also set bits in ``IRQ_STATUS``, and ``ahb_irq`` is high while a set bit is unmasked.

Per-read state
--------------

Each read id has a row of flops in ``rpb_reads``, and the drain and free units keep a little more.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Written
     - Read by
   * - state (free, granted, live, retired)
     - 2
     - admission, drain, free
     - match, drain
   * - QP and slot
     - 8 + 2
     - grant
     - match
   * - PMTU code and packet count
     - 3 + 7
     - grant
     - match, drain
   * - claim bitmap
     - 64
     - cleared at grant, set and released by the match
     - match
   * - landed bitmap
     - 64
     - cleared at grant, set by placement
     - drain
   * - pending-free bit
     - 1
     - set by a good acknowledge, cleared by the free engine
     - free engine

A read goes through these states:

1. A free id waits in the pool.
2. The grant makes the read granted. Its QP slot busy bit is set and both bitmaps are cleared, then the chain and the read context are written, and then the QP row.
3. Publish sets it live. The match takes packets for it, and the drain takes it once it is among the four oldest undrained reads.
4. A good acknowledge sets it retired. The match stops at once, the slot busy bit clears and the free engine returns the chain.
5. The id is free again once the chain is freed and 16 cycles have passed since the retire.

The QP context macro holds only the read id and the start PSN. Validity lives in the busy bits and the state, both of which are reset, so after a core reset or at power-up a stale or random QP row cannot match.

Memories
--------

All macros are single-port ASAP7 fakerams with no write mask, behind wrappers (``rpb_sram_*``). Every port has one owner that arbitrates, with a fixed priority, and a write that waits is served within four cycles.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - A row holds
     - Owner
     - Port users, highest priority first
   * - data buffer
     - fakeram7_256x256
     - 16
     - half a 64-byte beat
     - ``rpb_buffer``
     - placement write, drain read
   * - segment map, placement copy
     - fakeram7_64x256
     - 1
     - one read's chain of 32 segment ids {bank, index}
     - match side
     - match read, admission write
   * - segment map, drain copy
     - fakeram7_64x256
     - 1
     - the same chain
     - drain side
     - drain read, free read, admission write
   * - QP context
     - fakeram_256x64
     - 2
     - slots 0 and 1, or slots 2 and 3, of one QP (read id and start PSN, 32 bits a slot)
     - match side
     - match read, publish read-modify-write
   * - read context, match copy
     - fakeram7_64x28
     - 1
     - length and PMTU code
     - match side
     - match read, admission write
   * - read context, drain copy
     - fakeram7_64x28
     - 1
     - tag and length
     - drain side
     - drain read, admission write

The macros' read data is unknown in any cycle after the enable was low, so every read mux selects with a registered one-hot select and does not pass an unselected macro's output.

Floorplan
---------

The outline is an L. Its bounding box is 1.3 wide to 1 high, and the RDMA transport fills the upper-right notch, 40% of the width by 45% of the height. The notch is a hard placement and routing blockage of our die. Where two macros face each other across a gap too narrow for rows (under 5 um), a soft placement blockage 8 um deep keeps global placement's cells off each open end of the gap, which cleared the congested gcells at the spine's QP context corner before the tree. It did not clear those where bank 0's pin channel crosses the 4.1 um gap between the lower leg's bank rows: that crossing is a routing bottleneck of the fold, and only a wider gap cleared it in the trials.

The data flow runs from the notch to the bottom edge. Placement and match logic sit at the notch's inner corner, by the ``rsp_`` and ``desc_`` pins, with the segment maps, QP context and read contexts around them. The drain hub (bank read mux, hub register, output FIFO) sits below the corner on the bottom edge, by the ``drn_`` and ``ack_`` pins. The eight banks ring this spine. A bank is a mirrored pair of 256x256 macros whose pin edges face a common channel. Banks 0 to 3 fill the lower leg under the notch as a 2 x 2 block, banks 4 to 6 stand in a row along the upper-left leg, and bank 7 sits in the elbow. The AHB-Lite slave, the clock and reset pins and the scan ports are on the left edge.

Outline
~~~~~~~

Utilization here is cell and macro area over the L's own area, measured by our script, because the sign-off figures count the bounding box. With a box of W x H, W = 1.3 H, and the notch of 0.4 W x 0.45 H, the L covers 0.82 W H = 1.066 H². At 48% utilization::

   H = sqrt((A_macro + A_cell) / (0.48 x 1.066)),   W = 1.3 H

The macro area comes from the kit's LEF sizes:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um²)
   * - fakeram7_256x256
     - 33.25 x 84.0
     - 16
     - 44,688
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 2
     - 3,112
   * - fakeram_256x64
     - 16.72 x 42.0
     - 2
     - 1,404
   * - fakeram7_64x28
     - 14.63 x 6.0
     - 2
     - 176
   * - total
     -
     - 22
     - 49,380

A_cell is the placed cell area with scan flops and repair buffers. The outline is fixed at RTL freeze from the measured figure. Until then we use the estimate of about 10,000 um² (see Size), which gives an L of 123,700 um², a box of 442.9 x 340.7 um and a notch of 177.1 x 153.3 um. Each 1,000 um² more of cells adds about 2.8 um to H and 3.7 um to W.

The outline was frozen at RTL freeze from run route_final, whose routed cells took 16,016 um² (clock trees, repair buffers and taps included, fill excluded) beside the 49,380 um² of macros. At 48% that is an L of 136,242 um², so H = 357.50 um and W = 464.75 um. After snapping to sites and rows the die is 464.724 x 357.48 um, a box of 166,126 um², the notch starts at x = 278.856 um and y = 196.56 um, and the L covers 136,220 um².

Track budget
~~~~~~~~~~~~

The 512-bit write bus from the spine and the read data back to the hub run over the macros on M6 and M7. The macros' obstructions stop at M4, so the only limit is the track count. ASAP7 has a pitch of 64 nm on both M6 (horizontal) and M7 (vertical), and every fourth track is reserved for the chip, so three tracks in four are ours.

Each leg combines its banks' read data, so one 512-bit read bus leaves a leg. A leg then needs about 1,050 wires to the spine: 512 of write data, 512 of read data, two row addresses, and an enable and a write enable per bank. The lower leg also carries the ingress from the ``rsp_`` pins on its top edge (about 555 wires, since ``rsp_tkeep`` is not used) toward the corner.

.. list-table::
   :header-rows: 1

   * - Cut
     - Layer
     - Length (um)
     - Tracks
     - Ours
     - Wires
     - Use
   * - lower leg, vertical cut by the spine
     - M6
     - 187.4
     - 2,927
     - 2,195
     - about 1,600
     - 73%
   * - upper-left leg, vertical cut by the elbow
     - M6
     - 153.3
     - 2,395
     - 1,796
     - about 1,050
     - 58%
   * - lower leg, horizontal cut between its bank rows
     - M7
     - 177.1
     - 2,767
     - 2,075
     - about 1,050
     - 51%
   * - elbow, horizontal cut under the upper-left leg
     - M7
     - 265.7
     - 4,151
     - 3,113
     - about 550
     - 18%

Without the local combining, the lower leg alone would need four read buses and the write bus, about 2,600 wires against 2,195 tracks. With it, the tightest cut is the lower leg's vertical cut at about three quarters of our tracks. The global route's congestion map checks these figures.

Far leg
~~~~~~~

The upper-left leg is the far leg. Its read data has one cycle from the macro's clock edge to the hub register, and its address, enable and write data have one cycle from the spine registers to the macro. The read path is the harder one. From the channel of the farthest bank in the row to the hub register by the bottom edge is about 200 um across and 250 um down, so about 450 um of wire.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - cycle
     - 1,000
   * - setup uncertainty
     - 30
   * - macro access, 218 ps with the 10% derate on the macro
     - 240
   * - AND-OR select, two levels, and the hub register's setup
     - about 60
   * - clock skew between the macro and the hub register
     - up to 80
   * - left for about 450 um of wire
     - about 590

Buffered M6 or M7 at the slow corner takes roughly 40 ps per 100 um by the platform's RC (about 12 ohm and 0.18 fF a micron) and a buffer stage, so the wire needs about 180 ps. The delay margin is wide. The leg stays a risk because the macro's access figure comes from a typical-only model, and because the 512 wires must find their tracks over the bank row. Every figure in this table is an estimate until the placed block's timing report gives the path.

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

Three rules are set for this product's yield. Each is applied by script from the installed kit from the first placement on, and the rules report on the routed database checks all three.

- Clock nets, from the root down to the last buffer level, route only on M6 and M7. Leaf nets are free.
- Flip-flops, clock gates and cells with four or more inputs get one site (54 nm) of padding on each side.
- Every fourth track on M6 and M7 is left out of the router's track grid across the whole block, power included, and carries no block wire.

Signals use M1 to M7, and M8 and M9 carry power.

Pipeline bounds
---------------

Placement latency
~~~~~~~~~~~~~~~~~

From the ``rsp_`` port register to the bank write of any beat takes at most 8 cycles when no bank is contended, since writes always win the bank. The transport's duplicate detection relies on this bound. The buffer takes two of the eight cycles (the spine register, then the macro's sampling edge), which leaves six from the port register to the buffer's request inputs for the match decision, the chain row and the write staging. The latency run measures the worst packet and prints it as ``place_latency_cycles``.

Drain loop and FIFO depth
~~~~~~~~~~~~~~~~~~~~~~~~~

A drain credit is a FIFO entry, reserved when the scheduler sends a beat read. The loop that a credit travels is:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - beat read sent to the buffer
   * - 1
     - spine register to the macro
   * - 2
     - leg AND-OR, hub register
   * - 3
     - read data into the FIFO
   * - 4
     - FIFO head on the port, handshake with a ready back end
   * - 5
     - credit back at the scheduler, usable for a new read in cycle 5 or 6

The loop is five or six cycles, so sustaining one beat a cycle needs six credits. We add two beats of reserve, which let the FIFO gather beats ahead while the back end stalls, so that the port stays busy through the cycles in which a bank write blocks the scheduler. That gives eight credits and an output FIFO of 8 beats (``DRAIN_FIFO_DEPTH``). With the plan's earlier four credits the drain was capped at 4/5 = 0.80 beats a cycle.

Throughput
~~~~~~~~~~

The sustained workload must land and drain at least 0.95 beats a cycle each way. The argument runs as follows.

On the landing side, placement does not wait for a bank, and ``rsp_tready`` drops only for a one-cycle bubble when an admission write finds no free port cycle within four cycles. The match reads its memories only on a packet's first beat. Every read of the workload is at least 512 bytes and every packet but a read's last is at least four beats, so any four cycles of the ingress hold at most two first beats, and a free port cycle always comes in time. The workload therefore sees no bubbles in practice, and the worst case is two per read.

On the drain side, eight credits cover the loop, so the scheduler does not wait for a credit while the back end is ready. It is blocked only when every eligible active read's next beat lies in the bank that placement writes next. Placement stays in one bank for at most one segment (8 beats). When the drain chases the landing front of one read, it loses at most one segment's worth of cycles at the start, and then the two alternate between banks at full rate. The other active reads give the scheduler somewhere else to go.

The buffer holds 2,048 beats. At 0.95 beats a cycle, the mean time that a beat's segment is held, from the grant to the free, must stay under about 2,000 cycles, less the rounding of each read to whole 512-byte segments (a few percent). That time covers the publish, the transport's request and the network round trip, the landing, the drain and the back end's acknowledge delay. Read ids bind only for short reads. With 48 ids of 512-byte reads at most 384 beats are in flight, so such reads reach 0.95 only when their grant-to-free time stays under about 400 cycles. The workload's delays must stay inside these bounds, and its run prints ``land_permille`` and ``drain_permille``.

Read-id quarantine
~~~~~~~~~~~~~~~~~~

A retired read leaves live in the acknowledge cycle, so no lookup after it can match the read. A lookup that passed the live check just before the retire still reaches its claim check a few cycles later. Because all of the read's packets landed before its last beat left, such a packet always finds its claim bit set and is dropped as a duplicate, provided the read's claim row has not been cleared for a new read. The id is therefore held back for 16 cycles after the retire (``QUARANTINE_CYCLES``), which is longer than the match pipeline from the QP row read to the decision, and longer than the 8-cycle placement bound. The id returns only when its chain has also been freed. The free takes ceil(n/8) cycles, at most four, so the quarantine is normally what sets the return.

Size
----

.. list-table:: Flip-flops
   :header-rows: 1

   * - Part
     - READS = 64
     - READS = 48
   * - claim and landed bitmaps (2 x 64 a read)
     - 8,192
     - 6,144
   * - other per-read state, publish order, id pool
     - about 2,400
     - about 1,800
   * - QP slot busy bits (256 x 4)
     - 1,024
     - 1,024
   * - ingress register, delay line, write staging
     - about 4,000
     - about 4,000
   * - hub register and 8-beat output FIFO (545 bits an entry)
     - about 4,900
     - about 4,900
   * - free lists, admission, match, registers, crossings
     - about 1,900
     - about 1,900
   * - total
     - about 22,400
     - about 19,800

Clock-gated registers need almost no logic of their own, while the bitmaps and their selections need one to three cells a bit. We expect about 56,000 cells at READS = 64 and about 49,000 at READS = 48, before clock-tree, hold and repair buffers. Each read more adds about 440 cells, nearly all of it in the bitmaps, so ``READS`` can bring the count to the planned 48,000 instances without cutting any function. With a scan flop of 0.36 um² and about 0.1 um² a logic cell, the cell area comes to about 10,000 um² at READS = 48 and 11,500 um² at READS = 64. These are the plan's estimates. The first synthesis at two ``READS`` settings measures them, and ``READS`` is set from it.

The first synthesis gave 79,584 instances at READS = 64 and 70,903 at READS = 48 (run record synth_reads), both well above this estimate. About 15,000 of them are inverters on the outputs of the single-output scan flip-flops, and the drain's eight-beat FIFO holds about 4,400 flip-flops. READS is therefore 48, the setting nearest the plan. With the leg buses of the data buffer kept apart the count is 71,767.

Clock tree, scan and power
--------------------------

Clock tree
~~~~~~~~~~

The core tree serves about 20,000 to 22,500 register sinks and the 22 macros, and at the slow corner it must keep skew within 80 ps and insertion delay within 350 ps. The farthest sinks, at the outer end of the lower leg, are about 450 um from the clock pin on the left edge. A tree of this size needs about five buffer levels above the clock gates, and at 350 ps that leaves about 50 ps a level including the trunk wire, which is why the trunk uses LVT or SLVT buffers. They count toward the 35% SLVT share. The trunk routes on M6 and M7 under the manufacturability rule, and the macros hang on the register tree rather than on a separate tree, so their clock arrives with the registers they talk to. The fabric tree serves only the slave and its half of the handshake by the left edge.

Clock gates (ICGx1, test enable on ``scan_en``) sit on the delay line, the hub and FIFO registers, the bitmap rows and the counters.

The tree's leaves aim at a slew of 75 ps at the register clock pins at SS, under a quarter of the 320 ps limit; sign-off judges the slew at the register clock pins at TT against 60 ps. At the libraries' own pace of 37.5 ps that aim, not the cluster size, bounded how many registers a leaf drove (23 on average), and the tree needed a level more. The tree builder prices every clock wire at M6's resistance, but the leaves route on the lower layers, so after the first detailed route the route stage takes each leaf whose slowest register clock pin is over 66 ps at SS on the extracted wires: the registers more than 30 um from its driver go onto a buffer of their own, the driver goes one size up, and hold is repaired again. The split leaves' registers then launch earlier than the estimate that this repair used, so a hold ECO stage after the last route extracts the block again, gives every end still under the 14 ps margin a delay cell with the other cells held in place, and routes the new nets alone. On closing run closure_b one leaf with four such strays read 64.8 ps at TT (runs/signoff_closure_b.rst); on closing run closure_c the route stage treated 8 leaves and sign-off read 50.2 ps, and on closure_e it treated none and sign-off read 51.9 ps. The tree itself is the earliest of three candidate settings, each built on the placement and taken back, and the SRAMs hang on the register tree by buffer chains aimed 20 ps after the registers' mean arrival, since their long chains route faster than the placement estimate prices them.

The reset pins' paths into their synchronizers are bounded at 1 ns from the pin, and in shift their hold at FF counts from the registers' mean clock, so every ps of delay that hold asks in front of the first stage costs two to three at SS. Placement therefore puts both stages of each reset synchronizer at its pin, and once the tree is built the two stages of ``rst_core_n``'s move to the register leaf within 80 um of the pin that the tree clocks earliest and take their clock from it, and the wire from the pin then pays for most of the hold. On release 1.5's first layouts, with the synchronizer on a leaf 10 to 15 ps past the mean at FF, this end set the worst setup at SS (+32.3 and +31.1 ps in sign-off), and on an early leaf it read +116.4 ps. Setup repair after the tree and before routing works to a 50 ps margin on the flow's timer, which reads the worst ends up to about 10 ps below sign-off.

Every chain that starts on a given tree net does so from one BUFx16f tap beside that net's driver, so the trunk sees one extra input however many SRAMs hang there. The chains are aimed twice, the second time with every other chain and tap in place, because each chain slows the net that the others start from. Without taps, closing run closure_e had up to seven chains on one trunk net. There the latest register arrived at 331.5 ps and bank 2 half 1's SRAM, whose aim the later chains had moved from 326.5 to 334.8 ps on the placement estimate, at 332.4 ps. On closing run closure_c (runs/signoff_closure_c.rst) the latest sink had arrived at 321.8 ps at SS. With taps, trial tour_t2 on closure_e's placement gave 324.1 ps of insertion and 54.7 ps of skew at SS, its SRAMs within 269.4 to 324.1 ps (runs/scan_tour.rst). The margin depends on the placement as well: before the candidate settings, the same settings left 2.6 and 9.9 ps on two other placements of the trials (runs/closure_trials.rst), where the builder ran the trunk's inner nets at slow edges. The part that every latest sink shares is a clock gate with a tree of two levels below it, about 100 ps.

Scan
~~~~

Flops are swapped for scan flops after the floorplan and stitched by location after global placement into 12 chains whose lengths are within 10% of each other. With about 22,400 flops that is about 1,870 a chain, and a stitch by location can split them to within one flop. A chain load takes about 19 us at 100 MHz. A lockup latch joins the fabric flops to their chain, and no chain ends on a synchronizer's first stage. The kit's scan flop has only an inverted output, so the chains invert along their length.

Once the clock tree is built, each chain is put in clock-leaf order. A scan input's hold check leaves little room: the launching flop's clock-to-output is about 35 ps at FF, the hold time 5 to 12 ps and the hold uncertainty 8 ps, so a hop into a flop whose leaf is clocked 10 to 15 ps later misses the 14 ps that the flow keeps. With the stitch's order, 15,774 of the 22,641 hops changed leaf, and the hold repair put a buffer on 10,382 scan inputs. The tree stage therefore regroups each chain's core flops into runs on one leaf, a run ending where the next flop of its leaf lies more than 20 um away. A chain keeps its flops, its lockup latch and both ends, so the balance and the synchronizer rule still hold. On closure_c's tree this left 1,780 leaf changes and 219 scan inputs under 12 ps (runs/hold_recovery.rst).

The runs of a chain then follow a short tour from its first core flop to its last flop. The tour takes the nearest run next, entered at whichever end is nearer, and is then shortened by reversing stretches of runs and by moving one to three runs elsewhere, either way round, until neither gains. A run is only ever reversed as a whole, so the leaf changes stay as few. A hop into a leaf clocked later than the one it leaves costs 10 um per ps of the difference at SS, because with almost no wire between the two flops such a hop misses the hold margin at FF. For example, a chain that leaves a run on a leaf clocked at 305 ps can step to a run 30 um away on a 300 ps leaf at a cost of 30 um, or to one 10 um away on a 308 ps leaf at a cost of 40 um, and the tour takes the first. Ordering the runs by their flops' mean place in the old order had taken scan wire from 78.3 mm (the stitch by location) to 112.7 mm on closing run closure_e. With the tour, trial tour_t2 on the same placement had 63.8 mm and 1,718 leaf changes, and 424 hold cells on scan inputs against closure_e's 367 (runs/scan_tour.rst).

Scan-enable distribution
~~~~~~~~~~~~~~~~~~~~~~~~

``scan_en`` reaches about 22,800 pins (every scan flop's SE and the clock gates' test enables), and ``scan_mode`` a handful of reset bypass gates. Both sign-off modes hold these two ports constant, so the flow's timer computes no slew on their nets and its repairs left them as long chains. On route_release the worst one had 27 stages and a 190 um net of two loads, and sign-off read 410 ps against the 320 ps limit at SS. We therefore build both trees by script after global placement, from the loads' locations, and strip whatever tree placement made before.

Each net of the tree is sized to reach at most half the limit, 160 ps at SS, so that a detour or the difference between the flow's timer and sign-off's cannot take it over. The driver is ``BUFx6f`` of RVT, whose output slew at SS is 60 ps into 23 fF and 116 ps into 46 fF. A leaf group holds at most 16 loads within 30 um (half-perimeter). That is 16.4 fF of SE pins and about 10 fF of wire, so about 70 ps. Above the leaves a group holds at most 8 buffer inputs (9 fF) within 60 um, about 75 ps with its wire. The wire itself adds a distributed-RC slew of about 0.9 r c L². On M2 (46 ohm/um, 0.185 fF/um) that is 28 ps for 60 um and 290 ps for 190 um, which is why no link is longer than 60 um. Links that must be longer, near the top of the tree, get repeaters every 60 um. A load that takes the port inverted (a gate's own inverter) goes behind one inverter at the root and a tree of its own.

The flow times the trees in a third mode of its own, ``case_free``, with these ports free and no clocks, at the slow corner. Every electrical repair therefore sees their slews, and the route stage writes their worst slew to ``case_trees.txt``.

Power grid
~~~~~~~~~~

Power comes in on M9 only. The M9 straps are the block's supply pins, and the M1 and M2 rails and the macros' M4 supply stripes reach them through stacked vias, which keep off the reserved M6 and M7 tracks. M8 carries only the stacks' pads, because M8 straps put their M8-M9 cuts too close to those of the rails' stacks (see the grid script), so the chip ties the M9 straps together above the block.

.. list-table::
   :header-rows: 1

   * - Load
     - mW
   * - 16 x fakeram7_256x256 at 9 mW
     - 144
   * - 2 x fakeram7_64x256 at 5 mW
     - 10
   * - 2 x fakeram_256x64 at 3 mW
     - 6
   * - 2 x fakeram7_64x28 at 1 mW
     - 2
   * - logic, placed at the spine and hub
     - 50
   * - total
     - 212

The limit is 2.5% per rail, and we size the grid for at most about 2.0% in total with the logic included, which is 14 mV at the typical corner's 0.7 V, where the IR check runs, with 303 mA on each rail. A grid sized for 2.0% at the macros' 162 mW alone would reach 2.0 x 212/162 = 2.62% once the logic is added, so the logic is in the sizing from the start.

The densest load is the logic at the spine and hub. We take it at 3.5 W/mm², which is 50 mW over its 10,000 um² of cells at 70% local density, so a VDD rail (one per 0.54 um of rows) carries 2.7 uA a micron. With a via stack every s um along each rail, where an M9 strap crosses it, a stack carries 2.7 s uA through about 81 ohm (V2 to V8, single cuts). The rail itself (M1 and M2 in parallel, about 28 ohm a micron) drops i r s²/8 midway between stacks, with i the current and r the resistance per micron. At s = 10 um that is 2.2 mV in the stack and 0.9 mV in the rail, 0.45% in all, and at s = 20 um it is 1.2%. Over the macros a 256x256 draws 12.9 mA through its 110 VDD stripes on M4, and at s = 10 um each stack down to M4 carries about 30 uA, for about 0.25% in all. The M9 straps of each net are therefore placed about 10 um apart. That keeps the block's own drop near 0.5% and leaves the rest of the 2.0% for uneven feeding of the straps and for what this simple model leaves out. These figures rest on the platform's RC values rather than the sign-off command's values, and the IR check on the routed block gives the real ones.

The first whole sign-off run on the routed block (run record signoff_first) gave 1.53% static drop (10.7 mV) at 278.6 mW on the workload, of which 226.5 mW are the macros, fed over the M9 straps as block pins. The flow's own analysis at placement, with the macro figures and 50 mW of logic spread over the placed cells at 0.70 V, gives 0.27% on VDD and 0.26% on VSS (run record place_channel14), an estimate that the workload's measured power will replace.

Spare cells
-----------

The base layers carry spare cells, so that a gate-level fix found after tape-out costs metal masks only. A fix at the register level mostly inverts or gates a bit, selects between two values, compares two bits, adds a register or needs a constant, so each cluster holds the cells below, all RVT like most of the logic. Spare flip-flops are the design's own scan flop, which keeps a new register bit on the same timing and layout rules.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - Used for
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gating an enable, an AND or OR with an inverter
   * - ``INVx1``
     - 2
     - inverting a bit, a select for the AND-OR
   * - ``BUFx2``
     - 1
     - a long new net or a hold fix
   * - ``AO22x1``, ``OA22x2``
     - 1 each
     - a two-way select, a set or clear term
   * - ``XOR2x1``
     - 1
     - a compare or a parity bit
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - constants; the ``TIELOx1`` also ties the cluster's inputs
   * - ``SDFHx1`` (clusters at every second grid point)
     - 2
     - a new register bit

The clusters sit on a 30 um grid over the rows, so every point of the standard-cell area lies within about 21 um of a cluster on open rows. Grid points that fall on a macro or in the notch are dropped, and where a row point is still more than 40 um from every cluster (the channels between the banks and the rows along the notch), a cluster is added at that point. The flip-flops sit at every second grid point in both directions, 60 um apart, and a gap over 80 um gets two flops in its nearest cluster. The reach that a fix needs is 50 um to a spare of each gate kind and 100 um to a spare flip-flop, so legalization and a dropped grid point both leave room. On closing run closure_f the 137 clusters hold 1,718 cells and 170.8 um², 1.15% of the other cells' area and 1.89% of the 90,991 placed cells, and the farthest row point lies 25.8 um from a spare of each gate kind and 68.7 um from a spare flip-flop.

The placement stage adds them after global placement and the scan stitch, so they join no chain. Every input of a cluster is on its own ``TIELOx1``, and every output is open. After legalization the spares are fixed in place, and the gates and tie nets are set ``dont_touch``, so that no repair resizes, buffers or removes them. The flip-flops are not set ``dont_touch``, because the tree builder stops on a flop that is, but their clock pins are tied low, so the tree leaves them out. The own clock check leaves out a register whose clock pin is driven only by a tie cell, and the area and power breakdown counts the spares as a class of their own.

The spare check (``make check-spares``) reads the signed-off DEF, finds every spare by its name (``spare_<cluster>_<kind>_<n>``), requires every input on a net, measures the reach of each kind of free spare (inputs tied, output open) from points every 1 um along every fourth row line, and writes the spare map (``rpb_top.spares.csv`` among the hand-off views) with each spare's name, master, place, orientation and state, free or used. On the flow's own layout every spare must be free. A metal-only fix takes a free spare of the kind it needs, moves its inputs from the tie net to the fix's nets and gives its output a net. Release 1.3 used 14 of the 1,718 spares this way.

Protocol models
---------------

The read's ordering and replay rules are a main job of this block, so two Murphi models check them at the smallest size at which requests collide. The first covers the read's messages (descriptor, grant, publish report, packets in any order with duplicates, out-of-window and malformed packets, a partial retry, drain beats, acknowledge, free, read-id reuse and a core reset). The second steps the admission grant, chain build, publish with its delayed set-live, match with its claim bypass and release, retire and quarantine cycle by cycle. Both check segment ownership, data, per-read order, exactly-once drain and free, and deadlock.

Both Murphi models pass: the message model in 2.8 million states and the pipeline model in 5.5 million, each in about two minutes on four threads. Each fault that the design guards against is kept in the models behind a switch, and ``make model`` checks that the model finds it when it is switched back in: setting a read live at the QP row read, dropping the publish bypass, the busy bit at grant, the claim bypass, the suppression of a long packet's extra beats, the claim release, or the relaxed opcode check. To stay under five minutes the pipeline model has one-segment reads, at most three descriptors a run, and no core reset, opcode check or bad acknowledge, and the message model allows one core reset a run and two slots in place of four. The models assume two duties of the neighbours, which the interface states: the transport does not reuse a PSN range on a QP while responses from its last use can still arrive, and the back end acknowledges each read once. The page Models, with the models themselves, gives the full list of what they check and leave out, and the bench cases made from their counterexamples. The drain sizing there shows that eight beats of FIFO hold 997 beats a thousand cycles for a loop of five or six cycles.

Verification
------------

The self-checking testbench is written from this specification and the interface, not from the RTL. A Python reference model predicts each packet's outcome and placement from the same rules. The bench's runs, and the figures they print, are:

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``+test=workload``
     - sustained workload, prints ``land_permille`` and ``drain_permille`` (at least 950 each)
   * - ``+test=latency``
     - uncontended placement, prints ``place_latency_cycles`` (at most 8)
   * - ``+test=order``
     - packets out of order within a read and across QPs, a younger read's packets while older active reads wait for data, each drained within its latency bound
   * - ``+test=duplicate``
     - duplicates in the pipeline and after landing, read-id reuse
   * - ``+test=malformed``
     - short and long packets with good retries, partial retries, malformed descriptors
   * - ``+test=window``
     - out-of-window packets, packets during publish, PSN wrap, a late copy of a retired read's packet in each of 24 cycles around the publish of the next read in its QP slot; from release 1.3, ``RNR_FORCE`` set and cleared against ``FLOOR`` in turn (``flow_rnr`` latency, held credits counted once and released one a cycle), and written while already below the floor
   * - ``+test=admission``
     - back-to-back descriptors on one QP, a fifth descriptor, shortage of segments, the floor with credits and RNR; from release 1.3, ``ADMIT_EN`` and ``RNR_FORCE`` written together, with reads already taken granted, placed and drained while credits are held
   * - ``+test=drain``
     - drain back-pressure, acknowledge errors, acknowledge in the last beat's cycle
   * - ``+test=regs``
     - every register, AHB ERROR responses, counters while they count, interrupt; from release 1.3, ``CTRL`` bit 1's read-back, ``STATUS`` bit 24 under ``RNR_FORCE`` and ``ID`` 0x52504202
   * - ``+test=reset_core``, ``+test=reset_fab``, ``+test=reset_both``
     - each reset alone and both together in mid-traffic, at the minimum length, an access in the first cycle after each reset, a reset in each cycle of a register transfer; from release 1.3, a core reset with ``RNR_FORCE`` set, and the bit set and cleared again while the reset's credits go out; from release 1.4, in ``reset_fab``, an AHB-Lite address phase that the bus completes in each fabric cycle of a fabric reset and before the ports open, with the bench giving ``ahb_hready`` as another slave, and a fabric reset 0 to 7 fabric cycles into a data phase that the slave took, each for a read and a write of ``FLOOR``. Every such data phase must end with its access's effect or with the two-cycle ERROR. The run also prints the wait cycles of a core register read and write. From release 1.5, ``reset_fab`` also places an ERROR's address phase (a read and a write of 0x020, a byte read and a byte write of ``FLOOR``) at each fabric edge from the one before ``rst_fab_n`` falls to the fifth after it, with the master waiting through the reset, and checks the response's shape cycle by cycle, and it resets master and slave together 0 to 7 fabric cycles into a waiting ``FLOOR`` access, after which the idle master must see OKAY and ready. ``reset_both`` does the same with both reset pins.

Besides the checks of each run, the bench watches every port in every cycle. For example, ``rsp_tready`` may drop for one cycle only, and only after two first beats taken back to back, in the cycle that the interface gives (section Responses), because only first beats read the QP context and the segment map, and the bubble is planned a cycle ahead of the port register.

From release 1.5 the bench wires ``ahb_hready`` to ``ahb_hreadyout`` from power-up, as a bus with this slave alone, and the master holds ``ahb_hsel`` high with IDLE through the first reset. Every run then checks that the slave answers OKAY and ready from the port opening. The RTL runs start the slave's flops without reset at 0, so there this check sees the owed record clear. Sign-off's gate-level runs start every flop at random, and the bench cannot set the record from its ports, so no run starts it set by design.

The bench runs ``clk_fab`` at 2.0137 times the core period of ``+period_ns`` by default, which lets the two clocks drift, and starts it at a phase that follows from the seed and the run's name. A run at another core speed grade sets the fabric period in ns with ``+fab_period_ns``, and the phase rule stays the same (for example ``+period_ns=0.833 +fab_period_ns=2.0`` keeps the fabric at 500 MHz). ``make bench-period`` runs sign-off's bench check in this way.

The sign-off command checks the bench on the RTL and the netlists, and the project's own scripts measure skew, insertion delay, SLVT share, utilization on the L, scan chain lengths and the rules report.

Together the twelve runs take about 2 to 4 seconds of simulation and reach 99.8% of the RTL's lines and 99.1% of its branches, with no exclusion. The four points not reached look unreachable by construction: the slave's default state, the drain's clamp of the landed prefix at 256 beats, and the else arms of the two write-wait counters in the drain memory. In the mutation check the runs catch 29 of 30 mutants drawn over all modules and 20 of 20 in control logic.

The one survivor is bit 1 of the drain memory's map write-wait counter (``map_wait``) stuck at 1 where the counter is compared with 3, so that the counter stops at 1. No port can tell it apart. Admission raises the map and context write requests of the drain copies together, and both are granted by the same condition, so the two requests are equal in every cycle, and so are the two counters. The context counter still reaches 3 and forces both writes in the same cycle as before. The state that the mutant needs, a map write waiting without its context write, is never reached. A formal comparison of the publish stage and the drain memory with a copy that carries the mutant, run once and not kept in the repository, from reset and with every other input free, found the grants of the two equal in every cycle, and it does find a difference when the context counter is given the same fault.

RTL freeze
----------

The RTL was frozen at commit cfdf3f1, after the first whole pass through layout and sign-off. From then on an RTL change needs a reason from a report, a review or a failing test, and its commit names that reason.

The RTL has been changed three times since the freeze. For release 1.3, a change request from firmware, which must quiesce the transport before a core reset or a change of ``FLOOR`` without dropping descriptors and must tell the two revisions apart, added the ``RNR_FORCE`` flag at ``CTRL`` bit 1 to the credit unit's floor term and raised the revision byte of ``ID`` from 0x01 to 0x02. That release kept release 1.2's base layers and took the change through spare cells, as a patch to a copy of ``rtl/`` and ``tb/`` and a gate-level change, which stay in ``eco/`` and run at commit f1009d5.

For release 1.4 a failing case showed that the AHB-Lite slave could end a data phase OKAY without effect when the bus completed the address phase while the slave was in fabric reset, or when a fabric reset cut a data phase that the slave had taken. The slave keeps a flop without reset that follows the bus's record of the data phase that it owes, beside the record that its own logic keeps, and a phase that is owed but was never taken ends with the two-cycle ERROR.

For release 1.5 two failing cases showed that this ERROR broke AHB-Lite around the reset: an ERROR response that the closing ports met lost its second cycle, and with ``ahb_hready`` wired to ``ahb_hreadyout`` alone a reset master's IDLE got an ERROR when the ports opened. Two more flops without reset now give an owed phase its ERROR while the ports are closed, and an ERROR in its second cycle at the closing finishes. The same release takes ``drn_tready`` off the drain output register's source select and the drain credit count's sum, after release 1.4's sign-off found its worst setup paths there (run record of closing run closure_h). The interface gives the slave's behaviour in section Clocks and resets. The changes are in ``rtl/`` and ``tb/``, and each release from 1.4 is a new layout on the frozen outline.
