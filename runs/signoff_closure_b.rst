Closing run closure_b (failed: register clock-pin slew at TT)
=============================================================

Run ``closure_b`` is ``make signoff SIGNOFF_ARGS='--record -j 8'`` from a
clean checkout of commit df39fab, with ``build/`` an empty folder: the flow
of trial t9 (``runs/closure_trials.rst``) with the route fault of t8 fixed.
The pending list was empty. The run's flow repeated t9's layout, and
``make grt`` in the same checkout ended with 0 congested gcells and exit
status 0.

The machine that ran it was replaced before the run's reports were
committed, so this record gives the lines and figures that were read from
the run's console and reports at the time; the report files themselves are
gone. The layout is the one that the same commit's flow rebuilt in the next
session (its ``tree_trials.txt`` and routed timing match t9's), and the
clock-pin figures below that name a probe come from that rebuild.

.. image:: route_closure_b.png
   :width: 360

The picture is ``flow/layout_picture.py`` on that rebuilt final DEF: the L and
its notch, the 22 macros, cell density, and the 1,438 signal pins in the
colours of their port groups.

Verdict
-------

SIGNOFF FAIL: 27 checks passed and one failed, ``clocks``:

.. code-block:: text

   FAIL  clocks
         slew/func/TT  fail 64.819 ps (at most 60), u_place.stage_data[2381]$_DFF_P_/CLK
         slew/shift/TT fail 64.819 ps (at most 60), u_place.stage_data[2381]$_DFF_P_/CLK
         4 of 22654 register clock pins over

Every other group passed, ``drc``, ``lvs``, ``ir``, ``gatesim``,
``mutants``, ``slack`` and ``electrical`` among them, and so did every own
check: RULES, CLOCK, VT, SCAN, XPROP, ABSTRACT and MODEL PASS.

Cause
-----

The four pins are the clock pins of ``u_place.stage_data[2381]``,
``[2374]``, ``[2358]`` and ``[2401]``, on leaf ``clknet_leaf_4__027472_``
under the clock gate ``u_place.g_stage[4].u_gate``. A probe with OpenROAD on
the rebuilt layout's DEF and SPEF, with the kit's TT and SS libraries, gave:

- The leaf's BUFx12f sat at (373.4, 155.3) um and drove 58 registers:
  54 in a column at x 373 to 378 um, y 137 to 179 um, and these 4 at
  x 413 to 418 um, 44 um away.
- Its wire (29.9 fF of 57.6 fF) runs up M7 along the column and across M6 to
  the four. The driver's output slew was 45.0 ps at TT; the four far pins
  read 63.9 ps at TT and 76.6 ps at SS. The tree builder's estimate had given
  this leaf 61.1 ps at SS, since it prices every clock wire at M6's
  resistance.
- The next leaf read 54.6 ps at TT. The slowest pin of each of the 809 nets
  that clock registers read 1.20 to 1.39 times slower at SS than at TT, least
  on this leaf, whose slew is mostly wire.
- A larger driver alone was not enough: BUFx16f gave 58.9 ps and BUFx24
  56.6 ps at TT on the same wire.

The previous closing run (commit d816091) read 53.6 ps; its tree was the
plain setting, which t9's tree trials no longer choose.

Next fix
--------

The route stage now takes each leaf whose slowest register clock pin is over
66 ps at SS on the extracted wires: registers beyond 30 um of the driver go
onto a buffer of their own, the driver goes one size up, and hold is repaired
again (trials t10 to t12 in ``runs/closure_trials.rst``, commits b839709 and
e2a6ef2).
