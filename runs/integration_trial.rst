Integration trial of the hand-off views
=======================================

Each revision's abstract and timing models were placed in a small floorplan of the chip's corner, as a user of the block would take them. The views are those of build rel-1, a clean build of commit 9268f52 (``build/sstb_REV/views/``, copied from it). The corner is 480.384 um by 228.96 um. The block stands 10.8 um above its south edge, where the south pins get ports of the chip straight below their own. A stand-in of the merge engine, 140.832 um by 82.08 um, fills the notch less a channel of 4.32 um along its east and south sides, with a pin facing each record pin. A stand-in of the DMA writer stands 4.32 um east of the block and reaches the corner's east edge, so it is 40.176 um wide beside A0 and 66.528 um beside B0, with a pin facing each output pin. The chip's M8 straps are 1 um wide and run the width of the corner, one for each rail every 21.6 um, VDD at 5.4 um and VSS at 16.2 um from the block's south edge. The block's M7 pins are joined to them by a macro grid. Every signal net is then routed globally and in detail on M2 to M7.

The scripts are ``flow/integration/corner.tcl``, which makes the stand-ins and the corner's netlist from the abstract's own pins, and ``flow/integration/amend_abstract.py``. Each revision was run with ``make -f Makefile -f flow/integration/integration.mk integration-trial REV=a0 THREADS=2`` and again with ``REV=b0``, which took a few seconds each. The trial prints one line for each result and fails if any fails. A copy of the abstract without its VDD pin is refused on that rail alone (``integration-trial-cases``, case ``tests/cases/integration_no_supply``).

Runs
----

- integ-written: the abstract as written.
- integ-unclipped: the obstructions above M7 dropped and the notch cut out of the rest (``amend_abstract.py --unclipped``).
- integ-amended: as integ-unclipped, with the obstructions also clipped to the outline.

.. list-table::
   :header-rows: 1

   * - result
     - integ-written, A0 / B0
     - integ-unclipped, A0 / B0
     - integ-amended, A0 / B0
   * - signal pins of the abstract in each corner's model
     - 1,202 of 1,202 at SS, TT and FF
     - same
     - same
   * - M7 shapes of the VDD and VSS pins
     - 41 each / 38 each
     - same
     - same
   * - M8-to-M7 vias of each rail
     - 0 of 354 / 0 of 324
     - 354 of 354 / 324 of 324
     - 354 of 354 / 324 of 324
   * - global route
     - 1,202 nets, ends in congestion
     - 1,202 nets, no overflow
     - 1,202 nets, no overflow
   * - signal pins reached by a guide on their own layer
     - 1,202 of 1,202
     - 1,202 of 1,202
     - 1,202 of 1,202
   * - detailed route
     - 670 violations
     - 109 violations (shorts on M5)
     - none

The vias of each rail were counted by position, one at each crossing of an M8 strap with an M7 pin shape of its own rail and none elsewhere. 354 and 324 are also the numbers of feed points that each sign-off configuration lists for each rail. The lines of integ-written on A0 (``build/integration/sstb_a0/written.log``):

.. code-block:: text

   FAIL upper-layers-free: obstructions of the block on M8 M9 Pad above M7
   FAIL notch-free: obstructions of the block inside the notch on M1 M2 M3 M4 M5 M6 M7 M8 M9
   FAIL vdd-connections: 0 M7-M8 vias at 354 crossings of 0 M8 straps, 354 missing, 0 elsewhere
   FAIL vss-connections: 0 M7-M8 vias at 354 crossings of 0 M8 straps, 354 missing, 0 elsewhere
   ok   signal-pins: 1202 of 1202 reached by a guide
   FAIL detailed-route: 670 violations (4 Lef58EolKeepOut on M5, 1 Metal Spacing on M4, 1 Open on M1, 1 Short on M1, 1 Short on M2, 1 Short on M3, 537 Short on M4, 118 Short on M5, 6 Short on M6)

and of integ-amended on B0 (``build/integration/sstb_b0/amended.log``):

.. code-block:: text

   ok   vdd-connections: 324 M7-M8 vias at 324 crossings of 10 M8 straps, 0 missing, 0 elsewhere
   ok   vss-connections: 324 M7-M8 vias at 324 crossings of 10 M8 straps, 0 missing, 0 elsewhere
   ok   signal-pins: 1202 of 1202 reached by a guide
   ok   detailed-route: 0 violations
   integration trial of sstb_b0: passed

Both revisions gave the same results but for the counts of their M7 straps. The layout tool's own lines are in ``tools/logs/integration_trial.txt``.

What the abstract lacks
-----------------------

The abstract is written with every layer obstructed over the block's whole bounding box, M8, M9 and Pad included. The chip's grid then refuses to draw its M8 straps over the block, so neither rail is connected, and no chip route can cross the block above M7. The block has no shape above M7, so its abstract must obstruct M1 to M7 only. The hand-off views are written by ``flow/views.tcl``, whose ``write_abstract_lef -bloat_occupied_layers`` makes these obstructions.

The abstract's outline is the bounding box, 435.888 um (A0) or 409.536 um (B0) by 218.16 um, and its obstructions cover the notch on every layer. The merge engine in the notch therefore overlaps the block, and its 536 record nets cross the obstruction. The global route ended in congestion at the notch's inner corner (387% of the tracks) and the detailed route left 537 shorts on M4 there. The notch's extent is not in the abstract either. Only the record pins give its east edge (x 145.152 um), and its south edge (y 131.76 um) was taken from the integration notes. The obstructions must cover the L alone, as two rectangles, and the notes must give the notch.

The obstructions reach 23 nm past the south and north edges (y from -0.023 to 218.183 um). Each of the 109 south pins, on M5, has its outer end on the south edge, so every wire that reaches one from the chip shorts the obstruction. Run integ-unclipped left 109 shorts on M5, one at each south pin. The obstructions stop exactly at the east and west edges, so the east and notch pins routed clean. The obstructions must be clipped to the outline.

The supply pins carry, besides the M7 straps, small shapes on M1 and M2 (484 of each rail) and M6 stubs (34) along the edges, and VSS also 25 shapes on M5, all under the obstructions. A chip grid should join M7 alone.

Run on the abstract of the hand-off views
-----------------------------------------

``flow/views.tcl`` now keeps only the M7 straps as the supply pins, and ``flow/abstract_lef.py`` keeps the layout tool's obstructions on M1 to M7 alone, cut to the two rectangles of the L and clipped to the outline. Run integ-views-1 took the abstracts and models that ``make handoff`` writes from the routed databases of build rel-1 through the same trial, with ``make integration-trial REV=a0`` and ``REV=b0``. Every line passed for both revisions with the abstract as written (``build/integration/sstb_a0/written.log``):

.. code-block:: text

   ok   upper-layers-free: obstructions of the block on no layer above M7
   ok   notch-free: obstructions of the block inside the notch on no routing layer
   ok   vdd-connections: 354 M7-M8 vias at 354 crossings of 10 M8 straps, 0 missing, 0 elsewhere
   ok   vss-connections: 354 M7-M8 vias at 354 crossings of 10 M8 straps, 0 missing, 0 elsewhere
   ok   signal-pins: 1202 of 1202 reached by a guide
   ok   detailed-route: 0 violations
   integration trial of sstb_a0: passed

B0 read 324 vias at 324 crossings for each rail and passed the same way.

Timing models
-------------

The abstract and the three models of each revision were read without a warning, and each corner's model has a port for every one of the 1,202 signal pins. The only warnings of the runs were that the stand-ins have no models and that the corner's clocks are ideal. Timed at the corner's ports on ideal clocks, with the global route's parasitics, the latest ``hclk`` output, ``hrdata[12]``, arrives 455.7 ps after the clock at SS, 322.1 ps at TT and 246.2 ps at FF (A0, run integ-amended). The stand-ins have no models, so no path between the block and its neighbours was timed.

Exceptions for the chip
-----------------------

The timing models leave out the bounds of the block's constraints on ``rst_n`` and ``hresetn`` and on the clock crossings, so a chip that times the block through them sees those paths as ordinary ones. Run integ-exceptions-1 took the views of release 1.0 (commit 11f7953) through the trial with ``make integration-trial REV=a0 THREADS=2`` and ``REV=b0``, with ``INTEGRATION_VIEWS`` naming the release's views, so that no layout stage was started. After the trial's own timing, the corner's ports take the block's budgets from ``sstb_REV_func.sdc``: ``hresetn`` 1,250 ps after ``hclk``, ``scan_en`` and ``test_mode`` 270.4 ps after ``clk``, each with a minimum of 0. The corner releases ``rst_n`` from a register of ``hclk``, so that its path into the core is a crossing. Each path is then timed at SS, TT and FF on ideal clocks, before and after the corner reads ``constraints/chip_exceptions.sdc`` with ``sstb_instance`` set to ``u_sstb``, and the worst setup slack of each is compared. Both variants of the abstract gave the same figures, and SS was the worst corner of every path.

.. list-table::
   :header-rows: 1

   * - path
     - A0 without / with the file
     - B0 without / with the file
   * - ``rst_n`` to ``clk``
     - -519.44 / +385.33 ps
     - -451.59 / +461.26 ps
   * - ``hresetn`` to ``clk``
     - -1,547.22 / +607.57 ps
     - -1,543.72 / +619.10 ps
   * - ``scan_en`` to ``hclk``
     - -1,489.56 / +1,107.95 ps
     - -1,003.19 / +1,585.30 ps
   * - ``test_mode`` to ``hclk`` (``hrdata[1]``)
     - -664.78 / +1,932.71 ps
     - -707.20 / +1,881.29 ps

Without the file the tool takes the closest edges of the two clocks and the model's setup arc, so ``hresetn`` at its own budget of 1,250 ps misses the core clock by more than a cycle. With the file every path meets its bound. The file's five bounds, as the corner writes them back, equal those of each revision's ``sstb_REV_func.sdc``. The lines of A0:

.. code-block:: text

   ok   exceptions-rst_n: through u_sstb/rst_n to clk, worst setup slack -519.44 ps (SS) without the exceptions, +385.33 ps (SS) with them
   ok   exceptions-hresetn: through u_sstb/hresetn to clk, worst setup slack -1547.22 ps (SS) without the exceptions, +607.57 ps (SS) with them
   ok   exceptions-bounds: 5 bounds against sstb_a0_func.sdc (scan_en>hclk 2500, test_mode>hclk 2500, hresetn>clk 1926, rst_n>clk 676, rst_n>hclk 2500)

The trial fails a path that passes without the file, since it would show nothing. With ``rst_n`` released from a register of ``clk`` instead, ``rst_n`` to ``clk`` read +152.56 ps without the file and the trial failed on it. With an empty file every path and the bounds failed, and a file that is missing stops the trial. ``make integration-trial-cases`` reads a copy of the file that takes no input delay of the control port outside the block, which fails on ``hresetn`` (-642.43 ps on A0, -630.90 ps on B0) and on the bounds (676 ps against 1,926 ps), and on nothing else.

Through the model, the file's bounds read more slack than the block's own timing of the same paths, because the model's setup arcs count from the clock pin and so take off the clock tree inside the block. The routed netlist of each revision was timed flat at SS with its extraction and the block's interface constraints, without the case analysis of the sign-off modes, in a session of its own outside the flow:

.. list-table::
   :header-rows: 1

   * - path, to registers
     - A0 flat / through the model
     - B0 flat / through the model
   * - ``rst_n`` to ``clk``
     - +89.03 / +385.33 ps
     - +143.98 / +461.26 ps
   * - ``hresetn`` to ``clk``
     - +212.34 / +607.57 ps
     - +239.72 / +619.10 ps
   * - ``scan_en`` to ``hclk``
     - +665.61 / +1,107.95 ps
     - +1,116.04 / +1,585.30 ps

The difference, 296 to 469 ps, is about the clock tree of the capturing clock inside the block, and for ``hresetn`` and ``scan_en`` also the arrival of the launching clock at the reference register of their budget, which the block counts and the chip's reading leaves out. The trial does not check hold through these pins, and its clocks are ideal, so the reading with propagated clocks was not tried.

Not checked
-----------

The trial draws no M9 and no chip clock tree, and times no path through a neighbour. The V7 arrays that the grid put at each crossing (13 by 7 cuts) were not checked against the kit's rules, and no antenna check was made on the nets that cross the block's edge. The amended abstract of the first runs was a copy made for the trial; run integ-views-1 took the abstract that ``make handoff`` writes.
