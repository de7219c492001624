Molecule-RPB timing views
=========================

The chip times each of its two ``rpb_top`` slices from a Liberty model of the routed block, with the block's own parasitics at hand for flat timing. ``make views-timing`` writes these views into ``build/rpb/views/`` from the final routed database in ``build/rpb/final/``, and ``make check-model`` holds each model against the routed block that it came from.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``rpb_top_SS.spef``, ``rpb_top_TT.spef``, ``rpb_top_FF.spef``
     - the routed block's extracted parasitics
     - extraction in the session of that corner
   * - ``rpb_top_SS.lib``, ``rpb_top_TT.lib``, ``rpb_top_FF.lib``
     - the timing model of mode ``func``, one cell ``rpb_top`` in library ``rpb_top_CORNER``
     - write_timing_model in the session of that corner
   * - ``rpb_top_func.sdc``, ``rpb_top_shift.sdc``
     - clocks, case analysis and port budgets of each mode, at the block's ports
     - ``constraints/handoff_func.sdc`` and ``constraints/handoff_shift.sdc`` behind the insertion delays of the routed block

The corners are the sign-off corners:

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Supply
     - Temperature
   * - SS
     - slow
     - 0.63 V
     - 100 C
   * - TT
     - typical
     - 0.70 V
     - 25 C
   * - FF
     - fast
     - 0.77 V
     - 0 C

How they are written
--------------------

Each corner gets a session of its own in the router, with only that corner's cell libraries and the fakeram libraries loaded. The session reads the routed database, sets the via resistances of ``flow/settings/detail.tcl``, extracts with the kit's ``rcx_patterns.rules`` exactly as the routing stage does, writes the SPEF, and times the block on that extraction. ASAP7 has one set of extraction rules, so the three SPEF files hold the same extraction. About 300 coupling capacitances differ between them in the third or fourth digit, since each session extracts afresh.

The session then reads a copy of ``constraints/func.sdc`` without its ``set_driving_cell`` lines. A driving cell on the clock port would be counted into every arc of the model, and the chip drives the ports with its own cells anyway. The SDC is read after the extraction, because its port budgets count from the mean clock arrival at the registers, which must be measured on the extracted wires. The model is then written for that corner alone, and with no other corner loaded the corners cannot mix in it.

The session also records, for each clock, the early and late clock arrival at the register that the budgets count from. These go at the head of each hand-off SDC.

What the model holds
--------------------

For every port the model has setup and hold arcs against its clock, or clock-to-output arcs, the pin capacitance, and the clock pins' insertion delay (``min_clock_tree_path`` and ``max_clock_tree_path``) with their minimum pulse width and period. Its arcs have the following meaning, which the chip's constraints must match:

- Clock-to-output arcs leave out the block's 5% cell and net derates. The chip's own derates apply to them (the hand-off SDC sets the block's). Setup and hold figures already include the derated paths inside the block.
- No arc includes the clock uncertainty. The chip's uncertainty applies on top.
- With an ideal clock at the model's clock pin, the timer moves the model's edge back by its insertion delay, so that the registers inside see the ideal edge. With a propagated clock the arcs count from the pin. The hand-off SDC propagates the clock ports for that reason.

The model is an estimate in three ways:

- The fakeram SRAM macros have a single typical view, which the block reads at every corner. Every arc through a macro is therefore off at SS and FF by however much the real memory differs from that view. The Liberty header and its ``comment`` attribute say so.
- The model holds no path exception with a ``-to`` or ``-through`` point. The hold false paths between the two clocks are lost, which can only make hold arcs tighter.
- The resets and the crossings from ``scan_in[0]`` into the fabric domain are bounded by ``set_max_delay -ignore_clock_latency`` in the block. The model turns each into a plain setup arc against the clock pin, which counts the block's insertion delay as credit. At SS the model lets ``rst_core_n`` arrive 266 ps later than the block's own bound does, and ``rst_fab_n`` 38 ps later. Both resets are asynchronous and pass a synchronizer, so the chip must time them as asynchronous and not rely on these arcs.

There is no model of mode ``shift``. The ``area`` attribute is the cell and macro area (64,327 um²), not the outline, which the LEF gives.

Hand-off constraints
--------------------

The hand-off SDC of each mode creates the two clocks on their ports with the block's periods and uncertainties, holds ``scan_en`` and ``scan_mode`` by case analysis, sets the block's derates and 8 fF on every output, and gives every port its budget (Molecule-RPB integration notes, Port budgets). The clocks are asynchronous in ``func``, and the resets are false paths there.

In the block's own sign-off a budget counts from the clock edge at one register near the mean clock arrival, not from the edge at the clock port. The hand-off SDC therefore launches inputs and captures outputs on a virtual clock (``clk_core_registers``, ``clk_fab_registers``) whose source latency is that register's early and late arrival. The figures of the closing run's layout are:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core, early and late
     - clk_fab, early and late
   * - SS
     - 256.2 / 301.9 ps
     - 38.5 / 45.2 ps
   * - TT
     - 208.0 / 243.1 ps
     - 30.9 / 36.2 ps
   * - FF
     - 183.8 / 213.7 ps
     - 27.2 / 31.8 ps

Set ``rpb_corner`` to the corner before reading the file (SS by default). Timed with the SS model and ``rpb_top_func.sdc`` on route_release's views, every input's setup and hold slack equals the routed block's own to within 0.5 ps. Outputs come out 3 to 30 ps tighter (24 ps at most of them), because the block's own timing gives back the pessimism of the clock path that each launching register shares with the reference register, and a virtual clock shares nothing.

Integration replaces the following before it times the chip:

- the 8 fF loads, and the BUFx4 driver that the block's sign-off assumed on every input, which the file leaves out, by the chip's own nets;
- the derates, by the chip's own, if they differ;
- the budget clocks, once the chip times the transport and the back end to their own registers.

The model check
---------------

``make check-model`` times each corner twice in the router, each time with that corner alone loaded and the same SDC (the copy that the model was written from). The first session times the routed database on the corner's SPEF. The second times a wrapper netlist that holds one instance of the model. For every port, side (setup or hold) and edge, and for each clock that captures it, the check takes the worst path and reduces it to a figure at the port that does not depend on where the SDC's budget counts from:

- an input's figure is the latest arrival at the port that meets setup, or the earliest that meets hold, in time from the clock edge at the block's clock pin;
- an output's figure is its arrival, latest and earliest.

The figures of the model must equal the block's within **3 ps**. A port that is missing from either side, a corner whose files are missing, or a session that did not finish fails the check. Paths that end on a ``set_max_delay`` or cross between the two clocks are printed as ``INFO`` and not judged, for the reason given above. The check also prints each clock pin's capacitance and the model's insertion delay at zero input slew, beside the earliest and latest clock arrival at the block's registers.

Results on the routed database of closing run closure_f (runs/signoff_closure_f.rst), 1,438 ports, 1,334 input figures and 1,354 output figures for each side:

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output max
     - Output min
     - clk_core pin, model insertion
     - clk_fab pin, model insertion
     - Verdict
   * - SS
     - -0.69 ps
     - -0.01 ps
     - +1.09 ps
     - -0.56 ps
     - 2.50 fF, 242.7 to 298.4 ps
     - 5.70 fF, 38.1 to 44.1 ps
     - PASS
   * - TT
     - -0.51 ps
     - -0.01 ps
     - +0.53 ps
     - -0.34 ps
     - 2.69 fF, 193.8 to 234.8 ps
     - 5.89 fF, 30.7 to 35.7 ps
     - PASS
   * - FF
     - -0.57 ps
     - -0.01 ps
     - +0.46 ps
     - -0.28 ps
     - 2.99 fF, 163.2 to 207.1 ps
     - 6.19 fF, 27.0 to 31.3 ps
     - PASS

Each difference is the worst of its column, model minus block. The block's registers see clk_core between 230.6 and 313.4 ps at SS, against the model's 242.7 to 298.4 ps at its clock pin.

On release 1.3's patched layout (closing run closure_g, runs/signoff_closure_g.rst) the check passed again with the same worst figures in every column but the SS and TT output maximum, which read +1.10 and +0.54 ps, both at ``flow_credit`` rising. On release 1.4's layout (closing run closure_h, runs/signoff_closure_h.rst) it passed at every corner, with worst input setup, input hold, output maximum and output minimum of -0.74, +0.01, +0.97 and -0.54 ps at SS, +0.87, +0.01, +0.52 and -0.38 ps at TT, and -0.55, +0.01, +0.50 and -0.27 ps at FF. The clock pin columns were not read again for that run. On release 1.5's layout (closing run closure_j, runs/signoff_closure_j.rst) it passed at every corner, with worst input setup, input hold, output maximum and output minimum of +1.12, -0.01, +1.03 and -0.51 ps at SS, -0.46, -0.01, +0.52 and -0.34 ps at TT, and -0.35, -0.01, +0.48 and -0.30 ps at FF; the clock pin columns were not read for it either.

``make check-model-case`` runs the check on ``tests/cases/checks/model_bad.v``, a block of four flops, with a model whose ``data_in`` setup arc was moved 20 ps late by hand. The check must report ``FAIL SS input setup data_in rise`` (it reads 20.0 ps) and ``MODEL FAIL``, and it must also fail when the FF model is missing. The case needs no routed database.

What the check leaves out
-------------------------

The check compares the model with the timer that wrote it, on the same extraction, so it shows that the model was written at the right corner, from the right SDC and without driving cells, and that it holds every port. It does not show that a different timer would agree. Timed once by OpenSTA at SS instead, route_release's routed block differed from the model by more than 3 ps at 30 of its 5,376 port figures, all with the model the tighter, by up to 19.8 ps on hold (``ahb_haddr``) and 13.2 ps on setup (``rsp_tuser``). The two timers take different delays for some complex cells, an AO332x1 with two inputs on one net among them. That run is not part of make.

The check judges no arc through an SRAM against a real memory, no path that the model cannot hold (resets and crossings), and no mode but ``func``. Slew and capacitance limits in the model are not compared.
