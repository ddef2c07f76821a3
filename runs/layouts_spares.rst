Layouts with the spare cells
============================

Both revisions were laid out again from the frozen netlist with the spare cells (specification, section Spare cells) and the tree builder's clock tree, at 8 threads as the release run takes them, in one build (``BUILD`` under ``/var/cache``, not kept). Runs final-8 and b0-final-6 are the first pass. Both missed setup on one path, from the core reset synchronizer's second stage to ``out_valid``, the path of design review DR20:

.. code-block:: text

   Startpoint: u_reset.second_stage$_DFF_PN0_
   Endpoint: out_valid (output port clocked by clk)
                         353.2  353.2   clock network delay (propagated)
                         305.6  981.6   clock network delay (propagated)
                                 -7.1   slack (VIOLATED)

In A0 the register came out 353.2 ps late at its launch against the 305.6 ps of the reference register's capture, after the ECO round's evening out had put a delay buffer ahead of its leaf. In B0 it was the latest register of the tree (400.7 ps) and missed by 0.24 ps. The flow now moves that register's clock pin up the tree after each evening out, in the clock tree stage while it arrives after the registers' mean, and in each ECO round while ``out_valid`` and ``rec_ready`` have less setup slack than the round's margin, but never earlier than the earliest register (``advance_reset_stage`` in ``flow/clock_balance.tcl``). Runs final-9 and b0-final-7 are the layouts with it.

.. list-table::
   :header-rows: 1

   * - figure (flow's own extraction)
     - final-8 (A0)
     - b0-final-6 (B0)
   * - setup at SS
     - -7.14 ps (``out_valid``)
     - -0.24 ps (``out_valid``)
   * - hold at FF
     - +8.82 ps
     - +8.23 ps
   * - ``clk`` at SS
     - 313.2 to 346.3 ps, skew 33.1 ps
     - 341.9 to 390.3 ps, skew 48.4 ps
   * - ``clk`` skew at TT and FF
     - 29.0 ps and 29.2 ps
     - 37.5 ps and 36.1 ps
   * - utilization of the L
     - 58.4%
     - 62.5%
   * - SLVT share, spares left out
     - 25.2%
     - 19.6%

With the synchronizer's pin moved (runs final-9 and b0-final-7), B0 closed in the flow: setup 0.00 ps at SS and hold +8.24 ps at FF, with ``clk`` unchanged (341.9 to 390.3 ps at SS, skew 48.4, 37.5 and 36.1 ps at SS, TT and FF). A0 did not change. Its ECO rounds read +40.5 ps and then +72.4 ps on ``out_valid`` and ``rec_ready``, with the register at the registers' mean (331.3 ps against 331.4 ps), so the pin stayed, and the final stage read the same -7.14 ps on ``out_valid`` as run final-8. The two stages time that path 80 ps apart because the output budgets count from the registers' mean arrival, which the constraints look up (``at_mean_arrival``) when they are read, and both stages read them before the extraction, on a database without wire parasitics. The final stage's reference register (``u_filter.g_pair[6].u_bank.g_entry[14].bits[10]``) sits at 305.6 ps once the wires are extracted, about 25 ps before the registers' mean. With the ECO rounds and the final stage reading the constraints again after each extraction, A0's final stage reads -2.70 ps on the same path (run final-10, reference register at 309.7 ps against a launch at 353.4 ps), and the ECO rounds still read +72.2 ps, so the reference that the constraints find is still not at the extracted mean and the pin did not move. The same change on B0 (run b0-final-8) left 21 faults of the layout after the ECO rounds, which the final extraction refused, as in run b0-merged-1, so the ECO rounds went back to reading the constraints once, and only the final stage reads them again. That combination was not run before this record was written. The miss is listed in ``signoff/pending`` as ``sstb_a0-route-slack``.

Against release 1.0, the spare cells lengthened and spread the tree builder's tree: A0's ``clk`` reads 313.2 to 346.3 ps (332.0 to 353.8 ps in final-7) with 33.1 ps of skew at SS (21.7 ps), and B0's 341.9 to 390.3 ps (325.9 to 359.8 ps) with 48.4 ps (33.8 ps). Neither layout went through sign-off, boundary timing or the hand-off checks.

The reset synchronizer aimed ahead of the mean
----------------------------------------------

Runs final-11 to final-14 and b0-final-9 and b0-final-10 followed on the same build, from the placement of runs final-9 and b0-final-7, at 8 threads. In final-10 the synchronizer's second stage arrived at the registers' mean, and the path to ``out_valid`` still missed there, since it carries about 317 ps of logic and wire (an OA222 gate and ten inverters across the block). The flow now aims that register ``reset_stage_lead`` (15 ps) ahead of the registers' mean, no earlier than the earliest register or, where that is the later bound, ``reset_stage_skew`` (27 ps) after the latest one, with delay buffers of the evening out's ladder between its net and its pin where a step up the tree overshoots that floor; the evening out leaves the register out (``advance_reset_stage`` in ``flow/clock_balance.tcl``). Sign-off's clocks check holds registers on port paths to 30 ps of the mean.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup at SS (flow's extraction)
     - ``clk`` at SS, skew at SS / TT / FF
   * - final-11 (A0)
     - reset stage aimed ahead of the mean; the second ECO round evens out the leaves again under the first round's ceiling
     - -10.46 ps (clock gate enable of ``u_filter.g_pair[5]``, behind five hold buffers; assembler paths)
     - 311.9 to 351.2 ps; 39.3 / 35.5 / 34.3 ps, the earliest register being the reset stage, which the second evening out left below the raised floor
   * - final-12 (A0)
     - as final-11, with a floor for the reset stage after every evening out and a third ECO round
     - -8.68 ps (``out_ready`` to ``u_writer.out_block_end``)
     - 325.6 to 351.2 ps; 25.6 / 25.0 / 27.9 ps
   * - b0-final-9 (B0)
     - as final-11
     - none: the ECO's routes kept 22 faults, which the final extraction refused
     -
   * - final-13 (A0)
     - reset stage aimed ahead of the mean, two ECO rounds without a second evening out
     - -4.59 ps (``out_ready`` to ``u_writer.out_block_end``); ``out_valid`` met
     - 311.6 to 347.3 ps; 35.7 / 29.0 / 29.6 ps
   * - b0-final-10 (B0)
     - B0 keeps the earlier move to the mean and the ECO of b0-final-7 (``stage_settings`` in ``flow/sstb_b0.tcl``)
     - 0.00 ps; hold +8.24 ps
     - 341.9 to 390.3 ps; 48.4 / 37.5 / 36.1 ps (the same layout as b0-final-7)
   * - final-14 (A0)
     - as final-13, with the ECO rounds reading the constraints again after each extraction
     - -4.68 ps (``out_ready`` to ``u_writer.out_block_end``)
     - 311.6 to 347.3 ps; 35.6 / 29.0 / 29.6 ps

The second evening out brought A0's skew within 30 ps at every corner (final-12), but the registers that capture ``out_ready`` stayed up to 39 ps before the mean while the reference register of its budget came later, and repair could not mend those paths. Without it (final-13), ``out_valid`` met and ``out_ready`` missed by 4.59 ps in the final stage, where the ECO rounds, reading the constraints before their extraction and so another reference register, had read -1.2 ps at most; reading them again after each extraction (final-14) showed the ECO that miss (-31.5 ps at the start of its second round), which repair took only to -4.6 ps. A0's ECO rounds therefore now also clock the registers that miss setup from ``out_ready`` later, each through a delay buffer of its own, by no more than the slack of the paths that the register launches allows (``eco_capture_skew`` in ``flow/eco.tcl``).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup at SS (flow's extraction)
     - ``clk`` at SS, skew at SS / TT / FF
   * - final-15 (A0)
     - as final-14, with the registers that miss setup from ``out_ready`` clocked later
     - 0.00 ps; hold +8.53 ps
     - 311.6 to 375.5 ps; 63.9 / 50.1 / 45.1 ps: 347 registers moved, the latest 43 ps after the mean, beyond sign-off's 30 ps for registers on port paths
   * - final-16 (A0)
     - as final-15, no register later than the latest one nor 20 ps after the mean (``eco_capture_skew_reach``)
     - 0.00 ps; hold +8.55 ps
     - 311.6 to 357.5 ps; 45.9 / 36.6 / 36.2 ps

In final-16 the first ECO round clocked 292 registers later, 97 of them by less than they missed, and the second round began at +1.5 ps. The bound held on the round's own timing, but the new buffers' wires were not yet extracted there, and the latest register came out at 357.5 ps, 25.4 ps after the mean. The earliest register is the reset synchronizer's second stage (311.6 ps), aimed ahead of the mean. Final-16 is A0's layout from here on, and b0-final-10 B0's; both miss the project's 300 ps and 30 ps, and A0's skew is wider than in release 1.0 (21.7 ps at SS), the price of closing ``out_valid`` and ``out_ready`` with the spare cells in place.

Sign-off of the layouts for release 1.1, with ``--record``
----------------------------------------------------------

The figures of both layouts moved beyond the 2% of the record check (B0's power by -3.7%), so sign-off was run on them with ``--record`` before the release run, on the checks whose figures the record holds and those that judge the layout and its timing. Run signoff-record-a0 was made from a fresh clone of commit 456eb98 whose ``build/`` linked to the build of run final-16, and run signoff-record-b0 from the working copy at that commit with ``build/`` linked to the build of run b0-final-10, side by side at 6 jobs each (started 21:48 and 21:59 UTC, ended 23:23 and 23:32 UTC on 2026-12-24):

.. code-block:: sh

   signoff run signoff/sstb_REV.toml -j 6 --record --out build/signoff-record/sstb_REV \
       --only placement,routing,power,ir,slack,clocks,electrical,constrained,exceptions,sdc,parasitics,corners

Each passed all 12 checks and wrote its 12 figures to ``runs/signoff.csv``; the other checks (the function, logic and deck groups, ``frozen`` and ``faults`` among them) were not run, so these are partial verdicts and sign off nothing:

.. code-block:: text

   SIGNOFF PARTIAL sstb_a0 (not signed off): 12 passed; not applicable: record; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, drc, lvs, rebuilt, levels, goals, faults
   figures: die_area_um2=95093 core_area_um2=95093 cell_area_um2=26424 wire_length_um=1.8247e+06 power_mw=221.93 period_ns=0.676 setup_slack_ns=0.000502 hold_slack_ns=0.008489 timed_endpoints=1.3826e+05 exceptions=12 excepted_endpoints=6411 max_delays_ns=16.352
   SIGNOFF PARTIAL sstb_b0 (not signed off): 12 passed; not applicable: record; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, drc, lvs, rebuilt, levels, goals, faults
   figures: die_area_um2=89344 core_area_um2=89344 cell_area_um2=26312 wire_length_um=1.9361e+06 power_mw=217.94 period_ns=0.676 setup_slack_ns=0.004009 hold_slack_ns=0.007879 timed_endpoints=1.3826e+05 exceptions=12 excepted_endpoints=6411 max_delays_ns=16.352

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - A0 release 1.0
     - A0 final-16
     - B0 release 1.0
     - B0 b0-final-10
   * - setup at SS, func
     - +3.34 ps
     - +0.50 ps
     - +5.17 ps
     - +4.01 ps
   * - hold at FF
     - +8.86 ps
     - +8.49 ps
     - +7.27 ps
     - +7.88 ps
   * - cell area
     - 26,185.3 um2
     - 26,424.3 um2
     - 26,814.4 um2
     - 26,312.1 um2
   * - wire length
     - 1.817 m
     - 1.825 m
     - 1.975 m
     - 1.936 m
   * - power, of it the clock trees
     - 223.83 mW, 24.23 mW
     - 221.93 mW, 21.91 mW
     - 226.26 mW, 24.51 mW
     - 217.94 mW, 19.31 mW
   * - IR drop, worst rail
     - 2.21%
     - 2.24%
     - 2.36%
     - 2.26%
   * - clock latency and skew (sign-off's figures, SS)
     - 343.3 ps, 26.4 ps
     - 336.6 ps, 41.1 ps
     - 341.2 ps, 33.1 ps
     - 365.4 ps, 44.0 ps

Sign-off's clocks check, which holds the registers on port paths to 30 ps of the mean, passed both (port skew 22.5 ps on A0, 22.8 ps on B0). A0's setup margin in sign-off is 0.50 ps, against 0.00 ps in the flow's own extraction. Equivalence of final-16's routed netlist against the RTL was run with the project's own proof (``make equivalence`` at two threads on that build, 63 s), which holds ``scan_en`` at 0 and leaves the 2,608 spare cells to the proof, as in release 1.0:

.. code-block:: text

   verdict EQUIVALENT (exit 0)
   compare points 4355, stores of reference and netlist [33156, 33150]
   spare cells 2608 (spare_*), instances dropped by the proof [0, 0]

The project's design checks on final-16 (``make -k design-checks STAGE=final``) passed scan shift through all eight chains, no unknown control output after reset on the RTL and on the routed netlist, utilization 58.3% of the L and an SLVT share of 22.3% of the design's own cells, and failed the clock tree check on ``clk`` at every corner (listed in ``signoff/pending``). On b0-final-10, scan shift through all eight chains and the reset check on the RTL and the routed netlist passed, utilization is 62.5% and the SLVT share 19.6% (the 2,096 spare cells left out), and the clock tree check fails as in the table above. Equivalence of b0-final-10's routed netlist was proved in the same way (``make equivalence`` at four threads, 48 s): ``verdict EQUIVALENT (exit 0)``, 4,355 compare points, 2,096 spare cells, none dropped.
