First full pass of revision A0
==============================

Revision A0 was taken from the placed design through the clock tree, global and detailed routing, an ECO round on the routed database, extraction and the GDS merge. The figures below are from the stage reports in ``build/sstb_a0/`` (``*_slack.rpt``, ``*_clock.rpt``, ``*_cells.rpt``), at SS with 5% OCV, the specification's uncertainty and propagated clocks after the tree.

Clock tree
----------

The first tree hung the memories' clock pins on the nearest leaf net. Their clocks then came 120 to 150 ps after the registers', every memory input needed about 50 ps more hold, and hold repair stopped at its limit after 30,572 buffers (173,924 cells). Each memory now has a clock buffer of its own beside its pin, fed from a net of the free-running tree that brings it about 50 ps ahead of the registers. The scan chains, stitched by location before the tree, were then ordered again by leaf net, since most remaining hold misses were shift paths between neighbours on different leaves.

.. list-table::
   :header-rows: 1

   * - change (run cts in ``build/exp_cts*``)
     - hold endpoints
     - hold buffers
     - cells after the tree
   * - memories on the nearest leaf
     - 15,465
     - 30,572 (stopped)
     - 173,924
   * - memories on own buffers, about 50 ps early
     - 15,271
     - 24,326
     - 167,932
   * - and chains ordered by leaf net
     - 1,904
     - 7,194
     - 152,017

The clock pin at the west end of the south edge gave an insertion delay of 342 to 378 ps at SS (skew 36 ps). At 0.6\ *W*, where the farthest registers are about equally far, the routed tree has 295 to 340 ps (skew 44 ps), against the plan's 300 ps and 30 ps.

Routing
-------

Detailed routing takes 17 s and leaves 1,072 markers in the router's own count, all between the record input pins and the notch, which the router treats as an obstruction (DRT-9950). The sign-off command's routing check, which runs the router's checker afresh, reads no marker there and passes.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage (RTL of commit 61dc644)
     - setup WNS
     - setup TNS
     - hold worst
   * - placement, ideal clocks
     - -55.1 ps
     - -15.5 ns
     - 11.7 ps
   * - after the clock tree
     - -32.4 ps
     -
     - 6.3 ps
   * - global route
     - -27.3 ps
     -
     - 8.6 ps
   * - extracted, before the ECO
     - -31.6 ps
     - -9.2 ns
     - 8.4 ps
   * - extracted, final
     - -18.5 ps
     - -3.7 ns
     - 8.6 ps

The worst paths after placement are the intake's slot decisions, from the s2 registers through the entry size, block room and close decisions to the configuration and block state registers (about 28 cells, all SLVT). The output registers' gating checks from ``out_ready`` missed by 37.5 ps in the run before, because the tree puts a clock gate over many registers far ahead of them; the output registers now take an enable instead.

Freeze layout
-------------

With the RTL frozen at commit e29fbfe (the intake's decisions rebuilt from single sums, the output registers on an enable) and the outline sized for 55% from that RTL's placed cell area (commit 3d3d815, die 435.888 by 218.16 um), the stages gave:

.. list-table::
   :header-rows: 1

   * - stage (run freeze-1)
     - setup WNS
     - setup TNS
     - hold worst
   * - placement, ideal clocks
     - 0.0 ps
     - 0.0 ns
     - 8.7 ps
   * - after the clock tree
     - -24.9 ps
     - -2.9 ns
     - 6.2 ps
   * - global route
     - 0.0 ps
     - 0.0 ns
     - 8.4 ps
   * - extracted, before the ECO
     - -42.6 ps
     - -0.71 ns
     - 7.0 ps
   * - extracted, final
     - -0.24 ps
     - -0.24 ps
     - 8.2 ps

The placed design has 143,900 cells and fills 54.6% of the L (standard cells and memories over the core, ``checks/utilization.py``); the routed one has 155,165 cells and fills 56.6%, with SLVT at 16.4% of cells. The tree of ``clk`` has 302.5 to 356.8 ps of insertion delay and 54.3 ps of spread over its 31,456 registers at SS after extraction, against the plan's 300 ps and 30 ps, which the clock tree check reports as a miss; ``hclk`` has 118 to 125 ps. Equivalence of the routed netlist with the RTL is proved (scan_en held at 0), and the scan shift simulation of the routed netlist passes through all eight chains.
