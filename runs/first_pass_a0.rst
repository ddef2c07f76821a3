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

Clock gates and rail ends (runs cts-icg-2 to clock-5)
-----------------------------------------------------

The tree of run final-4 missed the clock tree check on both counts, 333.0 to 367.5 ps at SS with 34.4 ps of skew, because the ECO moved twelve large buffers off the rails' ends after the tree was balanced and three leaves came late. The clock tree stage now swaps the 362 clock gates for the SLVT gate of twice the drive (ICGx2) before the tree is built, and moves every clock buffer that stands wholly on a rail end onto the strap before the tree is evened out (``flow/supply_ends.tcl``). The ECO no longer moves tree buffers, and each of its rounds puts its own delay buffers onto the strap in the same way. The netlist simulations take the project's model of the new gate (``sim/ICGx2_ASAP7_75t_SL.sv``).

.. list-table::
   :header-rows: 1

   * - clock tree stage, ``clk`` at SS (``cts_clock.rpt``)
     - insertion delay
     - skew
     - setup WNS, TNS
   * - final-4: ICGx1, large buffers moved in the ECO
     - 340.0 to 367.4 ps
     - 27.5 ps
     - -76.9 ps, -10.6 ns
   * - cts-icg-2: ICGx2, rail ends blocked while the tree is built
     - 312.2 to 350.4 ps
     - 38.2 ps
     - -68.4 ps, -22.2 ns
   * - cts-icg-3: ICGx2, buffers moved onto the strap before balancing
     - 308.5 to 331.7 ps
     - 23.2 ps
     - -77.6 ps, -12.4 ns
   * - cts-icg-4: as cts-icg-3, clusters of 24 within 40 um
     - 329.9 to 358.5 ps
     - 28.6 ps
     - -63.0 ps, -7.9 ns
   * - cts-icg-5: clusters of 48 within 80 um
     - 347.6 to 379.6 ps
     - 32.0 ps
     - -74.0 ps, -9.9 ns
   * - cts-icg-6: no BUFx8 in the tree
     - 307.7 to 344.4 ps
     - 36.6 ps
     - -67.3 ps, -11.1 ns

Blocking the rail ends while the tree was built kept the builder's buffers off them, but its own estimate of the tree (300.8 to 318.5 ps) then lay 32 ps below the timer's, and the evening out could not close the spread. Moving the buffers afterwards left the builder's tree as it was, and the balancing then made up for the moves. With ``-clone_clock_gates`` the builder copied no gate, and the tree was the same as cts-icg-2's.

.. list-table::
   :header-rows: 1

   * - routed, extracted
     - ``clk`` at SS
     - skew SS, TT, FF
     - setup WNS, TNS
     - hold
     - clock buffers on rail ends
   * - final-4
     - 333.0 to 367.5 ps
     - 34.4, 31.7, 35.4 ps
     - -1.07 ps, -2.8 ps
     - +7.48 ps
     - 223 of 5,601 past the strap by their middle, 19 of them BUFx16f or BUFx24 within 2.7 um of it
   * - clock-1: moves by the clock tree stage only
     - 307.6 to 332.7 ps
     - 25.1, 22.7, 24.0 ps
     - -13.40 ps, -1.20 ns
     - +6.89 ps
     - 7 of 4,401
   * - clock-2: and the ECO's delay buffers
     - 305.2 to 330.3 ps
     - 25.1, 21.1, 23.2 ps
     - -0.96 ps, -5.1 ps
     - +4.40 ps (``hwdata[8]``)
     - 4 of 4,288
   * - clock-4: swaps for buffers put back, ECO hold margin 6 ps
     - 303.0 to 326.9 ps
     - 23.9, 20.5, 21.9 ps
     - -31.31 ps, -6.48 ns
     - +8.26 ps
     - 1 of 4,428
   * - clock-5: balance window 15 ps
     - 306.6 to 332.0 ps
     - 25.4, 24.4, 26.1 ps
     - -5.45 ps, -9.8 ps
     - +8.59 ps
     - 1 of 5,561

Setup after the ECO varies by tens of picoseconds between layouts that differ only in a few moved cells: runs clock-1 to clock-4 ended between -0.96 and -31.3 ps, and the ECO alone could not mend a bad draw (on the routes of clock-4, three ECO rounds, a setup margin of 3 ps, and hold margins of 0 and 3 ps all ended between -28.5 and -33.2 ps). The misses lie on the same paths as before: ``u_intake.region_record`` to ``u_assembler.s4_run_total``, ``out_ready`` into the output registers and the assembler's fifth stage, whose capture registers come early on the tree. A balance window of 15 ps in place of 20 lifts those registers, and run clock-5 ends at -5.45 ps with 1,861 hold buffers from the ECO's 6 ps margin. Run clock-3 stopped in the ECO on an overlap left by an earlier form of the moves and is not counted.

Run clock-5 has 159,593 cells of 25,944 um2, 57.7% of the L and 20.5% SLVT (``make design-checks STAGE=final``). The scan shift passes through all eight chains and the reset check finds no unknown control output, on a netlist with the new gate. Equivalence of its routed netlist with the RTL is proved (``make equivalence``). The clock tree check fails only on the insertion delay at SS, 332.0 ps against the planned 300 ps, which the specification's section Clock trees derives from the tree's levels. One delay buffer of the ECO (``clock_balance89476``, a BUFx4 at 253.2, 42.1) stands on a rail end, where the swap found a place that the legalizer then gave back. Sign-off's IR check has not been run on this layout.

Run final-5: the merged flow
----------------------------

Run final-5 is ``make final REV=a0 THREADS=3`` on commit 53d69b3, the flow with the SLVT clock gates and the clock buffers kept off the rails' ends (runs clock-1 to clock-5), the M7 straps every 10.8 um (run grid-1) and the ECO changes made for B0 (``runs/signoff_b0.rst``): the threshold budget after each repair, which leaves the clock tree alone, and hold buffers taken off setup paths.

.. list-table::
   :header-rows: 1

   * - figure
     - final-4
     - final-5
   * - placed WNS
     - -32.2 ps
     - -17.8 ps
   * - setup WNS / TNS after the ECO
     - -1.07 ps / -2.8 ps
     - -0.09 ps / -0.09 ps (``u_intake.region_shared[6]`` to ``u_assembler.s4_run_total[20]``)
   * - worst hold
     - +7.48 ps
     - +8.89 ps
   * - ``clk`` at SS, TT, FF: insertion and skew
     - 333.0 to 367.5 ps; 34.4, 31.7, 35.4 ps
     - 332.0 to 353.7 ps; 21.7, 18.1, 17.6 ps
   * - cells / SLVT share / utilization of the core
     - 161,853 / 20.5% / 57.9%
     - 162,719 / 24.1% / 58.0%

The scan shift check passes on all eight chains and the reset check finds no unknown control output, on the RTL and on the routed netlist. The clock tree check fails only on the insertion delay at SS. The ECO left 2 clock buffers on rail ends. No sign-off check has been run on final-5, so its IR drop, DRC and sign-off timing are open.
