Layout and sign-off of revision B0
==================================

Revision B0 is laid out from the frozen netlist (``build/sstb_a0/synth.v``, RTL of commit 77a24bf) on a die 26.352 um narrower than A0's. The floorplan and its area budget are in the specification, section Floorplan, revision B0.

Whole sign-off run
------------------

Release 1.0 (layout b0-final-5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run of release 1.0, ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on commit 11f7953 from a fresh checkout with an empty build folder, laid out b0-final-5, the same layout as b0-final-4 byte for byte, and ran ``signoff run signoff/sstb_b0.toml -j 12 --release`` in 125 minutes. It ended ``SIGNOFF PASS sstb_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with the record check passing 18 of 18 against the figures of build rel-1, frozen 4 of 4 and the same figures as below. Its record is ``runs/release_1_0.rst``.

Run on build rel-1 (layout b0-final-4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit 9268f52, from a separate checkout with an empty build folder (build rel-1). It synthesized the frozen RTL, laid out A0 and B0 side by side (about 15 minutes each), and ran ``signoff run signoff/sstb_b0.toml -j 12 --record`` alone on the machine once A0's run had stopped (below). B0's layout, b0-final-4, is the same as b0-final-3's to the cell: 166,503 cells, 27.0% SLVT, 0.00 ps of setup and +7.83 ps of hold in the flow, and the same clock report. The run took 111 minutes and ended:

.. code-block:: text

   SIGNOFF PASS sstb_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - figures and lines from the report
   * - slack, corners, electrical, parasitics
     - worst setup +5.17 ps (func, SS, ``u_writer.queue_read_pointer[2]`` to ``u_writer.out_offset[31]``), worst hold +7.27 ps (func and shift, FF, ``scan_in[7]`` to ``u_control.copy_out_bytes[22]``)
   * - ir
     - ``drop/VDD : 2.3608 % (at most 3), 14.9 mV at clkbuf_leaf_12__035239_``; ``drop/VSS : 2.2356 % (at most 3), 14.1 mV at clkbuf_leaf_14__035238_``, from 324 feed points of each rail
   * - frozen
     - ``ports : 0 changes``, ``pins : 0 changes``, ``pin_order : 0 changes`` against A0's final DEF of the same build
   * - clocks, sdc, constrained, exceptions
     - 16, 21, 19 and 3 items passed; the constraint audit took about 100 minutes, within the time-out that ``patience = 6`` gives
   * - drc, lvs, routing, equiv, rtl
     - ``deck : ran 258 rules``; LVS 7 of 7, routing 6 of 6, equivalence 6 of 6 (406 of 101,633 compare points rest on 20,000 random cycles)
   * - bench, gatesim, coverage, mutants
     - 16 of 16, 24 of 24, 8 of 8; ``all : 86.667 % (at least 85), 26 of 30 caught``, control 19 of 20
   * - power, goals
     - 226.3 mW on the workload at SS; die area 89,344 um2 (at most 89,344), bench 998 beats and 1997 keys per kcycle

The project's own checks on the final stage: scan shift passed through all eight chains, no control output was unknown after reset in the RTL or the routed netlist, utilization 63.1% (at most 65%) and SLVT 27.0% (at most 28%). The clock tree check failed on ``clk``: ``FAIL clk SS: insertion 325.9 to 359.8 ps, skew 33.8 ps``, and skew 31.8 ps at TT and 32.7 ps at FF. The pin comparison of B0's final DEF with A0's passed (645 pins unchanged, 557 east pins in order on B0's edge). The 16 figures of this run are in ``runs/signoff.csv``.

Run on the layout of run b0-final-3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/sstb_b0.toml -j 13 --record`` on commit c48b7c5, from a separate checkout with its own build folder. It ran for 101 minutes and ended ``SIGNOFF FAIL sstb_b0 (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions; not applicable: antenna, rebuilt, levels, faults, record``. Every check of the layout passed: lock, size, placement, design, structure, grid, crossings, frozen, equiv, lvs, bench (16 of 16), electrical, parasitics, slack (42 of 42), corners, coverage, rtl, gatesim (24 of 24), macros, drc, power, mutants, ir, routing and goals. Worst setup is +5.2 ps (func, SS, ``u_writer.queue_read_pointer[2]`` to ``u_writer.out_offset[31]``), worst hold +7.3 ps (FF), and static IR drop reads VDD 2.36% and VSS 2.24% from the 324 feed points of each rail.

The four groups that failed ended in errors, not in findings: ``error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)``, in the audit of the constraints (``timing/func/SS/audit.log``). On b0-final-2 the same four groups passed (clocks 16 of 16, sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3) in 106 minutes of run time. This run shared the machine with two layout runs and took 13 jobs, so the audit ran slower and reached the time-out. B0 is therefore not signed off. The next run of these groups goes alone on the machine, or with a longer time-out through the configuration's patience setting. Its 12 figures are in ``runs/signoff.csv``.

Run on the layout of run b0-final-2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/sstb_b0.toml -j 10 --record`` on commit 477efe0, from a separate checkout with its own build folder. It ran for 78 minutes and ended ``SIGNOFF FAIL sstb_b0 (not signed off): 28 passed; failed: ir; not applicable: antenna, rebuilt, levels, faults, record``.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures and lines from the report
   * - slack, corners, electrical, parasitics
     - pass
     - worst setup +4.28 ps, worst hold +8.07 ps; ``PASS slack 42 of 42 items passed``
   * - frozen
     - pass
     - ``PASS frozen 4 of 4 items passed``; ``note: pins: frozen.except allows 557 changes``
   * - equiv, rtl, lvs, gatesim
     - pass
     - ``PASS equiv 6 of 6``, ``PASS rtl 7 of 7``, ``PASS gatesim 24 of 24``
   * - bench, coverage, mutants
     - pass
     - 16 of 16; lines 99.7%, branches 99.5%; mutants 86.7% and 95.0%, the same five survivors as A0
   * - drc, routing
     - pass
     - no marker judged (106,256 markers of stock rules not judged)
   * - power
     - pass
     - 220.6 mW
   * - ir
     - fail
     - ``fail drop/VSS: 3.143 % (at most 3), 19.8 mV at u_filter.g_pair[2].u_bank.g_set[0].u_sram.u_macro (206.216, 20.784)``; VDD 2.90%
   * - goals
     - pass
     - die 409.536 x 218.16 um, 89,344 um2

B0 carries A0's power in less area, and its drop sits at the south filter row's memories like A0's. The grid with M7 straps every 10.8 um (``runs/power_grid_a0.rst``) read VDD 2.13% and VSS 1.94% on B0 (run b0-grid-1), so it was taken into B0's flow for run b0-final-3.

Layout runs b0-final-2 and b0-final-3
-------------------------------------

``make final gds REV=b0`` from an empty build folder but for the frozen netlist: b0-final-2 on commit 477efe0 at four threads, and b0-final-3 on commit c48b7c5 (the same flow with M7 straps every 10.8 um) at five. Figures are the flow's own, after extraction at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - b0-final-1 (A0's floorplan cut short)
     - b0-final-2
     - b0-final-3
   * - placed WNS / TNS
     - -50.1 ps / -13,460 ps
     - -8.6 ps / -8.6 ps
     - -10.2 ps / -13.9 ps
   * - setup WNS / TNS after the ECO
     - -55.4 ps / -31,844 ps
     - -0.31 ps / -0.60 ps
     - 0.00 ps / 0.00 ps
   * - worst hold
     - +8.4 ps
     - +6.5 ps
     - +7.8 ps
   * - cells / area
     - 161,723 / 26,041 um2
     - 165,183 / 26,355 um2
     - 166,503 / 26,814 um2
   * - SLVT share
     - 14.9%
     - 25.2%
     - 27.0%
   * - ``clk`` at SS: insertion, skew
     - 328.5 to 361.4 ps, 32.9 ps
     - 322.9 to 355.2 ps, 32.3 ps
     - 325.9 to 359.8 ps, 33.8 ps
   * - router's markers
     - 1,072
     - 1,072
     - 1,072

On b0-final-2 the two paths left were from ``out_ready`` to ``u_writer.out_data[93]`` and ``[42]``, at -0.3 ps each. On b0-final-3 no path misses in the flow. Both meet the utilization limit of the own check (62.5% and 63.1% of the core, at most 65%) and the SLVT share (at most 28%), and the scan shift, reset and pin checks pass on b0-final-2. The own clock tree check fails on both, as on A0: insertion about 355 ps at SS against 300, and skew 32 to 34 ps against 30.

Cause and fixes
---------------

On b0-final-1 the output writer's zone had shrunk to 39 um, and its registers spread west into the filter gap and over the assembler (their median x moved from 375 um to 283 um). The misses of about 50 ps were spread over the writer, the assembler's fifth stage and the intake's block counters, and the repair on the trial route ended where it began, at -66.6 ps, with 22,623 um2 still free.

Placement trials of the floorplan, each from the same netlist, gave:

.. list-table::
   :header-rows: 1

   * - run
     - change from b0-final-1
     - placed WNS / TNS
   * - b0-v1
     - block buffer and filter columns scaled to B0's width
     - -89.5 ps / -21,300 ps
   * - b0-v2
     - filter columns end at 0.85 of B0's width
     - -43.5 ps / -6,622 ps
   * - b0-v3
     - filter columns end at 0.83 of B0's width
     - -141.4 ps / -40,463 ps
   * - b0-v5, b0-v6, b0-v7
     - b0-v2 at density 0.66, 0.74 and 0.78
     - -49.7 / -9,832; -1.7 / -5.8; -26.9 / -1,842 ps
   * - b0-v8
     - A0's filter columns at density 0.74
     - -63.2 ps / -7,205 ps

Taken through the flow, b0-v6 ended at -17.9 ps, all on paths from ``out_ready``, and with the repair pricing period at 10% of area per 1% (b0-v9) at -10.3 ps but with 30.0% SLVT. Three causes were found on those layouts and fixed in the flow:

- The registers of the output stream stood where their data cones pulled them, ``out_offset`` and ``out_bytes`` as far west as x = 140 um beside the index builder, so ``out_ready`` took 258 ps to reach them. They are now held in a 12 um region along the east edge (``stream_register_strip``), which placed at -8.6 ps with one failing end (b0-v10).
- The threshold budget, which now also runs after the repairs of the trial route and the ECO, had turned 1,900 clock tree buffers back to LVT, and the skew grew from 33.8 ps to 63.4 ps. It now leaves the tree's cells alone and still counts them in the share.
- Hold buffers put in ahead of the stream registers on estimated clocks stayed on the ``out_ready`` paths once the routed tree had given hold its slack (23 ps at ``out_data[68]``, where FF held 44.7 ps of hold slack). The ECO now takes such a buffer out when the input's hold slack stays 5 ps above its delay (196 buffers on b0-final-2), and the clock balancing aims the leaves of the stream registers at the top of its window.

b0-v10 ended at -2.5 ps with these fixes, and b0-final-2 is the same flow from an empty folder at four threads.

The flow on main after the clock tree changes (commit 53d69b3: SLVT clock gates of twice the drive, clock buffers kept off the rail ends while the tree is built, a balance window of 15 ps and an ECO hold margin of 6 ps) was also run on B0 (run b0-merged-1). Its tree stage met setup, but the repair on the trial route was taken back because it cost hold slack, which left -169 ps, and the final stage's extraction refused the layout on 31 places where nets touch. Revision B0 therefore keeps the settings of b0-final-3: since commit 917a8c9 the flow takes them from ``stage_settings`` in ``flow/sstb_b0.tcl`` (the RTL's LVT clock gate, a 20 ps window, no ECO hold margin, the older rule for clock buffers at the rail ends and no ECO setup margin), so that one commit lays out both revisions.

Run b0-merged-1 was repeated at four threads from b0-final-4's placement to read its paths, and ended at the same -169.08 ps. At the trial route the worst path ran from ``u_writer.index_held_offset[1]`` to ``u_writer.out_offset[1]`` at -172.0 ps. Its launching register sits behind the index gate (``u_writer.u_index_gate``) on a branch that the balancing had slowed with a BUFx4 in LVT (32.5 ps), and its clock arrived at 403.5 ps, against 356.9 ps as the latest arrival of the tree stage's estimate, while the capturing stream register was clocked at 324.2 ps. The data passed two INVx1 that drove 11 to 15 fF at 160 to 200 ps of slew. The repair took it to -4.3 ps, but hold on the scan inputs of ``u_filter.drain_data`` stood at -16.4 ps on the routed estimates, so the repair was taken back whole. With the old settings the same stage began at -49.7 ps, on ``u_writer.g_queue[7].offset[1]`` to ``out_offset[1]``, and closed.

Run b0-merged-2 kept A0's clock gates, rail-end rule and ECO hold margin but went back to the 20 ps window. It routed and closed at 0.00 ps of setup and +8.74 ps of hold, but the clock tree of ``clk`` came out worse than b0-final-3's at SS: 324.9 to 366.4 ps and 41.5 ps of skew (28.9 ps at TT and 24.2 ps at FF), with 49 clock buffers left on rail ends, most of them along the east edge, where the stream registers' strip ends every row beyond its last M5 strap. B0's skew at SS therefore stays above 30 ps in all three settings tried (33.8, 41.5 ps, and no routed result for b0-merged-1). On b0-final-4 the 32,494 registers of ``clk`` arrive at SS between 325.9 and 359.8 ps on the extracted tree: 241 below 330 ps (mostly ``u_assembler.s5_byte``, ``u_assembler.g_restart``, ``u_intake.s2_key`` and ``u_index.g_slot``) and 1,008 at 350 ps or later, among them the 550 output stream registers that the balancing aims at the top of its window and 107 of ``u_filter.drain_data``. After the ECO's second balancing round 189 leaves were still early. That is where the next attempt on B0's skew starts.
