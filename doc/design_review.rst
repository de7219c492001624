Molecule-RPB design review
==========================

The plan was reviewed before design work by readers who had no part in it and had only the requirements and the plan. They worked concrete cases through it and recomputed its budgets, and each finding below comes with its failing case. The plan was then fixed, and the specification describes the fixed design. A second reading of the fixed plan found five more cases, which are listed after the first.

Runs named ``test=...`` are runs of the testbench. The synthesis, placement and global route runs have their records with the runs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Two descriptors for an idle QP arrive in consecutive cycles. Both see slot 0 free, because the QP row changed only at publish. The second publish overwrites the first, whose packets are then dropped as out of window, and its read id and segments are never freed.
     - serious
     - A 256 x 4 array of slot busy flops, set in the grant cycle and cleared at retire, is used for both the check and the choice of slot.
     - ``test=admission``
   * - 2
     - The transport sent its RDMA read on the descriptor handshake, but the grant can wait without limit (QP slots full, segments short). The responses match nothing and are dropped, the read never lands, and the drain stops behind it.
     - serious
     - The block reports each read on ``flow_pub_valid`` and ``flow_pub_tag`` once it is live, and the transport sends the RDMA read only after that report.
     - ``test=admission``
   * - 3
     - Four drain credits against a loop of five cycles cap the drain at 0.80 beats a cycle, below the 0.95 required.
     - serious
     - Credits and FIFO depth are derived from the loop (five or six cycles) plus two beats of reserve, giving 8 beats. The last beat's keep is stored as a 6-bit byte count.
     - ``test=workload`` (``drain_permille``), ``test=drain``
   * - 4
     - The QP slot was cleared by a queued read-modify-write that match reads could delay past 16 cycles. A reused read id could then meet a duplicate of its previous read, which was placed into the new read's segments.
     - serious
     - The read retires in flops in the acknowledge cycle. Its id returns only after its chain is freed and 16 cycles have passed since the retire.
     - ``test=duplicate``
   * - 5
     - After a core reset the QP context macro still holds old slots, or random data after power-up. A late packet of an old read could be placed into a new read that took the same id.
     - serious
     - Slot validity comes from the busy flops and the per-read live state, which are both reset. The macro holds only the read id and start PSN.
     - ``test=reset_core``, also on the netlist from random and all-ones start states
   * - 6
     - A malformed packet kept the claim set on its first beat, since its bad length shows only at the end. Its retry was dropped as a duplicate and the read never landed. A long packet also wrote into the next packet's rows.
     - serious
     - A malformed packet releases its claim, also through the bypass, never sets landed, and has every beat past its expected count suppressed.
     - ``test=malformed``
   * - 7
     - Four banks' read data plus the write bus need about 2,600 wires across the lower leg's 188 um side, against about 2,200 M6 tracks left after the reserved quarter.
     - serious
     - Each leg combines its banks' read data by AND-OR with a registered one-hot select and sends one 512-bit bus to the hub.
     - global route of the placed block with its congestion map
   * - 8
     - The flip-flop table summed to about 18,300 flops, which means about 55,000 cells rather than the 48,000 planned.
     - serious
     - The estimate is about 56,000 cells at READS = 64 and 49,000 at READS = 48, with buffers counted apart, and the first synthesis sets READS.
     - first synthesis at READS = 64 and READS = 48
   * - 9
     - The drain could take a reused id's read while the previous read's landed bits were still set.
     - minor
     - The rows are cleared in the grant cycle, and the drain takes a read only once it is published.
     - ``test=duplicate``, ``test=workload``
   * - 10
     - The AHB-Lite ERROR response took one cycle, and AHB-Lite requires two.
     - minor
     - The slave gives the two-cycle ERROR response.
     - ``test=regs``
   * - 11
     - The drain needs each read's PMTU, and the drain copy of the read context has no room for it.
     - minor
     - PMTU, packet count and QP are kept in per-read flops.
     - ``test=order``, ``test=workload``
   * - 12
     - After a core reset the transport could keep unspent credits and send more descriptors than the block can track.
     - minor
     - The interface requires the transport to clear its credits and forget unpublished descriptors on a core reset.
     - ``test=reset_core``
   * - 13
     - Registered ``desc_ready`` and ``rsp_tready`` with synchronous reset accept one transfer after the reset asserts.
     - minor
     - The ports close from flops one cycle before the logic resets. This replaced the first fix, which gated the ports with the asynchronous reset (see case 3 of the second review).
     - ``test=reset_core``, ``test=reset_both``
   * - 14
     - The IR budget counted only the macros, while the logic adds about 40 to 50 mW.
     - minor
     - The grid is sized with the logic included (see case 5 of the second review).
     - IR check on the routed block

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A responder answers a partial RDMA read retry by restarting its opcode sequence, so First or Only arrives at a middle PSN. The opcode check dropped it as malformed, and the read never completed.
     - serious
     - Any of the four read-response opcodes is accepted at any packet index, and only the beat count expected at the PSN is checked.
     - ``test=malformed``
   * - 2
     - A late duplicate reads the old {read id, PSN} QP row, then publish writes the new row and sets the new read live. The registered old row then matches the new read, and the duplicate is placed into it.
     - serious
     - The read is set live and reported only after every match lookup that could have read the old row has decided.
     - ``test=window``, and ``test=duplicate`` for id reuse
   * - 3
     - An asynchronously asserted reset reached running neighbours through the ready outputs and through logic with synchronous reset.
     - serious
     - Both edges of each reset are synchronized. The port handshakes are forced low from flops first, and the logic resets one cycle later.
     - ``test=reset_core``, ``test=reset_fab``, ``test=reset_both``
   * - 4
     - A fifth descriptor for a slow QP waits at the queue head and blocks admission for every QP, and the transport had no way to avoid it.
     - serious
     - The outputs ``flow_slot_free`` and ``flow_slot_qp`` report each freed slot's QP, and the transport keeps at most four descriptors per QP outstanding.
     - ``test=admission``
   * - 5
     - A grid sized for 2.0% at the macros' 162 mW alone reaches 2.0 x 202/162 = 2.49% to 2.0 x 212/162 = 2.62% once the logic is added, against 2.5% per rail.
     - serious
     - The grid is sized from the start for the macros plus 50 mW of logic at the spine and hub, for at most about 2.0% in total.
     - IR check on the routed block, not yet run

Later changes
-------------

Work after the reviews changed the design in five places. Each change was worked through the same way, with the case that it answers.

.. list-table::
   :header-rows: 1
   :widths: 40 8 36 16

   * - Failing case
     - Severity
     - Change
     - Covered by
   * - The match needed a 256-way select of the busy bits and the row's read id, and an unwritten QP row made the four-state simulation unknown.
     - minor
     - A slot counts when a read is live with this QP and slot in the per-read flops, and the match takes only the start PSN from the row. The delayed set-live makes this equal to the plan's check. The pipeline model keeps the stale-row case behind a switch and finds it when set-live is not delayed.
     - ``test=window``, ``test=duplicate``, the pipeline model
   * - With ``scan_mode`` held at 0, placement still timed ``rst_core_n`` to ``drn_tvalid`` and the flow outputs, 308 ps short, through the consensus term that synthesis added to the scan bypass mux.
     - serious
     - The bypass is an OR gated by ``scan_mode``, and the port enables come from their flops in every mode.
     - placement timing in every run since, early sign-off
   * - A fabric reset in the first cycle of a write's data phase let the slave write the value that the master, already in reset, left on the bus.
     - serious
     - The slave captures the write data in the first cycle of the data phase and raises its request five fabric cycles later, so such a reset closes the slave first and abandons the access.
     - ``test=reset_fab``
   * - Synthesis regrouped the eight-bank read fold across legs and pulled bank 3's read data across the whole lower leg, which overflowed M6 there.
     - serious
     - The three leg buses are kept apart in synthesis, with no register added.
     - global route runs in the run records
   * - The mutation check simulates the RTL as Yosys reads it, and there the admission's chain write with a variable-base part-select became a select wider than its operand, which the simulator took with a truncated index. Every segment after a read's first then pointed at bank 0 row 0, and every run failed on that rendering.
     - serious
     - Each of the four chain groups is written through a constant slice under its own condition. Synthesis gave the same cell count and area (71,021 cells, 11,424.1 um²).
     - every bench run on the rendering, in the mutation check

Faster speed grade
------------------

The plan's faster speed grade, one layout signed off at 1.0 GHz and at about 1.2 GHz, was reviewed the same way against the testbench and constraints of release 1.3, and four faults were shown. The first is fixed ahead of the grade, and the other three are for the grade's own work.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The bench sets the fabric period to 2.0137 times the core period, so at 833 ps the fabric runs at 1.677 ns, faster than its 2.0 ns in the constraints. Sign-off's power check never runs a clock faster than its constraint, so power and IR could not be judged at the grade, and a description with the grade's period fails the bench's clock item.
     - serious
     - The bench takes ``+fab_period_ns``, and keeps today's ratio and phases without it.
     - ``make bench-period`` at 0.833 ns with the fabric at 2.0 ns, all twelve runs (README, Toward a faster speed grade)
   * - 2
     - The latency run subtracts a fixed drain latency of 8 cycles, and placement already reads its bound of 8, so a register added in the far leg's read path would read as a placement latency of 9.
     - serious
     - The grade is cycle for cycle the same block at its ports, and no stage is added to the drain's or placement's path. The speed trial found no class of path that needs one.
     - ``test=latency`` and ``test=order`` at 0.833 ns, and at the grade once its RTL exists
   * - 3
     - The worst setup end at 1.0 GHz is the reset input into its synchronizer under the 1 ns bound, which does not depend on the period, so a setup target taken from it would bind harder at 1.0 GHz than at the grade.
     - minor
     - One setup target for both configurations, with the paths that do not depend on the core period reported once.
     - both sign-offs of the grade's closing run, not yet run
   * - 4
     - With ``tb/pending`` from a locked bench and ``signoff/pending`` both present, the sign-off command refuses to run.
     - minor
     - While the bench is locked the project keeps ``tb/pending`` alone.
     - the lock check in CI, once the bench is locked
