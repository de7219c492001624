Closing run closure_j: release 1.5
==================================

Run ``closure_j`` is ``make signoff SIGNOFF_ARGS='--record -j 8'`` from a
clean checkout of commit 413114e, with ``build/`` an empty folder and an
empty pending list. It is a new layout of the whole flow on the frozen
outline, from release 1.4's RTL and bench with the AHB-Lite slave mended
again, ``drn_tready`` taken off two wide selects of the drain, new bench
cases, and three changes to the flow for setup and hold. An earlier closing
run, ``closure_i``, failed the project's clock check.

.. image:: route_closure_j.png
   :width: 360

The picture comes from ``flow/layout_picture.py`` on the final DEF. No spare
is in use.

The AHB-Lite slave around a fabric reset
----------------------------------------

Release 1.4's slave ended every data phase that it owed across its fabric
reset with ERROR, but two cases of that broke AHB-Lite. Its outputs were
``ahb_hreadyout = hreadyout_q && ports_en && !orphan`` and
``ahb_hresp = hresp_q``. An ERROR response in its first cycle when the ports
closed lost its second cycle, because the port enable took ``ahb_hreadyout``
away, and showed its first cycle again, because ``ahb_hresp`` was not gated.
A phase that the slave owed was answered only once the ports opened, so a
master reset with the slave, which had dropped the phase and driven IDLE, got
an ERROR to its IDLE. With ``ahb_hready`` wired to ``ahb_hreadyout`` alone the
owed record kept its power-up value through the reset, since it loads only
with ``ahb_hready`` high, and did the same.

Two flops without reset (``closed_first``, ``closed_second``) now give an
orphan phase the two-cycle ERROR while the ports are still closed, so nothing
is owed when they open. An ERROR in its second cycle when the ports close
still finishes (the logic reset comes one cycle later), and ``ahb_hresp``
shows the state machine's ERROR only with the ports open. The interface
(Clocks and resets) gives the outcome.

The bench now wires ``ahb_hready`` to ``ahb_hreadyout`` from power-up, with the
master selecting the slave with IDLE through the first reset, and its monitor
holds the slave to the interface's rule: with the ports open and no transfer
in progress the slave shows OKAY and ready, and in a fabric reset it may give
only a whole two-cycle ERROR. New cases, on sign-off's bench check at
1.0 GHz and 500 MHz (``make bench-period BENCH_PERIOD=1.0``):

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.4's slave (commit 4bdb636)
     - Mended slave (commit acf2369 on)
   * - ``reset_fab``: an ERROR's address phase (read and write of 0x020, byte read and byte write of ``FLOOR``) at each fabric edge from the one before ``rst_fab_n`` falls to the fifth after it, master waiting
     - 24 ERROR, 8 malformed (address phase at e2 and e3: 1/0 twice, then waits, then 1/0, 1/1)
     - 24 ERROR, 0 malformed
   * - ``reset_fab``: master and slave reset 0 to 7 fabric cycles into a waiting ``FLOOR`` read or write, idle master after the ports open
     - 256 idle cycles, 32 ERROR, 48 not OKAY and ready
     - 256 idle cycles, 0 ERROR
   * - ``reset_both``: the same with both reset pins
     - 96 idle cycles, 12 ERROR, 18 not OKAY and ready
     - 96 idle cycles, 0 ERROR
   * - every run: 16 idle cycles after the ports first open, ``ahb_hready`` from ``ahb_hreadyout``
     - no ERROR (the RTL runs start the owed record at 0)
     - no ERROR
   * - the runs' verdict
     - ``reset_fab`` and ``reset_both`` BENCH FAIL
     - all twelve BENCH PASS

.. code-block:: text

   ahb_error_reset read of 0x020, address phase at e2: 1/0 x2, 0/0 x10, 1/0, 1/1, malformed (first ERROR cycle not followed by its second)
   ahb_error_reset: 24 accesses, 24 ended with ERROR, 8 malformed
   ahb_idle_reset: 16 resets of master and slave in a data phase, 256 idle cycles after the ports opened, 48 not OKAY and ready, 32 ERROR

   ahb_error_reset read of 0x020, address phase at e2: 1/0, 1/1, ERROR
   ahb_error_reset read of 0x020, address phase at e3: 0/0 x3, 1/0, 1/1, ERROR
   ahb_error_reset: 24 accesses, 24 ended with ERROR, 0 malformed
   ahb_idle_reset: 16 resets of master and slave in a data phase, 256 idle cycles after the ports opened, 0 not OKAY and ready, 0 ERROR

The earlier cases keep their outcome (``ahb_reset: 38 owed data phases, 0 OKAY,
38 ERROR, 0 wrong``), and a core register read and write each hold
``ahb_hreadyout`` low for 10 fabric cycles, as before. The old bench had
missed the ERROR to an idle master because the ERROR came while the next
address phase waited; the master now checks HRESP while it waits.

The power-up case cannot be made to fail from the ports: the RTL runs start
flops without reset at 0, and the bench may not reach inside the design
(sign-off's design check refuses it). In an experiment outside the
repository, the simulator's random start on 40 seeds failed the power-up
check 12 times on release 1.4's slave and never on the mended one. Sign-off's
gate-level runs start every flop at random.

Setup at SS
-----------

Release 1.3 read +45.2 ps of setup at SS and release 1.4 +41.8 ps, on
``drn_tready`` into the drain output register. Four trial layouts of this
release, each ``make final`` at 8 threads, then sign-off's slack check:

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow
     - Setup at SS, func (sign-off)
     - Hold at FF (sign-off)
   * - t1
     - release 1.4's flow on the new RTL
     - +32.3 ps, ``rst_core_n`` into its synchronizer; next +43.6 ps, QP context into ``u_match.near2[0]``; ``drn_tready`` ends from +64.1 ps
     - +11.0 ps
   * - t2
     - synchronizers at their pins, setup repair to a 50 ps margin
     - +31.1 ps on the same end; next +75.8 ps
     - +7.4 ps
   * - t3
     - and ``rst_core_n``'s synchronizer on the earliest leaf within 80 um
     - +116.4 ps on the same end; next +121.2 ps, ``drn_tready`` into a FIFO clock gate
     - +8.3 ps
   * - t4
     - and hold margins of 17 ps where they were 14
     - +93.3 ps on the same end
     - +11.1 ps
   * - t5
     - and the leaf nearest 20 ps ahead of the mean, emptied tree buffers removed
     - +81.0 ps on the same end (closing run closure_j, the same final DEF)
     - +10.0 ps

The drain change in the RTL (``spare_empty`` picks the output register's
source, since the register is clocked only on a load, and ``taken`` picks
between two sums of the credit count) took ``drn_tready`` from the 27 worst
ends of release 1.4, +41.8 to +59.3 ps, to +64.1 ps and over on t1. The
reset pin then bound setup. Its path into the first synchronizer stage is
bounded at 1 ns from the pin, and its hold in shift at FF counts from the
registers' mean clock. On t1 the stage sat 146 um from the pin behind four
repeaters, and an HB3 took its hold at FF to +32.0 ps, where the delay that
hold needed cost two to three times as much at SS. At the pin (t2) the hold
repair strung three buffers and an HB1 instead. On the earliest register leaf
within reach (248.2 ps at SS, where its own leaf arrived at 295.8 ps), the
wire from the pin pays for the hold. The 50 ps setup margin took the macro
path to u_match.near2 from +43.6 to over +100 ps.

Hold at FF fell to +7.4 and +8.3 ps on t2 and t3. Over the 699 ends of t3
under 16 ps at FF in sign-off, sign-off read hold a median 1.4 ps (below a
clock gate) and 3.1 ps (elsewhere) under the flow, 6.4 and 4.5 ps at the
99th percentile and 7.2 ps at most, against the 14 ps margins. At 17 ps
(t4) the worst end read +11.1 ps, and the flow counted 3,840 hold cells where
t3 had 2,985.

Closing run closure_i
---------------------

Closing run ``closure_i``, from a clean checkout of commit 66b3ac9 (the flow
of t4), built a final DEF equal to t4's and gave SIGNOFF PASS (27 passed), but
the project's clock check failed, so ``make signoff`` exited 2:

.. code-block:: text

   FAIL clock func SS clk_core parasitics: 2 tree drivers without parasitics in rpb_top.spef clkbuf_leaf_27_clk_core/Y clkbuf_leaf_28_clk_core/Y
   FAIL clock func SS clk_core skew 81.1 ps (limit 80.0)
   INFO clock func SS clk_core skew 81.1 ps (u_reset.u_core.u_sync.sync_stage1$_DFF_P_/CLK to u_reads.g_read[27].claimed[22]$_SDFF_PP0_/CLK), insertion 324.2 ps, over 22606 of 22606 sinks

The two synchronizer stages had been the only sinks of two leaves, which the
move left driving nothing, and the earliest leaf in reach put the first stage
48.7 ps ahead of the registers' mean in sign-off's port skew check (limit 50
ps) and made it the tree's earliest sink. Every other own check passed on
that run. The flow now aims the stages at the leaf nearest 20 ps ahead of the
mean (on t5 that was clknet_leaf_14, 258.3 ps against an aim of 276.0 ps on
the placement estimate, since no leaf in reach lay nearer) and removes the
tree buffers left without a sink. On t5 the clock check read 77.0 ps of skew
and 322.0 ps of insertion at SS, and the flow's timer +84.0 ps of setup on the
reset end.

The closing run
---------------

The closing run rebuilt the flow of t5 from an empty ``build/``. Its final DEF
is the same file as t5's (SHA-256 33487f613662e3191b58...), and its hold ECO
stage found one end under 17 ps (a scan input at 17.0 ps) and mended it. The build took 70 minutes in all:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 317 s
   PASS  rtl          6 of 6 items passed, 458 s
   PASS  lvs          7 of 7 items passed, 700 s
   PASS  slack        36 of 36 items passed, 790 s
   PASS  gatesim      24 of 24 items passed, 1128 s
   PASS  ir           2 of 2 items passed, 1407 s
   PASS  mutants      2 of 2 items passed, 2463 s
   PASS  clocks       16 of 16 items passed, 2468 s
   PASS  sdc          23 of 23 items passed, 2470 s
   setup/func/SS 0.081004 ns (at least 0), rst_core_n to u_reset.u_core.u_sync.sync_stage1$_DFF_P_/D
   hold/func/FF 0.009958 ns (at least 0), u_drain.flight_side[2][10]$_DFF_P_/QN to u_drain.u_output.g_spare[0].side[10]$_DFF_P_/D
   port_skew/func/SS/clk_core 0.047221 ns (at most 0.05), u_reset.u_core.u_sync.sync_stage2$_DFF_P_/CLK at 0.2257, mean 0.2729
   SIGNOFF PASS rpb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own checks and the views followed in the same make call:
BREAKDOWN, RULES, CLOCK (skew 77.0 ps and insertion 322.0 ps at SS), VT,
SCAN (12 chains of 1,888 and 1,889 flops, each shifted end to end), XPROP
(RTL and routed netlist), SPARES (1,718 free), ABSTRACT and MODEL (worst
difference +1.12 ps at SS) all passed, and make exited 0. The release run
is recorded in the README.

.. list-table::
   :header-rows: 1

   * - Figure
     - closure_h (release 1.4)
     - closure_j (release 1.5)
   * - Setup at SS / TT / FF, func
     - +41.8 / +162.8 / +226.2 ps
     - +81.0 / +184.5 / +236.0 ps
   * - Setup at SS, shift (into registers)
     - +4.801 ns
     - +4.805 ns
   * - Hold at SS / TT / FF, func and shift
     - +25.0 / +21.7 / +10.1 ps
     - +25.7 / +21.0 / +10.0 ps
   * - Port skew at SS, func
     - 23.8 ps
     - 47.2 ps (limit 50)
   * - Skew, insertion at SS (own check)
     - 59.9 ps, 328.3 ps
     - 77.0 ps, 322.0 ps (limits 80 and 350)
   * - Register clock-pin slew at TT
     - 53.7 ps
     - 51.5 ps
   * - Power on the workload, SRAMs, clock
     - 274.13 mW, 226.1 mW, 7.470 mW
     - 275.08 mW, 226.0 mW, 7.926 mW
   * - Static IR drop
     - 1.54%
     - 1.52%
   * - Coverage, lines / branches
     - 99.8% / 99.1%
     - 99.4% / 98.6%
   * - Mutants, all / control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Synthesized cells, placed cells
     - 71,114, 90,891
     - 73,098, 94,230
   * - Hold cells
     - 2,482
     - 3,798
   * - SLVT share
     - 4.3%
     - 6.2%

Coverage lost the slave's ``adopt`` branch. An orphan phase now gets its
ERROR while the ports are closed, so the branch is reached only by an address
phase that completes at the very edge at which the ports open, and no run
places one there.

Not checked
-----------

- No run starts the slave's owed record set at power-up by design; the RTL
  runs start it clear, and only sign-off's gate-level runs start it at random.
- The flow's hold correlation was measured on one layout (t3); the 17 ps
  margin covers its largest gap of 7.2 ps.
- The hand-off views were not compared with release 1.4's.
- No run reaches the slave's ``adopt`` branch (above).
- The port skew and the own clock check's skew are 2.8 and 3.0 ps inside
  their limits, and the flow measures neither, so the leaf choice was judged
  on this one layout.
- The cause of the 1,984 more synthesized cells was not traced.
- t5 was not run through sign-off on its own; closure_j is its sign-off.
