Closing run closure_g: release 1.3
==================================

Run ``closure_g`` is ``make signoff SIGNOFF_ARGS='--record -j 8'`` from a
clean checkout of commit cafd073, with ``build/`` an empty folder and an
empty pending list. The commit did not move while the sign-off command ran.
The make target rebuilt release 1.2's layout from ``rtl/``, ``tb/`` and the
flow as frozen, held its final DEF to release 1.2's digest, applied release
1.3's patch through the spare cells (``eco/release_1_3.eco``, derived in
``runs/release_1_3_patch.rst``), synthesized the patched RTL, and signed off
the patched layout against that netlist, the patched RTL and bench, and a
frozen table whose start is the rebuilt release 1.2 layout. The machine had 72 GB free on the build's disk when the run started, and the build took 7.3 GB.

Before the project's own checks finished, the release run was started on the
same build after the checkout moved to commit e4e2680, which adds only the
recorded figures and documents (no input of the flow, the ECO stage or the
sign-off command differs between the two commits).

.. image:: route_closure_g.png
   :width: 360

The picture comes from ``flow/layout_picture.py`` on the patched DEF. The
white rings are the 14 spares that the patch uses: the flip-flop of cluster
086 and the two buffers of 085 and 084 on the upper row, and the gates of
clusters 069, 070, 082 and 083 beside the register block.

Release 1.2's base
------------------

.. code-block:: text

   sed 's#build/rpb/#build/rpb/#' eco/release_1_2.sha256 | sha256sum -c -
   build/rpb/final/rpb_top.def: OK

The digest, 70983a0f96b2f285e0de2ce176555a751dabb0ac9d22d87dca3e510711de5dd2,
is that of the final DEF of a build of release 1.2's commit 565e9aa in a
checkout of its own (``make build/rpb/final/rpb_top.def`` there). A third
build, from the checkout used for the patch trials, gave the same digest.

The ECO stage
-------------

.. code-block:: text

   Block, in ps        setup slow   hold fast   setup all scenes   hold all scenes
     before                  45.1        13.8               45.1              13.8
     after                   46.3        13.8               46.3              13.8
   Router violations: 0 (0 dead ends of kept wires above M5 apart)
   Wiring faults: 8 (8 before the change)
   Run time with the GDS: 233 s
   Nets outside the patch whose wires differ: 0

The worst path through a patched pin is ``remap30262/B``, +63.6 ps at SS in
the stage's timer (+237.5 before the change), from ``RNR_FORCE`` through its
two buffers into the credit register. The stage's timer now picks the port
reference registers on the extracted wires as the routed stage does, and its
block figure before the change equals the routed stage's +45.1 ps
(``runs/eco_hold.rst``).

The changed masks, from the 36 patch nets' routing in the start and final
DEFs, are M1 to M5 and the vias V1 to V4 (``VIA12``, ``VIA23``, ``VIA34``,
``VIA45``). No patch net gained or lost a shape on V5 or above, and every
base layer, M6 to M9 and V6 to V8 are unchanged in sign-off's frozen check.
Per layer, sign-off's wire length moved by -21 um on M2, -36 um on M3,
+410 um on M4 and +405 um on M5, and by 0 on M6 and M7.

Verdict
-------

The sign-off command took 73 minutes:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 844 s
         base_layers, placement, pins, outline, layer/M6 to M9, layer/V6 to V8: 0 changes
   PASS  equiv        6 of 6 items passed, 904 s
         registers 22654 of 22654 registers' next states proved equal to the synthesised netlist
   PASS  rtl          6 of 6 items passed, 1189 s
   PASS  bench        16 of 16 items passed, 353 s
   PASS  gatesim      24 of 24 items passed, 1881 s
   PASS  coverage     3 of 3 items passed, 531 s
         lines 99.813 % (at least 90), 1070 of 1072 covered
   PASS  mutants      2 of 2 items passed, 3788 s
         all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
         control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   PASS  slack        36 of 36 items passed, 1282 s
         setup/func/SS 0.045233 ns (at least 0), rst_core_n to u_reset.u_core.u_sync.sync_stage1$_DFF_P_/D
   PASS  clocks       16 of 16 items passed, 3755 s
         slew/func/TT 53.242 ps (at most 60), u_place.stage_data[2381]$_DFF_P_/CLK; 0 of 22655 pins over
   PASS  lvs          7 of 7 items passed, 1332 s
         opens 0 of 95162 nets open
   PASS  drc          3 of 3 items passed, 4356 s
   PASS  ir           2 of 2 items passed, 2617 s
         drop/VSS 1.5527 % (at most 2.5), 10.9 mV at clkbuf_0__027470_ (374.004, 172.26)
   SIGNOFF PASS rpb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... nets_rerouted=36 cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - closure_f (release 1.2)
     - closure_g (release 1.3)
   * - Setup at SS, func / shift
     - +45.1 ps / +4.840 ns
     - +45.2 ps / +4.838 ns
   * - Setup at TT / FF, func
     - +152.5 / +207.9 ps
     - +153.2 / +208.1 ps
   * - Hold at FF, func / shift
     - +11.6 / +11.6 ps
     - +11.6 / +11.6 ps
   * - Hold at SS / TT
     - +25.8 / +20.6 ps
     - +25.9 / +20.6 ps
   * - Port skew at SS, clk_core
     - 21.3 ps
     - 21.3 ps
   * - Register clock-pin slew at TT
     - 53.2 ps
     - 53.2 ps
   * - Power on the workload (TT), of it clock
     - 274.03 mW, 7.561 mW
     - 274.04 mW, 7.564 mW
   * - Static IR drop
     - 1.55%
     - 1.55%
   * - Wire length, vias
     - 1,822,079 um, 1,172,032
     - 1,822,836 um, 1,172,293
   * - Placed cells, cell area
     - 90,991, 15,047.5 um²
     - 90,991, 15,047.5 um² (no cell added, moved or resized)
   * - Synthesized cells (``files.synth``), registers
     - 71,021, 22,653
     - 71,855, 22,654
   * - DRC, router violations
     - 0, 0
     - 0, 0

Own checks and views
--------------------

The same make target then ran the project's own checks on the patched
layout and wrote the hand-off views from it. All passed, and the target
exited 0:

.. code-block:: text

   BREAKDOWN PASS
   RULES PASS
   PASS clock func SS clk_core skew 44.1 ps (limit 80.0)
   PASS clock func SS clk_core insertion 323.3 ps (limit 350.0)
   PASS clock func SS clk_core arrivals: 0 of 22606 sinks without a clock arrival
   INFO clock func SS register clock pins tied off (spare flops), left out: 73
   CLOCK PASS
   PASS vt_share: 4719 SLVT of 90991 cells, 5.2% (limit 35%; ...)
   PASS chain 7: 1889 flops, inverting
   PASS chain balance: lengths 1887 to 1889, 0.1% apart (limit 10%)
   PASS shift chain 7: 1921 bits delivered, length 1889, inverting
   SCAN PASS
   XPROP PASS
   PASS spares: 1718 cells (1704 free, 14 in use), 1.89% of 90,991 placed cells
   PASS reach ao22: 134 free, farthest row point 46.1 um at (1.6, 179.3) (limit 50 um)
   SPARES PASS
   ABSTRACT PASS
   PASS SS output max: 1354 figures within 3 ps, worst +1.10 ps at flow_credit rise
   MODEL PASS

The clock check counts the new register among the 22,606 sinks of
``clk_core`` (22,605 on closure_f, with 74 tied-off spare flops left out
there and 73 here). Skew and insertion at every corner are those of
closure_f, so the new sink and its leaf fall within the tree's spread. The
new sink's own arrival was not printed: a probe of it in OpenROAD crashed
and was not repeated. The scan check traced and shifted all twelve chains
on the patched netlist, the new register on chain 7.

Against the views rebuilt from release 1.2's layout in another checkout,
the LEF abstract is the same file. The GDS, both netlists, the SPEF and
Liberty of every corner, the spare map (14 spares marked used) and the
abstract check's shape counts differ, and so do the hand-off constraints,
whose clock insertion for ``clk_core`` moved by about 1 ps (249.5 to 295.3
ps at SS before, 250.7 to 294.1 after).

Release run
-----------

``signoff run signoff/rpb.toml --release -j 8`` on this build, in its
checkout at commit e4e2680, took 69 minutes:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 582 s
   PASS  drc          3 of 3 items passed, 4159 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rpb: 30 passed; not applicable: antenna, rebuilt, levels, faults
