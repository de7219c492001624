Closing run closure_h: release 1.4
==================================

Run ``closure_h`` is ``make signoff SIGNOFF_ARGS='--record -j 8'`` from a
clean checkout of commit 5804d3d, with ``build/`` an empty folder and an
empty pending list. It is a new layout of the whole flow on the frozen
outline, from the RTL and bench of release 1.3 with two mends: the AHB-Lite
slave's data phase across a fabric reset, and scan shift timed with the
clock gates' rising arc. Release 1.3's patches and gate-level change stay in
``eco/`` and are not part of the build.

.. image:: route_closure_h.png
   :width: 360

The picture comes from ``flow/layout_picture.py`` on the final DEF. No spare
is in use.

The AHB-Lite slave across a fabric reset
----------------------------------------

The bus hands the slave a data phase whenever it samples the slave's address
phase, whatever the slave's reset or port enable, and a master that is not
reset with the slave keeps waiting in a phase that the reset cut. The slave's
logic reset returned it to IDLE with ``hreadyout`` high, so both kinds of phase
ended OKAY once the ports opened, without their access. The slave now keeps a
record of the phase that it owes in a flop without reset (``owed``), which
follows the bus at every edge with ``ahb_hready`` high, beside the record of
the phases that its logic took (``taken``, cleared by the reset). A phase that
is owed but not taken holds ``ahb_hreadyout`` low and gets the two-cycle ERROR
once the ports open. The five-cycle settle before the request is unchanged.

The ``reset_fab`` run now drives ``ahb_hready`` as the bus does and presents
22 address phases in the cycles of a fabric reset and before the ports open,
and 16 data phases that a fabric reset cuts 0 to 7 fabric cycles in, each
for a read and a write of ``FLOOR`` (sign-off's bench check, Verilator):

.. list-table::
   :header-rows: 1

   * - Slave
     - Owed data phases
     - OKAY
     - ERROR
     - Without their effect
     - Run
   * - before the mend (commit c3843ac)
     - 38
     - 38
     - 0
     - 30
     - BENCH FAIL
   * - after the mend (commit 84c8e2e)
     - 38
     - 0
     - 38
     - 0
     - BENCH PASS

.. code-block:: text

   ahb_reset A write in fabric cycle 3, rst_fab_n 0, slave closed: OKAY, FLOOR unchanged
   [cycle 935] ERROR: A write in fabric cycle 3, rst_fab_n 0, slave closed: write answered OKAY without landing, FLOOR 0x040
   ahb_reset: 38 owed data phases, 38 OKAY, 0 ERROR, 30 wrong
   BENCH FAIL

   ahb_reset A write in fabric cycle 3, rst_fab_n 0, slave closed: ERROR, FLOOR unchanged
   ahb_reset B write, reset 3 cycles into the data phase: ERROR, FLOOR changed
   ahb_reset: 38 owed data phases, 0 OKAY, 38 ERROR, 0 wrong
   BENCH PASS

Writes cut 3 or more fabric cycles into their data phase still land, because
their request had reached the core, and end with ERROR, as the interface
allows. A core register read and a write each hold ``ahb_hreadyout`` low for
10 fabric cycles at 1.0 GHz and 500 MHz, before and after the mend.

The ``owed`` flop loads only at an edge with ``ahb_hready`` high. The
four-state run tied ``ahb_hready`` to the slave's own ``ahb_hreadyout``, so the
flop stayed unknown through the reset and the run failed (fabric outputs
unknown in 2,255 of 2,260 fabric cycles). Its bench, like the main bench, now
gives the interconnect's default ready until a transfer to this slave is
taken, and the run passes.

Scan shift and the clock gates
------------------------------

Both shift constraints held ``scan_en`` at 1 on the port. It reaches the SE pin
of every ``ICGx1``, and with SE held at 1 OpenROAD's timer keeps only the
kit's conditional arc for the gate's falling output, so no rising edge reached
a register below a gate. The router's timer keeps the unconditional arc, so
the flow repaired those hops, but sign-off timed shift without them. The
constraints now hold ``scan_en`` at the scan flops' SE pins alone and give the
port the scan inputs' budget, so it reaches the gates' SE pins as a timed
input. Counted with OpenROAD on this layout at SS, with propagated clocks:

.. list-table::
   :header-rows: 1

   * - Shift constraints
     - Hold endpoints
     - Register clock pins without a rising arrival
   * - scan_en held at the port (commit c3843ac)
     - 19,012
     - 15,500 of 22,753
   * - scan_en held at the scan flops (commit 782828c)
     - 51,233
     - 74 of 22,753 (the spare flops, whose clock is tied)

Sign-off's shift timing now reports paths into the D and SI pins of
registers below a gate. At FF the worst shift hold end is one of them, the SI
of ``u_reads.g_read[34].landed[10]``, clocked through
``u_reads.g_read[34].u_landed_gate.u_icg`` (+10.1 ps), and the same
register's D reads +48.1 ps of hold and +7.07 ns of setup there.

The first layout and the hold ECO stage
---------------------------------------

The first layout of this RTL (the flow of commit 84c8e2e with the new shift
constraints) met setup, but sign-off read one hold miss at FF, in both modes:

.. code-block:: text

   fail hold/func/FF: -0.000416 ns (at least 0), u_admit.build_left[4]$_DFFE_PP_/QN to u_drain.g_slot[1].chain[151]$_DFF_P_/SI
   fail hold/shift/FF: -0.000416 ns (at least 0), u_admit.build_left[4]$_DFFE_PP_/QN to u_drain.g_slot[1].chain[151]$_DFF_P_/SI

The launching flop hangs on ``clkbuf_leaf_split_1``, a buffer that the route
stage adds after its first detailed route for two registers far from their
leaf driver. The stage then repairs hold to its 14 ps margin with the nets
that it changed on estimates, and routes again. Once routed, the split
leaf's registers launch earlier than that estimate, and the flow's own timer
read this end at +0.2 ps and a second one from the other split leaf at
+3.6 ps. A new stage on the routed database, ``flow/route_eco.tcl``
(``make route-eco``), extracts the block again with every clock net routed,
gives each end under the margin a delay cell with the other cells locked,
and routes the new nets alone. On that layout it found 9 ends under 14 ps,
added 8 cells and resized 1, and left none, in 84 s. Setup stayed at +31.9
ps in the flow's timer. Sign-off's slack, electrical, constraint and SDC
checks on that layout then passed, with setup +41.8 ps at SS and hold +10.1
ps at FF.

The closing run
---------------

The closing run rebuilt that flow from an empty ``build/`` (the route stage,
the hold ECO stage and the GDS included). Its final DEF is the same file as
the trial build's (SHA-256 206deedd77fd78a9247dc0dc746c1d179404b240b34f95bb64315554b8996399),
and its hold ECO stage again found 9 ends under 14 ps, added 8 cells and
resized 1. The build took 76 minutes in all, 48 of them in the sign-off
command:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 290 s
   PASS  equiv        6 of 6 items passed, 464 s
   PASS  lvs          7 of 7 items passed, 618 s
   PASS  rtl          6 of 6 items passed, 820 s
   PASS  slack        36 of 36 items passed, 923 s
   PASS  gatesim      24 of 24 items passed, 1202 s
   PASS  ir           2 of 2 items passed, 1655 s
   PASS  mutants      2 of 2 items passed, 2477 s
   PASS  clocks       16 of 16 items passed, 2630 s
   PASS  sdc          23 of 23 items passed, 2631 s
   PASS  drc          3 of 3 items passed, 2854 s
   figures: ... setup_slack_ns=0.041847 hold_slack_ns=0.010056 timed_endpoints=102342 power_mw=274.13
   SIGNOFF PASS rpb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock had nothing to judge because the clean checkout has no lock folder
beside it; record had nothing to judge because the run recorded the figures.
The release run, ``signoff run signoff/rpb.toml --release -j 8`` on the same
build in a checkout of commit 54bc465 (the closing commit with the recorded
figures), gave SIGNOFF PASS with 29 checks passed, lock and record (19 of 19
figures) among them, in 47 minutes.
The project's own checks and the views followed in the same make call:
BREAKDOWN, RULES, CLOCK, VT, SCAN (12 chains of 1,888 flops, each shifted end
to end), XPROP (RTL and routed netlist), SPARES (1,718 free), ABSTRACT and
MODEL (worst difference +0.97 ps at SS) all passed, and make exited 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - closure_g (release 1.3)
     - closure_h (release 1.4)
   * - Setup at SS / TT / FF, func
     - +45.2 / +153.2 / +208.1 ps
     - +41.8 / +162.8 / +226.2 ps
   * - Setup at SS, shift
     - +4.838 ns, gated registers untimed
     - +4.801 ns
   * - Hold at SS / TT / FF, func and shift
     - +25.9 / +20.6 / +11.6 ps, gated registers untimed in shift
     - +25.0 / +21.7 / +10.1 ps
   * - Port skew at SS, func
     - 21.3 ps
     - 23.8 ps
   * - Skew, insertion at SS (own check)
     - 44.1 ps, 323.3 ps
     - 59.9 ps, 328.3 ps
   * - Register clock-pin slew at TT
     - 53.2 ps
     - 53.7 ps
   * - Power on the workload, SRAMs, clock
     - 274.04 mW, 226.0 mW, 7.564 mW
     - 274.13 mW, 226.1 mW, 7.470 mW
   * - Static IR drop
     - 1.55%
     - 1.54%
   * - Coverage, lines / branches
     - 99.8% / 99.0%
     - 99.8% / 99.1%
   * - Mutants, all / control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Synthesized cells, placed cells
     - 71,855, 90,991
     - 71,114, 90,891
   * - Hold cells
     - 2,874 (closure_f's layout)
     - 2,482
   * - SLVT share
     - 5.2%
     - 4.3%

Not checked
-----------

- No bench case wires ``ahb_hready`` to the slave's own ``ahb_hreadyout`` from
  power-up, where the slave's record of an owed phase can start set, and no
  case asserts a fabric reset while the slave is already in an ERROR
  response.
- The hold ECO stage prices the new cells' own nets on estimates; sign-off
  read +10.1 ps at FF afterwards, against the stage's 14 ps margin.
- The counts of timed shift ends before and after the constraint change come
  from OpenROAD on this layout at SS with propagated clocks and no
  parasitics, not from sign-off.
- The hand-off views were not compared with release 1.3's.

