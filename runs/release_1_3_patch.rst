Release 1.3's patch through the spare cells
===========================================

Release 1.3 adds ``RNR_FORCE`` at ``CTRL`` bit 1 and raises ``ID`` to
0x52504202 (interface, sections Registers and Revisions). The RTL change is
``eco/rtl.patch``, and the layout takes it as a gate-level change on release
1.2's final layout through the spare cells, written by hand as the ECO stage's
change file ``eco/release_1_3.eco``. This record gives how that file was
derived, the layouts that were tried on the way, and the trial that the
closing run then repeated.

Derivation
----------

``make eco-synth`` synthesized the patched RTL with release 1.2's settings:
71,877 cells against 71,043 for release 1.2's RTL, since synthesis restructures
more than the change. Its register report differs from release 1.2's by one
line, the new register ``u_regs.u_core.rnr_force``. The patch therefore adds
one register and changes the next state of those that read the three points
where the function changed. Each point was found in release 1.2's final
netlist (``build/rpb/final/rpb_top.v``) by tracing the cone of a register
that the RTL change touches:

.. list-table::
   :header-rows: 1

   * - Point
     - Release 1.2's net
     - Registers whose next state changes
   * - Credits' below-floor term
     - ``_029506_`` (free below ``FLOOR``) and ``_029507_``, its inverse
     - 23: ``below_floor``, ``credit_q``, ``due[6:0]``, ``counted[6:0]``, ``held_pending[6:0]`` of ``u_admit.u_credits``
   * - ``CTRL`` read-back, bit 1
     - ``_049522_``, the read mux's bit 1
     - ``u_regs.u_core.response_rdata[1]``
   * - ``ID`` bits 0 and 1
     - ``net10351``, the select of ``ID`` into ``hrdata``
     - ``u_regs.u_slave.hrdata_q[0]`` and ``hrdata_q[1]``

The new register's next value is ``!rst & (write_ctrl ? wdata[1] : q)``. Its
write strobe and the strobe's complement are the nets that select
``ADMIT_EN``'s next value (``_049266_``, ``_049265_``), the write data is
``access_wdata[1]``'s QN, and the reset is the credit unit's (``net26232``).

The change file
---------------

.. list-table::
   :header-rows: 1

   * - Change
     - Spare
     - Function
   * - ``rnr_force``
     - ``spare_086_dff_0`` (SDFHx1)
     - the register, on ``clknet_leaf_22_clk_core``, in the chain between ``u_admit.busy[367]`` and ``u_admit.busy[372]``
   * - ``rnr_far``, ``rnr_near``
     - ``spare_085_buf_0``, ``spare_084_buf_0``
     - carry the register's QN the 120 um to the register block
   * - ``rnr_select``, ``rnr_next``
     - ``spare_083_ao22_0``, ``spare_083_nor2_0``
     - the register's select and reset
   * - ``ctrl_word``, ``rnr_value``, ``ctrl_bit1``
     - ``spare_069_nor2_0``, ``spare_084_inv_0``, ``spare_069_ao22_0``
     - word 1's decode, and bit 1 of the read mux ORed with ``RNR_FORCE`` for it
   * - ``below``, ``below_n``
     - ``spare_070_nand2_0``, ``spare_070_inv_0``
     - the inverse term's loads take ``!(below | RNR_FORCE)``
   * - ``idle_n``, ``idle``
     - ``spare_070_inv_1``, ``spare_070_nand2_1``
     - ``RNR_FORCE`` joins the OR in front of the credit register through its early input
   * - ``id_bit0``
     - ``spare_069_buf_0``
     - a 0 from its own cluster's tie cell in place of the ``ID`` select at bit 0
   * - ``id_bit1``
     - ``spare_082_ao22_0``
     - the ``ID`` select ORed into bit 1's next value

Fourteen spares and 36 nets: 14 new ones, 15 of release 1.2 that gain or lose
a pin, and the tie nets of clusters 069, 070, 082, 083, 084, 085 and 086.

What was tried on the way
-------------------------

The ECO stage's report on each layout gave the causes. Every trial started
from release 1.2's final layout.

1. With the OR on the compare's output (``_029506_`` through a NAND2 and an
   inverter to all its loads), the path from the floor compare to the credit
   register fell from +75.5 to +8.8 ps at SS, since the compare is that path's
   late input. The compare's other load is an OR with ``net29453`` (no credit
   due, or the ports closed), which arrives early, so ``RNR_FORCE`` now joins
   that input and the compare's own path is untouched. The worst path through
   a patched pin is then +63.6 ps at SS.
2. The register first went to ``spare_082_dff_0`` on ``clknet_leaf_39_clk_core``,
   beside the register block. Every clock leaf near the block runs on M6 and
   M7, and on release 1.2's layout a new sink rerouted the whole leaf, so the
   upper masks would change. Of the leaves that stay below M5, the nearest
   with a spare flip-flop are 22, 24 and 36, about 120 um away, so the
   register is ``spare_086_dff_0`` on leaf 22 and two spare buffers carry its
   value back. The ECO stage since keeps each patch net's old wires, so the
   leaf would now keep its M6 and M7 wires either way.
3. The stage refuses a spare more than 50 um from the middle of its pins. The
   register's value therefore goes through the buffers, and its inverter sits
   beside the second buffer.
4. The read-back first took the read mux's inverted bit and left release
   1.2's inverter (``_097785_``) driving no load, which the stage refuses. The
   AO22 form keeps that inverter's net and needs one gate less.

Trial
-----

``make eco`` at commit d24c573 in a checkout whose final layout matched
release 1.2's digest (``eco/release_1_2.sha256``), with ``ECO_PATCHES=eco/rtl.patch``
since the bench patch did not exist yet:

.. code-block:: text

   Block, in ps        setup slow   hold fast   setup all scenes   hold all scenes
     before                  45.1        13.8               45.1              13.8
     after                   46.3        13.8               46.3              13.8
   remap30262/B                 237.5   63.6    81.0   112.0
   Router violations: 0 (0 dead ends of kept wires above M5 apart)
   Nets outside the patch whose wires differ: 0

Sign-off on that layout, ``--only frozen,equiv,rtl``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 472 s
   PASS  equiv        6 of 6 items passed, 519 s
   PASS  rtl          6 of 6 items passed, 601 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=36

That frozen check ran before ``layers`` joined the configuration, so M6 to M9
were judged there only by the stage's own wire report (every patch net's wires
above M5 the same). The project's spare, clock, Vt, rules and scan checks
passed on the first trial layout (register on leaf 39, OR on the compare's
output), not on this one; the closing run ran them all on the final patch.

Mutants in the new logic
------------------------

Sign-off's draw of mutants put none in the new logic, so eight were made by
hand, one at a time, in the patched copy of the RTL of a separate checkout at
commit 60f91e0 (with the committed bench patch), and each was run through
``signoff run signoff/rpb.toml --only bench``. The copy was restored after
each. Every one was caught:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Bench items passed
     - Runs that failed
   * - the bit's write stuck at 0
     - 12 of 16
     - window, admission, regs, reset_core
   * - the bit's reset lost
     - 14 of 16
     - regs, reset_core
   * - the bit reset to 1
     - 0 of 12
     - all twelve
   * - the OR into the below-floor term made an AND
     - 12 of 16
     - window, admission, regs, reset_core
   * - the bit inverted into the credits
     - 0 of 12
     - all twelve
   * - the read-back of bit 1 stuck at 0
     - 13 of 16
     - window, admission, regs
   * - ``ID`` bit 1 flipped
     - 15 of 16
     - regs
   * - ``ID`` bit 0 flipped
     - 15 of 16
     - regs
