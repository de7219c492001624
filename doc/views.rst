Molecule-RPB layout views
=========================

Chip integration places two copies of ``rpb_top``, one per 400GbE port, each with its RDMA transport in the upper-right notch of the L. What integration takes from the layout is written by ``make views-layout`` into ``build/rpb/views/``, from the signed-off database, the flow's final layout in ``build/rpb/final/``. The timing views (Liberty, SPEF and SDC) are built beside them by their own make include.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
     - Leaves out
   * - GDS
     - ``rpb_top.gds``
     - a copy of the final GDS, which ``flow/gds.py`` merges from the DEF and the kit's cell layouts
     - the SRAM layouts, because the kit has only abstracts of its fakerams, so their cells are empty
   * - LEF abstract
     - ``rpb_top.lef``
     - ``flow/abstract.py``, from the final DEF and the kit's technology LEF
     - everything inside the L below the obstructions, antenna data, and any M8 pin (see below)
   * - Netlist
     - ``rpb_top.v``
     - ``flow/views_netlist.tcl`` on the final database
     - fill, decap and tap cells, and the supply connections
   * - Physical netlist
     - ``rpb_top.physical.v``
     - the same script
     - nothing; it holds every instance with its VDD and VSS connections, for LVS and power
   * - Rules report
     - ``rpb_top.rules.txt``
     - ``checks/rules.py`` (``make check-rules``) on the final DEF
     - every rule but the product's three (reserved tracks, clock trunk layers, padding)
   * - Abstract check
     - ``rpb_top.abstract_check.txt``
     - ``checks/abstract_check.py`` on the abstract and the final DEF
     - timing and anything below the obstructions
   * - Spare map
     - ``rpb_top.spares.csv``
     - ``checks/spare_reach.py`` (``make check-spares``) on the final DEF
     - every cell that is not a spare; it lists each spare's name, master, lower left corner in um, orientation and state (free or used)

Both netlists have the scan chains stitched and hold the spare cells with their tied inputs. The spare map is written only when the spare check passes. A view whose check fails is not left under its own name. The rules report is then kept as ``rpb_top.rules.failed.txt`` and the abstract check as ``rpb_top.abstract_check.failed.txt``, and the target fails.

Release 1.5
-----------

Release 1.5 is again a new layout of the whole block on the frozen outline, so every view changes and must be taken again, the abstract included. Its outline, notch, pin order, power grid and reserved tracks come from the same scripts as release 1.4's, and the abstract check and the model check passed on it (closing run closure_j, run record signoff_closure_j), but the views were not compared with release 1.4's. In scan mode ``ahb_hresp`` now also follows ``rst_fab_n`` through logic, which the chip's shift timing sees (+4.60 ns at SS in sign-off). All 1,718 spares are free.

Release 1.4
-----------

Release 1.4 is a new layout of the whole block on the frozen outline, so every view changes and must be taken again, the abstract included. Its outline, notch, pin order, power grid and reserved tracks come from the same scripts as release 1.3's, and the abstract check passed on it, but the views were not compared with release 1.3's. The shift constraints now hold ``scan_en`` at 1 at the scan flops' SE pins alone, so that the registers below the clock gates are timed in shift, and the chip's shift timing should take them the same way. On closing run closure_h (run record signoff_closure_h) all 1,718 spares are free, and release 1.3's patch is not part of this layout.

Abstract
--------

The abstract is a ``CLASS BLOCK`` macro whose ``SIZE`` is the die, 464.724 x 357.48 um. The L is drawn as a polygon on an ``OVERLAP`` layer, from the die and the notch's placement blockage in the DEF. The kit's technology LEF has no ``OVERLAP`` layer, so the abstract defines one at its top. A tool that reads the file only as a cell library drops that layer with a warning and sees the bounding box. OpenROAD then also stops reading the obstructions of any layer that follows it, so the outline is written last.

Pins are copied from the DEF with their layer, place, direction and use. Signal pins lie on M4 on the vertical edges and on M5 on the horizontal ones, each on its layer's track. The notch pins stand 0.1 um inside the L. VDD and VSS are the M9 straps, ``USE POWER`` and ``USE GROUND``, as in the DEF's special nets. The block has no M8 straps (the stacks join the rails to M9 directly), so M8 carries no pin.

M1 to M8 are obstructed over the whole L, with these openings:

- On the pin's layer, each signal pin has an opening from the pin out to its edge, one spacing wider than the pin on each side, so a chip wire can reach the pin along its track.
- On M6 and M7, every fourth track (phase 3 of the kit's grid, the first at 0.208 um from the origin) stays open across the whole block. The opening is 0.096 um wide, one minimum-width wire and its spacing on each side.

Every obstruction carries ``DESIGNRULEWIDTH`` of the layer's minimum width. Without it a router would hold a chip wire at the wide-metal spacing from these large shapes, and a wire on a reserved track would no longer fit. Note that the openings are sized for a minimum-width chip wire. A wider one on a reserved track needs the chip's own check.

Nothing is obstructed in the notch on any layer, and M9 is left open between the straps.

Orientation
~~~~~~~~~~~

The abstract has no ``SYMMETRY`` statement, so N is its only orientation. The chip's tracks are the kit's grid laid from the chip's origin. Placed N with its origin on a multiple of 0.768 um in x and y, the block keeps its pins on the chip's M4 and M5 tracks, and its reserved tracks on every fourth chip track in the same phase in both slices.

A mirrored copy can still meet the reserved tracks, at an origin offset, but no offset then keeps the pins on their tracks. The kit's M4 and M5 grids start 12 nm from the origin and the M6 and M7 grids 16 nm, so after a mirror the two need offsets that differ by 8 nm modulo 16 nm, for any size of block. M4 and M5 take wires in their preferred direction only on the grid. A rotation would turn M6 and M7 across their preferred directions.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Reserved M7 tracks, x offset
     - M5 pins, x offset
     - Reserved M6 tracks, y offset
     - M4 pins, y offset
     - Fits
   * - N
     - 0 mod 0.256 um
     - 0 mod 0.048 um
     - 0 mod 0.256 um
     - 0 mod 0.048 um
     - yes
   * - FN
     - 0.076 mod 0.256 um
     - 0.036 mod 0.048 um
     - 0 mod 0.256 um
     - 0 mod 0.048 um
     - no
   * - FS
     - 0 mod 0.256 um
     - 0 mod 0.048 um
     - 0.056 mod 0.256 um
     - 0 mod 0.048 um
     - no
   * - S
     - 0.076 mod 0.256 um
     - 0.036 mod 0.048 um
     - 0.056 mod 0.256 um
     - 0 mod 0.048 um
     - no

The abstract repeats these figures in a comment, computed from the layout at each build.

Abstract check
--------------

``make check-abstract`` compares the abstract with the final DEF and prints one line per item, then ``ABSTRACT PASS`` or ``ABSTRACT FAIL``. It fails when it cannot read a file or meets a LEF line that it does not parse.

.. list-table::
   :header-rows: 1

   * - Item
     - Passes when
   * - outline
     - the macro is the layout's design, ``CLASS BLOCK``, its size is the die, and the ``OVERLAP`` outline covers exactly the die less the notch
   * - notch
     - no obstruction and no pin shape on any layer overlaps the notch
   * - pins
     - every DEF pin is an abstract pin on the same layers, with a shape over each DEF shape, on the same edge of the L, and the supply pins have their special net's use
   * - reserved M6, reserved M7
     - no obstruction or pin shape stands closer to a reserved track than a minimum-width wire on it and the spacing for the shape's design-rule width allow
   * - symmetry
     - every orientation that the ``SYMMETRY`` statement allows has an origin offset that keeps the pin and reserved tracks on the chip's grid
   * - cover M1 to M9
     - every wire, via and special wire of the DEF, and every placed cell on its LEF layers, lies under an obstruction or inside a pin of its own net

``make check-abstract-case`` builds the abstract of a small L-shaped layout (``tests/cases/checks/abstract_layout.def``) and expects it to pass. It then expects the check to fail on each hand-edited copy in ``tests/cases/checks/``, with the item named:

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Failing item
   * - ``abstract_notch_bad.lef``
     - an M3 obstruction in the notch
     - notch
   * - ``abstract_edge_bad.lef``
     - pin ``b_out`` moved from the bottom edge to the left
     - pins
   * - ``abstract_track_bad.lef``
     - an M6 obstruction over the reserved track at 0.208 um
     - reserved M6
   * - ``abstract_outline_bad.lef``
     - the outline's notch starting at 9.0 um, not 8.8 um
     - outline
   * - ``abstract_symmetry_bad.lef``
     - ``SYMMETRY X Y``
     - symmetry
   * - ``abstract_cover_bad.lef``
     - the M4 opening at pin ``a_in`` running on over its wire
     - cover M4
   * - ``abstract_unparsed_bad.lef``
     - a ``PROPERTY`` line
     - inputs
   * - a missing file
     - no abstract
     - inputs
