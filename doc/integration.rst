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

The LEF abstract obstructs M1 to M7 over the L and nothing else: the notch and M8 and M9 are the chip's. The kit's technology has no overlap layer, so the abstract's ``SIZE`` is the bounding box of the L, and a placer that reads the abstract alone keeps cells out of the notch: the chip must open the notch to placement itself. Routing there is free on every layer. The pins lie inside the obstructions at the edges, as in the kit's memories.

Supply
------

The block's supply pins are its M7 straps, 0.544 um wide at a pitch of 10.8 um for each rail, running north to south over the whole core and absent from the notch. The chip's M8 and M9 straps carry the supply to them, and no signal of the block uses M8 or M9.

The block's IR drop is measured from feed points where its M7 straps cross the chip's M8 straps. The chip is expected to run M8 straps east to west, one for each rail every 21.6 um, VDD at 5.4 um plus a multiple of 21.6 um from the block's southern edge and VSS at 16.2 um plus a multiple of 21.6 um. Each crossing of an M8 strap with an M7 strap of the same rail is then a feed point. ``flow/feed_points.py`` writes these points from the routed DEF into the sign-off configuration. A chip whose M8 straps are further apart must add the extra drop to the block's own. With M8 straps 21.6 um apart for each rail, sign-off read 2.07% on VDD and 1.86% on VSS (run grid-1). With M8 straps 43.2 um apart and the block's earlier M7 straps at 21.6 um, it read 4.94% on VDD and 3.97% on VSS, over the block's 3% share.

Clocks
------

``clk`` (676 ps) and ``hclk`` (2.5 ns) each have a tree of their own inside the block, built from the south-edge clock pins. The timing models give the insertion delay of each tree, and the chip's tree should meet the block's clock pins at the arrival that balances the registers on either side of the two streams. The block's port budgets count from the mean arrival at its registers, as its constraints state.

Timing views
------------

The Liberty models are written one corner at a time, from the block's constraints without the port drivers, so the chip counts its own drivers once.

``make handoff`` writes the views of a revision into ``build/handoff/sstb_REV/``, all from the routed database that sign-off judges:

.. list-table::
   :header-rows: 1

   * - file
     - what
   * - ``sstb_REV.gds``
     - the layout, the memories as their LEF shapes
   * - ``sstb_REV.lef``
     - the abstract, with ``VDD`` and ``VSS`` as their M7 straps
   * - ``sstb_REV_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the timing model of each corner
   * - ``sstb_REV_SS_clocks.txt``, ``_TT_``, ``_FF_``
     - for each clock, the mean arrival at its registers from which the port budgets count, and the register nearest it with its early and late arrival
   * - ``sstb_REV.v``
     - the routed netlist, without taps, fill and decaps
   * - ``sstb_REV_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the parasitics
   * - ``sstb_REV_func.sdc``, ``sstb_REV_shift.sdc``
     - the constraints of each sign-off mode, as the layout tool resolves them, with drivers, loads and the reference register of each port budget
   * - ``SHA256SUMS``
     - the files' checksums

The kit's extraction rules hold one process model, so the resistance and capacitance of the wires are the same at every corner: the SPEF of each corner is the one extraction of the routed database, and the corners differ in the cells' libraries alone.

A model's clock tree paths are the earliest and the latest arrival at the block's registers, without derates. The port budgets count from the mean arrival, which lies between them and which ``sstb_REV_CORNER_clocks.txt`` gives: at SS 315.0 ps for ``clk`` and 111.0 ps for ``hclk`` in A0, against tree paths of 245.0 to 333.0 ps and 106.8 to 114.7 ps.
