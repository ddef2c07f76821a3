Release 1.2
===========

Release 1.2 of the SSTable output builder is commit 2cc5efa: revisions A0 and B0, laid out from the one netlist of the RTL freeze of release 1.2 (the RTL of commit e62c97f), which mends five faults of the RTL of release 1.1 (commit 77a24bf), with CI's gates of the routed design held to what ``signoff/pending`` lists, and B0's last ECO stage on its routed database (``flow/eco_reset_stage.tcl``). The freeze and its layouts are in the record Layouts of the RTL freeze of release 1.2 (``runs/layouts_1_2.rst``). This record is of its release run. Lines in code blocks are copied from the run's log and reports.

The run
-------

Commit 2cc5efa was cloned afresh into a folder of its own in the work area, where sign-off's lock check finds the locked limits to compare, with ``build/`` a link to an empty folder, and the whole release was made with one command:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--release THREADS=8

It started at 21:05:53 UTC on 2026-12-25 and ran alone on the machine (15 cores, 47 GB), apart from the light runs of records and documents:

.. list-table::
   :header-rows: 1

   * - step
     - from, to (UTC)
     - minutes
   * - synthesis of the frozen RTL, once for both revisions
     - 21:05:53, 21:06:25
     - 0.5
   * - layouts of A0 (run final-20) and B0 (run b0-final-15) side by side at 8 threads each, to the GDS and the views
     - 21:06:25, 21:22:41
     - 16
   * - ``signoff run signoff/sstb_a0.toml -j 12 --release``, then A0's design checks
     - 21:22:41, 22:47
     - 84
   * - ``signoff run signoff/sstb_b0.toml -j 12 --release``, then B0's design checks
     - 22:47, 00:04 (2026-12-26)
     - 77
   * - pin comparison of the final DEFs and of the LEF abstracts
     - 00:04, 00:04:04
     - under 1
   * - the whole command
     - 21:05:53, 00:04:04
     - 178

The synthesized netlist and both routed databases are the same, byte for byte, as those of runs final-20 and b0-final-15 (``route.odb``, ``eco.odb``, B0's ``eco_reset.odb``, ``final.def``, ``final.v`` and ``final.spef`` of each revision have the same checksums), so the layouts of this run are final-20 and b0-final-15 again. The commits after 2cc5efa change records and documents alone.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS sstb_a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sstb_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both revisions pass every check of the ``signoff`` command (runs so-rel12-a0 and so-rel12-b0), the lock check among them, which compared the locked limits with the checkout's (3 of 3), and the record check.

With ``--release`` the record check runs too: it held each revision's main figures to ``runs/signoff.csv``, written by the record runs so-final-20 and so-b0-final-15 on the same layouts, and passed 18 of 18 for A0 and 18 of 18 for B0. The configurations list no injected fault (``[[fault]]``), so faults is not applicable, as are frozen on A0 (it freezes nothing), antenna (the kit has no antenna rules), rebuilt (no committed view is listed) and levels (one level). Every figure of the record runs came back unchanged, since the databases are the same.

.. list-table::
   :header-rows: 1

   * - check
     - A0 (final-20)
     - B0 (b0-final-15)
   * - slack, corners, electrical, parasitics
     - worst setup +5.28 ps (func, SS, ``u_writer.queue_eligible`` to ``u_writer.out_offset[28]``), worst hold +8.70 ps (FF, ``u_writer.out_data[147]`` to the scan input of ``u_writer.out_data[150]``); outputs +73.9 ps setup (``out_valid``, SS) and +47.2 ps hold (``out_data[255]``, FF); 42 of 42 slack items
     - worst setup +5.25 ps (func, SS, ``u_intake.region_record[8]`` to ``u_assembler.s4_run_total[18]``), worst hold +7.63 ps (FF, ``u_assembler.g_staging[0].staged_rotated[322]`` to the scan input of ``staged_rotated[260]``); outputs +54.4 ps setup (``out_valid``, SS) and +53.9 ps hold (``out_data[51]``, FF); 42 of 42 slack items
   * - clocks
     - port registers of ``clk`` within 18.8 ps of the mean at SS (at most 33.8; the earliest, ``u_reset.second_stage``, at 331.5 ps against a mean of 350.3 ps), clock slew 26.9 ps at TT (at most 60)
     - port registers of ``clk`` within 23.4 ps of the mean at SS (at most 33.8; the farthest, ``u_writer.out_data[479]``, at 340.4 ps against a mean of 317.0 ps), clock slew 24.0 ps at TT (at most 60)
   * - ir
     - ``drop/VDD : 2.357 % (at most 3), 14.8 mV``; ``drop/VSS : 2.0684 % (at most 3), 13 mV``
     - ``drop/VDD : 2.323 % (at most 3), 14.6 mV``; ``drop/VSS : 1.9784 % (at most 3), 12.5 mV``
   * - power
     - 226.1 mW on the workload at SS, of it 23.8 mW in the clock trees (100% of 708,877 pins annotated)
     - 223.5 mW on the workload at SS, of it 22.2 mW in the clock trees (100% of 699,451 pins annotated)
   * - drc, lvs, routing
     - ``deck : ran 258 rules``, 0 wires or cells missing from the GDS; LVS 7 of 7, 0 of 171,710 nets open; routing 6 of 6, 0 of 171,708 signal nets open
     - ``deck : ran 258 rules``, 0 wires or cells missing from the GDS; LVS 7 of 7, 0 of 171,556 nets open; routing 6 of 6, 0 of 171,554 signal nets open
   * - equiv
     - 592 of 592 outputs, 32,802 of 32,802 registers and 2,677 of 2,677 macro inputs proved equal to the synthesized netlist
     - the same counts, proved
   * - bench, gatesim, coverage, mutants
     - 16 of 16; 24 of 24; lines 99.7% and branches 99.5%; ``86.667 % (at least 85), 26 of 30 caught``, control 19 of 20
     - the same as A0's
   * - goals, record
     - 998 beats and 1,997 keys per kcycle, die 95,093 um2 (435.888 by 218.16 um); record 18 of 18
     - 998 beats and 1,997 keys per kcycle, die 89,344 um2 (409.536 by 218.16 um); record 18 of 18
   * - frozen
     - not applicable
     - ``ports : 0 changes``, ``pins : 0 changes``, ``pin_order : 0 changes`` against A0's final DEF of the same build, the east pins excepted, 4 of 4
   * - clocks, sdc, constrained, exceptions
     - 16, 21, 19 and 3 items, the constraint audit ending 5,014 s into the run
     - 16, 21, 19 and 3 items, the constraint audit ending 4,560 s into the run

Project's own checks
--------------------

Each revision's design checks ran on its final stage after its sign-off run (``make -k design-checks STAGE=final``). Their lines:

.. list-table::
   :header-rows: 1

   * - check
     - A0
     - B0
   * - scan shift through every chain, routed netlist
     - pass, 8 of 8 chains (``0 failed``)
     - pass, 8 of 8 chains (``0 failed``)
   * - no unknown control output after reset, RTL and routed netlist
     - pass (``0 failed`` on each)
     - pass (``0 failed`` on each)
   * - utilization of the L (at most 65%), spares counted
     - ``PASS utilization: 58.8% of the core (limit 65.0%)``, 2,400 spare cells of 247.1 um2 counted
     - ``PASS utilization: 63.2% of the core (limit 65.0%)``, 2,096 spare cells of 215.8 um2 counted
   * - SLVT share (at most 28%), spares left out
     - ``PASS SLVT share: 42945 of 166988 cells (25.7%, limit 28.0%), 124043 LVT``
     - ``PASS SLVT share: 41707 of 167106 cells (25.0%, limit 28.0%), 125399 LVT``
   * - clock tree of ``clk`` and ``hclk`` (insertion at most 300 ps, skew at most 30 ps, each corner)
     - fails on ``clk`` at every corner; ``hclk`` passes
     - fails on ``clk`` at every corner; ``hclk`` passes

The clock tree check's lines:

.. code-block:: text

   A0
   FAIL clk SS: insertion 329.5 to 364.9 ps, skew 35.4 ps, 32505 sinks; insertion delay over 300 ps, skew over 30 ps
   FAIL clk TT: insertion 258.0 to 290.2 ps, skew 32.2 ps, 32505 sinks; skew over 30 ps
   FAIL clk FF: insertion 219.4 to 251.2 ps, skew 31.8 ps, 32505 sinks; skew over 30 ps
   PASS hclk SS: insertion 121.7 to 124.7 ps, skew 3.0 ps, 297 sinks
   PASS hclk TT: insertion 93.1 to 96.7 ps, skew 3.6 ps, 297 sinks
   PASS hclk FF: insertion 77.6 to 82.1 ps, skew 4.5 ps, 297 sinks
   3 failed

   B0
   FAIL clk SS: insertion 302.9 to 338.9 ps, skew 36.0 ps, 32505 sinks; insertion delay over 300 ps, skew over 30 ps
   FAIL clk TT: insertion 234.5 to 266.6 ps, skew 32.0 ps, 32505 sinks; skew over 30 ps
   FAIL clk FF: insertion 195.5 to 229.1 ps, skew 33.7 ps, 32505 sinks; skew over 30 ps
   PASS hclk SS: insertion 114.9 to 121.6 ps, skew 6.7 ps, 297 sinks
   PASS hclk TT: insertion 88.1 to 90.7 ps, skew 2.6 ps, 297 sinks
   PASS hclk FF: insertion 71.6 to 75.4 ps, skew 3.8 ps, 297 sinks
   3 failed

The clock tree check is the only failure, and ``make signoff`` exits with an error for it (``make: *** [Makefile:265: signoff] Error 1``). Each of its misses is listed in ``signoff/pending`` (rows ``sstb_a0-clock-insertion``, ``sstb_a0-clock-skew``, ``sstb_b0-clock-insertion`` and ``sstb_b0-clock-skew``). The design is therefore not signed off: the ``signoff`` command passes both revisions, but one of the project's own checks fails. The release goes on from these routed databases with the misses open.

Pin comparison
--------------

The end of ``make signoff`` compares B0's pins with A0's, on the final DEFs and on the LEF abstracts:

.. code-block:: text

   python3 checks/pin_compare.py --reference build/sstb_a0/final.def --revised build/sstb_b0/final.def
   east edge at 435.888 um in build/sstb_a0/final.def and at 409.536 um in build/sstb_b0/final.def
   PASS pin names: 1204 pins, 0 missing from the revision, 0 added
   PASS pins off the east edge: 645 compared, 0 changed
   PASS pins on the east edge: 557 on the reference's east edge, 557 on the revision's, 0 left the edge
   PASS east edge order: 557 pins from south to north, 0 out of place
   PASS east edge layers: 0 on another layer or direction
   PASS east edge offsets: 557 pins moved -26.352 um with the edge, 0 elsewhere
   PASS supply pins: 2 compared by layer only, 0 differ
   0 failed
   python3 checks/pin_compare.py --reference build/sstb_a0/views/sstb_a0.lef --revised build/sstb_b0/views/sstb_b0.lef
   ...
   PASS macro: sstb, CLASS BLOCK, FOREIGN sstb 0 0, height 218.160 um, obstructions on M1 M2 M3 M4 M5 M6 M7; as in the reference
   0 failed

Hand-off views
--------------

``make views`` of each revision is part of ``make signoff``. While B0's sign-off run went on, the following ran on the same build at two threads, a few minutes in all: ``make handoff check-views`` for A0 and B0, ``make boundary-timing`` (run boundary-rel12) and ``make integration-trial`` for A0 and B0.

- ``make handoff`` wrote ``build/handoff/sstb_a0/`` and ``sstb_b0/``. The first 16 digits of each file's SHA-256, from ``SHA256SUMS``:

  .. code-block:: text

     c1e1af96cc43a781  sstb_a0.gds
     5c7543cd831c3818  sstb_a0.lef
     790f151e57dd2acf  sstb_a0.v
     d9da6d5f7203fc0b  sstb_a0_FF.lib
     60e35c69d1713f75  sstb_a0_FF.spef
     95c270a9d5e8ba98  sstb_a0_FF_clocks.txt
     72239458833d561a  sstb_a0_SS.lib
     60e35c69d1713f75  sstb_a0_SS.spef
     943e4c6474771d95  sstb_a0_SS_clocks.txt
     0932c12440b5b766  sstb_a0_TT.lib
     60e35c69d1713f75  sstb_a0_TT.spef
     9895b06db73fb351  sstb_a0_TT_clocks.txt
     649f85ef2c8baa1e  sstb_a0_exceptions.sdc
     cf7e9ccd38baeb54  sstb_a0_func.sdc
     feafab5231d6dc29  sstb_a0_shift.sdc
     fc48b6c5a7a2d5d2  sstb_b0.gds
     04cea4ba58e34a9d  sstb_b0.lef
     3ba10f1ecd416a53  sstb_b0.v
     59cfafbb127debe1  sstb_b0_FF.lib
     c8e3426094e0a15d  sstb_b0_FF.spef
     46f66a340baaa2d3  sstb_b0_FF_clocks.txt
     158a921d3e801bfb  sstb_b0_SS.lib
     c8e3426094e0a15d  sstb_b0_SS.spef
     0a43e44711395097  sstb_b0_SS_clocks.txt
     558a9550b8d34572  sstb_b0_TT.lib
     c8e3426094e0a15d  sstb_b0_TT.spef
     5d40b4ed57653203  sstb_b0_TT_clocks.txt
     649f85ef2c8baa1e  sstb_b0_exceptions.sdc
     de465a8327eac4cb  sstb_b0_func.sdc
     3cf6dbdaac299fdd  sstb_b0_shift.sdc

  Both abstracts are the same, byte for byte, as those of releases 1.0 and 1.1 (``5c7543cd831c3818`` and ``04cea4ba58e34a9d``): the pins and the supply straps did not change.
- ``make check-views`` ended ``0 failed`` for each revision. The tightest output budget at SS is ``out_valid`` in each revision:

  .. code-block:: text

     A0: outputs clk worst out_valid: clock to output 638.8 - early arrival 314.2 = 324.6 within 351.0 (676 less uncertainty less 305): 26.4 ps to spare
     B0: outputs clk worst out_valid: clock to output 609.4 - early arrival 271.1 = 338.2 within 351.0 (676 less uncertainty less 305): 12.8 ps to spare

- ``make boundary-timing`` (run boundary-rel12) ended ``0 failed``, with the same table, row for row, as on the record runs' layouts:

  .. code-block:: text

     worst setup slack of a0 through the model: 5.44 ps, SS, out_ready to registers
     worst hold slack of a0 through the model: 13.80 ps, FF, registers to out_*
     worst setup slack of b0 through the model: 3.76 ps, SS, registers to out_*
     worst hold slack of b0 through the model: 7.65 ps, FF, h* inputs to registers
     0 failed

- ``make integration-trial`` passed for both revisions, with the abstract as written and as amended; each path on the exceptions failed without the chip's constraint file and passed with it (A0: ``rst_n`` -478.19 and +430.77 ps, ``hresetn`` -1330.34 and +798.48 ps, ``scan_en`` -1146.19 and +1445.31 ps, ``test_mode`` -578.45 and +2013.05 ps; B0: -458.41 and +399.63 ps, -1350.44 and +745.36 ps, -1165.72 and +1420.33 ps, -537.06 and +2048.98 ps).

What stays open
---------------

- ``clk``'s insertion delay, 364.9 ps on A0 and 338.9 ps on B0 at SS against the plan's 300 ps, and its skew, 35.4, 32.2 and 31.8 ps on A0 and 36.0, 32.0 and 33.7 ps on B0 at SS, TT and FF against 30 ps (project's clock tree check; the four clock rows of ``signoff/pending``).
- The flow's own gates listed in ``signoff/pending``: the router's 1,072 markers at the record pins, and the slack and overflow of A0's trial global route, which the later stages recover.
- The ECO rounds judge the port budgets against another reference register than the final stage and sign-off, and the reset synchronizer's move tests its margin on ``rst_n``'s path (README, Open items).
- The split of a file at its 128th partition is tested with a ``PARTITION_BLOCKS`` write during the file; with ``BLOCK_SIZE`` or ``RESTART_INTERVAL`` written, it is not.
