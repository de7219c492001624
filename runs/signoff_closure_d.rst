Closing run closure_d: hold at an input port
============================================

Closing run ``closure_d`` was ``make signoff SIGNOFF_ARGS='--record -j 8'``
from a clean checkout of commit dfad2a9, the flow of trial t19 with 12 ps of
hold on the extracted wires (``runs/hold_recovery.rst``), with an empty
``build/``. ``make grt`` passed in the same checkout (0 congested gcells).
The flow's own timing on the final extraction read +39.6 ps of setup over
every path group at SS and +11.1 ps of hold at FF, with 1,766 hold cells and
14,931.7 um2 of cells.

Sign-off's slack check failed on one end, in both modes::

    FAIL  slack        34 of 36 items passed, 1140 s
        fail hold/func/FF: -0.003961 ns (at least 0), ack_handle[5] to u_drain.ack_handle_q[5]$_SDFF_PP0_/D; 1 of 50415 endpoints miss, by 0.003961 ns in all
        fail hold/shift/FF: -0.003961 ns (at least 0), ack_handle[5] to u_drain.ack_handle_q[5]$_SDFF_PP0_/D; 1 of 50423 endpoints miss, by 0.003961 ns in all

The run was stopped there, after 18 checks had finished. Lock, size, design,
structure, crossings, placement, bench, coverage, grid, equiv, rtl,
electrical, parasitics, corners, lvs, power and gatesim passed; mutants,
macros, routing, ir, drc, clocks, sdc, constrained and exceptions had not
finished, and the project's own checks did not run.

Cause
-----

The input delays of ``func.sdc`` count from a reference register's clock
arrival (``at_mean_arrival``, the register nearest the mean). Sign-off's
path starts the input delay at that register's early arrival with the 0.95
derate, 190.1 ps at FF, and the capturing flop is clocked at 218.0 ps. The
flow's timer, on the same final database with sign-off's own FF extraction,
starts it at 207.4 ps and reads +13.2 ps, so it judges every input port's
hold 17.3 ps better than sign-off does. Closure_c had kept 20 ps on global
routes, which hid the difference. With 12 ps, 87 ends behind ports other
than ``rsp_tdata`` and 149 of ``u_place.stage_data[0]`` read under 28 ps in
the flow's timer.

Fix
---

The hold step now asks 18 ps more of every end that an input port reaches
(``hold_port_extra``, commit 4a0b069), at each stage, so that such an end
leaves the flow at 30 ps or more and sign-off at about 12 ps. The next
closing run is ``closure_e``.
