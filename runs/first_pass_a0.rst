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

Detailed routing takes 17 s and leaves 1,072 markers in the router's own count, all between the record input pins and the notch, which the router treats as an obstruction. The sign-off command's routing check, which runs the router's checker afresh, reads no marker there and passes.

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

Layout of the frozen RTL with the clock tree evened out (run final-2)
--------------------------------------------------------------------

Run final-1 took the frozen RTL (commit 77a24bf) through the same flow and ended at -32.8 ps, on the paths from ``out_ready`` into the enables of the output registers. Their capture clock came about 50 ps before the registers' mean: the tree builder balances its own tree to about 19 ps at SS, but the clock gates, the memories' taps, legalization and routing spread the registers over 305 to 356 ps, and the output registers lay in the early tail. The flow of commit 3c13fd4 evens the tree out with delay buffers ahead of the early leaves (``flow/clock_balance.tcl``, specification section Clock trees), in the clock tree stage on estimated wires and again in the first of two ECO rounds on the extracted routes.

.. list-table::
   :header-rows: 1

   * - stage (run final-2, from the stage reports)
     - setup WNS
     - setup TNS
     - hold worst
   * - placement, ideal clocks
     - -32.2 ps
     - -1.38 ns
     - 11.7 ps
   * - after the clock tree, on estimates
     - -76.9 ps
     - -10.6 ns
     - 6.0 ps
   * - global route
     - -5.4 ps
     - -10.8 ps
     - 6.5 ps
   * - detailed route, extracted, before the ECO
     - -49.9 ps
     - -2.08 ns
     - 6.8 ps
   * - after two ECO rounds, extracted
     - -1.84 ps
     - -14.3 ps
     - 8.67 ps

The first ECO round put 834 delay buffers on the routed tree and routed 7,249 nets again; the second started at -3.1 ps and routed 198. The paths that stay negative run from ``u_intake.region_record[0]``, launched at 363.8 ps, to ``u_assembler.s4_run_total`` and ``s4_shift_total``, and from ``u_reset.second_stage`` to ``out_valid``; a third round, a setup margin of 3 ps and cell moves in the second round were tried on the same routed database and did not change them (within 0.03 ps). The routed clock tree of ``clk`` has 331.6 to 359.2 ps of insertion delay at SS (skew 27.5 ps; TT 24.0 ps, FF 25.4 ps), so it meets the plan's skew and misses its insertion delay by 59 ps. The routed design has 162,005 cells of 26,130 um2 and fills 57.9% of the L; SLVT is 21.0% of cells. The scan shift simulation passes through all eight chains, and the four-state simulation finds no unknown control output after reset (``make design-checks STAGE=final``).

A trial of the clock tree stage alone (run cts-icg-1) gave the 362 clock gates the SLVT cell of twice the drive (ICGx2 for ICGx1): the builder's tree then came 28 ps earlier at SS, 305 to 322 ps, and the stage ended at 309 to 333 ps with 23.9 ps of skew, with setup TNS -5.7 ns against -10.6 ns. It is not in the flow, since the netlist simulations have a model of the LVT gate only.

Revision B0 went through the same flow from the same netlist (run b0-final-1): -55.4 ps and -31.8 ns of setup after extraction, hold +8.4 ps, 62.1% of its L. Its misses of about 50 ps are spread over the assembler's fifth stage, the intake's block counters and the output registers; it is the next revision's work.

Slew, port buffers and supply ends (runs final-3 and final-4)
-------------------------------------------------------------

The whole sign-off run of run final-2 failed its electrical check on two items (``runs/signoff_a0.rst``): one flop input, ``u_index.g_lane[3].word[69]``, at 348 ps of slew against 320 after the ECO's reroute, and ``rst_n`` meeting two flops with no buffer between, since a repair had taken out the buffer that placement put on the port. Each ECO round now runs ``repair_design`` with a 10% slew margin ahead of the timing repairs, and puts a buffer behind any input whose net reaches a cell other than a buffer or an inverter (commit 4a34192, run final-3): the flow's slew report is empty, and setup ends at -1.60 ps (TNS -14.9 ps), hold +8.67 ps, with 25.8 ps of skew at SS.

The whole run of final-3 then read 3.03% of VSS drop at ``clkbuf_7_5__f_clk``, a BUFx24 of the tree at (322.2, 79.4). Its row ends at 323.1 um beside the halo of the memory ``u_filter.g_pair[6].u_bank.g_set[1]``, and the nearest M5 strap that the row's rails reach is at 318.9 um, so the buffer's current of about 34 uA ran 3.3 um along the M1 rail from one side (``ir/VSS.current.csv`` of that run); the M5 strap at 324.3 um lies beyond the row's end. In the first ECO round, a BUFx16f or BUFx24 more than 2.7 um (half the straps' pitch) beyond the last strap of its row now moves to the strap's far side (commit 742abff, run final-4). Twelve buffers moved; setup ends at -1.07 ps (TNS -2.8 ps) on three paths from ``out_ready`` into output registers, hold +7.48 ps, but the routed tree of ``clk`` spreads over 333.0 to 367.5 ps at SS (34.4 ps of skew), since three leaves now come late and the balancing only delays early ones. A first try that moved every clock buffer beyond the last strap (134 of them) gave 40.2 ps of skew and -3.9 ps, and was not kept.
