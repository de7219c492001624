Closing run closure_e
=====================

Run ``closure_e`` is ``make signoff SIGNOFF_ARGS='--record -j 8'`` from a
clean checkout of commit 355ff44, with ``build/`` an empty folder and an
empty pending list: synthesis of the frozen RTL, the flow of trial t19 with
12 ps of hold on the extracted wires and 18 ps more at the ends that an
input port reaches (``runs/hold_recovery.rst``, ``runs/signoff_closure_d.rst``),
the whole sign-off command, the project's own checks, the area and power
breakdown and the hand-off views with their two checks. The placement is
that of closure_c, byte for byte in its timing report. ``make grt`` in the
same checkout ended with 0 congested gcells and exit status 0.

.. image:: route_closure_e.png
   :width: 360

The picture comes from ``make layout-picture`` on the run's final DEF, in the
colours of ``runs/signoff_closure_c.rst``.

Verdict
-------

The sign-off command took about 95 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  electrical   13 of 13 items passed
         slew/func/SS pass 0 pins over; worst rebuffer3454/Y 0.2726 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
         setup/func/SS pass 0.039582 ns, rst_core_n to u_reset.u_core.u_sync.sync_stage1$_DFF_P_/D
         hold/func/FF  pass 0.008441 ns, u_buffer.write_data[197]$_DFF_P_/QN to u_buffer.g_bank[1].g_half[0].u_ram.u_macro/wd_in[197]
         hold/shift/FF pass 0.007492 ns, u_regs.u_slave.request_word[0]$_DFFE_PP_/QN to u_regs.u_core.access_word[0]$_DFFE_PP_/D
   PASS  clocks       16 of 16 items passed
         slew/func/TT pass 51.937 ps (at most 60), u_place.next_data[347]$_DFF_P_/CLK; 0 of 22654 pins over
   PASS  ir           2 of 2 items passed
         drop/VSS pass 1.3946 % (at most 2.5), 9.76 mV at u_match.u_read_context.u_macro
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
         all pass 96.667 % (at least 85), 29 of 30 caught
   SIGNOFF PASS rpb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed:

.. code-block:: text

   BREAKDOWN PASS  (runs/hold_recovery.rst gives the classes)
   RULES PASS   tracks M6 0 of 572677 shapes, M7 0 of 417487, clock trunks 0 off M6/M7 on 309 + 2 nets, padding 0 of 43407
   CLOCK PASS   func SS clk_core skew 54.3 ps (limit 80.0), insertion 332.4 ps (limit 350.0), over 22605 of 22605 sinks
   VT PASS      4554 SLVT of 88769 cells, 5.1% (limit 35%)
   SCAN PASS    12 chains of 1887 to 1888 flops, each shifted end to end on the final netlist
   XPROP PASS   no unknown value at the outputs in 581 core and 291 fabric cycles
   ABSTRACT PASS  1440 layout pins, 1440 abstract pins, 0 faults
   MODEL PASS   SS, TT and FF: input setup and hold and output delays within 3 ps, worst +1.14 ps (output max at SS, flow_slot_qp[4])

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func (sign-off)
     - +39.6 ps
     - +139.1 ps
     - +192.7 ps
   * - Hold slack, func (sign-off)
     - +28.7 ps
     - +16.9 ps
     - +8.4 ps
   * - Setup slack, shift (sign-off)
     - +4,827.1 ps
     - +4,879.2 ps
     - +4,894.6 ps
   * - Hold slack, shift (sign-off)
     - +28.7 ps
     - +16.9 ps
     - +7.5 ps
   * - Worst slew (sign-off; limit 320 ps)
     - 272.6 ps
     - 206.3 ps
     - 202.8 ps
   * - clk_core skew / latest clock pin, SRAMs included (own check, func and shift alike)
     - 54.3 / 332.4 ps
     - 54.9 / 269.0 ps
     - 59.5 / 239.8 ps
   * - clk_core mean register arrival (sign-off)
     - 288.1 ps
     - 232.2 ps
     - 204.3 ps
   * - clk_fab skew / latest clock pin (own check)
     - 4.1 / 64.5 ps
     - 3.4 / 48.6 ps
     - 3.1 / 40.6 ps

Static IR drop 1.39% (9.76 mV) at 275.0 mW on the sustained workload, of
which 226.1 mW are the SRAMs. Router violations 0, DRC 0 beyond the 515,693
markers in the rules that stock blocks break. 88,769 placed cells, 64,272 um²
of cells (14,892) and macros (49,380), 47.2% of the 136,220 um² L. Port skew
16.0 ps against 50 ps at SS in func (21.9 ps against 500 ps in shift).

Area and power by class
-----------------------

``make report-breakdown`` in the same run (``BREAKDOWN PASS``), power from
sign-off's table on the workload at TT in func:

.. code-block:: text

   class                          cells     area um2   total mW
   SRAMs (Liberty power)             22     49,380.2     64.076
   clock tree                     1,016        170.5      7.520
   clock gates                      127         59.3      0.154
   flip-flops and latches        22,654      8,269.4     18.659
   hold buffers                   2,063        167.8      0.314
     into flip-flop D               995         84.4      0.168
     into scan input SI             367         22.6      0.015
     into other, SRAM pin           361         26.9      0.069
     into another hold buffer       323         32.4      0.059
     into other, inverter            11          1.0      0.003
     into other, logic gate           6          0.6      0.000
   inverters behind QN           11,025        510.2      2.468
   other logic                   51,884      5,714.7     19.856
   total with the SRAM figures                          275.048
   SRAMs 226.076 mW, logic (total less the SRAMs) 48.972 mW

Against closure_c
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - closure_c
     - closure_e
     - Release target
   * - Cell area
     - 16,194 um²
     - 14,892 um²
     - at most 15,000, met
   * - Placed cells
     - 104,684
     - 88,769
     -
   * - Hold buffers and delay cells
     - 18,234: 10,382 into SI, 4,451 into another, 2,517 into D, 665 into SRAM pins, 219 into other cells
     - 2,063: 367 into SI, 323 into another, 995 into D, 361 into SRAM pins, 17 into other cells
     - at most 3,000, met
   * - Power on the workload, total / logic (total less the SRAMs)
     - 277.78 / 51.73 mW
     - 275.05 / 48.97 mW (-5.3%)
     - logic 10% lower, missed
   * - Hold at FF, func / shift
     - +9.0 / +9.0 ps
     - +8.4 / +7.5 ps
     - not below +9.0, missed
   * - Insertion at SS, SRAMs included
     - 321.8 ps
     - 332.4 ps
     - at most 330, missed
   * - Setup at SS
     - +75.4 ps
     - +39.6 ps
     - held

Misses
------

Hold at FF. The flow kept 12 ps on its own extracted timing and ended at
+11.2 ps. Sign-off read +8.4 ps in func at an SRAM write-data pin and +7.5 ps
in shift on the core side of the register handshake (``request_word[0]`` into
``access_word[0]``), a crossing that shift times as one clock. On closure_c
the two timers differed by 1.1 ps at the worst end; here by 2.8 ps in func
and 3.7 ps in shift. Which part of each path the two timers price apart was
not analysed. Not tried in this release: margins of their own for the SRAM
pins and the crossings, as the input ports now have.

Insertion. The latest sink is the clock pin of
``u_buffer.g_bank[2].g_half[1]``'s macro at 332.4 ps, and the latest
register is at 331.5 ps. The clock check's line names the earliest sink
first, ``u_buffer.g_bank[5].g_half[0]``'s macro at 278.1 ps. Trial t17 read
324.9 ps on the same tree, and closure_c 321.8 ps. The cause, the SRAM
clock chains' load on the register tree's trunk nets, is given in
``runs/scan_tour.rst``.

Logic power. The hold work removed 3.3 mW; the rest of the logic's power is
the flip-flops' clock pins and the data buses' wires, and three attempts at
more are recorded in ``runs/hold_recovery.rst``.

Setup fell from +75.4 to +39.6 ps at SS on the reset input into its
synchronizer under its 1 ns bound: the input-port margin gave that end two
HB1 cells (64 ps at SS) where closure_c had one BUFx2 (33 ps).

Release run
-----------

``signoff run signoff/rpb.toml --release -j 8`` on this run's build, with the
checkout at commit 6ca0765 (this run's ``runs/signoff.csv``), took 116
minutes alongside the end of the project's own checks:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS rpb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
