Speed trial at 833 and 909 ps
=============================

The plan's faster speed grade closes the same block at about 1.2 GHz at SS
on a new base layout, and this trial sets its frequency. We synthesized
release 1.3's RTL (the copy that ``make eco-src`` patches) with the
release's synthesis settings and ``clk_core`` at 833 ps and at 909 ps,
placed each on the frozen floorplan with scan flip-flops, clock gates,
spares, the 5% derates and the uncertainty in, and took each to global
route. A third run at 1000 ps through the same targets is the reference.
Port budgets, uncertainty and the 1 ns bound on crossings and resets stay in
absolute time, as the plan says, so the trial's constraints are
``constraints/func.sdc`` with the one ``create_clock`` line changed.

The commands, run at commit 88b5013 with 4 threads. ``make speed-trial``
exits 1, because the global route stage fails on overflow once its database
is saved, as it does at both periods here:

.. code-block:: sh

   make speed-trial                            # 833 and 909, to global route
   make speed-trial-1000 SPEED_PERIODS=1000    # the reference
   make speed-trial-833 SPEED_STAGE=cts        # the tree, beyond the asked stages
   make speed-trial-909 SPEED_STAGE=cts
   make speed-paths-833                        # path classes at each stage
   make speed-paths-833 SPEED_PATH_STAGES=cts

A clean clone of commit 9bc133f repeated both trials to global route and the
tree stage, and every stage's timing report came out the same, the 833 ps
global route's DEF line for line.

Every figure here comes before detailed routing and extraction, and all
but the last two rows of the first table come before a clock tree, with ideal
clocks. They are estimates. The fakeram macros have one timing view for
every corner, so their figures are estimates as well.

Figures
-------

WNS and TNS are setup at SS over ``clk_core``'s endpoints, in ps. Area is
the placed standard cells and macros as the router reports it, and the SLVT
share is counted by ``checks/vt_share.py`` over the cells of each stage's
DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - 833 ps
     - 909 ps
     - 1000 ps (reference)
   * - Synthesized cells, cell area (um²), SLVT
     - 71,858, 11,393.1, 6.1%
     - 71,259, 11,367.0, 2.4%
     - 71,877, 11,428.6, 2.4%
   * - Synthesis's own estimate of the worst slack
     - -160.1
     - -309.1
     - -136.4
   * - Global placement, no repair: WNS, TNS, failing ends
     - -69.5, -548.8, 33
     - -12.4, -20.5, 2
     - -18.7, -43.4, 4
   * - Placement, before its setup repair: WNS, failing ends
     - -171.0, 531
     - -86.0, 22
     - -30.9, 5
   * - Placement, after repair: WNS, TNS, failing ends
     - -9.9, -11.5, 2
     - +14.0, 0, 0
     - +69.2, 0, 0
   * - Placement: SLVT, area (um²)
     - 5.8%, 64,394
     - 7.1%, 64,384
     - 4.3%, 64,704
   * - Global route, first route before repair: worst slack of every group
     - -46.7
     - +8.9
     - -57.9
   * - Global route, after repair: WNS, TNS, failing ends
     - +12.5, 0, 0
     - +29.5, 0, 0
     - +66.6, 0, 0
   * - Global route: SLVT, area (um²), overflow
     - 6.3%, 64,417, 1 gcell
     - 9.0%, 64,410, 1 gcell
     - 4.3%, 64,731, 0
   * - Clock tree stage, propagated clocks, after repair: WNS, TNS, failing ends (both modes counted)
     - -7.5, -220.7, 80
     - +24.0, 0, 0
     - not run
   * - Clock tree stage: reset input into its synchronizer, SLVT
     - +21.2, 8.8%
     - not kept, 5.9%
     - not run

The global route stage's report at 833 ps (``build/rpb/speed_833/grt/timing.txt``)
and the tree stage's worst ends (``build/rpb/speed_833/cts/worst_ends.txt``)::

   clock clk_core wns      12.5 ps  tns         0.0 ps  failing      0 of  50923 endpoints
   clock clk_fab  wns     390.1 ps  tns         0.0 ps  failing      0 of    171 endpoints

   u_reset.u_core.u_sync.sync_stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  959.97  938.83   21.15 (MET)
   u_drain.u_output.spare_count[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1036.86 1044.36   -7.49 (VIOLATED)
   u_drain.u_output.head_side[3]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1037.07 1044.47   -7.40 (VIOLATED)
   u_drain.u_output.head_data[459]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1037.19 1044.07   -6.88 (VIOLATED)

At placement, "before its setup repair" is the repair's own first line,
after the scan stitch, the spares and the electrical repair. Its worst end
at 833 and 909 ps is a ``scan_out`` port, which the functional mode times
against the 500 ps budget of any other port. The first global route's worst
slack is read before the stage's electrical repair too, which explains the
reference's -57.9 ps: its setup repair started at +43.8 ps once the
electrical repair had run. Synthesis's estimate counts wires by fan-out
alone and names ``drn_tready`` into the drain's output register as the
latest path at every period. We did not find why it reads 909 ps worse than
833 ps.

The one overflowed gcell at 833 ps lies at (321.5, 95.8) um, at the mouth of
the lower leg's middle gap beside bank 2's pins, where 22 of 22 horizontal
tracks are taken, 8 of them by the lower leg's read fold. At 909 ps it lies
at (206.9, 271.9) um, 13 vertical tracks for 12. The reference routed
without overflow, so both come from the repair buffers that the shorter
periods add.

.. image:: speed_trial_833_grt.png
   :width: 420

The picture is the 833 ps trial's global route: macros in green, cell
density in blue and the overflowed gcell in yellow.

Path classes at 833 ps
----------------------

``make speed-paths-833`` lists every endpoint under 150 ps with its worst
path, point by point, and ``flow/speed_paths.py`` puts each path in one
class: resets first (from ``rst_core_n`` or the reset unit), then ports,
crossings, the macros by leg, and then the unit whose logic launches the
path (the read table's flops, which every unit reads, go by the end).
"Under 50" counts the ends that the tree and extraction can take below zero.
From global route to the tree stage the classes' worst ends lost 9 to 41 ps,
and ``ports_open``'s output paths 97 ps.
The tree-stage column re-times the stage's database at SS with the
sign-off helper's port reference in one session. It found 5 failing ends
where the stage's own report, with the flow's reference picks in both
modes, found 80, and both put the worst at -7 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Global placement: failing, worst
     - Placement: worst
     - Global route: worst, ends under 50
     - Tree stage: worst, ends under 50
   * - Resets
     - 0, +29.6
     - +24.5
     - +100.5, 0
     - +3.9, 2
   * - Ports
     - 24, -69.5
     - +12.5
     - +20.0, 36
     - -7.0, 664
   * - Register crossings
     - none under 150
     - none under 150
     - none under 150
     - none under 150
   * - Far leg SRAMs
     - 0, +31.0
     - +75.7
     - +74.9, 0
     - +34.0, 6
   * - Other SRAM paths
     - 6, -48.8
     - -9.9
     - +12.5, 12
     - +3.3, 49
   * - Allocator check and grant
     - 2, -15.7
     - -1.5
     - +18.6, 4
     - +2.2, 30
   * - Chain build and publish
     - none under 150
     - +16.5
     - none under 150
     - none under 150
   * - Credits and receiver-not-ready
     - 1, -7.1
     - +31.6
     - +19.4, 3
     - +2.0, 4
   * - Match decision and claim bypass
     - 0, +117.0
     - +22.3
     - +84.5, 0
     - +56.6, 0
   * - Placement delay line and write staging
     - 0, +105.0
     - +80.2
     - +86.8, 0
     - +93.4, 0
   * - Drain scheduler and credit loop
     - 0, +40.5
     - +43.1
     - +38.2, 5
     - +26.6, 15
   * - Free engine
     - 0, +114.8
     - +60.5
     - +63.8, 0
     - +51.6, 0
   * - Registers and counters
     - 0, +40.9
     - +37.1
     - +32.8, 2
     - +17.6, 16

The worst path of each class within 60 ps at the 833 ps tree stage, with
its cells after the launching register or port (buffers and inverters among
them), their delay and the wire delay, in ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Start and end
     - Slack
     - Cells (buffers)
     - Cell delay
     - Wire delay
     - Start to end (um)
   * - Ports
     - ``u_buffer.write_select[4]`` to ``scan_out[11]``
     - -7.0
     - 5 (4)
     - 180
     - 60
     - 236
   * - Credits
     - ``u_admit.u_queue.head_malformed`` to ``u_admit.u_credits.held_pending[6]``
     - +2.0
     - 15 (4)
     - 594
     - 46
     - 195
   * - Allocator
     - ``u_admit.u_queue.head_need[0]`` to ``u_admit.ids_used[6]``
     - +2.2
     - 23 (8)
     - 611
     - 49
     - 178
   * - Other SRAM paths
     - ``u_match.u_read_context`` ``rd_out[15]`` to ``u_place.wr_next_bank[0]``
     - +3.3
     - 15 (4)
     - 497
     - 20
     - 56
   * - Resets
     - ``u_reset.u_core.ports_open`` to ``drn_tvalid``
     - +3.9
     - 3 (1)
     - 131
     - 50
     - 172
   * - Ports
     - ``drn_tready`` to ``u_drain.u_output.spare_count[2]``
     - +5.6
     - 8 (2)
     - 211
     - 16
     - 67
   * - Registers
     - ``u_regs.u_core.g_counter[10].count[1]`` to ``count[31]``
     - +17.6
     - 22 (0)
     - 639
     - 3
     - 5
   * - Ports
     - ``u_admit.pub_report`` to ``flow_pub_valid``
     - +19.4
     - 5 (3)
     - 216
     - 28
     - 133
   * - Drain
     - ``u_drain.slot_limit[2][2]`` to ``u_drain.refresh1_id[3]``
     - +26.6
     - 16 (3)
     - 594
     - 3
     - 32
   * - Far leg SRAMs
     - bank 4 ``rd_out[251]`` to ``u_buffer.hub_data[251]``
     - +34.0
     - 4 (2)
     - 339
     - 117
     - 386
   * - Free engine
     - ``u_free.aged[44]`` to ``u_free.aged[7]``
     - +51.6
     - 23 (3)
     - 606
     - 2
     - 14
   * - Match
     - ``u_match.claimed_row4[15]`` to the placement's clock-gate enable
     - +56.6
     - 9 (1)
     - 330
     - 84
     - 315

Wire is under a tenth of the long logic paths, which are chains of 15 to
23 cells where synthesis wrote a priority search or an adder as a chain. It
is a fifth to over a quarter of the far leg's read, the ``ports_open`` and
``scan_out`` outputs and the match's path into placement.

The worst paths of each class, their cause, and what would close them at
833 ps with every latency at the ports as it is:

**Ports.** Three kinds of end. ``drn_tready`` has 500 ps of input budget, so
about 280 ps are left for the port buffer, the AND that makes ``taken``, the
fan-out of the head's load select into 512 data and 91 sideband bits and the
credit count. At global route the worst is ``drn_tready`` into
``u_drain.credits[3]``: 10 cells, 221 ps of cells and 20 ps of wire, 170 um.
In the RTL the head register's source mux takes ``load_from_spare``, which
depends on ``taken``, although the source is fixed by ``spare_empty`` alone
whenever the head loads. Selecting on ``spare_empty`` and letting
``drn_tready`` reach only the head's clock-gate enable, the FIFO pointers and
the credit count, with the credit count computed for both values of
``taken`` and picked last, is logic restructured inside its stage. The
second kind is ``scan_out`` in the functional mode (worst -7.0 ps at the
tree, from ``u_buffer.write_select[4]``, 236 um from its pin): the stitch
ends a chain on any flop, so ending each chain on a flop near the left edge
closes it by the scan order, a floorplan change. The third kind is the
drain's outputs (``head_data`` into ``drn_tdata``, +35.5 ps at the tree, 512
ends) and ``flow_pub_valid`` (+19.4 ps, 133 um from its register), which
sizing and keeping the registers by their pins close.

**Resets.** The reset input into its synchronizer is bounded at 1 ns from a
500 ps input delay that counts from the mean clock arrival, so it does not
depend on the period but on the tree: +21.2 ps in the flow's report of the
833 ps tree stage, against +45.2 ps at release 1.3's sign-off. The register ``ports_open`` drives
``drn_tvalid``, ``desc_ready``, ``rsp_tready`` and the ``flow_`` outputs
through one gate each, from 172 to 180 um away: +3.9 ps at the tree into
``drn_tvalid``, three cells. A copy of ``ports_open`` by each pin group, a
duplicated register, closes it.

**Register crossings.** No crossing path came within 150 ps of its 1 ns bound
at any stage. They do not depend on the core period.

**Far leg SRAMs.** The far leg has room, as the plan's budget says. The worst
read at the tree is bank 4's ``rd_out[251]`` into ``hub_data[251]``, +34.0
ps: four cells, 339 ps of cells and 117 ps of wire over 386 um, after the
macro's 240 ps access. The worst write is ``write_data`` into bank 4 at
+74.9 ps at global route, eight buffers and 122 ps of wire over 404 um.
Sizing alone holds both.

**Other SRAM paths.** Two spine macros feed long logic in the cycle of their
access. The QP context's ``rd_out`` reaches ``u_match.near2`` in 16 cells
(+13.2 ps at global route, +3.6 at the tree), because ``near2`` tests that
the upper 18 bits of ``psn1 - start`` are zero, and synthesis builds the
24-bit subtraction as a chain of full adders. The same test is
``psn1[23:6] == start[23:6]`` when the low six bits don't borrow, and
``psn1[23:6] - 1 == start[23:6]`` when they do, and ``psn1[23:6] - 1`` can be
registered beside ``psn1`` from ``psn0``. The macro's data then
passes an 18-bit compare and a 6-bit borrow, logic restructured inside its
stage. The read context's ``rd_out`` reaches ``u_place.next_row`` and
``wr_next_bank`` in 15 cells (+12.5 ps at global route, +3.3 at the tree):
the PMTU from the macro shifts the packet index into a beat index, which then
picks one of 32 segments of the chain that the segment map has just read.
The read table already holds each read's PMTU in flops for the drain, so
taking ``pmtu4`` from those flops by ``id3`` in stage 3, as ``claimed_row4``
already is, leaves the macro only the last packet's length. That moves logic
between existing stages. The lower leg's bank 3 reads into ``hub_data`` at
+24.2 ps at the tree, which sizing holds.

**Allocator check and grant.** At global route the worst is the read-id pool:
``u_reads.g_read[46].state`` into ``u_admit.id_next`` in 18 cells (+18.6 ps),
a 48-way lowest-free search written as a priority chain. At the tree the
worst run from ``u_admit.u_queue.head_need``: the need is rotated by
``start_bank`` through a mux tree, compared with the eight free counts, and
the grant then updates ``ids_used`` (+2.2 ps, 23 cells), ``total_free`` and
1,024 busy bits (488 ends under 150 ps). The check and grant stay in one
cycle. Grants are at least two cycles apart because a new head loads its sizes in the
cycle after the pop, and ``start_bank`` changes only at a grant, so the need
can be rotated in that load cycle and registered (logic moved between
existing stages). The counts and ``ids_used`` can be computed both with and
without the grant and picked by it last, and the lowest free id found by a
tree, both restructured inside their stage.

**Credits and receiver-not-ready.** ``total_free`` and ``head_malformed`` reach
``u_credits.held_pending`` in 15 to 22 cells (+19.4 ps at global route, +2.0
at the tree): the floor compare, the send decision, ``due_next`` and then
``held_pending + (due_next - counted)``. Computing the held count for both
values of the floor compare and of the send decision and picking it last is
restructuring inside the stage.

**Match decision and claim bypass.** No end under 50 ps at any stage. The
worst at the tree, +56.6 ps, runs from ``claimed_row4`` through the claim
decision into the placement's clock-gate enable.

**Placement delay line and write staging.** No end under 50 ps. The worst at
the tree is the landed-beat count ``beats_pending``, +93.4 ps.

**Drain scheduler and credit loop.** The refresh pipeline's landed prefix,
``refresh2_row`` into ``refresh3_limit``, is 22 cells (+38.2 ps at global
route, +28.8 at the tree): a 64-bit first-zero search written as a priority
chain, then the shift by PMTU and the clamp. The refresh pick,
``slot_limit`` into ``refresh1_id``, is +26.6 ps at the tree. The search as a
tree and the clamp compared on the prefix before the shift are restructuring
inside the stage, and a slot's "needs refresh" flag can be registered from
the next slot state, a duplicated register. The credit loop's own ends come
from ``drn_tready`` and are under Ports.

**Free engine.** No end under 50 ps (+51.6 ps at the tree).

**Registers and counters.** The event counters' 32-bit increment is 22 cells
(+32.8 ps at global route, +17.6 at the tree). A registered flag that the low
half is all ones, set from the next count, makes it two 16-bit increments
(a duplicated register). The access capture, ``pending`` into
``access_wdata``, reads +30.6 ps at the tree with four hold delay cells in
front of its D pins. Which hold ends they serve was not traced.

At 909 ps no end fails at global route or at the tree stage, and 50 ends are
under 50 ps at the tree, the worst ``drn_tready`` into the output FIFO's
clock gates (+28.0 ps) and the QP context into ``near2`` (+24.0 ps).

Result
------

Every class that fails or comes within 50 ps at 833 ps has a fix at its
cause inside the cycle bounds: logic restructured inside its stage (the
drain's head select and credit count, the ``near2`` test, the allocator's
counts and id search, the held credits, the refresh prefix), logic moved
between existing stages (the rotated need, the PMTU from the read table),
duplicated registers (``ports_open`` by each pin group, the counters' carry
flag, the refresh flag), a floorplan change (chain ends by the scan pins)
and sizing (the far leg, bank 3, the drain outputs). No class needs a cycle
more, so by the plan's rule the grade is 1.2 GHz. Even as the RTL stands,
the 833 ps trial reached global route with no failing end and the tree stage
with -7.5 ps, and the 909 ps trial met both.

Not checked
-----------

- No trial was routed in detail or extracted, and no sign-off check ran on
  a trial layout, so the figures are estimates. Hold was repaired at the
  tree stage but not judged here.
- None of the fixes above was written or simulated. Each is a proposal from
  the paths and the RTL.
- Both short periods left one overflowed gcell at global route, which must
  be cleared before detailed routing. No floorplan change was tried.
- The tree-stage class counts differ from the stage's own report (5 against
  80 failing ends), as said above. The cause was not traced.
- A path is counted once, in the class of its launching unit, so a path
  from the match into placement counts as the match's.
- We did not find why synthesis's own estimate is worse at 909 ps than at
  833 ps.
