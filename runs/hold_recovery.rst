Hold cells and area after closing run closure_c
================================================

Closing run ``closure_c`` (commit e2a6ef2) met every target, but its final
netlist holds 18,234 hold buffers (14,634 BUFx2, 3,599 BUFx4 and one BUFx3,
1,434 um2 of its 16,194 um2 of cells). By what each one drives
(``runs/breakdown_closure_c.rst``): 10,382 a scan input (SI), 4,451 another
hold buffer, 2,517 a D pin and 884 other inputs, 665 of them SRAM pins. The
README's "about 11,700" was the global-route stage's share alone. This record
gives the causes, the changes that followed and the trials that decided them.

Causes
------

We read the causes on closure_c's own databases with the router's timer at
the fast corner, with the hold buffers taken out of the tree-built database
and the global routes redone (probe scripts outside the repository; the
figures below are theirs).

Chain order. The scan stitch orders each chain by location after global
placement, before the clock tree exists. The tree then clusters the same
flops into about 1,000 leaves, and 15,774 of the 22,641 hops from one chain
element to the next change leaf. A scan input's hold check is short: the
launching flop's clock-to-QN is about 35 ps at FF, the SI hold time 5 to
12 ps and the hold uncertainty 8 ps, and the 5 % derates act on the part of
the two clock paths that they do not share. A hop whose capturing leaf is
clocked 10 to 15 ps after the launching one misses 12 ps of margin. With the
stitch's order, 3,938 scan inputs were under 12 ps and 10,144 under 20 ps.

Margins. The tree stage repaired hold to 10 ps on placement estimates (5,649
buffers), the global-route stage to 20 ps (11,680 buffers at 11,902 ends, of
which one missed hold at all) and the routed stage to 5 ps (576). The
router's hold repair also pads every end that meets the margin narrowly, for
coupling and variation (RSZ-9495), unless it is told to mend the missed ends
only. Against sign-off's extraction of closure_c, the global-route estimate
of an end's hold slack at FF was a median 0.6 ps high; 1 end in 100 read more
than 6.4 ps high at a scan input, 7.3 ps at a D pin and 10.5 ps at an SRAM pin,
and the worst 13.9 ps. A 20 ps margin on global routes covers far more than
that spread.

Delay element. The repair used BUFx2 (about 14 ps at FF) and BUFx4, and the
platform's list of barred cells (``*xp*``) also bars the kit's delay cells
HB1xp67 to HB4xp67 (about 12, 19, 26 and 34 ps at FF, the last in the area
of a BUFx4). An end that missed by 20 ps or more took a chain of two or
three buffers, hence the 4,451 buffers that drive another.

D pins. Of the D pins under 12 ps on global routes, 512 are the register
``u_place.stage_data[0]``, which takes ``rsp_tdata`` from the ports. Its
input delay is 0 ps for hold, counted from the registers' mean clock arrival,
and these flops are clocked later than that mean, so each missed by up to
57.7 ps and needs two delay cells. Most of the others are register-to-register
paths between neighbouring leaves, such as the later stages of the same
delay line, whose gated clocks the tree balances only coarsely against the
free ones.

Inverters behind QN. The flip-flops have only a QN output, and 10,895 of
the 22,653 drive an inverter from it in the synthesized netlist: 4,384 into
another flop's D with no logic between (mostly the delay line), 4,916 into
logic, 812 into SRAM pins and 657 into output ports. Synthesis can take the
inversion into the logic that follows while every register keeps its RTL
polarity (``tools/README.rst``); that removed 1,201 inverters. A register
that stores its complement would remove the rest along the pipelines, and
The equivalence checker proves such a netlist, but sign-off's RTL check pairs registers by
name at the same polarity and fails every complemented register and every
register that reads one (20,098 of 22,279 in that trial), so register
polarity stays fixed.

Changes
-------

* The tree stage restitches each chain after the tree is built
  (``flow/scan_order.tcl``). A chain keeps its flops, its lockup latch and
  both ends, so the 12 chains keep their balance. Its core flops are
  grouped into runs of one leaf each, a run ending where the next flop of
  that leaf lies more than 20 um from its last, and the runs follow their
  flops' mean place in the old order. On closure_c's tree this took the leaf
  changes from 15,774 to 1,780 and the scan inputs under 12 ps from 3,938 to
  219, for 112 mm of scan wire against 78 mm.
* Hold is mended by delay cells (``repair_hold`` in ``flow/repair.tcl``). An
  end under the margin gets the smallest HB cell that takes it to the aim,
  in front of that pin alone, unless its setup slack can't pay the cell's
  delay at SS and a 20 ps reserve. The stock repair then mends what is
  left, the missed ends only.
* Margins follow the estimates' spread: misses only on placement estimates
  (aimed at the next stage's margin), 12 ps on global routes, and 12 ps on
  the extracted wires, where the routed repair mends only the ends that
  miss. Sign-off read hold at FF 1.1 ps below the flow's extracted timing on
  closure_c. Ends that an input port reaches keep 18 ps more, since sign-off
  times the ports' input delays from an earlier clock arrival than the
  flow's timer (``runs/signoff_closure_d.rst``). That 18 ps was later
  replaced by port references per scene and margins by class of end
  (``runs/hold_correlation.rst``).
* Hold is mended before each setup repair as well as after it, since setup
  repair otherwise buffers the ends that miss hold.
* The scan-enable tree builder took each load where global placement left
  it, and a load in the notch stopped it; each load now counts from its
  nearest free site, and a repeater step that gets no nearer its driver goes
  along x or y alone.

Trials
------

Each trial ran the whole flow at 8 threads from closure_c's synthesized
netlist, except where the synthesis changed. Hold cells are the final
netlist's hold buffers and delay cells; area is the standard-cell area of the
last legalization; setup and hold are the flow's own timing on the final
extracted wires (all path groups at SS, hold at FF), which sign-off read
5.0 ps lower for setup and 1.1 ps lower for hold on closure_c.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the one named
     - Hold cells
     - Cell area (um2)
     - Setup / hold (ps)
   * - closure_c
     - closing run, commit e2a6ef2
     - 18,234
     - 16,194.1
     - +80.4 / +10.1
   * - t13
     - leaf runs, delay cells, margins 0 / 12 / 11 ps
     - 7,136
     - 15,287.0
     - +36.2 / +11.2
   * - t15
     - t13, stock repair on missed ends only, hold before setup repair
     - 3,046
     - 14,993.6
     - +53.2 / +11.1
   * - t17
     - t15, 12 ps on placement estimates, 20 ps setup reserve
     - 3,559
     - 15,043.5
     - +58.4 / +11.0
   * - t19
     - t17, misses on placement estimates aimed at 12 ps
     - 1,680
     - 14,926.8
     - +47.7 / +10.8
   * - t18
     - t17, placement keeps no buffers of its timing passes
     - 1,985
     - 14,844.8
     - +43.8 / +10.9
   * - t21
     - t19, placement as t18
     - 1,794
     - 14,850.6
     - +37.9 / +10.4
   * - t20
     - t21, synthesis takes the QN inversion into the logic
     - 1,966
     - 14,756.0
     - +22.7 / +11.1
   * - t22
     - t19, synthesis as t20, 12 ps on the extracted wires
     - 2,218
     - 14,787.0
     - +42.5 / +11.2

Trials t14 and t16 (placement as t18) stopped in the scan-enable tree
builder, which met a load that global placement had left in the notch; the
builder's fix is above. t13 showed the stock repair's padding: after the
delay cells had taken every end to 12 ps on global routes, it still added
2,598 buffers there and 1,463 on the extracted wires. t17 showed that on
placement estimates the margin costs more than it saves: 2,423 cells there
against 1,124 when only the misses were mended.

The closing run that followed, ``closure_d``, took t19's flow with 12 ps on
the extracted wires and failed hold at one input port in sign-off, which
times the ports' input delays from a register's early clock arrival
(``runs/signoff_closure_d.rst``). The hold step now keeps 18 ps more at every
end that an input port reaches, and the next closing run, ``closure_e``,
took that flow (``runs/signoff_closure_e.rst``).

Logic power
-----------

The release asks for the logic's share of the workload power (the total less
the SRAMs) to fall by at least 10%, from 51.73 mW to 46.55 mW. We measured it
with sign-off's own power step (``signoff run signoff/rpb.toml --only power``)
on each candidate layout and split it with ``make report-breakdown``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Logic (mW)
     - Hold cells (mW)
     - Inverters behind QN (mW)
     - Other buffers and inverters (mW)
     - Flip-flops (mW)
     - Clock tree (mW)
   * - closure_c
     - 51.73
     - 3.64
     - 2.24
     - 17.9
     - 18.41
     - 7.75
   * - t18
     - 50.14
     - 0.31
     - 2.66
     - 18.49
     - 18.85
     - 7.91
   * - t19
     - 49.15
     - 0.27
     - 2.48
     - 18.35
     - 18.67
     - 7.53
   * - t21
     - 50.99
     - 0.26
     - 2.74
     - 19.39
     - 18.80
     - 7.91
   * - t20
     - 49.35
     - 0.26
     - 2.72
     - 18.68
     - 18.78
     - 6.95
   * - t22
     - 49.28
     - 0.32
     - 2.61
     - 18.35
     - 18.60
     - 7.58

The target is missed, and three attempts show why. The hold buffers held
3.64 mW, 7% of the logic, so even none at all could not reach 10%; the hold
work (t19) took 3.4 mW off them and gave part of it back in the longer scan
wires, which switch with their flops' data, for 49.15 mW (-5.0%). Most of the
rest is the flip-flops' clock pins (about 16.8 mW of internal power) and the
buffers and inverters on the 512-bit data buses between the ports and the
banks, whose switching power is mostly that of the wires themselves. The
second attempt (t18, t21) let placement keep none of the buffers of its
timing passes, 10,494 on closure_c: repair after legalization put 6,169 back
on the same busy nets, and the logic came out 1.8 mW above t19. The third
(t20, t22) had synthesis take the QN inversion into the logic that follows,
1,201 fewer inverters with equivalence proved and sign-off's RTL check
passing: it gained 1.6 mW on t21's placement but nothing on the standard one
(49.28 mW), and on both it left one gcell of the lower leg full before the
tree ((337.4, 95.8) um, 20 of 20 tracks), which ``make grt`` fails. The
closing run therefore keeps the synthesis and placement of closure_c, and
the synthesis setting stays recorded in ``tools/README.rst`` as tried.
