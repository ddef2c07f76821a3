Integration notes
=================

The SSTable output builder is handed over as a hardened block with its GDS, LEF abstract, a Liberty timing model for each corner, the routed netlist, its parasitics and the constraints it was closed with. This document gives what the chip needs to place, power, clock and time the block. The ports and their protocols are in the interface document, and the outline and floorplan in the specification.

Outline and pins
----------------

The block is an L: a rectangle less a notch at its northwest corner, where the merge engine sits. Revision A0 has the full outline and revision B0 gives up a strip of 6% of the width along the east edge. Every pin is on M4 (east-facing and west-facing edges) or M5 (south edge), 24 nm wide and 84 nm deep, on the routing tracks.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - notch, east-facing inner edge
     - record input stream (``rec_*``)
   * - east edge
     - output stream (``out_*``)
   * - south edge
     - AHB-Lite port, ``irq``, clocks, resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Between the revisions every pin off the east edge keeps its position and layer, and the east-edge pins keep their order and layer and move with the edge.

Supply
------

The block's supply pins are its M7 straps, 0.544 um wide at a pitch of 10.8 um for each rail, running north to south over the whole core and absent from the notch. The chip's M8 and M9 straps carry the supply to them, and no signal of the block uses M8 or M9.

The block's IR drop is measured from feed points where its M7 straps cross the chip's M8 straps. The chip is expected to run M8 straps east to west, one for each rail every 21.6 um, VDD at 5.4 um plus a multiple of 21.6 um from the block's southern edge and VSS at 16.2 um plus a multiple of 21.6 um. Each crossing of an M8 strap with an M7 strap of the same rail is then a feed point. ``flow/feed_points.py`` writes these points from the routed DEF into the sign-off configuration. A chip whose M8 straps are further apart must add the extra drop to the block's own. With M8 straps 21.6 um apart for each rail, sign-off read 2.07% on VDD and 1.86% on VSS (run grid-1). With M8 straps 43.2 um apart and the block's earlier M7 straps at 21.6 um, it read 4.94% on VDD and 3.97% on VSS, over the block's 3% share.

Clocks
------

``clk`` (676 ps) and ``hclk`` (2.5 ns) each have a tree of their own inside the block, built from the south-edge clock pins. The timing models give the insertion delay of each tree, and the chip's tree should meet the block's clock pins at the arrival that balances the registers on either side of the two streams. The block's port budgets count from the mean arrival at its registers, as its constraints state.

Timing views
------------

The Liberty models are written one corner at a time, from the block's constraints without the port drivers, so the chip counts its own drivers once. Every arc of a model carries the block's derates (5% on cells and wires, early and late), its clock-to-output and clock tree delays as well as its checks, so the chip must exempt the model's cell from its own derates. Through the models, the boundary paths of both revisions at SS and FF agree with flat timing of the routed block within 3.2 ps, apart from the credit described below (run boundary-views-1 on build rel-1, in the record "Boundary timing through the timing model").

A model's clock tree delays span all its sinks. The earliest are the memories, clocked about 50 ps ahead of the registers, so the model's earliest delay lies about 50 ps before that of the earliest port register. The port budgets count from the registers' mean arrival, which the model does not carry. On build rel-1 the register that the constraints take for the mean arrival of ``clk`` is reached at 316.5 ps (early) and 364.1 ps (late) at SS on A0, and at 315.3 ps and 364.9 ps on B0.

Flat timing of the block credits an output's path with the clock path that its launching register shares with that reference register inside the block. A chip's register does not share it, so the chip sees an output's slack less that credit. On B0 at SS the stream outputs read +37.52 ps flat and -4.18 ps through the model, since ``out_valid`` had 40.9 ps of credit.
