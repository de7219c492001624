Scan chain tour and SRAM clock taps
===================================

Two routed trials on closing run closure_e's synthesis and placement, each
``make cts route final`` at 8 threads from closure_e's build, changed the
order of the scan chains and the way the SRAM clock chains hang on the
register tree. Trial ``tour_t1`` changed the scan order alone, and
``tour_t2`` (commit 0c7caad) both.

Scan wire
---------

We measure scan wire as the sum, over every scan input, of the Manhattan
distance between the cell origins of the flop and of the flop or latch that
feeds it through any buffers and hold cells. The tree stage's own report
(``scan_order.txt``) counts the same hops on its own database, and both
gave 112.7 mm for closure_e. The stitch by location gave 78.3 mm.

Cause. After the tree the chains are regrouped into runs of flops on one
leaf, which took the leaf changes from 15,830 to 1,788 and the
scan-input hold cells from 10,382 to 367 (record "Hold cells and area after
closing run closure_c"). The runs were then put in the order of their
flops' mean place in the old order. That order takes no account of where
one run ends and the next begins, and four of the chains went from 3 to
6 mm to 12 to 16 mm each.

Fix. Each chain's runs now follow a short tour. It starts at the chain's
first core flop, which stays in place, and takes the nearest run next,
entered at its nearer end. Reversals of stretches of runs and moves of one
to three runs to another place, either way round, then shorten it until
neither gains. The chain's last flop stays last. A run keeps its own
nearest-neighbour path and is only reversed as a whole, so the leaf changes
stay as few. A hop into a leaf clocked later than the one it leaves costs
10 um per ps of the difference (at SS on the placement estimate), because
such a hop can miss the 12 ps hold margin at FF with no wire between the
flops. In ``tour_t1`` this cost was 5 um per ps beyond a 5 ps window, and
it left 508 hold cells on scan inputs. Of those, 497 sat on hops between
leaves, with a median hop of 2.0 um.

SRAM clock insertion
--------------------

Cause. The record of closure_e gives ``u_buffer.g_bank[5].g_half[0]``'s
SRAM as the latest sink, but the clock check names the two ends of the
skew, earliest first. On closure_e's final layout at SS the timer gives:

.. code-block:: text

   u_buffer.g_bank[2].g_half[1].u_ram.u_macro/clk      332.4   latest sink
   u_reads.g_read[18].claimed[52]$_SDFF_PP0_/CLK       331.5   latest register
   u_buffer.g_bank[5].g_half[0].u_ram.u_macro/clk      278.1   earliest sink

So the registers alone were at 331.5 ps, and closure_c's latest register had
been at 321.8 ps. The path to ``claimed[52]`` passes the trunk nets
``clknet_1_0_0_clk_core`` and ``clknet_2_0__f_clk_core``, whose slews read
81.6 and 75.3 ps at the next buffers' inputs. The first read 44.8 ps at
the same buffer on closure_c. When the tree stage built the SRAM chains, it
hung 2 of them straight on ``clknet_0_clk_core``, 4 on
``clknet_1_0_0_clk_core`` and 7 on ``clknet_2_0__f_clk_core``. On closure_e's
tree-stage database with placement estimates, the latest register was at
326.0 ps, and 325.1, 320.9 and 317.6 ps with the chains on the first, the
first two and all three nets taken off. Bank 2 half 1's SRAM had its own
part. Each chain was aimed when it was built, before the chains after it
loaded the same nets, and its aim of 326.5 ps became 334.8 ps on the same
estimate once all 22 hung there and the tree was legalized. The trim after the first detailed route
only delays an SRAM that is more than 60 ps early, and adds nothing to a
late one. It added no buffer on closure_e. The hold cells did not move
the registers, whose latest arrival read 331.5 ps on the first detailed
route as well as on the final one.

Fix. Every chain from one tree net now starts at a BUFx16f tap placed by
that net's driver, so a trunk net takes one input for all of its chains.
The chains are then aimed a second time, each with all the others and
their taps in place, and a tap that the second aim leaves without a chain
is removed. In the final layout of ``tour_t2`` the taps on the three nets
above feed 2, 6 and 5 chains. After the tree's legalization the SRAMs' estimated arrivals spread from
297.5 to 323.3 ps, against 303.5 to 334.8 ps on closure_e.

Results
-------

Setup and hold are the flow's timing on the final extracted wires. Skew and
insertion are from ``make check-clock``, func at SS, SRAM clock pins
included. Hold cells are counted by name on the final DEF and classed by
what they drive, as in the breakdown report.

.. list-table::
   :header-rows: 1

   * - Figure
     - closure_e
     - tour_t1
     - tour_t2
   * - Scan wire
     - 112.7 mm
     - 59.7 mm
     - 63.8 mm
   * - Leaf changes (tree stage)
     - 1,788
     - 1,764
     - 1,718
   * - Hold cells
     - 2,063
     - 2,269
     - 2,635
   * - into scan inputs
     - 367
     - 508
     - 424
   * - into SRAM pins
     - 361
     - 409
     - 705
   * - into D pins
     - 995
     - 1,007
     - 1,067
   * - Latest register, first detailed route (flow, SS)
     - 331.5 ps
     - 333.2 ps
     - 319.6 ps
   * - Latest register, final (SS)
     - 331.5 ps
     - not measured
     - 319.5 ps
   * - Insertion, SRAMs included (SS)
     - 332.4 ps
     - not measured
     - 324.1 ps
   * - Skew (SS)
     - 54.3 ps
     - not measured
     - 54.7 ps
   * - Setup, clk_core / all groups
     - +40.9 / +23.3 ps
     - +65.2 / +42.5 ps
     - +80.3 / +25.4 ps
   * - Hold (flow, FF)
     - +11.2 ps
     - +11.9 ps
     - +12.0 ps

On ``tour_t2`` the latest sink is ``u_buffer.g_bank[6].g_half[0]``'s SRAM
and the earliest ``u_drain.u_memory.u_map``'s. The latest register,
``u_reads.g_read[9].claimed[46]``, arrives at 319.5 ps. The latest
register and the latest SRAM on the final layouts were timed with a probe
script outside the repository, on the final DEF and SPEF at SS with the
``func`` constraints, the same inputs as the clock check. The worst path over all
groups is still ``rst_core_n`` into its synchronizer under the 1 ns input
bound.

The own checks on ``tour_t2``'s final layout:

.. code-block:: text

   CLOCK func SS clk_core skew 54.7 ps (limit 80.0), insertion 324.1 ps (limit 350.0)
   CLOCK func TT clk_core skew 47.5 ps, insertion 255.1 ps
   CLOCK func FF clk_core skew 51.4 ps, insertion 226.7 ps
   CLOCK PASS  all three corners in func and shift
   SCAN PASS   12 chains of 1887 to 1888 flops (0.1% apart), each shifted end to end

Shift gave the same clock figures as func at each corner. Closure_e had
54.9 and 269.0 ps at TT and 59.5 and 239.8 ps at FF.

Open points
-----------

The last net of each chain, from its last buffer to the SRAM's clock pin,
feeds no buffer, so it is no trunk net and may route on the lower layers.
It adds 16.5 to 18.0 ps at SS on the three chains that we traced (bank 6
half 0 on ``tour_t2``: 307.6 ps at the buffer's output, 324.1 ps at the
pin). Keeping it on M6 and M7 was not tried.

The SRAMs now arrive later than the registers that write them, and hold
cells into SRAM pins went from 361 to 705. Sign-off's timing reports,
written by its clocks check on ``tour_t2``, give hold at FF of +6.1 ps in
func and shift at ``u_buffer.g_bank[3].g_half[0]``'s ``wd_in[230]`` (+8.4
and +7.5 ps on closure_e), and setup at SS of +33.5 ps (+39.6 ps). The chains still aim 20 ps after
the registers' mean, a lag chosen before the taps, and a smaller lag was
not tried. The scan inputs took 57 more hold cells than on closure_e.
Of sign-off, only the clocks check was started on ``tour_t2``, and its
verdict was not in when this record was written. The slack, electrical and
other checks were not run.
