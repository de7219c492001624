Closing the routed block
========================

These runs take the current netlist (71,043 cells) through the flow to GDS
on the frozen outline of 464.7 by 357.5 um, to clear what the first whole
sign-off run found on ``route_final``. ``route_closing`` carries the fixes
for scan shift hold, the electrical limits, the flow's own timing report and
the clock trunks. ``route_macro_chains`` adds the finer tuning of the SRAM
clock chains, and ``route_macro_lag`` aims those chains 10 ps later. All
three start from the same placement.

Scan shift hold
---------------

Sign-off found 21 endpoints missing hold by up to 191 ps at SS in shift mode,
the register request ``u_regs.u_slave.request`` into the first stage of its
synchronizer and the qualified address and write data behind it:

.. code-block:: text

   fail hold/shift/SS: -0.19092 ns (at least 0), u_regs.u_slave.request$_DFF_P_/QN to
   u_regs.u_request_sync.sync_stage1$_DFF_P_/D; 21 of 50423 endpoints miss

In shift mode the tester drives one clock into both clock ports, so these
crossings are timed as one clock, and the fabric tree (75 ps) launches about
230 ps before the core tree (300 ps) captures. The flow repaired hold in the
functional mode alone, where the crossings carry a bound and no hold check.
The flow now reads the shift constraints as a mode of their own, with slow
and fast scenes beside the functional ones, after the tree is built. Every
later repair, the one on extracted wires included, then sees both modes. The
tree is still built and balanced in the functional mode alone, because with
shift loaded the balancing tried to pull the two trees together (a round of
1,253 changed cells that it then undid).

Timing report of the flow
-------------------------

On ``route_final`` the flow reported -63.8 ps on clk_core where sign-off
found +53.5 ps. After detailed routing the flow extracted the parasitics and
wrote the SPEF, but the router's timer takes an extraction only when it is
handed over or read back, so it kept the estimates of the global routes and
the last report was a global-route figure. The route stage now hands the
extraction to the timer itself and sets each cut layer's resistance first
(V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3), since the
technology LEF has none and sign-off sets the same values.

Electrical limits and port buffers
----------------------------------

Six pins were over the 320 ps slew limit at SS, all on repair buffers that
drive long nets, which only the extracted wires show. The route stage now
repairs on the extracted wires after detailed routing and routes what it
changes again. Fill then goes in and the router clears the decaps' M1.

Sign-off also wants a buffer on every port that switches, and 70 ports met
logic directly. Placement now buffers the ports after the scan stitch
(1,346 BUFx4 cells). The buffering skips the two inputs that case analysis
holds in the functional mode, so ``scan_en`` and ``scan_mode`` get theirs by
an explicit buffer insertion.

Clock trunks off M6 and M7
--------------------------

The rules report found 427 trunk shapes off M6 and M7 on ``route_final``.
They were short M5 jogs, each between two VIA56, where an M6 trunk wire met a
stack of the power grid on its track and stepped down to pass it, for example
on ``clknet_0_clk_core`` at x = 69.4 to 70.0 um. The route stage called the
router's layer constraint for the trunk nets, but it never read the file that
defines that call, so the constraint was never given. With it in place the
rules report shows no trunk shape off M6 and M7.

SRAM clock chains
-----------------

In ``route_closing`` the clock check found 80.7 ps of skew between two SRAMs,
bank 4 (252.8 ps) and bank 5 (333.5 ps), while the registers spread from 285
to 325 ps. Each chain was chosen only by its level in the tree, with a BUFx8
every 40 um, and on chains of 260 to 300 um one buffer more or less moves the
arrival by 30 ps or more. The chains now also try four buffer sizes and four
spacings on the chosen net, within a slew aim at the macro pin, and their
buffers are held from later repairs. The routed arrivals of the macros still
came out 14 ps ahead of the registers on average, because the placement
estimate prices the chain wires slower than they are once routed on M6 and
M7, so ``route_macro_lag`` aims them 10 ps after the registers' mean.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route_final
     - route_closing
     - route_macro_chains
     - route_macro_lag
   * - clk_core setup, flow's report at route (ps)
     - -63.8
     - +16.9
     - +53.2
     - +67.0
   * - Setup, sign-off, func SS / TT / FF (ps)
     - +53.5 / +175.8 / +231.6
     - +21.1 / +121.1 / +173.7
     - not run
     - +63.2 / +167.6 / +219.9
   * - Hold, sign-off, func SS / TT / FF (ps)
     - +12.4 / +3.9 / +0.6
     - +40.8 / +24.3 / +10.1
     - not run
     - +27.6 / +20.9 / +6.7
   * - Hold, sign-off, shift SS / TT / FF (ps)
     - -190.9 at SS
     - +40.8 / +24.3 / +10.1
     - not run
     - +27.6 / +20.9 / +6.7
   * - Hold, flow's report, worst scene (ps)
     - not kept
     - +11.8
     - +11.5
     - +10.7
   * - Pins over the slew limit, sign-off
     - 6
     - 0
     - not run
     - 134 (scan enables)
   * - Ports without a buffer, sign-off
     - 70
     - 0
     - not run
     - 0
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - clk_core skew / insertion, clock check at SS (ps)
     - 84.6 / 352.3
     - 80.7 / 333.5
     - 73.8 / 331.2
     - 50.7 / 327.4
   * - Trunk shapes off M6 and M7
     - 427
     - 0
     - 0
     - 0
   * - SLVT share
     - 5.6 %
     - 5.2 %
     - 5.3 %
     - 5.4 %

The clock check ran at SS, TT and FF in both modes on ``route_macro_lag``
(worst skew 50.7 ps and insertion 327.4 ps, at SS in the functional mode) and
at SS in the functional mode alone on the other two. Sign-off's own clock
figures on ``route_macro_lag`` are 284 ps of latency, 33 ps of skew and
38.7 ps of clock-pin slew at TT. The reserved M6 tracks still fail the rules
report on the grid's pads, as before.

Sign-off on ``route_macro_lag`` found 134 scan enable pins over the slew limit
at SS (worst ``u_buffer.write_data[346]`` at 471 ps), which ``route_closing``
did not have on the same placement. They hang on ``net377``, an INVx2 of the
scan enable tree that drives 16 enables across 160 um, and the router's timer
reads 256 ps there. Cutting every wire over 120 um in the repair on global
routes put in 3,707 buffers and left -192 ps of setup, so that run was
stopped. The route stage now splits the nets of the scan enable tree that span
more than 100 um (145 nets on this placement) before that repair. That route
(``route_scan_split``, the flow of ``route_macro_lag`` with the scan enable
tree also repaired after the tree and after detailed routing) gave
+48.0 ps of setup and +12.3 ps of hold in the flow's report, no router
violation, and 49.7 ps of skew and 326.2 ps of insertion in the clock check
at SS. Sign-off has not been run on it. OpenROAD on its DEF and SPEF, in the
functional mode at SS, still finds 44 pins over the limit (worst 462 ps at the
input of a split buffer and of ``rebuffer781``), so the slew of the scan
enable tree is not closed: the nets above the split ones are now the long ones.

Global route before the tree
----------------------------

``make grt`` failed on ``route_final``'s outline with 5 gcells at the mouth
of the 3 um channel between ``u_match.u_qp_context_high`` and
``u_place.u_seg_map``, on M2. On the frozen outline the same stage, with or
without the port buffers, leaves about 200 gcells over on M3 (212 without
them, 198 with them):

.. code-block:: text

   M3             2334195        558447           23.92%             0 /  2 / 207
   bbox = (165.8700, 114.0000) - (166.4400, 114.5700) on Layer -

209 of those 212 gcells lie within 0.4 um of the centre of an M9 strap, where
the rails' stacks place a VIA34 of 15 cuts, whose M3 pad is 0.76 um wide, on
every second rail. Under each 0.8 um strap, one every 2.05 um, M3 is closed
for vertical wires over the whole height of the block. Placement aimed at 90 %
of the routing capacity instead of 100 % brought the count down to 163 only,
so this stage still fails.

A trial of the grid on a scratch copy of the flow, with the rails' stacks kept
to minimum-width metal on M3 to M7 (``-min_width_layers``), raised the M3
capacity from 2,334,195 to 3,539,045 tracks' worth and left 6 gcells at the
first route and 1 at the second, all at the mouth of the channel above, and
the drop estimate after placement stayed at 0.36 %:

.. code-block:: text

   M3             3539045        600105           16.96%             0 /  0 /  0
   bbox = (221.7300, 199.5000) - (222.3000, 200.0700) on Layer -

The grid and the channel between the two macros are not part of this change,
so ``make grt`` still fails on the committed flow.
