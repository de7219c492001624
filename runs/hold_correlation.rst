Hold correlation of the flow and sign-off
=========================================

Closing run ``closure_e`` passed sign-off with less margin than closure_c in
two places. Setup at SS fell from +75.4 to +39.6 ps on the reset input
``rst_core_n`` into its synchronizer, and hold at FF read +8.4 ps in func and
+7.5 ps in shift where the flow's own timing ended at +11.2 ps. This record
compares the flow's timer with sign-off's on closure_e's routed layout, gives
the two causes and the changes that followed, and the trials h1 to h3 that
tested them.

We timed closure_e's routed database (``build/rpb/route/rpb_top.odb`` of that
run) with the flow's corners, modes and extraction, as ``flow/route.tcl``
sets them up, and put each end beside sign-off's own report. For sign-off we
ran its timing scripts of closure_e again in a folder of our own, on its
extraction, with 20-path reports at FF added. Both sessions read the same
Liberty files, SDC and derates.

Input ports
-----------

After the tree the SDC counts every port delay from the clock pin of one
register near the mean clock arrival (``at_mean_arrival``). Sign-off picks
that register at each corner in a session of its own, on its extraction. The
flow read the SDC once at the start of the routing stage, before any wire was
extracted, and at_mean_arrival then picks one register for all scenes at once. On
closure_e it picked ``u_place.stage_data[1605]``, which on the extracted wires
is clocked 18 ps after the mean at FF. For ``ack_handle[5]`` into
``u_drain.ack_handle_q[5]`` that gave:

.. list-table::
   :header-rows: 1

   * - Timer
     - Reference register
     - Early arrival at FF
     - Hold slack
   * - Sign-off
     - ``u_drain.u_output.g_spare[5].data[231]``
     - 187.8 ps
     - +35.6 ps
   * - Flow, register picked when the SDC was read
     - ``u_place.stage_data[1605]``
     - 203.4 ps
     - +53.2 ps
   * - Flow, sign-off's register
     - ``u_drain.u_output.g_spare[5].data[231]``
     - 186.7 ps
     - +36.5 ps
   * - Flow, register picked per scene on the extracted wires
     - ``u_drain.g_slot[0].last_beat[2]``
     - not read
     - +37.2 ps

Both timers take the reference register's early arrival with the 0.95 derate
for hold, and its late arrival for setup, so the register was the only term
that differed. The same pick was 16.0 ps after the mean at SS. The flow read
setup on the reset input at +23.3 ps where sign-off read +39.6 ps, and +40.6 ps
with the register picked per scene. Its worst output hold (``flow_pub_tag[5]``)
read +14.4 ps against +38.7 ps with that register.

``flow/corners.tcl`` now keeps the SDC's calls that name a reference pin, and
``port_references`` gives again every min delay the register nearest the mean
in the mode's fast scene and every max delay the one in its slow scene, on
the parasitics of the moment. The clock tree stage calls it once the tree is
built, and the routing stage on the global routes, on the first extraction
and on the final one. Over the 283 ends that a port reaches under 25 ps in
sign-off, the flow now reads hold a median 1.0 ps above sign-off (99th
percentile 5.4 ps), and the blanket 18 ps at port ends
(``hold_port_extra``) is gone.

Register and SRAM ends
----------------------

The table puts the 20 worst hold ends at FF in shift beside each other,
which are the 19 worst in func and ``access_word[0]``. The two slack columns
are each timer's own. A term column is the flow's figure less sign-off's, in
ps: the launching clock's arrival, the data path, the capturing clock's
arrival, the common-path credit and the library hold time.

.. list-table::
   :header-rows: 1

   * - End
     - Sign-off (ps)
     - Flow (ps)
     - Launch clock
     - Data path
     - Capture clock
     - Common path
     - Hold time
     - Flow on sign-off's SPEF (ps)
   * - ``u_regs.u_core.access_word[0]/D``
     - +7.49
     - +15.57
     - -0.07
     - +1.21
     - -6.88
     - +0.00
     - -0.06
     - +7.38
   * - ``u_buffer.g_bank[1].g_half[0].u_ram/wd_in[197]``
     - +8.44
     - +12.70
     - -0.85
     - +2.43
     - -2.80
     - +0.12
     - +0.00
     - +8.56
   * - ``u_buffer.g_bank[0].g_half[1].u_ram/wd_in[211]``
     - +8.98
     - +14.49
     - -0.93
     - +3.45
     - -3.10
     - +0.12
     - +0.00
     - +8.95
   * - ``u_reads.g_read[12].landed[19]/SI``
     - +8.98
     - +12.64
     - -0.47
     - +1.10
     - -2.70
     - +0.12
     - -0.45
     - +8.96
   * - ``u_buffer.g_bank[3].g_half[1].u_ram/wd_in[35]``
     - +9.04
     - +11.83
     - -0.88
     - -0.35
     - -4.03
     - +0.02
     - +0.00
     - +9.07
   * - ``u_drain.u_memory.u_map/wd_in[144]``
     - +9.18
     - +11.96
     - -1.28
     - +2.26
     - -1.97
     - +0.16
     - +0.00
     - +9.27
   * - ``u_place.u_seg_map/wd_in[11]``
     - +9.52
     - +12.29
     - -1.47
     - +2.34
     - -2.07
     - +0.16
     - +0.00
     - +9.34
   * - ``u_place.u_seg_map/wd_in[136]``
     - +9.68
     - +12.27
     - -1.30
     - +1.98
     - -2.07
     - +0.16
     - +0.00
     - +9.67
   * - ``u_drain.g_slot[1].chain[30]/SI``
     - +9.69
     - +12.17
     - -0.18
     - +0.79
     - -2.02
     - +0.12
     - +0.04
     - +9.65
   * - ``u_reads.g_read[12].landed[61]/SI``
     - +9.84
     - +12.34
     - -0.36
     - +1.55
     - -1.15
     - +0.12
     - -0.27
     - +9.82
   * - ``u_buffer.g_bank[1].g_half[1].u_ram/wd_in[232]``
     - +9.88
     - +13.46
     - -0.71
     - +1.48
     - -2.93
     - +0.12
     - +0.00
     - +9.88
   * - ``u_reads.g_read[11].landed[36]/SI``
     - +9.88
     - +12.50
     - -0.63
     - +0.34
     - -2.90
     - +0.12
     - -0.13
     - +9.87
   * - ``u_drain.u_memory.u_map/wd_in[227]``
     - +9.89
     - +11.22
     - -1.74
     - +1.26
     - -1.97
     - +0.16
     - +0.00
     - +9.90
   * - ``u_drain.u_output.head_data[437]/SI``
     - +10.00
     - +13.70
     - -1.12
     - +2.56
     - -1.97
     - +0.14
     - -0.45
     - +10.04
   * - ``u_place.u_seg_map/wd_in[92]``
     - +10.01
     - +12.79
     - -1.28
     - +2.17
     - -2.07
     - +0.16
     - +0.00
     - +9.92
   * - ``u_place.u_seg_map/wd_in[20]``
     - +10.03
     - +12.17
     - -1.45
     - +1.70
     - -2.07
     - +0.16
     - +0.00
     - +9.88
   * - ``u_reads.g_read[41].claimed[37]/SI``
     - +10.09
     - +12.15
     - -0.96
     - +0.43
     - -2.76
     - +0.12
     - +0.06
     - +10.04
   * - ``u_place.stage_data[2200]/SI``
     - +10.14
     - +12.55
     - -1.99
     - +1.89
     - -2.42
     - +0.13
     - -0.23
     - +10.23
   * - ``u_place.stage_data[620]/D``
     - +10.22
     - +12.89
     - -0.92
     - +1.68
     - -1.88
     - +0.13
     - -0.17
     - +10.26
   * - ``u_place.stage_data[741]/D``
     - +10.30
     - +12.53
     - -0.55
     - +1.37
     - -1.36
     - +0.13
     - -0.19
     - +10.34

The terms that come from the libraries and the SDC agree. The common-path
credit differs by at most 0.2 ps and the library hold time by at most 0.5 ps,
and the SRAM's hold check reads 50 ps at every pin in both timers. The wire
delays differ. On average over these ends the flow's launching clock arrives
1.0 ps earlier and its capturing clock 2.6 ps earlier, and its data paths
take 1.6 ps longer. The path from the fabric register
``u_regs.u_slave.request_word[0]`` into ``access_word[0]``, which shift times
as one clock, shares no clock path with its capture, so the whole 6.9 ps of
the core tree counts there.

The last column proves the cause. With sign-off's SPEF read in place of its
own extraction, the flow's timer reads every register and SRAM end under
25 ps within 0.3 ps of sign-off. The two extractions differ net by net. On
``clknet_leaf_3_clk_core``, which feeds the capture clock of
``access_word[0]``, the flow's extraction gives 43.4 fF, of which 14.8 fF
coupling, and sign-off's 46.4 fF with 18.0 fF coupling, at the same 4.6 kOhm.
Widening the extraction's coupling search to 10 tracks changed no end.

Over all ends under 25 ps in sign-off, on closure_e, the flow read hold at FF
higher than sign-off by:

.. list-table::
   :header-rows: 1

   * - Class of end
     - Ends
     - Median
     - 99th percentile
     - Most
   * - D pins
     - 3,148
     - 1.4 ps
     - 3.4 ps
     - 5.3 ps
   * - Scan inputs
     - 7,018
     - 0.7 ps
     - 2.2 ps
     - 7.7 ps
   * - SRAM inputs
     - 468
     - 2.2 ps
     - 7.1 ps
     - 8.6 ps
   * - Fabric into core registers (shift)
     - 18
     - 8.3 ps
     - too few ends
     - 9.5 ps

Timing the routed repairs on sign-off's extraction would take a second tool
into the routing stage, which we did not try. Each class instead keeps its
own margin on the extracted wires: 14 ps at every end
(``detail_routed_hold_margin``, from 12), 5 ps more at the SRAM inputs and
6 ps more between the clocks (``hold_class_extras``, at every stage). With
the last route taking about 1 ps, an end at the margin should read at least
9.6 ps in sign-off at the 99th percentile of its class. No end ran from the
core into the fabric registers in sign-off's shift report, and that
direction keeps the same 6 ps as the other.

Reset input
-----------

In shift the first stage of the core reset synchronizer is timed against the
tester's clock, and its hold at FF needs about 10 ps of delay on the input
``rst_core_n``. In func the same path has a 1 ns bound with the input delay of
500 ps counted from the reference register's late arrival at SS, about
317 ps, so each ps of delay there is a ps of setup. That end was the worst
setup end in closure_e and in every trial here:

.. list-table::
   :header-rows: 1

   * - Run
     - Cells in front of the synchronizer
     - Buffers and inverters after the input buffer
     - Setup at SS
   * - closure_e
     - two HB1 (65 ps at SS)
     - two INVx8 (36 ps)
     - +39.6 ps (sign-off)
   * - h1
     - one HB2 (49 ps)
     - two INVx8 (34 ps)
     - +50.3 ps (flow)
   * - h2
     - two HB1 (55 ps)
     - BUFx6f, INVx6 and INVx2 (54 ps)
     - +28.2 ps (flow), +23.3 ps (sign-off)
   * - h3
     - two HB1 (63 ps)
     - two INVx8 (41 ps)
     - +30.2 ps (flow), +30.7 ps (sign-off)

On h2 the first HB1 came from the global-route repair at its 12 ps margin and
the second from the routed repair at 14 ps. BUFx2 gives about the hold of an
HB2 for 33 ps at SS where the HB2 takes 50 ps, so it joined the delay cells
after h1. After h2 the global-route margin was raised to the routed one, and
an end that a delay cell of an earlier stage already drives gets that cell
swapped for a larger one where one suffices. On h3 that did not help this
end. It took its HB1 on global routes at the 14 ps margin, and on the
extracted wires it still missed 14 ps by 6 to 9 ps. No swap fitted: an HB2
in place of the HB1 adds only 6 ps, and an HB3 would have cost 75 ps at SS
and broken the setup reserve. A second HB1 went in, which costs less setup
than the HB3. The buffers and inverters after the input buffer come from the
tree stage's repairs and were not analysed.

Setup at SS therefore stays under +60 ps on this one end. Every other setup
end at SS read +62.4 ps or more in sign-off on h2. The end needs either less
hold margin than the flow keeps everywhere else, a capture clock at the
synchronizer no later than the registers' mean, or a shorter path in front of
the delay cell, and none of these was tried.

Trials
------

Each trial ran ``make route final`` at 8 threads on closure_e's synthesized
netlist. Placement was redone, since the hold procedures are among its
inputs, and its DEF came out byte for byte as closure_e's. Trial h1 is the
flow of commit 68073fa (port references), h2 that of commit 1771ccd (margins
by class and BUFx2), and h3 that of commit ef9b3a0 (one delay cell per end),
h1 and h2 each with one comment line that the commit words differently.
Sign-off figures come from ``signoff run signoff/rpb.toml --only slack`` on
the trial's final DEF and GDS. Hold cells are the routed database's
instances named ``hold*``. A port end's cells are those in the fan-out of the
input ports up to the first register or SRAM, and an unasked one is a port
end whose sign-off hold at FF, less the delay of its cells (HB1 9 ps, BUFx2
14, HB2 15, HB3 22, HB4 30, derated by 0.95), still reads 14 ps or more.

.. list-table::
   :header-rows: 1

   * - Figure
     - closure_e
     - h1
     - h2
     - h3
   * - Setup at SS, func (sign-off)
     - +39.6 ps
     - not run
     - +23.3 ps
     - +30.7 ps
   * - Setup at SS, all groups (flow)
     - +23.3 ps
     - +47.3 ps
     - +28.2 ps
     - +30.2 ps
   * - Hold at FF, func / shift (sign-off)
     - +8.4 / +7.5 ps
     - not run
     - +9.6 / +9.6 ps
     - +9.4 / +9.4 ps
   * - Hold at FF (flow)
     - +11.2 ps
     - +11.7 ps
     - +13.6 ps
     - +14.0 ps
   * - Hold cells
     - 2,063
     - 2,123
     - 2,787
     - 2,936
   * - into a flip-flop D
     - 995
     - 1,021
     - 1,099
     - 1,304
   * - into a scan input SI
     - 367
     - 381
     - 455
     - 506
   * - into an SRAM pin
     - 361
     - 391
     - 715
     - 807
   * - into another hold cell
     - 323
     - 311
     - 502
     - 302
   * - into other pins
     - 17
     - 19
     - 16
     - 17
   * - Hold cells in the fan-out of input ports
     - 894
     - 837
     - 986
     - 868
   * - Port ends with unasked cells
     - 112
     - not run
     - 33
     - 39
   * - Standard-cell area
     - 14,891.9 um2
     - 14,879.3 um2
     - 14,897.9 um2
     - 14,980.4 um2

The slack check passed 36 of 36 items on h2 and on h3:

.. code-block:: text

   h2  PASS  slack        36 of 36 items passed, 870 s
       figures: period_ns=1 setup_slack_ns=0.023344 hold_slack_ns=0.009629
   h3  PASS  slack        36 of 36 items passed, 838 s
       figures: period_ns=1 setup_slack_ns=0.030707 hold_slack_ns=0.009364

On h2 the worst hold end at FF, in both modes, is ``u_place.stage_data[564]``
from ``stage_data[52]`` at +9.6 ps, followed by port ends of ``rsp_tdata``
into ``u_place.stage_data`` at +9.8 to +10.6 ps. On h3 it is the SRAM input
``u_buffer.g_bank[1].g_half[1]``'s ``wd_in[203]`` at +9.4 ps, and the next
end reads +11.7 ps. Hold in shift is now set by the same ends as in func:
``access_word[0]`` is no longer among the worst. The reset input is the only
setup end at SS under +60 ps, with the next at +62.4 ps on h2 and +88.6 ps on
h3. The unasked port ends fell from 112 to 39, and the rest come from delay
cells put in on placement and global-route estimates.

Not checked
-----------

Only sign-off's slack check ran on the trials, not the whole command, so the
clock, slew, power and area checks of the release were not repeated. The
flow's extraction itself was not changed: the one setting tried, a coupling
search of 10 tracks, left every end as it was. Delay cells that an early
stage put in on estimates are not taken out where the extracted wires show
them unneeded, which leaves the 39 unasked port ends of h3. The setup target
of +60 ps at SS is missed on h2 and h3 at the reset input alone.
