Closure trials: overflow before the tree and insertion delay
============================================================

These trials took the frozen netlist (71,021 cells) through the flow on the
frozen outline to decide two classes of the closure: the global route before
the clock tree that ``make grt`` fails on, and the insertion delay's margin to
its 350 ps limit at SS. Each trial ran the flow at 8 threads, as every run
does, so that the closing run repeats the chosen one exactly (it did: its
placement and routed timing reports are byte for byte those of t3). Insertion
is the latest clock arrival at SS in func over every register clock pin and
every SRAM clock pin, read on the routed DEF and SPEF with OpenROAD, as the
project's clock check reads it. Trial t2 of the scan-tree work
(``runs/case_trees.rst``) is the baseline.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the one before
     - ``make grt`` (gcells)
     - Route stage (gcells)
     - Tree latency at CTS (ps)
     - Insertion, routed (ps)
     - Sign-off setup / hold (ps)
   * - t2
     - baseline (flow of commit c35b604)
     - 6
     - 6
     - 294.1 to 309.9
     - 343.5 (SRAM), 331.3 (register)
     - +17.8 / +12.0
   * - t3
     - slew aim 75 ps at the register clock pins; soft blockages at the mouths of gaps under 5 um
     - 7
     - 14
     - 271.3 to 292.7
     - 312.9 (SRAM), 312.1 (register)
     - +53.9 / +6.5
   * - t4
     - t3, with the lower leg's middle gap 8.24 um in place of 4.13 um
     - 1
     - 2
     - 298.5 to 319.9
     - 347.4 (SRAM), 346.9 (register)
     - +57.6 / -0.02 (fail)
   * - t5
     - t4, with no BUFx4 in the tree's cells (tree stage only)
     - as t4
     - not routed
     - 298.4 to 321.5
     - not routed
     - not run
   * - t6
     - t4, with the spine's gaps 6 um in place of 3 um
     - 1
     - 0
     - 287.8 to 312.1
     - 340.1 (SRAM), 331.2 (register)
     - +57.0 / +1.3
   * - t7
     - t6's placement, SRAM chains aimed no later than the latest register (tree stage on)
     - as t6
     - 0
     - 287.8 to 312.1
     - 337.7 (register)
     - not run

   * - t8
     - t6's floorplan (its placement byte for byte), the tree from three candidate settings (``flow/cts.tcl``)
     - as t6 (1)
     - 0
     - 313.4 latest, 298.2 mean (chosen), against 327.7 and 316.1 plain
     - 317.8 (register, route stage)
     - not run; the route stage first stopped on an open net (below)
   * - t9
     - t8, with four sites of padding each side of every clock gate
     - 0
     - 1
     - 310.4 latest, 299.0 mean (chosen), against 323.5 and 311.0 plain
     - 321.8 (register), 321.0 (SRAM)
     - +74.8 / +7.5
   * - t10
     - t9's tree (route stage only), each leaf over 66 ps at SS on the extracted wires: driver moved to the middle of its registers and one size up
     - as t9
     - 1
     - as t9
     - not measured
     - not run
   * - t11
     - t9's tree (route stage only), each leaf over 66 ps: registers beyond 30 um of the driver on a buffer of their own, driver one size up
     - as t9
     - 1
     - as t9
     - 321.8 (register), 321.0 (SRAM)
     - +74.4 / +0.9
   * - t12
     - t11, with hold repaired again after the leaves
     - as t9
     - 1
     - as t9
     - 321.8 (register), 321.0 (SRAM)
     - flow's own timer: +80.4 / +10.1

The closing run of commit d816091 took t3's settings: it met the insertion
margin with 37 ps and passed sign-off's slack and electrical checks with the
widest hold margin, but its placement still failed ``make grt``
(``runs/signoff_closure.rst``). The flow now takes t9's: t6's floorplan, the
padded clock gates, and the tree chosen from three candidates. ``make grt``
passes on it, and its insertion has 28 ps of margin. The closing run
``closure_b`` repeated it and failed sign-off's clock check on four register
clock pins at TT (``runs/signoff_closure_b.rst``); t10 to t12 treat that on
the same tree, and the flow takes t12's route stage.

Overflow before the tree
------------------------

On t2 (and route_release) the six congested gcells sat at two places: four at
the lower end of bank 0's pin channel, x 321 to 338 um, where it crosses the
4.13 um gap between the lower leg's two bank rows, and two at x 222 um,
y 197 to 200 um, the upper left corner of the QP context's upper macro under
the spine's segment map.

t3 put a soft placement blockage at each open end of every gap narrower than
5 um between facing macros (``flow/mouths.tcl``), 8 um deep. That cleared the
spine corner before the tree. At the lower leg it did not help: with the cells
kept out of the crossing, those of the channel packed in below it (629 cell
centres in the 14 um of channel below the box, against 214 on t1), and the
overflow moved down the channel to the box's lower edge, 7 gcells at x 325 to
336 um, y 82.6 to 84.9 um, vertical, 19 on 18 tracks:

.. image:: closure_t3_grt.png
   :width: 360

The crossing is a routing bottleneck of the fold, not of cell density: the
near column's channel carries bank 2's pins and the lower leg's folded read
data up past bank 0, and the 4.13 um gap carries what crosses the leg. t4
widened the gap to 8.24 um (lower gaps 0.10, 0.30 and 0.60 of the free height,
in place of 0.25, 0.15 and 0.60; the upper row and the outline stay), and the
crossing cleared. One gcell was left at the spine corner, horizontal, 31 on 31
tracks, with ``rsp_tuser[5]`` among its nets: the 3 um gap between the QP
context's upper macro and the segment map lies at the height of the lowest
pins on the notch's left edge, and their nets run west through it. t6 widened
the spine's gaps to 6 um and cleared that too, and its route stage found no
congested gcell at all (which exposed a fault of the route stage, fixed in
commit d816091: it stopped on the missing report). ``make grt`` on t6 still
found one gcell, on M2 near the bottom edge at x 154.5, y 18.8 um, in the hub
(6 on 18 tracks in all, one over on M2 alone):

.. image:: closure_t6_grt.png
   :width: 360

t4 and t6 were not taken for the flow, because their clock trees came out
late (below), and t4 failed hold in sign-off. So ``make grt`` still exits 1 on
the chosen flow, with 7 gcells; detailed routing after the tree finishes with
0 violations. The next step is t6's floorplan (8.24 um middle gap, 6 um spine
gaps, no crossing blockages) with a clock tree whose insertion does not depend
on the placement, and a look at the M2 gcell in the hub.

Insertion delay
---------------

The tree builder's leaves aimed at the libraries' pace, 37.5 ps at the
register pins at SS, and that aim, not the cluster size, bounded the leaves:
on t2, 992 leaves for 22,583 sinks, 23 registers each on average (LPN-0154).
This is why a larger cluster size changed nothing in the last session. With
the aim at 75 ps (under a quarter of the 320 ps limit at SS; the
specification sets no clock-path slew limit) t3 had 809 leaves and the tree's
latency fell by 17 to 23 ps before routing; routed, insertion fell from 343.5
to 312.9 ps, skew with the SRAMs was 51 ps.

Where the delay goes on t3, for the latest register (``g_read[2].landed[59]``,
a read's landed-data row behind its clock gate), rising edge at SS, read on
the closing run's layout, which is t3's:

.. code-block:: text

   stage                                   delay   arrival (ps)
   clk_core port                             5.6      5.6
   root BUFx16f at the pin                  21.2     26.8   wire to x 101 um, over bank 7
   trunk, three BUFx12f and a BUFx4        145.4    172.2   33 to 43 ps a level, wire included
   leaf BUFx6f, 16 loads                    37.4    209.7
   clock gate ICGx2                         33.7    243.4
   gate's tree, BUFx16f and a BUFx4 leaf    68.8    312.1   BUFx4 into 16 flops, 40.5

The SRAMs hang on the tree by chains aimed 20 ps after the registers' mean
arrival (t3: 292.8 ps at the tree stage); bank 4's upper macro came out at
312.9 ps through nine BUFx8 from the trunk's first level, 24 to 34 ps each.

The same settings did not hold on the other placements. On t4 the latest
register (``g_read[32].claimed[52]``) was 346.9 ps. On its falling edge, the
only one read there, the trunk's third and fourth levels drove 69.6 and
43.8 fF at 59.5 ps of slew (47.6 and 75.8 ps), where t3's drove 29 and 36 fF
at 35 and 43 ps, and the gate's tree again took two levels with a BUFx4 leaf
(50.7 ps). The 75 ps aim lets the builder run the inner nets at slow edges
too, and on this placement it did. t5 took BUFx4 out of the tree's cells: the
latency stayed at 298 to 322 ps, so the small leaf is not the cause. On t6
the SRAMs were the latest sinks (340.1 ps, against 331.2 for the registers),
because their chains aim after the mean; t7 capped that aim at the latest
register's arrival (327.5 ps in place of 334.2), and the registers then came
out at 337.7 ps after the tree was evened out again, a gain of 2.4 ps. The
cap was not kept.

So the margin of 37 ps on the chosen flow is a property of its placement as
much as of the settings: on the two other placements the same settings left
2.6 ps (t4) and 9.9 ps (t6). What the next step would cost: the clock gates'
own trees (the gate and two buffer levels, about 100 ps from the gate's input
on t3) are the one part that every latest sink shares; a gate that drives its
flops through one level would save about 30 ps. A trunk built by script
(placed buffers to a few taps, the builder below them) would take the
placement's share out of the trunk. Neither was tried.

Hold on t4 and t6
-----------------

t4 failed hold in sign-off by 0.02 ps at FF in both modes, ``scan_in[6]`` into
the first flop of its chain, and t6 passed it by 1.3 ps on ``scan_in[5]``. The
port's budget is taken at the clock pin of the register at the mean arrival,
so a capture flop late in the tree loses hold against the port: on t6 the
reference pin arrived at 185.3 ps at FF and the capture flop at 213.5 ps. The
route stage's hold report on t6 put its worst clk_core ends at 11.0 to
13.9 ps, all above the flow's 10 ps margin, so on this port path sign-off's
timer read at least 9.7 ps less than the flow's.

The last gcell before the tree (t9)
-----------------------------------

The one gcell that t6 left before the tree, at x 154.5, y 18.8 um, is
horizontal, one track over the adjusted capacity on M2 (the router: "all have
free tracks"). Its nets are the gated clocks of two of the drain's spare rows
(``_027447_``, ``_027451_``), a scan-enable leaf and three data nets. The seven
clock gates of the spare rows (``u_drain.u_output.g_spare[0..6].u_gate``) sat
packed at x 151.4 to 153.3 um, y 17.8 to 19.7 um, just left of a VDD strap's
via column at x 153.3 to 154.1 um; before the tree each gate carries the
clock and a gated clock of about 500 pins, so fourteen such nets left one
2 um spot past the column. Two probes on t6's database changed nothing: 200
rounds of the global router in place of 50 (still 1 gcell, and t3's 7 became
8), and marking the clock nets special (the router routed them anyway). t9
gives clock gates four sites of padding each side (other padded cells keep
one; ``flow/padding.tcl``), which spreads the 30 gate masters' cells, and its
``make grt`` ends with 0 congested gcells; the route stage after the tree
finds 1.

.. image:: closure_t9_grt.png
   :width: 360

The picture is ``flow/congestion_picture.py`` on t9's DEF before the tree,
given an empty report, since the router wrote none.

Tree trials (t8, t9)
--------------------

The tree stage builds each candidate setting of ``cts_tree_trials`` on the
placement, measures it and takes it back, then builds the one with the least
lateness: the latest rising register clock pin of clk_core at SS, or the
registers' mean plus the SRAMs' 20 ps lag if that is later, since the SRAM
chains aim there. Probes of nine settings besides the plain one on t3's and
t6's placements (BUFx16f or BUFx12f inner buffers; BUFx12f and BUFx16f only,
alone or with leaves of 32; BUFx8 to BUFx16f only; a 60 um buffer distance; a
60 ps slew aim; leaves of 32 or 48), first measured by the latest falling
edge, found no one setting best on both: BUFx12f inner buffers on t6's
(325.9 ps after the edge, against 344.3 plain) and leaves of 48 on t3's
(323.0 against 327.6). BUFx16f inner buffers made t6's latest falling edge
14 ps earlier and t3's latest rising edge 19 ps later, and the 60 um buffer
distance made the builder's own latency 46 and 72 ps later. The flow keeps
three: the plain setting, BUFx12f inner buffers and leaves of 48. Lateness in
ps (``tree_trials.txt`` of each tree stage; t3's from a probe with the same
measure):

.. list-table::
   :header-rows: 1

   * - Placement
     - plain
     - inner_x12
     - leaves_48
   * - t3
     - 321.5
     - 317.3
     - 317.6
   * - t6 (t8)
     - 336.1
     - 318.2
     - 327.4
   * - t9
     - 331.0
     - 319.0
     - 322.5

BUFx12f inner buffers were the earliest on all three, and the selection kept
them each time. The three trials add about two minutes to the tree stage. On
t9 the routed insertion was 321.8 ps, 28.2 ps inside the 350 ps limit; the
SRAMs came in at up to 321.0 ps. The insertion still depends on the
placement, within the spread of the candidates.

A route fault found on t8
-------------------------

t8's route stage stopped at its last extraction: one net open
(``net24747``, a buffer's output to the write data of three upper-left
SRAMs). The electrical repair after extraction had split it with a new
buffer at (209.5, 290.5) um, away from the net's old guides, and the final
detailed route, which ran on those guides, could not reach the buffer's
input. The repair and its legalization now run inside an incremental global
route (``global_route -start_incremental`` and ``-end_incremental`` in
``flow/route.tcl``), and t8 then routed with 0 violations. On t9 the fix
left the clock as it was (insertion 321.8 ps before and after), and sign-off's
slack and electrical checks passed both times, setup +74.7 and +74.8 ps,
hold +7.5 ps.


Register clock-pin slew (t10, t11, t12)
---------------------------------------

Closing run ``closure_b`` failed one check: four register clock pins of
``u_place`` read 64.8 ps against sign-off's 60 ps at TT. They hang on leaf
``clknet_leaf_4__027472_`` under ``u_place.g_stage[4].u_gate``, whose BUFx12f
drives 54 registers in a column beside it and these 4 about 44 um away; the
wire to the four runs across M6 and accounts for most of their slew (driver
45.0 ps, pins 63.9 ps at TT, on a probe with OpenROAD and the kit's TT
libraries on the rebuilt layout). The tree builder had priced the leaf at
61.1 ps at SS, since it prices every clock wire at M6's resistance. Over the
809 nets that clock registers, the slowest pin read 1.20 to 1.39 times slower
at SS than at TT, and the ratio is least where the wire dominates, so the
route stage takes a leaf whose slowest register clock pin is over 66 ps at SS
on the extracted wires (at most 55 ps at TT). On t9's tree that is 8 leaves.
Each trial reran the route stage alone on the closing run's tree stage, as
rebuilt from commit 4e67995; slews are from the probe, TT and SS.

.. list-table::
   :header-rows: 1

   * - Trial
     - Treatment of the 8 leaves
     - Slowest register clock pin, TT
     - Slowest, SS
     - Hold, FF
   * - t9 (rebuilt)
     - none
     - 63.9 ps
     - 76.6 ps
     - +7.5 ps (sign-off)
   * - t10
     - driver moved to the middle of its registers, one size up
     - 60.0 ps
     - 69.4 ps
     - not run
   * - t11
     - registers beyond 30 um on a new buffer, driver one size up
     - 50.5 ps
     - 66.2 ps
     - +0.9 ps (sign-off), +1.6 ps (flow)
   * - t12
     - as t11, then hold repaired again
     - 50.5 ps
     - 66.2 ps
     - +10.1 ps (flow)

On t10 the legalizer put the moved BUFx16f back by the column, 4.4 um right
of and 7.6 um above where it had been, and the router laid the leaf's wire as
before; the larger
driver alone took the four pins to 60.0 ps, no margin. A larger driver on
the same wire had given 58.9 ps (BUFx16f) and 56.6 ps (BUFx24) in a what-if
on the probe. t11 split two leaves (the four strays of this one, and two
registers of ``clknet_leaf_144_clk_core``) and sized up all eight drivers;
the slowest register clock pin is then on an untreated leaf, 50.5 ps at TT.
The four strays then launched earlier: their clock arrival at FF moved from
185.6 to 176.1 ps (the message of commit e2a6ef2 says 15 ps; the probe reads
9.5 ps). Sign-off's slack check on t11 passed, but its worst hold was
+0.9 ps at FF, from ``u_place.stage_data[2401]`` into
``u_place.next_data[353]``, since hold had been repaired on the old clock. t12
repairs hold once more inside the same incremental global route: 576 hold
buffers and 124 resized cells, the flow's worst hold +10.1 ps (+9.0 ps on the
rebuilt t9), setup +80.4 ps in the flow, insertion 321.8 ps at SS as before.
The next closing run takes t12's flow.
