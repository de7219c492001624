Clock check in shift on closing run closure_c
=============================================

The project's clock check (``make check-clock``) times each corner and mode in
an OpenROAD session of its own. On closing run ``closure_c`` (commit e2a6ef2,
``runs/signoff_closure_c.rst``) it passed, but in ``shift`` it printed the
following at SS, TT and FF alike:

.. code-block:: text

   INFO clock shift SS clk_core 15426 sinks without a clock arrival in this mode
   INFO clock shift SS clk_core skew 53.5 ps (u_buffer.g_bank[7].g_half[1].u_ram.u_macro/clk to u_buffer.g_bank[0].g_half[1].u_ram.u_macro/clk), insertion 321.0 ps, 22605 sinks

The skew and insertion therefore covered only the 7,179 sinks that have no
clock gate above them, although the line named all 22,605. The check's comment
put this down to the timer passing no clock edge through a clock gate whose
test enable is held at 1. A query with the router's timer on the same database
and constraints found a rising clock arrival at every register clock pin, for
example 235.5 ps at SS at ``u_drain.g_slot[3].u_gate.u_icg/GCLK``.

Cause
-----

We repeated the check's session on the run's final DEF and SPEF at SS with
``constraints/shift.sdc`` and probed the gate above. ``shift.sdc`` holds
``scan_en`` at 1, and the constant reaches the SE pin of all 127 clock gates
through the scan-enable tree. The kit's ICG has three CLK to GCLK arcs: an
unconditional one for both edges, and two with a falling output only, under
``ENA + !ENA*SE`` and ``!ENA*!SE``. OpenSTA drops an unconditional arc when a
conditional arc between the same pins evaluates to 1. With SE at 1 the first
condition is 1, so only the falling arc is left:

.. code-block:: text

   u_drain.g_slot[3].u_gate.u_icg CLK GCLK constant SE=1
   u_drain.g_slot[3].u_gate.u_icg CLK GCLK when: !ENA*!SE constant SE=1

Only the falling edge of ``clk_core`` then reaches the gate's output (at
5,253.6 ps, the 5,000 ps falling edge plus 253.6 ps) and the registers below it
(``(clk_core v) r ---:--- f 5274.68:5324.90``). The check reads
``arrival_max_rise``, which is ``-INF`` there. All 15,426 sinks without an
arrival are scan flops below the gates. Standalone OpenSTA 3.1.0 on the final
netlist gave the same count. FF is no different from SS and TT (its baseline
log has the same 15,426), because the kit's sequential libraries carry the
same three arcs at every corner.

The router's timer keeps the unconditional arc and disables only the
``!ENA*!SE`` one, which is why the query found every arrival. OpenROAD gives the
same 235.5 ps at that GCLK in ``func`` and in ``shift`` once the case analysis
on ``scan_en`` is removed. The gate itself passes both edges with SE at 1, so
the statement in the check was wrong and the query was right.

Fix
---

The check (commit ec81620) now finds each clock gate's test pin from the
Liberty's ``clock_gate_test_pin`` attribute. Where a gate on a clock tree has
its test pin at 1, the case analysis on the port that holds it (traced back
through buffers and inverters) is released for the session, and a test pin
held at 1 by logic fails. Every sink without a rising arrival now fails in
every mode, and so does any register clock pin that no clock port reaches. The
limits and the judged corner and mode (func at SS) are unchanged. In ``shift``
the check now reports:

.. code-block:: text

   PASS clock shift SS register clock pins: 0 of 22676 reached from no clock port
   INFO clock shift SS case analysis on scan_en released, which held 127 clock gates open
   PASS clock shift SS clk_core arrivals: 0 of 22605 sinks without a clock arrival
   INFO clock shift SS clk_core skew 54.3 ps (u_buffer.g_bank[7].g_half[1].u_ram.u_macro/clk to u_reads.g_read[39].landed[7]$_SDFF_PP0_/CLK), insertion 321.8 ps, over 22605 of 22605 sinks

The new case ``tests/cases/checks/clock_gate_bad`` has one gate held open by
``scan_en``, one closed by its two controls at 0, one whose test pin is tied
high, and one register on no clock. The old check passed it (``CLOCK shift SS
PASS``, with 3 sinks listed in an INFO line). The new check fails it on the
register off the trees, the tied test pin and the 2 of 4 sinks without an
arrival, and it measures the register below the released gate. ``make -f
checks/checks.mk check-cases`` passed with all seven cases failing as expected,
and it fails on this case with the old check.

Results
-------

The fixed check ran on the build of ``closure_c`` with the same final DEF and
SPEF as the closing run (``CLOCK_DEF`` and ``CLOCK_SPEF`` set to that build's
``rpb/final/rpb_top.def`` and ``rpb_top.spef``), in both modes at all three
corners, one corner a call with ``THREADS=1``. It printed CLOCK PASS at each. Figures are for ``clk_core``, the SRAMs'
clock pins included.

.. list-table::
   :header-rows: 1

   * - Corner
     - Shift before: skew / insertion (ps), sinks
     - Shift after: skew / insertion (ps), sinks
     - Func, unchanged: skew / insertion (ps)
   * - SS
     - 53.5 / 321.0, 7,179 of 22,605
     - 54.3 / 321.8, 22,605
     - 54.3 / 321.8
   * - TT
     - 38.3 / 251.8, 7,179 of 22,605
     - 39.5 / 252.9, 22,605
     - 39.5 / 252.9
   * - FF
     - 37.8 / 220.6, 7,179 of 22,605
     - 41.7 / 224.5, 22,605
     - 41.7 / 224.5

Shift now matches ``func`` to the tenth of a picosecond, as it should with the
same tree, wires and derates. ``clk_fab`` (71 sinks, no gate) read the same in
both modes before and after.

Not checked
-----------

The check used the flow's final SPEF at every corner, as the closing run did,
and not sign-off's per-corner extractions. With ``shift.sdc`` as it stands, an
OpenROAD session times no path into a register below a clock gate in
``shift``. For example, ``report_checks`` to
``u_drain.g_slot[0].chain[0]$_DFF_P_/SI`` found no path, and 63.0 ps of hold
slack at SS once ``scan_en`` was released. We did
not look into which other sessions time ``shift`` that way. OpenSTA also reads
a gate's output as 0 when its ENA is held at 0, whatever SE is. No gate is in
that state on this layout, but if one were, the check would fail on its sinks
rather than measure them.
