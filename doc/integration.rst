Integration notes
=================

The SSTable output builder (``sstb``) is a flat hardened block on the ASAP7 kit, clocked at 676 ps (``clk``) and 2.5 ns (``hclk``). It comes in two revisions laid out from one frozen netlist: A0 with the full L outline, and B0, which gives up a strip of 6% of the width along the east edge to the DMA writer. Each revision is handed over as its GDS, a LEF abstract, a Liberty timing model at SS, TT and FF, the routed netlist, its parasitics and the constraints it was closed with. The layouts, views and figures below are those of release 1.5, laid out from the RTL freeze of commit 9e36b89 in runs final-24 (A0) and b0-final-22 (B0) and signed off in runs so-final-24 and so-b0-final-22, unless a row names another run. Release 1.5 is commit a281472. A fresh clone of that commit, built by the project's CI command with build/ empty, gave the same netlist and the same final DEF, routed netlist and parasitics of A0 as run final-24, and the same placed DEF of B0 as run b0-final-22 (run clean-15). The fresh clone of release 1.4 (commit b9dd0a1, run clean-14) gave the same netlist, final DEFs, routed netlists and parasitics as its two layouts. Release 1.1 added spare cells for metal-only changes and a new clock tree of ``clk``, and releases 1.2 to 1.5 changed the RTL. Release 1.4 changed the filter's bank select and the order in which the output writer sends filter and data beats, and release 1.5 changed that order again, so that a filter partition waits behind every block of the closing partition (record Layouts of the RTL freeze of release 1.5, section The mend). The pins, the abstracts and the supply straps are those of release 1.0 in every release since (records Release 1.1, Release 1.2 and Layouts of the RTL freeze of release 1.4), and the abstracts of runs final-24 and b0-final-22 have the same pins, supply straps and obstructions as those of release 1.4. The interface document's section Throughput gives what is left of ``rec_ready`` low at a partition close. The ports and their protocols are given in the interface document.

Outline
-------

The block is an L, a rectangle less a notch at its northwest corner, where the merge engine sits. Coordinates are in microns from the block's southwest corner.

.. list-table::
   :header-rows: 1

   * - revision
     - outline
     - notch
     - area of the L
   * - A0
     - 435.888 by 218.16
     - x 0 to 145.152, y 131.76 to 218.16
     - 82,552 um2
   * - B0
     - 409.536 by 218.16
     - x 0 to 145.152, y 131.76 to 218.16
     - 76,803 um2

The abstract's ``SIZE`` is the bounding box, so the notch is not visible in it (section Timing views and abstract).

Pins
----

Every signal pin is a rectangle of 24 nm by 84 nm on a routing track, with its outer end on the edge. The pins are on M4 along the notch and east edges and on M5 along the south edge. Positions are pin centres. Buses run from bit 0 at the lower coordinate to the highest bit.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, in order
     - position
   * - south (y 0)
     - M5
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``, ``hreadyout``, ``hresp``, ``hrdata[31:0]``, ``irq``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``rst_n``
     - x 2.796 to 142.332
   * - south (y 0)
     - M5
     - ``clk``
     - x 261.420
   * - notch (x 145.152, facing west)
     - M4
     - ``rec_last``, ``rec_bytes[6:0]``, ``rec_sop_valid[1:0]``, ``rec_sop_pos[11:0]``, ``rec_data[511:0]``, with ``rec_ready`` (y 174.876) and ``rec_valid`` (y 175.020) between ``rec_data[244]`` and ``rec_data[245]``
     - y 132.924 to 217.020
   * - east (x 435.888 in A0, 409.536 in B0)
     - M4
     - ``out_last``, ``out_kind[2:0]``, ``out_bytes[6:0]``, ``out_offset[31:0]``, ``out_data[511:0]``, with ``out_ready`` (y 108.684) and ``out_valid`` (y 109.068) between ``out_data[233]`` and ``out_data[234]``
     - y 1.260 to 216.876

The east pins have the same order, layer and y in both revisions and move with the edge. Every other pin is the same in both. The abstract has 1,202 signal pins.

The LEF abstract obstructs M1 to M7 over the L and nothing else: the notch and M8 and M9 are the chip's. The kit's technology has no overlap layer, so the abstract's ``SIZE`` is the bounding box of the L, and a placer that reads the abstract alone keeps cells out of the notch: the chip must open the notch to placement itself. Routing there is free on every layer. The pins lie inside the obstructions at the edges, as in the kit's memories.

Supply
------

The block's supply pins are its M7 straps, 0.544 um wide, running north to south. Each rail has a strap every 10.8 um, VDD centred at x 2.928 and VSS at x 2.000 plus multiples of 10.8 um. The straps east of the notch run the full height, and the 14 of each rail in the foot stop at y 131.688. A0 has 41 straps of each rail and B0 has 38. No signal of the block uses M8 or M9.

The chip must run M8 straps east to west over the block, one for each rail every 21.6 um, VDD centred at y 5.4 um and VSS at y 16.2 um plus multiples of 21.6 um from the block's south edge, with a via at every crossing of an M8 strap and an M7 strap of the same rail. That gives 354 crossings for each rail in A0 and 324 in B0. The block's IR drop is measured from exactly these crossings, and a chip whose M8 straps are further apart must add the extra drop to the block's own. The block's share is 3% of each rail.

.. list-table::
   :header-rows: 1

   * - revision and run
     - M7 straps, each rail
     - M8 straps, each rail
     - VDD drop
     - VSS drop
   * - A0, final-24 (whole sign-off so-final-24, release 1.5)
     - every 10.8 um
     - every 21.6 um, at 5.4 and 16.2 um
     - 2.16% (13.6 mV)
     - 2.07% (13.1 mV)
   * - B0, b0-final-22 (whole sign-off so-b0-final-22, release 1.5)
     - every 10.8 um
     - every 21.6 um, at 5.4 and 16.2 um
     - 2.20% (13.9 mV)
     - 2.15% (13.6 mV)
   * - A0, final-23 (whole sign-off so-final-23, release 1.4)
     - every 10.8 um
     - every 21.6 um, at 5.4 and 16.2 um
     - 2.46% (15.5 mV)
     - 2.37% (14.9 mV)
   * - B0, b0-final-21 (whole sign-off so-b0-final-21, release 1.4)
     - every 10.8 um
     - every 21.6 um, at 5.4 and 16.2 um
     - 2.21% (13.9 mV)
     - 2.06% (13.0 mV)
   * - A0, final-4 (whole sign-off)
     - every 21.6 um
     - every 21.6 um, at 5.4 and 16.2 um
     - 2.64%
     - 2.95% (18.6 mV at a south filter memory)
   * - A0, final-7 (whole sign-off of release 1.0)
     - every 10.8 um
     - every 21.6 um, at 5.4 and 16.2 um
     - 2.21% (13.9 mV)
     - 1.96% (12.4 mV)
   * - A0, final-17 (whole sign-off of release 1.1)
     - every 10.8 um
     - every 21.6 um, at 5.4 and 16.2 um
     - 2.24% (14.1 mV)
     - 1.99% (12.5 mV)
   * - B0, b0-final-11 (whole sign-off of release 1.1)
     - every 10.8 um
     - every 21.6 um, at 5.4 and 16.2 um
     - 2.26% (14.2 mV)
     - 2.12% (13.4 mV)
   * - A0, grid-1 (sign-off's power and IR checks)
     - every 10.8 um
     - every 21.6 um, at 5.4 and 16.2 um
     - 2.07%
     - 1.86%
   * - B0, b0-final-5 (whole sign-off of release 1.0)
     - every 10.8 um
     - every 21.6 um, at 5.4 and 16.2 um
     - 2.36%
     - 2.24%
   * - A0, freeze-1 (sign-off run, stopped before its verdict)
     - every 21.6 um
     - every 43.2 um
     - 4.94%
     - 3.97%

A0 and B0 as released have the M7 straps every 10.8 um, like grid-1. In runs so-final-24 and so-b0-final-22 the worst point of each rail lies just east of the notch edge, at x 146.8 to 154.1 um and y 156.3 to 168.5 um. The IR check of each whole sign-off run, from the 354 feed points of each rail in A0 and the 324 in B0, is given in the records Release 1.0, Release 1.1, Layouts of the RTL freeze of release 1.4 and Layouts of the RTL freeze of release 1.5 (section Sign-off). The drops and worst points of release 1.5 are those of ``build/signoff/sstb_a0/report.json`` and ``build/signoff/sstb_b0/report.json``.

Clocks
------

``clk`` and ``hclk`` each have a tree of their own inside the block, from their south pins. The memories are clocked ahead of the registers by design. The chip should bring each clock to its pin so that the block's registers, at the pin's arrival plus the insertion delay below, are balanced with the registers of the merge engine and the DMA writer. The timing models carry the same trees as clock tree paths of the clock pins.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - A0 insertion delay at the registers
     - A0 skew
     - B0 insertion delay at the registers
     - B0 skew
   * - ``clk``, SS
     - 319.1 to 357.1 ps (memories 232.2 to 297.0 ps)
     - 38.0 ps
     - 299.9 to 336.9 ps (memories 243.3 to 269.8 ps)
     - 36.9 ps
   * - ``clk``, TT
     - 248.1 to 278.1 ps (memories 176.6 to 231.7 ps)
     - 30.0 ps
     - 230.2 to 260.8 ps (memories 186.0 to 209.6 ps)
     - 30.6 ps
   * - ``clk``, FF
     - 209.3 to 239.0 ps (memories 145.8 to 197.7 ps)
     - 29.8 ps
     - 191.8 to 220.7 ps (memories 154.1 to 177.6 ps)
     - 28.9 ps
   * - ``hclk``, SS
     - 125.9 to 128.7 ps
     - 2.8 ps
     - 114.8 to 123.0 ps
     - 8.2 ps
   * - ``hclk``, TT
     - 96.2 to 98.3 ps
     - 2.1 ps
     - 87.7 to 93.0 ps
     - 5.3 ps
   * - ``hclk``, FF
     - 80.5 to 82.6 ps
     - 2.0 ps
     - 72.5 to 77.1 ps
     - 4.5 ps

The figures are from the final stage's clock report after extraction, ``build/sstb_a0/final_clock.rpt`` of run final-24 and ``build/sstb_b0/final_clock.rpt`` of run b0-final-22. ``clk`` has 32,227 registers and the 23 memories, and ``hclk`` 297 registers. The spare cells hold no flops. At SS ``clk`` misses the specification's 300 ps of insertion delay and 30 ps of skew in both revisions (specification, section Clock trees). At TT it meets both on A0, where the skew is exactly 30.0 ps, and B0 misses the skew by 0.6 ps. At FF it meets both in both revisions. ``hclk`` meets both at every corner. The project's clock tree check gave the same verdicts on runs final-24 and b0-final-22 (record Layouts of the RTL freeze of release 1.5, section The project's checks), and again after sign-off runs so-final-24 and so-b0-final-22, where it failed on those rows alone. The core reset synchronizer's second stage, which launches ``out_valid`` and ``rec_ready``, is clocked ahead of the registers' mean so that the port budgets, which count from the mean, are met through the timing models. The last ECO stage of run final-24 moved it up the tree from 332.8 to 319.0 ps on A0. On B0 it already lay at 310.6 ps, ahead of its aim of 315.2 ps, and the last ECO stage of run b0-final-22 left it there. In release 1.4 (runs final-23 and b0-final-21) the skew of ``clk`` at SS was 31.0 ps on A0 and 30.8 ps on B0, and in release 1.1 (runs final-17 and b0-final-11) 45.9 ps and 48.4 ps.

Port budgets
------------

Each port's budget is an input or output delay against its clock, counted from the mean arrival of that clock at the block's registers and not from the clock pin, at every corner. An input delay is the time after that arrival by which the chip must bring the signal to the pin. An output delay is the time that the chip keeps for itself after the pin. Every minimum delay is 0, so an input must not change before the mean arrival of its clock at the block's registers, and an output leaves the chip's receiver no hold margin beyond that arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``rec_valid``, ``rec_data``, ``rec_bytes``, ``rec_sop_valid``, ``rec_sop_pos``, ``rec_last``
     - ``clk``
     - 270 ps
     -
   * - ``rec_ready``
     - ``clk``
     -
     - 270 ps
   * - ``out_valid``, ``out_data``, ``out_bytes``, ``out_offset``, ``out_kind``, ``out_last``
     - ``clk``
     -
     - 305 ps
   * - ``out_ready``
     - ``clk``
     - 305 ps
     -
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``, ``hresetn``
     - ``hclk``
     - 1,250 ps
     -
   * - ``hreadyout``, ``hresp``, ``hrdata``, ``irq``
     - ``hclk``
     -
     - 1,250 ps
   * - ``scan_in[6:0]`` and ``scan_out[6:0]``
     - ``clk``
     - 270.4 ps
     - 270.4 ps
   * - ``scan_in[7]`` and ``scan_out[7]``
     - ``hclk``
     - 1,000 ps
     - 1,000 ps
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - 270.4 ps (3 ns in the flow, held constant in sign-off's modes)
     -

The outputs are closed with a load of 10 fF and a transition limit of 320 ps, and the inputs with a BUFx4 driver in LVT. The timing models leave that driver out, so the chip counts its own drivers once. ``rst_n`` has no clock and each of its paths is bounded to one period of the clock that captures it. The path from ``hresetn`` to the core's reset synchronizer is bounded to 1,250 ps plus one ``clk`` period. Paths between the two clocks pass through two-flop synchronizers inside the block and are bounded to one period of the receiving clock. The constraints are ``constraints/interfaces.sdc``, and the stage budget behind them is derived in the specification's section Timing budget.

Resets
------

``rst_n`` resets the core domain (``clk``) and ``hresetn`` the control port (``hclk``). ``rst_n`` may be asserted and released at any time, because the block releases it through a two-flop synchronizer of its own in each domain. ``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite defines it. Both clocks must run through a reset, since each minimum length counts edges of both.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
   * - ``rst_n`` alone
     - 4 cycles of ``clk`` and 2 of ``hclk``
     - ``rec_ready`` and ``out_valid`` fall as soon as ``rst_n`` is asserted. The open file is abandoned, the core registers and counters return to their reset state, and after release the core clears its filters and reloads its configuration from the control port. ``rec_ready`` rises 258 to 320 cycles of ``clk`` after release. The control port keeps its registers and answers throughout, with ``STATUS.CORE_RESET`` at 1.
   * - ``hresetn`` alone
     - 2 cycles of ``hclk`` and 4 of ``clk``
     - Every control port register returns to its reset value and ``irq`` falls. ``hreadyout`` is high from the first rising edge of ``hclk`` in reset. The core finishes the open file with its configuration and takes the default configuration for the next. Interrupt events during the reset are lost. The counters read their core values again within 40 cycles of ``hclk`` after release.
   * - both
     - the longer of the two
     - as each alone, and the core takes the default configuration

A reset of one domain alone leaves any transfer between the domains intact, and neither side starts a new one while it sees the other in reset or for three of its own cycles after. Each side sees the other's reset up to three of its own cycles late. In ``test_mode`` the core's synchronizer is bypassed, so ``rst_n`` drives the core reset directly.

Hand-off files
--------------

``make handoff REV=a0`` (or ``b0``) writes the views of a revision into ``build/handoff/sstb_REV/``, all from the routed database that sign-off judges:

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
   * - ``sstb_REV_exceptions.sdc``
     - the path exceptions of the resets and the clock crossings that the timing models leave out, on the pins of an instance (section Exceptions for the chip)
   * - ``SHA256SUMS``
     - the files' checksums

The kit's extraction rules hold one process model, so the resistance and capacitance of the wires are the same at every corner: the SPEF of each corner is the one extraction of the routed database, and the corners differ in the cells' libraries alone.

A model's clock tree paths are the earliest early arrival at any of the block's clock sinks, the memories included, and the latest late arrival, with the block's derates. The port budgets count from the mean arrival, which lies between them and which ``sstb_REV_CORNER_clocks.txt`` gives: at SS 315.0 ps for ``clk`` and 108.9 ps for ``hclk`` in A0, against tree paths of 194.2 to 355.1 ps and 99.3 to 118.6 ps, and 292.7 ps and 102.0 ps in B0, against 207.3 to 336.5 ps and 88.8 to 113.4 ps (runs final-24 and b0-final-22).

Timing views and abstract
-------------------------

The timing models are ``sstb_a0_SS.lib`` to ``sstb_b0_FF.lib``, one for each revision and corner (SS, TT and FF of the kit). Each was written by the layout tool in a session of its own, with only its corner loaded, from the routed database and its extracted parasitics, with clocks propagated and the flow's constraints less the port drivers (``constraints/views.sdc``). Each model has setup and hold arcs at the inputs (setup only at ``rst_n``), clock-to-output arcs for every output, the clock tree paths of ``clk`` and ``hclk``, and combinational arcs from ``rst_n`` and ``test_mode`` to ``rec_ready``, ``out_valid`` and ``hrdata[1]``, which follow the reset gating and the ``CORE_RESET`` status bit.

.. list-table::
   :header-rows: 1

   * - minimum period in the model
     - SS
     - TT
     - FF
   * - A0, ``clk`` / ``hclk``
     - 672.7 / 547.9 ps
     - 601.7 / 406.3 ps
     - 556.8 / 327.6 ps
   * - B0, ``clk`` / ``hclk``
     - 673.9 / 596.6 ps
     - 596.6 / 439.4 ps
     - 555.3 / 353.2 ps

The minimum periods are the ``minimum_period`` arcs of the clock pins in the models of runs final-24 and b0-final-22, as the view check reads them.

Every arc of a model carries the block's derates (5% on cells and wires, early and late), its clock-to-output and clock tree delays as well as its checks, so the chip must exempt the model's cell from its own derates. Through the models, the boundary paths of both revisions at SS, TT and FF, ``rec_ready`` among them, agree with flat timing of the routed block within 4.50 ps on A0 and 3.51 ps on B0, apart from the credit described below, against a limit of 6.76 ps for ``clk`` and 25 ps for ``hclk``. The largest differences are in the setup of the stream outputs, at SS on A0 and at FF on B0. All 168 items of the check pass in the boundary timing of release 1.5, ``make boundary-timing`` on the views of runs final-24 and b0-final-22 (``build/boundary_timing.rst``, and record Layouts of the RTL freeze of release 1.5, section The project's checks).

A model's clock tree delays span all its sinks. The earliest are the memories, clocked ahead of the registers, so at SS the model's earliest delay lies 76.8 ps before the earliest port register on A0 (220.55 against 297.3 ps) and 55.5 ps on B0 (230.81 against 286.3 ps) in the boundary timing of release 1.5. The port budgets count from the registers' mean arrival, which the model does not carry. In release 1.5 the mean arrival of ``clk`` at SS is 315.0 ps on A0 and 292.7 ps on B0, and the register nearest it is reached at 292.7 ps (early) and 337.3 ps (late) on A0, and at 270.3 ps and 315.1 ps on B0, as the view sessions of runs final-24 and b0-final-22 give them without a driver on the clock pin (``sstb_REV_SS_clocks.txt``). Flat timing of the routed netlist with the clock pin's BUFx4 driver, reading the parasitics before the constraints, takes a reference register reached at 316.3 ps and 363.7 ps on A0, and at 292.3 ps and 338.1 ps on B0 (boundary timing of release 1.5).

Flat timing of the block credits an output's path with the clock path that its launching register shares with that reference register inside the block. A chip's register does not share it, so the chip sees an output's slack less that credit. In release 1.0, B0's stream outputs at SS read +37.52 ps flat and -4.18 ps through the model, since ``out_valid`` had 40.9 ps of credit, and the boundary timing check fails those views (its refused case ``boundary_timing_negative``). In the boundary timing of release 1.5 the credit at SS is 7.51 ps on A0 and 25.44 ps on B0, the same for the stream outputs and ``rec_ready``. The stream outputs read +31.34 ps flat and +19.33 ps through the model on A0, and +38.19 ps and +9.29 ps on B0. ``rec_ready`` reads +79.98 ps and +68.35 ps on A0, and +81.87 ps and +53.40 ps on B0. In release 1.4, before its last ECO stage, ``out_valid`` read -7.50 ps through the model on A0 (run final-22) and -5.63 ps on B0 (run b0-final-20). No class of either revision has a negative slack through the models at any corner. The worst setup is +5.06 ps on A0 and +5.30 ps on B0, both from ``out_ready`` at SS. The worst hold is +12.16 ps on A0, at the record inputs at FF, and +10.42 ps on B0, at the control port's inputs at FF.

The model writer leaves out path exceptions given with ``-through`` or ``-to``. The bounds on ``rst_n`` and ``hresetn`` and on the paths between the clocks are therefore absent from the models, whose arcs for those ports are those of an ordinary path and can be tighter than the block's own constraints. The memories have typical views only, so the delays of their paths in the SS and FF models are estimates.

The abstract is written in a session of its own. The layout tool obstructs every layer of the kit over the block's bounding box, so ``flow/abstract_lef.py`` keeps its obstructions on M1 to M7 alone, cut to the two rectangles of the L and clipped to the outline, and the supply pins keep only their M7 straps. In the integration trial (run integ-views-1, and again on the views of release 1.5 in runs integ-rel15 and b0-integ-rel15), every crossing of the chip's M8 straps with the block's M7 straps got its via (354 for each rail in A0, 324 in B0), all 1,202 signal pins were reached, and the corner routed without a violation. The abstract as the layout tool writes it had failed the same trial (runs integ-written to integ-amended).

Exceptions for the chip
-----------------------

The path exceptions of the block's constraints on its resets and clock crossings are absent from the timing models, so they are handed over in ``sstb_REV_exceptions.sdc`` (``constraints/chip_exceptions.sdc``), written on the pins of one instance of the block. The chip reads it after its own clocks and port delays, once for each instance, with ``sstb_instance`` set to the instance's hierarchical name:

.. code-block:: tcl

   set sstb_instance u_sstb
   read_sdc sstb_a0_exceptions.sdc

Each bound is a maximum delay with the clock latencies ignored, as in the block's own constraints, and its period is that of the chip's clock at the instance's ``clk`` or ``hclk`` pin. The file stops with an error if ``sstb_instance`` is not set or if a clock pin carries no clock or more than one.

.. list-table::
   :header-rows: 1

   * - through the pin
     - launched by
     - captured by
     - maximum delay
     - hold check
   * - ``rst_n``
     - any clock
     - ``clk``
     - one ``clk`` period (676 ps)
     - none
   * - ``rst_n``
     - any clock
     - ``hclk``
     - one ``hclk`` period (2,500 ps)
     - none
   * - ``hresetn``
     - any clock
     - ``clk``
     - the control port's input delay plus one ``clk`` period (1,926 ps)
     - none
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - ``hclk``
     - one ``hclk`` period (2,500 ps)
     - none

Through a model, a bound reads more slack than the block's own timing of the same path, because the model's setup arcs count from the clock pin and so take off the clock tree inside the block, which the block's bound leaves out. In release 1.0 at SS, ``rst_n`` to ``clk`` read +385.33 ps through the A0 model and +89.03 ps in flat timing of the routed block, and on ``rst_n`` and ``hresetn`` into ``clk`` and ``scan_en`` into ``hclk`` the difference lies between 296 and 469 ps in both revisions. The block's own part of each path meets its bound in flat timing, with the port's input delay outside the block and none for ``rst_n``. The integration trial fails unless each path of the table fails without the file and passes with it, and unless the file's bounds equal those of ``sstb_REV_func.sdc`` (record Integration trial of the hand-off views, section Exceptions for the chip). On the views of release 1.5 the trial passed in both revisions, with the abstract as written and as amended, which gave the same figures (runs integ-rel15 on A0 and b0-integ-rel15 on B0). The file's five bounds equal those of each revision's ``sstb_REV_func.sdc``. The worst setup slack of each path, with its corner:

.. list-table::
   :header-rows: 1

   * - path
     - A0 without / with the file
     - B0 without / with the file
   * - ``rst_n`` into ``clk``
     - -428.78 ps (SS) / +437.39 ps (SS)
     - -519.72 ps (SS) / +359.61 ps (SS)
   * - ``hresetn`` into ``clk``
     - -1,424.06 ps (SS) / +692.14 ps (SS)
     - -1,474.59 ps (SS) / +654.71 ps (SS)
   * - ``scan_en`` into ``hclk``
     - -780.81 ps (SS) / +1,814.46 ps (SS)
     - -817.28 ps (SS) / +1,767.55 ps (SS)
   * - ``test_mode`` into ``hclk``
     - -602.44 ps (SS) / +1,992.84 ps (SS)
     - -544.67 ps (SS) / +2,040.17 ps (SS)

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - The model writer leaves out the exceptions of the resets and the clock crossings. The hand-off carries them as ``sstb_REV_exceptions.sdc``.
     - 5 bounds, every path of the table failing without the file and passing with it
     - integ-rel15, b0-integ-rel15
   * - ``clk`` misses the plan's 300 ps of insertion delay and 30 ps of skew at SS in both revisions, and on B0 the skew at TT as well. It meets both at FF, and at TT on A0.
     - 357.1 ps (A0) and 336.9 ps (B0) at SS, skew 38.0 ps (A0) and 36.9 ps (B0) at SS, 30.6 ps on B0 at TT
     - final-24, b0-final-22
   * - B0 keeps clock tree and ECO settings of its own, those of b0-final-3 with the tree builder balancing ``clk`` to 40 ps since b0-final-17, because A0's settings made the trial route's repair take itself back on B0, and with a 20 ps window they gave more skew.
     - -169 ps after the trial route (b0-merged-1), skew 41.5 ps at SS (b0-merged-2), both before release 1.0
     - b0-merged-1, b0-merged-2
   * - The flow's extraction reads less setup slack than sign-off on the same paths.
     - 1.5 to 5 ps (before release 1.0)
     - final-4
   * - Every drop figure rests on typical memory views and an assumed memory power. A0's VSS drop with M7 straps every 21.6 um had little margin. With the straps every 10.8 um, B0's VDD drop in release 1.5 is the closest to the limit of 3%.
     - 2.16% and 2.07% on A0, 2.20% and 2.15% on B0, VDD first (release 1.5), against 2.95% on VSS with the sparser straps (final-4)
     - so-final-24, so-b0-final-22, final-4
   * - The router counts markers where the record pins touch the notch's obstruction. Sign-off's routing check reads none.
     - 1,072 markers (536 shorts and 536 end-of-line faults on M4) in each revision
     - final-24, b0-final-22
   * - Equivalence of the netlist and the RTL rests part of its compare points on random simulation, and compares with ``scan_en`` at 0 and without the ``scan_out`` bits.
     - 145 of 100,841 points in each revision on 64 random runs of 20,000 cycles, with no difference
     - so-final-24, so-b0-final-22
   * - The mutation check leaves survivors, none of which changes an output for any input that the interface allows.
     - 26 of 30 caught (19 of 20 in control logic)
     - so-final-24, so-b0-final-22
   * - The block has about twice the planned number of cells, mostly registers, and a whole sign-off run of one revision is long.
     - 165,123 (A0) and 164,343 (B0) routed cells, spares included, against 80,000 planned, 91 and 83 minutes a sign-off run
     - final-24, b0-final-22, so-final-24, so-b0-final-22
   * - The flow's placement and trial global route of A0 carry negative slack and overflow, and the routed databases of both revisions carry negative slack before the ECO rounds, which the later stages recover.
     - A0's placed WNS -14.18 ps, A0's trial route WNS -40.93 ps and 417 tracks of overflow on 414 gcell edges, routed WNS -21.57 ps on A0 and -50.66 ps on B0 before the ECO rounds
     - final-24, b0-final-22
