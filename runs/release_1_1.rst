Release 1.1
===========

Release 1.1 of the SSTable output builder is commit c86996a: revisions A0 and B0, laid out from the one netlist of the frozen RTL (commit 77a24bf), with spare cells for metal-only changes, the clock tree of the layouts after release 1.0 and a constraint file of the exceptions that the timing models leave out. This record is of its release run. Lines in code blocks are copied from the run's log and reports.

The run
-------

Commit c86996a was cloned afresh into a folder of its own in the work area, where sign-off's lock check finds the locked limits to compare, with ``build/`` a link to an empty folder, and the whole release was made with one command:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--release THREADS=8

A first start of the same command at 00:52 UTC, from a clone under ``/var/cache``, was stopped after 36 minutes, in A0's sign-off run: in that folder sign-off's lock check found no locked limits to compare and was not applicable, which a release run must not leave out. Its layouts had come out the same, byte for byte, as those of the run below. The run that counts started at 01:28:49 UTC on 2026-12-25 and ran alone on the machine (15 cores, 47 GB), apart from the light runs named under Hand-off views below:

.. list-table::
   :header-rows: 1

   * - step
     - from, to (UTC)
     - minutes
   * - synthesis of the frozen RTL, once for both revisions
     - 01:28:49, 01:29:17
     - 0.5
   * - layouts of A0 (run final-17) and B0 (run b0-final-11) side by side at 8 threads each, to the GDS and the views
     - 01:29:17, 01:54:10
     - 25
   * - ``signoff run signoff/sstb_a0.toml -j 12 --release``, then A0's design checks
     - 01:54, 03:35
     - 101
   * - ``signoff run signoff/sstb_b0.toml -j 12 --release``, then B0's design checks
     - 03:35, 05:29
     - 114
   * - pin comparison of the final DEFs and of the LEF abstracts
     - 05:29, 05:29:53
     - under 1
   * - the whole command
     - 01:28:49, 05:29:53
     - 241

The synthesized netlist and both routed databases are the same, byte for byte, as those of runs final-16 and b0-final-10 (commit 456eb98, ``runs/layouts_spares.rst``): ``route.odb``, ``final.def`` and ``final.v`` of each revision have the same checksums. Layout runs final-17 and b0-final-11 are thus final-16 and b0-final-10 again. The commits between 456eb98 and c86996a changed records and documents alone.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS sstb_a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sstb_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both revisions pass every check of the ``signoff`` command, the lock check among them, which compared the locked limits with the checkout's (3 of 3), and the record check.

With ``--release`` the record check runs too: it held each revision's main figures to ``runs/signoff.csv``, written by the record runs signoff-record-a0 and signoff-record-b0 on the same layouts (record Layouts with the spare cells), and passed 18 of 18 for A0 and 18 of 18 for B0. The configurations list no injected fault (``[[fault]]``), so faults is not applicable, as are frozen on A0 (it freezes nothing), antenna (the kit has no antenna rules), rebuilt (no committed view is listed) and levels (one level). Every figure of the record runs came back unchanged, since the databases are the same.

.. list-table::
   :header-rows: 1

   * - check
     - A0 (final-17)
     - B0 (b0-final-11)
   * - slack, corners, electrical, parasitics
     - worst setup +0.50 ps (func, SS, ``u_intake.region_shared[5]`` to ``u_assembler.s4_run_total[19]``), worst hold +8.49 ps (FF, ``u_writer.out_data[302]`` to the scan input of ``u_writer.out_data[298]``); outputs +50.2 ps setup (``scan_out[6]``, SS) and +49.5 ps hold (``out_data[116]``, FF); 42 of 42 slack items
     - worst setup +4.01 ps (func, SS, ``u_intake.s2_entry_size[12]`` to ``u_intake.block_room[12]``), worst hold +7.88 ps (FF, ``rec_data[467]`` to ``u_intake.tail_data[467]``); outputs +80.5 ps setup (``out_valid``, SS) and +55.0 ps hold (``out_data[149]``, FF); 42 of 42 slack items
   * - clocks
     - skew at the port registers of ``clk`` 22.5 ps at SS (at most 33.8), clock slew 26.2 ps at TT (at most 60); latency 336.6 ps and skew 41.1 ps at SS by sign-off's count
     - skew at the port registers of ``clk`` 22.8 ps at SS (at most 33.8), clock slew 30.7 ps at TT (at most 60); latency 365.4 ps and skew 44.0 ps at SS by sign-off's count
   * - ir
     - ``drop/VDD : 2.2381 % (at most 3), 14.1 mV``; ``drop/VSS : 1.9883 % (at most 3), 12.5 mV``, from 354 feed points of each rail
     - ``drop/VDD : 2.2552 % (at most 3), 14.2 mV``; ``drop/VSS : 2.1248 % (at most 3), 13.4 mV``, from 324 feed points of each rail
   * - power
     - 221.9 mW on the workload at SS, of it 21.9 mW in the clock trees (100% of 696,747 pins annotated)
     - 217.9 mW on the workload at SS, of it 19.3 mW in the clock trees
   * - drc, lvs, routing
     - ``deck : ran 258 rules``, 0 wires or cells missing from the GDS; LVS 7 of 7; routing 6 of 6, 0 of 168,888 signal nets open
     - ``deck : ran 258 rules``, 0 wires or cells missing from the GDS; LVS 7 of 7; routing 6 of 6, 0 of 167,617 signal nets open
   * - equiv
     - 592 of 592 outputs, 32,788 of 32,788 registers and 2,677 of 2,677 macro inputs proved equal to the synthesized netlist
     - the same counts, proved
   * - bench, gatesim, coverage, mutants
     - 16 of 16; 24 of 24; lines 99.7% and branches 99.5%; ``86.667 % (at least 85), 26 of 30 caught``, control 19 of 20
     - the same as A0's
   * - goals, record
     - 998 beats and 1,997 keys per kcycle, die 95,093 um2 (435.888 by 218.16 um); record 18 of 18
     - 998 beats and 1,997 keys per kcycle, die 89,344 um2 (409.536 by 218.16 um); record 18 of 18
   * - frozen
     - not applicable
     - ``ports : 0 changes``, ``pins : 0 changes``, ``pin_order : 0 changes`` against A0's final DEF of the same build, 4 of 4
   * - clocks, sdc, constrained, exceptions
     - 16, 21, 19 and 3 items, the constraint audit ending 6,012 s into the run
     - 16, 21, 19 and 3 items, the constraint audit ending 6,836 s into the run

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
     - ``PASS utilization: 58.3% of the core (limit 65.0%)``, 2,608 spare cells of 268.5 um2 counted
     - ``PASS utilization: 62.5% of the core (limit 65.0%)``, 2,096 spare cells of 215.8 um2 counted
   * - SLVT share (at most 28%), spares left out
     - ``PASS SLVT share: 36606 of 163872 cells (22.3%, limit 28.0%), 127266 LVT``
     - ``PASS SLVT share: 31938 of 162728 cells (19.6%, limit 28.0%), 130790 LVT``
   * - clock tree of ``clk`` and ``hclk`` (insertion at most 300 ps, skew at most 30 ps, each corner)
     - fails on ``clk`` at every corner; ``hclk`` passes
     - fails on ``clk`` at every corner; ``hclk`` passes

The clock tree check's lines:

.. code-block:: text

   A0
   FAIL clk SS: insertion 311.6 to 357.5 ps, skew 45.9 ps, 32494 sinks; insertion delay over 300 ps, skew over 30 ps
   FAIL clk TT: insertion 240.4 to 277.0 ps, skew 36.6 ps, 32494 sinks; skew over 30 ps
   FAIL clk FF: insertion 200.3 to 236.5 ps, skew 36.2 ps, 32494 sinks; skew over 30 ps
   PASS hclk SS: insertion 129.2 to 131.9 ps, skew 2.7 ps, 294 sinks
   PASS hclk TT: insertion 98.6 to 101.6 ps, skew 3.0 ps, 294 sinks
   PASS hclk FF: insertion 82.0 to 86.1 ps, skew 4.0 ps, 294 sinks
   3 failed

   B0
   FAIL clk SS: insertion 341.9 to 390.3 ps, skew 48.4 ps, 32494 sinks; insertion delay over 300 ps, skew over 30 ps
   FAIL clk TT: insertion 271.7 to 309.3 ps, skew 37.5 ps, 32494 sinks; insertion delay over 300 ps, skew over 30 ps
   FAIL clk FF: insertion 231.3 to 267.5 ps, skew 36.1 ps, 32494 sinks; skew over 30 ps
   PASS hclk SS: insertion 118.7 to 123.2 ps, skew 4.5 ps, 294 sinks
   PASS hclk TT: insertion 90.5 to 92.7 ps, skew 2.1 ps, 294 sinks
   PASS hclk FF: insertion 74.6 to 78.4 ps, skew 3.8 ps, 294 sinks
   3 failed

The clock tree check is the only failure, and ``make signoff`` exits with an error for it (``make: *** [Makefile:240: signoff] Error 1``, exit status 2). Each of its misses has stood through three attempts at a designed tree and is listed in ``signoff/pending`` (rows ``sstb_a0-clock-insertion``, ``sstb_a0-clock-skew``, ``sstb_b0-clock-insertion`` and ``sstb_b0-clock-skew``). The design is therefore not signed off: the ``signoff`` command passes both revisions, but one of the project's own checks fails. The release goes on from these routed databases with the misses open.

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
   east edge at 435.888 um in build/sstb_a0/views/sstb_a0.lef and at 409.536 um in build/sstb_b0/views/sstb_b0.lef
   PASS pin names: 1204 pins, 0 missing from the revision, 0 added
   PASS pins off the east edge: 645 compared, 0 changed
   PASS pins on the east edge: 557 on the reference's east edge, 557 on the revision's, 0 left the edge
   PASS east edge order: 557 pins from south to north, 0 out of place
   PASS east edge layers: 0 on another layer or direction
   PASS east edge offsets: 557 pins moved -26.352 um with the edge, 0 elsewhere
   PASS supply pins: 2 compared by layer only, 0 differ
   PASS macro: sstb, CLASS BLOCK, FOREIGN sstb 0 0, height 218.160 um, obstructions on M1 M2 M3 M4 M5 M6 M7; as in the reference
   0 failed

Hand-off views
--------------

``make views`` of each revision is part of ``make signoff``. While A0's sign-off run went on, the following ran on the same build at two threads, a few minutes in all: ``make handoff check-views`` for A0 and B0, ``make boundary-timing`` (run boundary-rel11), ``make integration-trial`` for A0 and B0, and ``make picture`` for each (``runs/sstb_a0_final.png``, ``runs/sstb_b0_final.png``).

- ``make handoff`` wrote ``build/handoff/sstb_a0/`` and ``sstb_b0/``: GDS, LEF abstract, Liberty at SS, TT and FF with their clock arrival files, routed netlist, SPEF of each corner, the SDC of the modes func and shift, and the chip's exceptions (``sstb_REV_exceptions.sdc``), with checksums. The first 16 digits of each file's SHA-256, from ``SHA256SUMS``:

  .. code-block:: text

     57b2810466f4e94d  sstb_a0.gds
     5c7543cd831c3818  sstb_a0.lef
     6cecbd5ff85e4cd8  sstb_a0.v
     96e58c397590ddac  sstb_a0_FF.lib
     1d6a30f50569c7cb  sstb_a0_FF.spef
     e55cd1376d6da3be  sstb_a0_FF_clocks.txt
     cd2775d955b1ee3c  sstb_a0_SS.lib
     1d6a30f50569c7cb  sstb_a0_SS.spef
     297d80278e016378  sstb_a0_SS_clocks.txt
     0363109ec41829c7  sstb_a0_TT.lib
     1d6a30f50569c7cb  sstb_a0_TT.spef
     9e08d377761dcefd  sstb_a0_TT_clocks.txt
     75467c5b4c226414  sstb_a0_exceptions.sdc
     774d17280f9a98db  sstb_a0_func.sdc
     f93a7ac3c389da20  sstb_a0_shift.sdc
     7ebc1ca48bf610eb  sstb_b0.gds
     04cea4ba58e34a9d  sstb_b0.lef
     eda832b5609730df  sstb_b0.v
     4c34847944bb2595  sstb_b0_FF.lib
     65e52d0c668015f0  sstb_b0_FF.spef
     23275956820a4b34  sstb_b0_FF_clocks.txt
     3ad1214c5b8fa2da  sstb_b0_SS.lib
     65e52d0c668015f0  sstb_b0_SS.spef
     e1b247adacd6e766  sstb_b0_SS_clocks.txt
     0f8c47c65c6409e2  sstb_b0_TT.lib
     65e52d0c668015f0  sstb_b0_TT.spef
     503d4409b6e15339  sstb_b0_TT_clocks.txt
     75467c5b4c226414  sstb_b0_exceptions.sdc
     d267cad1c9a0b2e9  sstb_b0_func.sdc
     3f97e8eff8664c54  sstb_b0_shift.sdc

  Both abstracts are the same, byte for byte, as release 1.0's (``5c7543cd831c3818`` and ``04cea4ba58e34a9d``), since the pins and the supply straps did not change. A first build of the same commit (the start that was stopped) gave the same checksums for every file but the GDS, whose stream carries its date.
- ``make check-views`` ended ``0 failed`` for each revision: outline and notch, obstructions on M1 to M7 only, 1,202 signal pins and the supply pins as M7 straps (41 a rail in A0, 38 in B0), pin sides, the clock pins' arcs and the port budgets at each corner. The clock pins' lines at SS:

  .. code-block:: text

     A0: PASS clock pins SS: clk tree paths 192.7 to 358.5 ps, mean arrival 309.4 ps, minimum period 674.5 ps; hclk tree paths 101.1 to 119.9 ps, mean arrival 110.7 ps, minimum period 567.3 ps
     B0: PASS clock pins SS: clk tree paths 269.2 to 402.3 ps, mean arrival 351.5 ps, minimum period 675.9 ps; hclk tree paths 92.3 to 112.9 ps, mean arrival 102.6 ps, minimum period 519.0 ps

  The tightest port budgets at SS are an output in each revision, ``scan_out[4]`` with 21.0 ps to spare in A0 and ``out_valid`` with 22.4 ps in B0 (1.0 ps in release 1.0's B0), and ``out_ready``'s input, with 32.4 ps in A0 and 34.4 ps in B0.
- ``make boundary-timing`` (run boundary-rel11) ended ``0 failed``, with the same table, row for row, as run boundary-models-2 on the layouts final-16 and b0-final-10 (record Boundary timing through the timing model, section Layouts with the spare cells through the models):

  .. code-block:: text

     worst setup slack of a0 through the model: 3.01 ps, SS, out_ready to registers
     worst hold slack of a0 through the model: 12.30 ps, FF, rec_* to registers
     worst setup slack of b0 through the model: 13.62 ps, SS, out_ready to registers
     worst hold slack of b0 through the model: 8.20 ps, FF, h* inputs to registers
     0 failed

  No class of either revision has a negative slack through the models at SS, TT or FF. The stream outputs read +7.34 ps on A0 and +19.42 ps on B0 at SS through the models, and ``rec_ready`` +34.74 ps and +61.99 ps.
- ``make integration-trial`` passed for both revisions, with the abstract as written and as amended: every M7-M8 crossing got its via (354 a rail in A0, 324 in B0), 1,202 of 1,202 signal pins were reached, the corner routed with 0 violations, and each path on the exceptions failed without the chip's constraint file and passed with it:

  .. code-block:: text

     ok   exceptions-rst_n: through u_sstb/rst_n to clk, worst setup slack -493.50 ps (SS) without the exceptions, +371.16 ps (SS) with them
     ok   exceptions-hresetn: through u_sstb/hresetn to clk, worst setup slack -1554.28 ps (SS) without the exceptions, +560.36 ps (SS) with them
     ok   exceptions-scan_en: through u_sstb/scan_en to hclk, worst setup slack -1257.56 ps (SS) without the exceptions, +1339.56 ps (SS) with them
     ok   exceptions-test_mode: through u_sstb/test_mode to hclk, worst setup slack -659.84 ps (SS) without the exceptions, +1937.29 ps (SS) with them
     ok   exceptions-bounds: 5 bounds against sstb_a0_func.sdc (scan_en>hclk 2500, test_mode>hclk 2500, hresetn>clk 1926, rst_n>clk 676, rst_n>hclk 2500)
     integration trial of sstb_a0: passed

  and on B0 ``rst_n`` -495.88 and +445.33 ps, ``hresetn`` -1566.91 and +624.27 ps, ``scan_en`` -908.47 and +1679.81 ps, ``test_mode`` -683.53 and +1904.75 ps (``integration trial of sstb_b0: passed``).

Clock trees
-----------

The final stage's clock report of each revision, after extraction, which the project's clock tree check reads (``final_clock.rpt``):

.. code-block:: text

   A0 (final-17)
   clock clk corner SS insertion_min_ps 311.6 insertion_max_ps 357.5 skew_ps 45.9 sinks 32494
   # memories at SS: 227.6 to 287.6 ps over 23
   clock clk corner TT insertion_min_ps 240.4 insertion_max_ps 277.0 skew_ps 36.6 sinks 32494
   # memories at TT: 174.2 to 222.8 ps over 23
   clock clk corner FF insertion_min_ps 200.3 insertion_max_ps 236.5 skew_ps 36.2 sinks 32494
   # memories at FF: 144.3 to 187.9 ps over 23
   clock hclk corner SS insertion_min_ps 129.2 insertion_max_ps 131.9 skew_ps 2.7 sinks 294
   clock hclk corner TT insertion_min_ps 98.6 insertion_max_ps 101.6 skew_ps 3.0 sinks 294
   clock hclk corner FF insertion_min_ps 82.0 insertion_max_ps 86.1 skew_ps 4.0 sinks 294

   B0 (b0-final-11)
   clock clk corner SS insertion_min_ps 341.9 insertion_max_ps 390.3 skew_ps 48.4 sinks 32494
   # memories at SS: 300.4 to 327.0 ps over 23
   clock clk corner TT insertion_min_ps 271.7 insertion_max_ps 309.3 skew_ps 37.5 sinks 32494
   # memories at TT: 238.4 to 256.8 ps over 23
   clock clk corner FF insertion_min_ps 231.3 insertion_max_ps 267.5 skew_ps 36.1 sinks 32494
   # memories at FF: 204.8 to 222.3 ps over 23
   clock hclk corner SS insertion_min_ps 118.7 insertion_max_ps 123.2 skew_ps 4.5 sinks 294
   clock hclk corner TT insertion_min_ps 90.5 insertion_max_ps 92.7 skew_ps 2.1 sinks 294
   clock hclk corner FF insertion_min_ps 74.6 insertion_max_ps 78.4 skew_ps 3.8 sinks 294

Power
-----

Sign-off's power check on the workload at SS, with its own count of the clock trees, before and after:

.. list-table::
   :header-rows: 1

   * - revision
     - release 1.0 (final-7, b0-final-5)
     - release 1.1 (final-17, b0-final-11)
   * - A0, block power and clock trees
     - 223.8 mW, 24.2 mW (10.8%)
     - 221.9 mW, 21.9 mW (9.9%)
   * - B0, block power and clock trees
     - 226.3 mW, 24.5 mW (10.8%)
     - 217.9 mW, 19.3 mW (8.9%)

The flow's own count (``flow/clock_power.tcl`` at two threads on this build, with the workload activity of these sign-off runs) gave reports the same, line for line apart from the file names at their heads, as on final-16 and b0-final-10: 222.97 mW with 22.12 mW in both clock trees on A0, and 219.00 mW with 19.51 mW on B0 (record Clock tree power).

What stays open
---------------

- ``clk``'s insertion delay, 357.5 ps on A0 and 390.3 ps on B0 at SS against the plan's 300 ps (and 309.3 ps on B0 at TT), and its skew, 45.9, 36.6 and 36.2 ps on A0 and 48.4, 37.5 and 36.1 ps on B0 at SS, TT and FF against 30 ps (project's clock tree check; rows ``sstb_a0-clock-insertion``, ``sstb_a0-clock-skew``, ``sstb_b0-clock-insertion`` and ``sstb_b0-clock-skew`` of ``signoff/pending``). Three designed trees missed too (runs tree-1 to tree-3, ``runs/clock_tree_designed.rst``). Part of the skew is the early clock of the core reset synchronizer's second stage and, on A0, the later clock of the registers that capture ``out_ready``, which the port budgets through the timing models need.
- A0's setup margin in sign-off, +0.50 ps at SS.
- The flow's own gates, listed in ``signoff/pending``: the router's 1,072 markers at the record pins, ``htrans[0]`` unconstrained, and the negative slack of A0's placement with the spare cells (-70.0 ps) and of its trial route, which the later stages recover.
- The timing models leave out the exceptions of the resets and of the clock crossings; the hand-off's constraint file carries them, with the limits given in the integration notes.
- The mutant check's survivors (26 of 30 caught), a beat shorter than 64 bytes that ends inside a record taken without a framing error, and power that rests on typical-only memory views.
