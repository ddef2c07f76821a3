Release 1.0
===========

Release 1.0 of the SSTable output builder is commit 11f7953: revisions A0 and B0, laid out from the one netlist of the frozen RTL (commit 77a24bf). This record is of its release run. Lines in code blocks are copied from the run's log and reports.

The run
-------

Commit 11f7953 was checked out afresh into a folder of its own, with ``build/`` a link to an empty folder, and the whole release was made with one command:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--release THREADS=8

It started at 02:51:20 UTC on 2026-12-24 and ran, alone on the machine (15 cores, 47 GB), apart from the light runs named under Hand-off views below:

.. list-table::
   :header-rows: 1

   * - step
     - from, to (UTC)
     - minutes
   * - synthesis of the frozen RTL, once for both revisions
     - 02:51:20, 02:51:43
     - 0.4
   * - layouts of A0 (run final-7) and B0 (run b0-final-5) side by side at 8 threads each, to the GDS and the views
     - 02:51:43, 03:09:58
     - 18
   * - ``signoff run signoff/sstb_a0.toml -j 12 --release``, then A0's design checks
     - 03:10, 04:48
     - 98
   * - ``signoff run signoff/sstb_b0.toml -j 12 --release``, then B0's design checks
     - 04:49, 06:54
     - 125
   * - pin comparison of the final DEFs and of the LEF abstracts
     - 06:54, 06:54
     - under 1
   * - the whole command
     - 02:51:20, 06:54:15
     - 243

The synthesized netlist and both routed databases are the same, byte for byte, as those of build rel-1 (commit 9268f52): ``synth.v``, A0's ``final.def`` and ``final.v`` and B0's ``final.def`` and ``final.v`` have the same checksums, and so do the final stage's reports of slack, cells and clocks. Layout runs final-7 and b0-final-5 are thus final-6 and b0-final-4 again, and the layout pictures drawn from them are the same pixel for pixel as the committed ones (``runs/sstb_a0_final.png``, ``runs/sstb_b0_final.png``). The commits between 9268f52 and 11f7953 changed the scripts of the views, the hand-off, the boundary timing, the integration trial and the project's checks, the records and documents, but no input of synthesis or of the layout stages, so the views of this build are written by the newer scripts from the same databases.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS sstb_a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sstb_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

With ``--release`` the record check runs too: it held each revision's main figures to ``runs/signoff.csv``, written by build rel-1, and passed 18 of 18 for A0 and 18 of 18 for B0. The configurations list no injected fault (``[[fault]]``), so faults is not applicable, as are frozen on A0 (it freezes nothing), antenna (the kit has no antenna rules), rebuilt (no committed view is listed) and levels (one level).

.. list-table::
   :header-rows: 1

   * - check
     - A0 (final-7)
     - B0 (b0-final-5)
   * - slack, corners, electrical, parasitics
     - worst setup +3.34 ps (func, SS, ``u_writer.filter_pending`` to ``u_writer.out_offset[25]``), worst hold +8.86 ps (FF, ``u_writer.out_data[83]`` to the scan input of ``u_writer.out_data[86]``); outputs +57.4 ps setup (``out_valid``) and +45.0 ps hold; 42 of 42 slack items
     - worst setup +5.17 ps (func, SS, ``u_writer.queue_read_pointer[2]`` to ``u_writer.out_offset[31]``), worst hold +7.27 ps (FF, ``scan_in[7]`` to the scan input of ``u_control.copy_out_bytes[22]``); outputs +52.5 ps setup (``out_valid``) and +58.7 ps hold; 42 of 42 slack items
   * - clocks
     - skew at the port registers of ``clk`` 9.3 ps at SS (at most 33.8), clock slew 22.8 ps at TT (at most 60)
     - skew at the port registers of ``clk`` 19.0 ps at SS (at most 33.8), clock slew 29.1 ps at TT (at most 60)
   * - ir
     - ``drop/VDD : 2.2079 % (at most 3), 13.9 mV``; ``drop/VSS : 1.9605 % (at most 3), 12.4 mV``, from 354 feed points of each rail
     - ``drop/VDD : 2.3608 % (at most 3), 14.9 mV``; ``drop/VSS : 2.2356 % (at most 3), 14.1 mV``, from 324 feed points of each rail
   * - power
     - 223.8 mW on the workload at SS
     - 226.3 mW on the workload at SS
   * - drc, lvs, routing
     - ``deck : ran 258 rules``, 0 wires or cells missing from the GDS; LVS 7 of 7; routing 6 of 6, 0 of 167,440 signal nets open
     - ``deck : ran 258 rules``, 0 wires or cells missing from the GDS; LVS 7 of 7; routing 6 of 6, 0 of 171,053 signal nets open
   * - equiv
     - 592 of 592 outputs, 32,788 of 32,788 registers and 2,677 of 2,677 macro inputs proved equal to the synthesized netlist
     - the same counts, proved
   * - bench, gatesim, coverage, mutants
     - 16 of 16; 24 of 24; lines 99.7% and branches 99.5%; ``all : 86.667 % (at least 85), 26 of 30 caught``, control 19 of 20
     - the same as A0's
   * - goals, record
     - 998 beats and 1,997 keys per kcycle, die 95,093 um2 (435.888 by 218.16 um); record 18 of 18
     - 998 beats and 1,997 keys per kcycle, die 89,344 um2 (409.536 by 218.16 um); record 18 of 18
   * - frozen
     - not applicable
     - ``ports : 0 changes``, ``pins : 0 changes``, ``pin_order : 0 changes`` against A0's final DEF of the same build, 4 of 4
   * - clocks, sdc, constrained, exceptions
     - 16, 21, 19 and 3 items, the constraint audit ending 5,858 s into the run
     - 16, 21, 19 and 3 items, the constraint audit ending 7,488 s into the run

Project's own checks
--------------------

Each revision's design checks ran on its final stage after its sign-off run (``make design-checks STAGE=final``):

.. list-table::
   :header-rows: 1

   * - check
     - A0
     - B0
   * - scan shift through every chain, routed netlist
     - pass, 8 of 8 chains
     - pass, 8 of 8 chains
   * - no unknown control output after reset, RTL and routed netlist
     - pass
     - pass
   * - utilization of the L (at most 65%)
     - 58.0%
     - 63.1%
   * - SLVT share (at most 28%)
     - 24.1% (39,148 of 162,721 cells)
     - 27.0% (44,875 of 166,503 cells)
   * - clock tree of ``clk`` and ``hclk`` (insertion at most 300 ps, skew at most 30 ps, each corner)
     - fails on ``clk`` at SS: ``FAIL clk SS: insertion 332.0 to 353.8 ps, skew 21.7 ps, 32494 sinks; insertion delay over 300 ps``; TT and FF and ``hclk`` pass
     - fails on ``clk`` at every corner: ``FAIL clk SS: insertion 325.9 to 359.8 ps, skew 33.8 ps, 32494 sinks; insertion delay over 300 ps, skew over 30 ps``, skew 31.8 ps at TT and 32.7 ps at FF; ``hclk`` passes

The clock tree check is the only failure, and ``make signoff`` exits with an error for it (``make: *** [Makefile:234: signoff] Error 1``). Each of its misses has stood through three attempts and is listed in ``signoff/pending`` (rows ``sstb_a0-clock-insertion``, ``sstb_b0-clock-insertion`` and ``sstb_b0-clock-skew``). The design is therefore not signed off: the ``signoff`` command passes both revisions, but one of the project's own checks fails. The release goes on from these routed databases with the misses open.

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

``make views`` of each revision is part of ``make signoff``. While A0's sign-off run went on, the following ran on the same build at 2 threads, a few minutes in all: ``make handoff check-views`` for A0 and B0, ``make boundary-timing``, ``make integration-trial`` for A0 and B0, and ``make picture`` for each.

- ``make handoff`` wrote ``build/handoff/sstb_a0/`` and ``sstb_b0/``: GDS, LEF abstract, Liberty at SS, TT and FF with their clock arrival files, routed netlist, SPEF of each corner and the SDC of the modes func and shift, with checksums. Each GDS has the SHA-256 that the revision's sign-off run recorded for its input (``a12a32707a18abcb...`` for A0, ``a6b1ce7eb1250ade...`` for B0). The first 16 digits of each file's SHA-256, from ``SHA256SUMS``:

  .. code-block:: text

     a12a32707a18abcb  sstb_a0.gds
     5c7543cd831c3818  sstb_a0.lef
     869d60b34a338174  sstb_a0.v
     c4090ab06f8a4cda  sstb_a0_FF.lib
     f3941a7902ca8252  sstb_a0_FF.spef
     07a30cc2b615fb89  sstb_a0_FF_clocks.txt
     37ee80e49018a81e  sstb_a0_SS.lib
     f3941a7902ca8252  sstb_a0_SS.spef
     f4723682888a6a6d  sstb_a0_SS_clocks.txt
     d9c1a06ccc2fc744  sstb_a0_TT.lib
     f3941a7902ca8252  sstb_a0_TT.spef
     3b493016456c703a  sstb_a0_TT_clocks.txt
     ff56c54bc3611b1f  sstb_a0_func.sdc
     b2c0e8690f60acc5  sstb_a0_shift.sdc
     a6b1ce7eb1250ade  sstb_b0.gds
     04cea4ba58e34a9d  sstb_b0.lef
     8c757918c25131b0  sstb_b0.v
     bf74528067b98c52  sstb_b0_FF.lib
     1d46346e2f81daf0  sstb_b0_FF.spef
     764fe6b8d098283c  sstb_b0_FF_clocks.txt
     48cb1b2b077cc76f  sstb_b0_SS.lib
     1d46346e2f81daf0  sstb_b0_SS.spef
     19c72edd9e55346a  sstb_b0_SS_clocks.txt
     67e4d1228d6f5770  sstb_b0_TT.lib
     1d46346e2f81daf0  sstb_b0_TT.spef
     fa8441f83c0ff739  sstb_b0_TT_clocks.txt
     dc47495ad0b3ef12  sstb_b0_func.sdc
     be62e641fc864ce7  sstb_b0_shift.sdc

- ``make check-views`` ended ``0 failed`` for each revision: outline and notch, obstructions on M1 to M7 only, 1,202 signal pins and the supply pins as M7 straps (41 a rail in A0, 38 in B0), pin sides, the clock pins' arcs and the port budgets at each corner. The tightest budget is that of ``out_valid`` at SS: 17.0 ps to spare in A0 and 1.0 ps in B0.
- Each corner's model was written in a session with that corner alone loaded, so each carries its own delays: ``out_valid``'s clock-to-output reads 626.3 ps at SS, 491.0 ps at TT and 419.5 ps at FF in A0's models (655.6, 507.9 and 429.0 ps in B0's), and ``clk``'s tree paths 232.8 to 349.7 ps at SS against 153.5 to 237.9 ps at FF in A0.
- ``make boundary-timing`` (run boundary-rel10) ended ``0 failed`` with the same figures as run boundary-views-1 (record Boundary timing through the timing model).
- ``make integration-trial`` passed for both revisions, with the abstract as written and as amended: every M7-M8 crossing got its via (354 a rail in A0, 324 in B0), 1,202 of 1,202 signal pins were reached, and the corner routed with 0 violations.

What stays open
---------------

- ``clk``'s insertion delay at SS, 353.8 ps on A0 and 359.8 ps on B0 against the plan's 300 ps, and B0's skew of 33.8 ps at SS, 31.8 ps at TT and 32.7 ps at FF against 30 ps (project's clock tree check).
- The flow's own gates, listed in ``signoff/pending``: the router's 1,072 markers at the record pins, ``htrans[0]`` unconstrained, and the negative slack and overflow of A0's placement and trial route, which the later stages recover.
- Through its timing model, B0's stream outputs read -4.18 ps of setup at SS as a chip's register sees them; flat timing grants 40.9 ps of CRPR credit against a register inside the block.
- The timing models leave out the exceptions of the resets and of the clock crossings.
- The mutant check's survivors (26 of 30 caught), a beat shorter than 64 bytes that ends inside a record taken without a framing error, and power that rests on typical-only memory views.
