First whole sign-off run
========================

We ran ``signoff run signoff/rpb.toml`` in full, in both modes, on the
routed database of ``route_final`` (71,043 cells, RTL of commit 87e2897). It
took 44 minutes with eight cores. The verdict was SIGNOFF FAIL: thirteen
checks failed only because their rows in ``signoff/pending`` still said
that the flow ended at placement, and ten were open on real misses.

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 1430 s
           fail pending/*: nothing fails under the pending row rpb:ir: remove the row
   OPEN  slack        33 of 36 items passed, 659 s
           fail hold/shift/SS: -0.19092 ns (at least 0), u_regs.u_slave.request$_DFF_P_/QN to
           u_regs.u_request_sync.sync_stage1$_DFF_P_/D; 21 of 50423 endpoints miss
   OPEN  drc          3 of 4 items passed, 2430 s
           fail rule/V7.M7.EN.1: 16434 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   OPEN  electrical   6 of 13 items passed, 656 s
           fail slew/func/SS: 6 pins over; worst rebuffer20807/A 0.515 ns (at most 0.32)
           fail port_buffers: 70 ports meet logic with no buffer or pad between

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +53.5 / +175.8 / +231.6 ps
   * - Hold slack, func, SS / TT / FF
     - +12.4 / +3.9 / +0.6 ps
   * - Hold slack, shift, SS
     - -190.9 ps (21 endpoints)
   * - Clock latency / skew (sign-off's measure)
     - 300 ps / 41 ps
   * - Clock-pin slew, typical
     - 37.8 ps
   * - Static IR drop
     - 1.53% (10.7 mV)
   * - Power on the workload
     - 278.6 mW, of which 226.5 mW macros
   * - Router violations
     - 0
   * - DRC markers beyond a stock block's
     - 16,434 (V7.M7.EN.1)
   * - Synthesized cells
     - 71,021

Equivalence with the synthesized netlist and with the RTL, LVS, the grid,
antennas, placement, macros, corners and parasitics all passed.

Causes and next steps
---------------------

The shift-mode hold misses are the register handshake's request into its
synchronizer. In shift mode both clocks are the same 100 MHz clock, so the
crossing is timed as one clock, and the flow repaired hold only in the
functional mode. The flow's hold repair must also read the shift mode.

The DRC markers sit on the power grid's via stacks from M7 to M9, where the
stack's M7 pad does not enclose the V7 cut on two opposite sides. The stacks
need a wider M7 pad or a cut pitch that keeps the enclosure, which must also
stay clear of the reserved M6 and M7 tracks.

The slew misses are a handful of repair buffers driving long nets, and the
port buffers are missing on 70 inputs and outputs: the flow needs a
``buffer_ports`` step before placement.

The register run failed on every netlist as on the RTL. That was the bench's
landing-history ring, fixed after this run, so gate simulation and coverage
have to be run again. The mutants check stopped before any mutant, because
the unmutated workload run fails on the RTL as Yosys reads it.

The project's own clock check on the same database gave 84.6 ps of skew and
352.3 ps of insertion at SS (limits 80 and 350), against sign-off's 41 ps and
300 ps, because it takes the spread over every register and macro clock pin,
where sign-off's figures count the registers alone. The macros hang on the
register tree by buffer chains and arrive up to 356 ps, so they set both
figures of our own check. The project's rules report still fails on the grid's pads next to the
reserved M6 tracks and on 427 short clock trunk shapes off M6 and M7.
