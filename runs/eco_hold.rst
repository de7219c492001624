ECO trial on release 1.2: holding the other nets and the upper masks
=====================================================================

The metal-only ECO stage patches release 1.2's routed database through spare
cells. Sign-off's frozen check must then find the base layers, placement,
pins and outline unchanged, and only the patch's own nets rerouted. This run
reworks the stage so that no other net and no wire on M6 to M9 moves, and
mends its timer, which read a different setup figure from the routed stage
on the same database. The start is release 1.2's final database
(``rpb_top.odb`` and ``.def``, final stage stamp ``a54c25e75095dd39``), and
the commands were, at commit 21adcf5::

    make eco ECO_CHANGE=tests/cases/eco_admit_invert.txt ECO_FROM=<release 1.2 build>/rpb/final
    make check-eco ECO_FROM=<release 1.2 build>/rpb/final ECO_FROZEN_OUT=build/signoff/eco_hold_frozen3
    make eco ECO_CHANGE=tests/cases/eco_scan_dff.txt ECO_FROM=<release 1.2 build>/rpb/final BUILD=build/eco_dff

Other nets rewired
------------------

The stage destroyed the patch nets' wires and ran the detailed router on the
whole block. That router loads the wires that are there but moves them where
it sees a gain, so on closing run closure_f's database it rewired twelve nets
that it was not asked to touch, five clock leaves among them. Wire type FIXED
and ``dont_touch`` do not stop it.

The stage now runs in three sessions. The first makes the change on the start
database and writes the patched DEF, the patch nets and their pins (kept,
new, or lost to another net). ``flow/eco_hold.py`` then writes a scratch DEF
in which every other net is a special net with its wires as special wires,
which both routers take as fixed metal. The scratch session starts from that
DEF, since making nets special in a session read from the database has been
seen to crash. The last session makes the same edits on the start database,
puts the scratch route's wires on the patch nets and writes every output from
there, so the final database keeps all that the start had. ``flow/eco_wires.py``
fails the stage if any other net's NETS entry differs from the start's DEF.

Rerouting a patch net in full on M2 to M5 still changed the upper masks,
because the net lost its old upper wires. The trial's input net (``_021396_``)
had 137 um on M6, and the frozen check failed on it::

    fail layer/M7: 1 changes: _021396_ (VIA67 gone from 41.232 173.2)
    fail layer/V6: 1 changes: _021396_ (VIA67 gone from 41.232 173.2)

So each patch net now keeps its start wires, less the branch to a pin that
left it. That branch is cut back to where it meets the rest, but never above
M5. The scratch route joins the new pins to one kept segment on M2 to M5,
with the rest of the kept wire held as special wires, and the router's own
markers between the two halves of one net are left to the check of the whole
block. A net whose cut lies below M6 and which has no wire above M5 is routed
anew as a whole, since its kept wire could end open there (the scan trial's
tie net did, on M3). On the trial, the branch of ``_021396_`` to
``rebuffer25862/A`` ran on M6, so 60 um of M6, 0.6 um of M7 and 0.8 um of M5
stay as a dead end. The router check reports 17 dead-end markers on it, which
the stage counts apart from violations.

Timer difference
----------------

On the spare layout the stage read the block's worst setup at +26.8 ps where
the routed stage had written +35.0 ps, and on release 1.2 it read +53.7 ps
against the routed stage's +45.1 ps. Both worst paths run from ``rst_core_n``
to its first synchronizer stage through the same cells with the same delays.
Only the input's external delay differs, because it counts from the clock
arrival at a reference register:

.. code-block:: text

   stage's timer, before:  500.00  799.57 ^ input external delay   ...  53.66 slack (MET)
   routed stage:           500.00  808.15 ^ input external delay   ...  45.07 slack (MET)

The SDC's ``at_mean_arrival`` picks that register once, when the SDC is read,
and the routed stage picks it again on the extracted wires with
``port_references``. The ECO stage never called ``port_references``, so it
kept a pick made on a database with no parasitics loaded. The shared
``flow/eco_timing.tcl`` now calls it after every extraction, as the routed
stage does, and writes the SPEF of the plain extraction as that stage does.
Corners, modes, derates, case analysis and propagated clocks were already the
same in both.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed stage
     - ECO, before
     - ECO, after
   * - Worst setup at SS, func (ps)
     - +45.1
     - +45.1
     - +22.4
   * - Worst hold at FF, func (ps)
     - +13.8
     - +13.8
     - +13.8
   * - Setup through ``rebuffer25862/A`` (ps)
     -
     - +116.7
     - +22.4
   * - Hold at the register's QN (ps)
     -
     - +39.4
     - +43.6
   * - Sign-off's setup at SS / hold at FF, func (ps)
     - +45.1 / +11.6 (closure_f's record)
     -
     - +35.3 / +11.6
   * - Nets whose wires differ from the start
     -
     -
     - 3, all of the patch
   * - Router violations
     - 0
     -
     - 0, with 17 dead ends of kept M5 to M7 wire apart

The stage took ``spare_073_inv_0`` and routed three nets in 169 s to its
report and 204 s with the GDS:

.. list-table::
   :header-rows: 1

   * - Net
     - Wire
   * - ``_021396_`` (register QN)
     - keeps 72 of 82 pieces and every wire above M5; the new pin joins it with 25 um of M4 and 4 um of M5
   * - ``eco_admit_invert_y`` (new)
     - routed on M1 to M5, 34 um of it on M4
   * - ``spare_073_tie``
     - routed anew on M1 to M4

.. code-block:: text

   Nets outside the patch whose wires differ: 0
   Patch nets whose wires differ from what the stage put in: 0
     _021396_: 36 36 same (kept on M6 M7)
   PASS  frozen       11 of 11 items passed, 320 s
   base_layers, placement, pins, outline, layer/M6 to M9, layer/V6 to V8: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3
   RULES PASS

Sign-off's slack check passed on the ECO's layout in 821 s, with the worst
setup end on the changed path:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 821 s
         setup/func/SS 0.035319 ns (at least 0), u_regs.u_core.admit_enable$_SDFFE_PP1P_/QN to u_admit.u_credits.held_pending[5]$_SDFF_PP0_/D
         hold/func/FF 0.01163 ns (at least 0), u_place.stage_data[1029]$_DFF_P_/QN to u_place.stage_data[1541]$_DFF_P_/D

The path through the change is now the block's worst setup end. The spare is
an INVx1 driving 35 um of M4 to the buffer, and the register's QN carries the
kept M6 dead end. When the input net was rerouted in full, the same path read
+45.1 ps. The block's figures after the change come from the same session
set-up as the routed stage's.

The final database differs from the start only in the three nets'
connections and wires, the new net, and the patch nets' global-route guides,
which are dropped because the new wires no longer follow them. Every cell,
with its master, place, orientation, placement status (FIRM spares) and
``dont_touch``, is unchanged, and so are the special nets, rows, tracks, pins,
blockages, obstructions, the clock non-default rule and the vias. The design
has no regions or groups.

Spare flip-flop
---------------

``tests/cases/eco_scan_dff.txt`` puts ``spare_006_dff_1`` (SDFHx1) between two
data-hub registers of a scan chain. It is a trial of the mechanics only. CLK
joins ``clknet_leaf_112_clk_core``, SE the neighbours' scan enable, SI the
chain net and D a register's D net, and QN takes over the next register's SI.
Six nets were routed with 0 router violations, and no other net changed. The
clock leaf keeps its 215 pieces, with its M6 and M7 wires, and gains 0.8 um on
M2 and M3. The block's worst setup and hold stayed at +45.1 and +13.8 ps, and
hold at the new flop's QN into the next SI reads +19.9 ps at FF. Our rules
report passed on this layout too, with the leaf among the 830 exempt ones.

Not checked
-----------

Sign-off's routing, DRC, antenna and clock checks were not run on either ECO
layout, so the kept dead end has not been judged by them, and the frozen
check was not run on the scan trial. The
trials were not simulated and have no patched RTL or equivalence proof. The
twelve nets rewired by the old stage were seen on closure_f's database; the
old stage was not run again on release 1.2. A net that keeps wire above M5
and whose cut lies below M6 is not routed anew, and no trial has met one.
