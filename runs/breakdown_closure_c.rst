Area and power by cell class, closing run closure_c
===================================================

This is the area and power breakdown of closing run ``closure_c`` (commit
e2a6ef2, ``runs/signoff_closure_c.rst``), made by ``checks/power_breakdown.py``
on that run's build after the run. The power is sign-off's own, on the
sustained workload (``test=workload``) in ``func`` at TT, as the power step
of that run wrote it for each instance. The command, with ``RUN`` standing
for the run's ``build/`` folder, was::

    make report-breakdown CHECK_NETLIST=$RUN/rpb/final/rpb_top.v \
      CHECK_DEF=$RUN/rpb/final/rpb_top.def \
      BREAKDOWN_POWER=$RUN/signoff/rpb/power/instances.tsv

A whole ``make signoff`` now runs the same target after the command, on its
own build, and writes ``build/rpb/checks/power_breakdown.txt``. It took 33
seconds here and ended with ``BREAKDOWN PASS``. The layout, the netlist and
the power table list the same 426,728 instances with the same masters.

Breakdown
---------

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um²)
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - SRAMs, Liberty power
     - 22
     - 49,380.2
     - 59.211
     - 2.006
     - 2.836
     - 64.053
   * - SRAMs, the specification's figures
     -
     -
     -
     -
     -
     - 162.000
   * - Clock tree buffers and inverters
     - 1,067
     - 189.1
     - 2.510
     - 5.200
     - 0.042
     - 7.752
   * - Clock gates
     - 127
     - 59.6
     - 0.107
     - 0.031
     - 0.002
     - 0.140
   * - Flip-flops and the lockup latch
     - 22,654
     - 8,269.2
     - 16.780
     - 1.616
     - 0.008
     - 18.405
   * - Hold buffers
     - 18,234
     - 1,434.2
     - 2.637
     - 0.997
     - 0.002
     - 3.636
   * - Inverters behind QN
     - 10,076
     - 471.2
     - 0.253
     - 1.983
     - 0.002
     - 2.238
   * - Other logic
     - 52,526
     - 5,770.7
     - 2.673
     - 16.839
     - 0.046
     - 19.557
   * - Fill, decap and taps
     - 322,022
     - 60,407.9
     - 0
     - 0
     - 0
     - 0
   * - Total
     - 426,728
     - 125,982.2
     - 84.172
     - 28.672
     - 2.937
     - 277.780

The logic, which is the total less the SRAMs, takes 51.727 mW, or 18.6% of
277.780 mW. The SRAMs take 226.053 mW.

The clock tree is traced from ``clk_core`` and ``clk_fab`` through buffers,
inverters and clock gates down to the clock pins, not picked by name. It
reaches all 22,654 register clock pins and the 22 SRAM clock pins, and meets
no other cell on the way. All 127 clock gates are on it. The flip-flops are
22,062 SDFHx1 (RVT), 382 SDFHx2 and 209 others of the SDFH family, and the
one DLLx1 is the scan lockup latch.

Hold buffers
------------

The router's hold repair names each buffer ``hold<N>``, and the report takes
a cell with such a name and a buffer's function as a hold buffer. There are
18,234 of them (14,634 BUFx2, 3,599 BUFx4 and one BUFx3). 17,187 drive one
input, 1,046 drive two and one drives four. In the table below each buffer
is counted once, under the first of its loads' kinds in the order given, so
the rows add up to the class.

.. list-table::
   :header-rows: 1

   * - Hold buffers that drive
     - Buffers
     - Buffers with such a load
     - Total (mW)
   * - a flip-flop's scan input SI
     - 10,382
     - 10,382
     - 1.154
   * - another hold buffer
     - 4,451
     - 4,451
     - 1.372
   * - a flip-flop's D pin
     - 2,517
     - 2,517
     - 0.862
   * - only other inputs: SRAM data pins
     - 665
     - 695
     - 0.214
   * - only other inputs: inverters
     - 105
     - 980
     - 0.023
   * - only other inputs: buffers
     - 69
     - 69
     - 0.010
   * - only other inputs: other gates
     - 45
     - 46
     - 0.001

The chains hold 4,452 hold buffers behind another one, because one buffer
drives two. Of the 980 hold buffers with an inverter among their loads (956
of them an INVx1), 875 also drive a scan input (267) or another hold buffer
(608) and are counted there. So 884 hold buffers drive only other inputs,
while 1,789 drive at least one.

Inverters behind QN
-------------------

10,076 inverters take their input from a flip-flop's QN, on 9,834
flip-flops. Of those flip-flops 9,831 drive an INVx cell, and the other 3
drive only a CKINVDC inverter. 9,122 of the inverters
are INVx1, out of 15,035 INVx1 in the block.

Other logic
-----------

The other logic is 33,525 gates, 10,895 inverters, 8,091 buffers and 15 tie
cells. Its buffers and inverters draw 17.9 of its 19.6 mW. Most of that is in
the 9,759 buffers and inverters that timing repair added (named
``rebuffer<N>``), which draw 14.4 mW, mostly as switching power.

Against sign-off's power summary
--------------------------------

Sign-off's report gives 277.78 mW in all, 226.05 mW of it in the macros. It
adds the specification's figure for each SRAM (9 mW for a 256x256, 5 mW for a
64x256, 3 mW for a 256x64 and 1 mW for a 64x28, 162 mW over the 22 macros) to
the macros' Liberty power. The per-instance table holds only the Liberty
part, 115.78 mW in all, so the report reads the same figures from
``signoff/rpb.limits.toml`` and adds them as a row of their own. The 162 mW
is an estimate, and it is a fixed sum that the workload does not change.

Sign-off's three groups of the rest match our classes as follows.

.. list-table::
   :header-rows: 1

   * - Sign-off's group
     - Sign-off (mW)
     - Our classes
     - Ours (mW)
   * - clock
     - 7.891
     - clock tree and clock gates
     - 7.891
   * - sequential
     - 18.405
     - flip-flops and the latch
     - 18.405
   * - combinational
     - 25.431
     - hold buffers, inverters behind QN, other logic, fill
     - 25.431
   * - macros
     - 226.053
     - SRAMs with the specification's figures
     - 226.053

The figures show that sign-off's clock group holds the clock gates as well as
the tree. Hold buffers and the inverters
behind QN fall into its combinational group. Our classes split that group
into hold repair (3.6 mW), the QN inverters (2.2 mW) and the rest (19.6 mW).

What the report reads
---------------------

It reads the COMPONENTS section of the final DEF for the instances and their
masters, and the final netlist for the connections. The kit's LEF gives each
master's area (its size) and pin directions, and the TT Liberty files give
each cell's function (register, latch, clock gate, buffer or inverter). It
checks that the DEF, the netlist and the power table list the same instances
with the same masters, that every line parses, that every master has an area,
and that the classes add up to the totals.

It does not read the DEF's nets or wiring, so it doesn't compare the DEF's
connections with the netlist's. It does not recompute power from the
parasitics or the activity, and the power carries sign-off's own limits (a
zero-delay workload run, so no glitch power). A buffer that added hold margin
under another name than ``hold<N>`` would be counted as other logic. The new
step in ``make signoff`` was run only through ``make report-breakdown`` on
closure_c's build, not in a whole sign-off run.
