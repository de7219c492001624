Closing run closure_f
=====================

Run ``closure_f`` is ``make signoff SIGNOFF_ARGS='--record -j 8'`` from a
clean checkout of commit c262f5e, with ``build/`` an empty folder and an
empty pending list. It is the first closing run with spare cells, and it
carries the release's margin work: port budgets timed from sign-off's
reference registers with measured hold margins by class
(``runs/hold_correlation.rst``), the scan chains' leaf runs in a short tour
and the SRAM clock chains started from one tap per tree net
(``runs/scan_tour.rst``). The spares themselves are described in the
specification (Spare cells) and their first build in ``runs/spares_trial.rst``.

While the sign-off command ran, the checkout was moved forward to commit
a52a77a, before the project's own checks started. Between the two commits
only the global-route stage's script, two of the own checks (the floorplan
check and the area and power breakdown) and documents changed, none of them
an input of the flow's stages up to the final layout or of the sign-off
command, and ``make -q`` found the final layout up to date at a52a77a. The
move was needed because the breakdown at c262f5e stopped at its clock trace
on the 74 spare flops (``FAIL clock trace: 74 registers are not reached from
clk_core, clk_fab, such as spare_000_dff_0``), a fault of the check that
commit a52a77a mends.

``make grt`` failed in the closing checkout with one congested gcell, a
marker that the router had kept from the first of the stage's two global
routes and written again into the second route's report, whose own
congestion table showed no overflow on any layer. Commit dda5115 drops the
markers between the routes, and ``make grt`` from a clean checkout of that
commit ended with 0 congested gcells and exit status 0, on a placement equal
to the closing run's (the placed DEFs compare equal).

.. image:: route_closure_f.png
   :width: 360

The picture comes from ``make layout-picture`` on the run's final DEF, in the
colours of ``runs/signoff_closure_c.rst``, with the spare clusters as small
marks (light green, pink where a cluster holds flip-flops).

Verdict
-------

The sign-off command took about 92 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
         slew/func/SS 0 pins over; worst rebuffer25181/Y 0.2707 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
         setup/func/SS 0.045128 ns (at least 0), rst_core_n to u_reset.u_core.u_sync.sync_stage1$_DFF_P_/D
         hold/func/FF 0.01163 ns (at least 0), u_place.stage_data[1029]$_DFF_P_/QN to u_place.stage_data[1541]$_DFF_P_/D
         hold/shift/FF 0.01163 ns (at least 0), u_place.stage_data[1029]$_DFF_P_/QN to u_place.stage_data[1541]$_DFF_P_/D
   PASS  clocks       16 of 16 items passed
         slew/func/TT 53.242 ps (at most 60), u_place.stage_data[2381]$_DFF_P_/CLK; 0 of 22654 pins over
   PASS  ir           2 of 2 items passed
         drop/VSS 1.5527 % (at most 2.5), 10.9 mV at clkbuf_0__027470_ (374.004, 172.26)
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rpb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed, the model check after the rerun described below:

.. code-block:: text

   BREAKDOWN PASS  (spare cells a class of their own: 1,718 cells, 170.8 um2, 0.000 mW)
   RULES PASS   tracks M6 0 of 539412 shapes, M7 0 of 404179, clock trunks 0 off M6/M7 on 339 + 2 nets, padding 0 of 43787
   CLOCK PASS   func SS clk_core skew 44.1 ps (limit 80.0), insertion 323.3 ps (limit 350.0), over 22605 of 22605 sinks; 74 tied-off spare flops left out
   VT PASS      4719 SLVT of 90991 cells, 5.2% (limit 35%)
   SCAN PASS    12 chains of 1887 to 1888 flops (0.1% apart), each shifted end to end on the final netlist
   XPROP PASS   no unknown value at the outputs in 581 core and 291 fabric cycles
   SPARES PASS  1718 spares, all free; farthest row point 25.8 um (gates), 23.9 um (ties), 68.7 um (flops); 170.8 um2, 1.15%
   ABSTRACT PASS  1440 layout pins, 1440 abstract pins, 0 faults
   MODEL PASS   SS, TT and FF: within 3 ps, worst +1.09 ps (output max at SS, flow_credit), after the rerun below

The make target exited with status 1 all the same. While ``make
views-timing`` wrote the typical corner's parasitics, the machine's disk
filled (``[ERROR RCX-0171] cannot write build/rpb/views/timing/rpb_top_TT.spef:
No space left on device``), so the TT and FF models were not written and the
model check failed on the missing files (``FAIL TT files: no model``). Old
trial folders were removed, and ``make views-timing check-model`` in the same
checkout then wrote both models and passed (``MODEL TT PASS``, ``MODEL FF
PASS``, ``MODEL PASS``). The SS model had passed in the run itself.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func (sign-off)
     - +45.1 ps
     - +152.5 ps
     - +207.9 ps
   * - Hold slack, func and shift (sign-off)
     - +25.8 ps
     - +20.6 ps
     - +11.6 ps
   * - Setup slack, shift (sign-off)
     - +4,839.7 ps
     - +4,879.2 ps
     - +4,894.5 ps
   * - Worst slew (sign-off; limit 320 ps)
     - 270.7 ps
     - 198.6 ps
     - 186.7 ps
   * - clk_core skew / latest clock pin, SRAMs included (own check, func and shift alike)
     - 44.1 / 323.3 ps
     - 32.3 / 253.0 ps
     - 39.8 / 222.2 ps
   * - clk_core mean register arrival (sign-off)
     - 284.5 ps
     - 224.1 ps
     - 192.9 ps
   * - clk_fab skew / latest clock pin (own check)
     - 4.1 / 64.6 ps
     - 3.4 / 48.7 ps
     - 3.1 / 40.7 ps

Static IR drop 1.55% on VSS (10.9 mV) and 1.39% on VDD at 274.0 mW on the
sustained workload, of which 226.0 mW are the SRAMs. Router violations 0, DRC
0 beyond the 512,578 markers in the rules that stock blocks break. 90,991
placed cells, 1,718 of them spares; 15,047.5 um² of cells, 14,876.7 um²
without the spares, and 49,380.2 um² of macros, 47.3% of the 136,220 um² L.
Port skew 21.3 ps against 50 ps at SS in func (21.3 ps against 500 ps in
shift). Scan wire 64.1 mm after the tree stage's tour (78.3 mm as stitched),
summed from its own report ``scan_order.txt``.

Area and power by class
-----------------------

``make report-breakdown`` in the same run (``BREAKDOWN PASS``), power from
sign-off's table on the workload at TT in func:

.. code-block:: text

   class                          cells     area um2   total mW
   SRAMs                             22     49,380.2     64.042
   clock tree                     1,048        162.5      7.414
   clock gates                      127         59.7      0.147
   flip-flops and latches        22,654      8,263.0     18.470
   hold buffers                   2,874        217.5      0.443
     into flip-flop D             1,277         89.1      0.213
     into other, SRAM pin           804         67.3      0.159
     into scan input SI             472         28.8      0.027
     into another hold buffer       308         31.0      0.046
   inverters behind QN           11,016        507.5      2.349
   other logic                   51,554      5,666.5     19.168
   spare cells                    1,718        170.8      0.000
     gates                        1,370        131.8      0.000
     tie cells                      274         12.0      0.000
     flip-flops                      74         27.0      0.000
   SRAMs 226.042 mW, logic (total less the SRAMs) 47.991 mW, 17.5% of 274.034 mW

Against closure_e
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - closure_e
     - closure_f
   * - Cell area, without / with spares
     - 14,891.9 um²
     - 14,876.7 / 15,047.5 um²
   * - Spares
     - none
     - 1,718 (137 clusters), reach 25.8 um (gates, ties) and 68.7 um (flops)
   * - Placed cells
     - 88,769
     - 90,991
   * - Hold cells (SI / D / SRAM / another / other)
     - 2,063 (367 / 995 / 361 / 323 / 17)
     - 2,874 (472 / 1,277 / 804 / 308 / 13)
   * - Power total / logic
     - 275.05 / 48.97 mW
     - 274.03 / 47.99 mW
   * - Hold at FF, func / shift
     - +8.4 / +7.5 ps
     - +11.6 / +11.6 ps
   * - Setup at SS
     - +39.6 ps
     - +45.1 ps
   * - Insertion at SS, SRAMs included
     - 332.4 ps
     - 323.3 ps
   * - Scan wire
     - 112.7 mm
     - 64.1 mm

Worst hold at FF moved from an SRAM write-data pin (func) and the fabric to
core crossing (shift) to a D pin between two registers of ``u_place``,
in both modes. Setup at SS is still bound by ``rst_core_n`` into its reset
synchronizer, +45.1 ps against the release's +60 ps.

Failed or not checked
---------------------

- The breakdown at commit c262f5e fails on the spare flops, and ``make grt``
  at that commit fails on a stale congestion marker (both above). A CI trial
  of ``.ci/run`` on c262f5e failed one step, the floorplan check, which
  counted the 74 spare flops as scan flops in no chain; commit 4f85404 leaves
  them out, and a CI trial on that commit with an empty HOME and an empty
  environment passed 11 steps of 11.
- Port ends that carry hold cells which sign-off's timing does not need were
  not counted on this run (39 on trial h3).
- The ECO trial on this database is recorded in ``runs/eco_trial.rst``.
  Sign-off's slack, clocks and routing checks were not run on the ECO build.

Release run
-----------

``signoff run signoff/rpb.toml --release -j 8`` on this run's build, in the
same checkout at commit 77fedd5 (which holds the recorded figures), gave:

.. code-block:: text

   SIGNOFF PASS rpb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check's 19 figures within 2% of ``runs/signoff.csv`` and
nothing open. It ran alongside the rerun of the timing views, on the same
build, which it does not read.
