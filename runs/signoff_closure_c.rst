Closing run closure_c
=====================

Run ``closure_c`` is ``make signoff SIGNOFF_ARGS='--record -j 8'`` from a
clean checkout of commit e2a6ef2, with ``build/`` an empty folder: synthesis
of the frozen RTL (commit cfdf3f1), the flow on the frozen outline with the
settings of trial t9 and the route stage of trial t12
(``runs/closure_trials.rst``), the whole sign-off command, the project's own
checks and the hand-off views with their two checks. The pending list was
empty. The run's tree stage chose the same tree as t9 (lateness 319.0 ps,
``inner_x12``), and its route stage treated the same 8 leaves as t12, split
the same 2 and added the same 576 hold buffers. ``make grt`` in the same
checkout, after the run's placement, ended with 0 congested gcells and exit
status 0.

.. image:: route_closure_c.png
   :width: 360

The picture comes from ``flow/layout_picture.py`` on the run's final DEF: the
L and its notch (dark violet), the 22 macros (green), cell density (blue),
and the 1,438 signal pins in the colours of their groups, ``rsp_`` orange
and ``desc_`` yellow and ``flow_`` magenta on the notch's two inner edges,
``drn_`` cyan and ``ack_`` light blue on the bottom edge, ``ahb_`` green,
``scan_`` grey, the clocks white and the resets red on the left edge.

Verdict
-------

The sign-off command took 98 minutes, most of it in the clock and exception
checks' audit of every port's paths (about 55 minutes in ``func`` at SS) and
in DRC:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  electrical   13 of 13 items passed
         slew/func/SS pass 0 pins over; worst rebuffer13157/A 0.2662 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
         setup/func/SS pass 0.075407 ns, rst_core_n to u_reset.u_core.u_sync.sync_stage1$_DFF_P_/D
         hold/func/FF  pass 0.009018 ns, u_place.stage_data[1268]$_DFF_P_/QN to u_place.stage_data[750]$_DFF_P_/SI
   PASS  clocks       16 of 16 items passed
         slew/func/TT pass 50.184 ps (at most 60), u_place.stage_data[2198]$_DFF_P_/CLK; 0 of 22654 pins over
   PASS  ir           2 of 2 items passed
         drop/VSS pass 1.3946 % (at most 2.5), 9.76 mV at u_match.u_read_context.u_macro
   PASS  drc          3 of 3 items passed
         note: 513578 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
         all pass 96.667 % (at least 85), 29 of 30 caught
   SIGNOFF PASS rpb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed:

.. code-block:: text

   RULES PASS   tracks M6 0 of 559751 shapes, M7 0 of 413284, clock trunks 0 off M6/M7 on 361 + 2 nets, padding 0 of 43436
   CLOCK PASS   func SS clk_core skew 54.3 ps (limit 80.0), insertion 321.8 ps (limit 350.0)
   VT PASS      4901 SLVT of 104684 cells, 4.7% (limit 35%)
   SCAN PASS    12 chains of 1887 to 1888 flops, each shifted end to end on the final netlist
   XPROP PASS   no unknown value at the outputs in 581 core and 291 fabric cycles
   ABSTRACT PASS  1440 layout pins, 1440 abstract pins, 0 faults; notch and reserved tracks clear
   MODEL PASS   SS, TT and FF: input setup and hold and output delays within 3 ps

Hand-off views
--------------

The same ``make signoff`` wrote the views into ``build/rpb/views/``: the GDS,
the LEF abstract, the netlists with and without physical cells, Liberty models
and SPEF for SS, TT and FF, the hand-off SDC for ``func`` and ``shift``, and
the rules report. ABSTRACT PASS (1,440 layout pins, 1,440 abstract pins, 0
faults; 0 obstructions in the notch; 0 shapes on the 1,396 M6 and 1,815 M7
reserved tracks). MODEL PASS at each corner, the worst difference +1.13 ps
(output max at SS, ``flow_slot_qp[1]``) against 3 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func (sign-off)
     - +75.4 ps
     - +170.1 ps
     - +215.5 ps
   * - Hold slack, func (sign-off)
     - +37.6 ps
     - +21.0 ps
     - +9.0 ps
   * - Setup slack, shift (sign-off)
     - +4,813.0 ps
     - +4,873.7 ps
     - +4,894.5 ps
   * - Hold slack, shift (sign-off)
     - +37.0 ps
     - +21.0 ps
     - +9.0 ps
   * - Worst slew (sign-off; limit 320 ps)
     - 266.2 ps
     - 206.5 ps
     - 196.6 ps
   * - clk_core skew / latest clock pin, SRAMs included (own check, func)
     - 54.3 / 321.8 ps
     - 39.5 / 252.9 ps
     - 41.7 / 224.5 ps
   * - clk_core mean register arrival (sign-off)
     - 279.5 ps
     - 222.4 ps
     - 193.8 ps
   * - clk_fab skew / latest clock pin (own check)
     - 4.0 / 64.6 ps
     - 3.3 / 48.7 ps
     - 3.1 / 40.6 ps

Static IR drop 1.39% (9.76 mV) at 277.8 mW on the sustained workload, of
which 226.1 mW are the SRAMs. Router violations 0, DRC 0 beyond the 16 rules
that stock blocks break. 104,684 placed cells, 65,574 um² of cells
(16,194) and macros (49,380), 48.1% of the 136,220 um² L. Sign-off's
clock-pin slew at TT is 50.2 ps, on ``u_place.stage_data[2198]``, an
untreated leaf. The flow's own timer in the mode that leaves the case-analysis
ports free reads 269.3 ps on the block's worst pin at SS (any net, the
scan-enable and scan-mode trees among them); sign-off reads 0 pins over the
320 ps limit at every corner in both modes.

By class
--------

1. Scan-enable slew: 0 pins over at every corner in both modes
   (route_release: 3 at SS, worst 410 ps). The trees are built by location
   (``runs/case_trees.rst``); the flow's case-free scene reads no pin over
   269.3 ps at SS on any net.
2. Overflow before the tree: fixed. ``make grt`` ends with 0 congested
   gcells and exit status 0 (route_release: 6 gcells, exit 1). The route
   stage after the tree finds 1, and detailed routing finishes with 0
   violations. The cause and the fix (wider gaps in the lower leg and the
   spine, and four sites of padding each side of every clock gate) are in
   ``runs/closure_trials.rst``.
3. Insertion delay: 321.8 ps at SS with the SRAMs, 28.2 ps under the limit
   (route_release: 346.2 ps), against the 20 ps aimed at. The tree is the
   earliest of three candidate settings on the placement; skew 54.3 ps
   against 80.
4. Mutants: 29 of 30 all and 20 of 20 control mutants killed; survivor 12
   (``map_wait`` bit 1 stuck at 1) is argued unreachable in the
   specification, with the state it cannot reach.
5. Setup margin: +75.4 ps at SS (route_release: +22.2 ps). The worst path of
   each group in func at SS:

   - ``path delay`` (the 1 ns bounds on reset and scan inputs), +75.4 ps:
     ``rst_core_n`` into ``u_reset.u_core.u_sync.sync_stage1``. The input
     delay of 500 ps counts from the register of mean arrival (the path's
     launch clock reaches 301.6 ps), the port's buffer and two inverters take
     66 ps, and one BUFx2 hold cell 33 ps. 20 ps more would need that cell
     out, and hold at FF on that input would then rest on the flow's margin
     alone.
   - ``clk_core``, +75.8 ps: ``drn_tready`` into
     ``u_drain.u_output.head_side[59]``. After the port's 500 ps budget, its
     buffer, an OAI21, a BUFx2 hold cell (34 ps) and an inverter, three OR2
     and two AO21 stages and an OA211 take 220 ps;
     the capture clock of the head registers arrives 52 ps earlier than the
     launch reference. 20 ps more: the hold cell out, or faster cells in
     the OR chain, or the RTL's decode on a registered count, which the
     freeze rules out.
   - ``clk_fab``, +253.9 ps: ``ahb_haddr[6]`` into
     ``u_regs.u_slave.request_word[3]``, the address decode behind the AHB
     budget of half the 2 ns period.

Shift mode at SS has +4.81 ns of setup; its hold is that of func, +9.0 ps at
FF.

Hold at FF is +9.0 ps. Sign-off's guide for closing a block warns that flat
timing at a top read hold inside a block 4 to 6 ps worse than the block
alone, so the chip's flat timing may leave about 3 ps; this is listed among
the weak points in the README.
