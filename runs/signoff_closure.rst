Closing run
===========

Run ``closure`` is ``make signoff SIGNOFF_ARGS='--record -j 8'`` from a clean
checkout of commit d816091, with ``build/`` an empty folder: synthesis of the
frozen RTL (commit cfdf3f1), the flow on the frozen outline with the settings
of trial t3 (``runs/closure_trials.rst``), the whole sign-off command, the
project's own checks and the hand-off views with their two checks. The pending
list was empty. The run's placement and routed timing reports are byte for
byte those of trial t3, and a rehearsal of the same commit's flow in another
folder, where the lock could not be compared, gave the same sign-off figures.

.. image:: route_closure.png
   :width: 360

The picture comes from ``make layout-picture`` (``flow/layout_picture.py``) on
the run's final DEF: the L and its notch (dark violet), the 22 macros (green),
cell density (blue), and the 1,438 signal pins in the colours of their groups,
``rsp_`` orange and ``desc_`` yellow and ``flow_`` magenta on the notch's two
inner edges, ``drn_`` cyan and ``ack_`` light blue on the bottom edge,
``ahb_`` green, ``scan_`` grey, the clocks white and the resets red on the
left edge.

Verdict
-------

The sign-off command took 46 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  electrical   13 of 13 items passed
         slew/func/SS pass 0 pins over; worst load_slew24723/Y 0.2715 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
         slew/func/TT pass 53.605 ps (at most 60), u_admit.u_publish.copy_chain[131]$_DFFE_PP_/CLK
   PASS  ir           2 of 2 items passed
         drop/VSS pass 1.3947 % (at most 2.5), 9.76 mV at u_match.u_read_context.u_macro
   PASS  drc          3 of 3 items passed
         note: 518378 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rpb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed:

.. code-block:: text

   RULES PASS   tracks M6 0 of 571421 shapes, M7 0 of 417723, clock trunks 0 off M6/M7 on 357 nets, padding 0
   CLOCK PASS   func SS clk_core skew 51.0 ps (limit 80.0), insertion 312.9 ps (limit 350.0)
   VT PASS      4556 SLVT of 103729 cells, 4.4% (limit 35%)
   SCAN PASS    12 chains of 1887 to 1888 flops, each shifted end to end on the final netlist
   XPROP PASS   no unknown value at the outputs in 581 core and 291 fabric cycles
   ABSTRACT PASS  1440 layout pins, 1440 abstract pins, 0 faults; notch and reserved tracks clear
   MODEL PASS   SS, TT and FF: input setup and hold and output delays within 3 ps

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func (sign-off)
     - +53.9 ps
     - +160.1 ps
     - +216.1 ps
   * - Hold slack, func (sign-off)
     - +29.7 ps
     - +18.4 ps
     - +6.5 ps
   * - Setup slack, shift (sign-off)
     - +4,822.7 ps
     - +4,877.7 ps
     - +4,893.2 ps
   * - Hold slack, shift (sign-off)
     - +29.7 ps
     - +18.4 ps
     - +6.5 ps
   * - Worst slew (sign-off; limit 320 ps)
     - 271.5 ps
     - 171.8 ps
     - 160.9 ps
   * - clk_core skew / latest clock pin, SRAMs included (own check, func)
     - 51.0 / 312.9 ps
     - 36.0 / 242.0 ps
     - 33.3 / 209.9 ps
   * - clk_core mean register arrival (sign-off)
     - 271.8 ps
     - 213.7 ps
     - 184.2 ps
   * - clk_fab skew / latest clock pin (own check)
     - 5.7 / 65.4 ps
     - 4.4 / 48.9 ps
     - 3.8 / 40.6 ps

Static IR drop 1.39% (9.76 mV) at 277.8 mW on the sustained workload, of
which 226.3 mW are the SRAMs. Router violations 0, DRC 0 beyond the 16 rules
that stock blocks break. 103,729 placed cells (4.4% SLVT), 65,925 um² of
cells and macros, 48.4% of the 136,220 um² L. The scan-enable trees' worst
slew at SS is 183.1 ps (the flow's timer on the extracted layout, with the
ports free; sign-off's electrical check reads the whole block's worst pin,
271.5 ps, which is not on the trees).

Hand-off views
--------------

The same ``make signoff`` wrote the views into ``build/rpb/views/``: the GDS,
the LEF abstract, the netlists with and without physical cells, Liberty models
and SPEF for SS, TT and FF, the hand-off SDC for ``func`` and ``shift``, and
the rules report, ``rpb_top.rules.txt``, whose verdict lines are the RULES
lines above. ABSTRACT PASS (1,440 layout pins, 1,440 abstract pins, 0 faults;
0 obstructions in the notch; 0 shapes on the 1,396 M6 and 1,815 M7 reserved
tracks). MODEL PASS at each corner, the worst difference +1.11 ps (output max
at SS, ``flow_pub_valid``) against 3 ps.

By class
--------

1. Scan-enable slew: 0 pins over at every corner (route_release: 3 at SS,
   worst 410 ps). The trees' worst pin reads 183.1 ps at SS in the flow's
   timer (route_release: 429 ps there).
2. Overflow before the tree: not fixed. ``make grt`` exits 1 on this
   placement with 7 gcells (route_release: 6), all in bank 2's pin channel
   just below the soft blockage at the crossing of the lower leg; the spine
   corner is clear. The route stage's global route reports 14 congested
   gcells and detailed routing finishes with 0 violations. Wider gaps cleared
   both places in trials t4 and t6, on placements whose trees came out late.
3. Insertion delay: 312.9 ps at SS with the SRAMs, 37.1 ps under the limit
   (route_release: 346.2 ps). The margin depends on the placement; see the
   trials. The 75 ps slew aim that bought it brings the register clock pins
   to 53.6 ps at TT, where sign-off's clock check allows 60 ps: 6.4 ps of
   margin there.
4. Mutants: 29 of 30 all and 20 of 20 control mutants killed; survivor 12 is
   argued unreachable in the specification.
5. Setup margin: +53.9 ps at SS (route_release: +22.2 ps). The worst path of
   each group in func at SS:

   - ``path delay`` (the 1 ns bounds on reset and scan inputs), +53.9 ps:
     ``rst_core_n`` into ``u_reset.u_core.u_sync.sync_stage1``. The input
     delay of 500 ps counts from the clock at the register of mean arrival
     (294.3 ps), and the port's buffer and two inverters take 65 ps. Two
     ``BUFx2`` hold cells that the flow put on the synchronizer's input take
     62 ps of it. 20 ps more would need one of them out, and hold at FF on
     that input then rests on the flow's margin alone.
   - ``clk_core``, +88.4 ps: ``drn_tready`` into ``u_drain.credit_ok``. After
     the port's 500 ps budget and 81 ps of port buffer, gate and inverters,
     the credit count's three full adders and an inverter take 147 ps and
     its compare 86 ps. 20 ps more: faster adder cells in the
     count, or the RTL's compare on a registered count, which the freeze
     rules out.
   - ``clk_fab``, +268.1 ps: ``ahb_haddr[6]`` into
     ``u_regs.u_slave.request_word[3]``, the address decode behind the AHB
     budget of half the 2 ns period.

Shift mode at SS has +4.82 ns of setup; its hold is that of func.

Release run
-----------

``signoff run signoff/rpb.toml --release -j 8`` ran on the same build, in the
same checkout moved to commit ee7cfe4 (the run's record and
``runs/signoff.csv`` added; no stamped flow file changed, and make found
nothing to redo). It took 53 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  drc          3 of 3 items passed, 3197 s
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS rpb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is release 1.0.
