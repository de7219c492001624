ECO trial eco_trial
===================

Run ``eco_trial`` is the first use of the metal-only ECO stage on a routed
database with spare cells. Its start is the routed and final stages of run
``spares`` (final stage stamp 747c84fd71e32fa6), the first build of the flow
with spare clusters, copied into our build folder. That build's final folder
was later stamped again (0eeec129b21639f3) with the same database and DEF,
byte for byte. The change is
``tests/cases/eco_admit_invert.txt``: a spare inverter between the CTRL
register's bit 0 (``admit_enable``) and the admission unit, so that the bit
becomes a stop bit while its readback and its scan path stay as they are. It
is a trial of the mechanics, not a fix that the release takes, and the RTL has
no matching patch. The commands were, at commit 6833fe9::

    make eco ECO_CHANGE=tests/cases/eco_admit_invert.txt ECO_FROM=build/rpb/final
    make check-eco ECO_FROM=build/rpb/final
    signoff run signoff/eco_trial.toml --only slack --out build/signoff/eco_slack -j 4

The stage was first developed on a scratch copy of closure_e's final database,
into which two clusters had been put by hand in place of fill. That copy is
not kept.

Result
------

The stage took the inverter of cluster 073, 2.8 um from the middle of the
change's two pins, and routed three nets again with 0 router violations, in
71 s to its report and 101 s with the GDS:

.. code-block:: text

   Spare cells used
     change               kind   spare                  master                      x_um      y_um from_pins
     admit_invert         inv    spare_073_inv_0        INVx1_ASAP7_75t_R        132.624   163.890       2.8

   Nets whose wires were destroyed and routed again: 3
     spare_073_tie
     _021396_
     eco_admit_invert_y

   Slack of the paths through the touched pins, in ps: setup at the slow corner, hold at the fast one
     pin                                                setup_before    setup_after    hold_before     hold_after
     rebuffer25862/A                                           155.5          102.4          114.6          134.9
     spare_073_inv_0/A                                             -          102.4              -          134.9
     spare_073_inv_0/Y                                             -          102.4              -          134.9
     u_regs.u_core.admit_enable$_SDFFE_PP1P_/QN                155.5          102.4           30.9           26.2

   Block: setup 26.8 ps at the slow corner (26.8 before), hold 12.0 ps at the fast corner (12.0 before)

   Nets whose wires differ from the start: 6
     _021396_ (changed)
     clknet_leaf_10_clk_core (changed)
     clknet_leaf_3_clk_core (changed)
     clknet_leaf_9_clk_core (changed)
     eco_admit_invert_y (new)
     spare_073_tie (changed)

Sign-off's frozen check and our rules report passed on the result, and so
did sign-off's slack check (setup at SS +31.0 ps and hold at FF +9.1 ps in
func, the worst ends far from the change), in 907 s:

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 417 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6
   PASS  slack        36 of 36 items passed, 907 s
         setup/func/SS 0.031035 ns (at least 0), rst_core_n to u_reset.u_core.u_sync.sync_stage1$_DFF_P_/D
         hold/func/FF 0.009137 ns (at least 0), u_buffer.write_data[364]$_DFF_P_/QN to u_buffer.g_bank[1].g_half[1].u_ram.u_macro/wd_in[108]
   PASS tracks M6: 0 of 567736 shapes on or too close to the 1396 reserved tracks (phase 3 of 4, pitch 0.064 um)
   PASS tracks M7: 0 of 414691 shapes on or too close to the 1815 reserved tracks (phase 3 of 4, pitch 0.064 um)
   PASS clock clk_core: 0 trunk shapes off M6/M7 on 347 trunk nets (829 leaf nets exempt)
   PASS padding: 0 sides without a free site, of 43783 flip-flops, clock gates and cells of 4 or more inputs
   RULES PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (run ``spares``)
     - After the ECO
   * - Cells, fill included
     - 409,458
     - 409,458, none moved, resized, added or removed
   * - Setup through the changed path at SS (flow's timer, extracted)
     - +155.5 ps
     - +102.4 ps
   * - Hold at the register's QN at FF (flow's timer, extracted)
     - +30.9 ps
     - +26.2 ps
   * - Worst setup at SS / hold at FF of the block (flow's timer, extracted)
     - +26.8 / +12.0 ps
     - +26.8 / +12.0 ps
   * - Setup at SS / hold at FF in func (sign-off)
     - not run here
     - +31.0 / +9.1 ps
   * - Router violations
     - 0
     - 0
   * - Wiring faults (opens, dead ends, loops)
     - 4 loops of M1 on three clock leaves
     - 0
   * - Nets with changed wires
     -
     - 6 (3 destroyed and routed again, 3 clock leaves)

Findings
--------

The router opened the four loops of M1 that the routed stage had left on
``clknet_leaf_3``, ``9`` and ``10`` of ``clk_core``, though the stage did not
destroy their wires. Their metal changes with every ECO on this database, and
the clock check must follow each fix. The router did not report a pin without
access, so the stage's second round for such nets did not run.

The stage's timer read the block's worst setup end (``rst_core_n`` into its
synchronizer) at +26.8 ps on the start, where the routed stage of run
``spares`` wrote +35.0 ps for all paths on the same database. Both figures
come from the same extraction rules and constraints, and the cause was not
analysed. Before and after in the table come from one session, so the
difference does not enter the comparison.

A rerun of ``make eco`` with the committed stage wrote a DEF equal to the byte
to the one that the frozen check judged.

A change whose middle lies in the transport's notch,
``tests/cases/eco_far_bad.txt``, stopped the stage before any edit, as it
must (``make eco ... BUILD=build/eco_case``, exit status 2)::

    Error: eco.tcl, 362 eco: change far_invert: no free inv spare within 50 um of (330.0, 268.4) um

On closing run closure_f
------------------------

The same change was then made once on the release candidate, the final
database of closing run closure_f (commit c262f5e), from a checkout of its
own at commit d666a1f whose build folder holds only the ECO::

    make eco ECO_CHANGE=tests/cases/eco_admit_invert.txt ECO_FROM=<closure_f's build>/rpb/final
    make check-eco ECO_FROM=<closure_f's build>/rpb/final

The pins of the change have the same names in that database, since its
placement stage wrote the same netlist as run ``spares``. The stage took the
same spare, rerouted three nets with 0 router violations, and took 76 s to its
report and 111 s with the GDS. The router also changed the wires of twelve
nets it was not asked to touch, five clock leaves among them:

.. code-block:: text

   admit_invert         inv    spare_073_inv_0        INVx1_ASAP7_75t_R        132.624   163.890       2.7
   Nets whose wires were destroyed and routed again: 3
   rebuffer25862/A                                           116.7           65.1          145.3          167.4
   u_regs.u_core.admit_enable$_SDFFE_PP1P_/QN                116.7           65.1           39.4           35.4
   Block: setup 53.7 ps at the slow corner (53.7 before), hold 13.8 ps at the fast corner (13.8 before)
   Nets whose wires differ from the start: 15

Sign-off's frozen check, from ``signoff/eco_trial.toml`` with its own
``--out``, kept the base layers and the placement and passed in 413 s, and
our rules report passed on the ECO's layout:

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 413 s
   base_layers: 0 changes; placement: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=15
   RULES PASS

Sign-off's slack was not run on this ECO build. The change is not in the
release: ``make signoff`` never runs the ECO stage, and the release's layout
is closure_f's final database as routed.

Not checked
-----------

The trial's function was not simulated, and no patched RTL or equivalence
proof was made for it. Sign-off's slack on the start database was not run by
us, so the table has no sign-off figure before the change. Sign-off's other
checks (routing, DRC, LVS, clocks and electrical) and our clock check were not
run on the ECO build, though the three clock leaves above changed.
