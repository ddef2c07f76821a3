Whole sign-off runs of revision A0
==================================

Each run below is ``signoff run signoff/sstb_a0.toml`` in full, from a separate checkout of the named commit with its own build folder, so that no file changed under it. Both modes (``func`` and ``shift``) are timed at SS, TT and FF. The design is flat, in one level, so flat timing across a hierarchy does not arise. Lines in quotes are from the runs' reports.

Release 1.0 (layout final-7)
----------------------------

The release run of release 1.0, ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on commit 11f7953 from a fresh checkout with an empty build folder, laid out final-7, the same layout as final-6 byte for byte, and ran ``signoff run signoff/sstb_a0.toml -j 12 --release`` in 98 minutes. It ended ``SIGNOFF PASS sstb_a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with the record check passing 18 of 18 against the figures of build rel-1 and the same figures as below. Its record is ``runs/release_1_0.rst``.

Run on build rel-1 (layout final-6)
-----------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit 9268f52 built both revisions from an empty build folder (build rel-1) and then ran ``signoff run signoff/sstb_a0.toml -j 12 --record``. Layout final-6 is final-5's flow with a setup margin of 2 ps in the ECO: 162,721 cells, 24.1% SLVT, 58.0% of the core, 0.00 ps of setup (worst +0.30 ps) and +8.89 ps of hold in the flow's own extraction, so the pending row of the routed slack was taken out. The clock tree of ``clk`` reads 332.0 to 353.8 ps at SS with 21.7 ps of skew (18.2 ps at TT, 17.6 ps at FF).

The first sign-off run was stopped by the kernel's out-of-memory killer after 56 minutes (``Killed``), when a second whole sign-off run had been started beside it on the machine. By then lock, size, placement, structure, design, grid, crossings, lvs, rtl, equiv, coverage, bench, power, electrical, parasitics, slack (42 of 42), corners, macros and ir had passed, with static IR drop of VDD 2.21% and VSS 1.96%. Its design checks then ran: scan shift passed through all eight chains, no control output was unknown after reset, utilization 58.0% and SLVT 24.1% passed, and the clock tree check failed on the insertion delay at SS (``FAIL clk SS: insertion 332.0 to 353.8 ps, skew 21.7 ps``). The run was started again alone on the same build with ``make signoff-rev REV=a0 SIGNOFF_FLAGS=--record``.

The second run took 107 minutes alone on the machine and ended:

.. code-block:: text

   SIGNOFF PASS sstb_a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - figures and lines from the report
   * - slack, corners, electrical, parasitics
     - worst setup +3.34 ps (func, SS, ``u_writer.filter_pending`` to ``u_writer.out_offset[25]``), worst hold +8.86 ps (FF, ``u_writer.out_data[83]`` to the scan input of ``u_writer.out_data[86]``); skew at the port registers 9.3 ps, clock slew 22.8 ps
   * - ir
     - ``drop/VDD : 2.2079 % (at most 3), 13.9 mV at clkbuf_leaf_12__035238_``; ``drop/VSS : 1.9605 % (at most 3), 12.4 mV at clkbuf_2_1_0__035238_``, from 354 feed points of each rail
   * - drc, lvs, routing, equiv, rtl
     - ``deck : ran 258 rules``, 0 wires or cells missing from the GDS; LVS 7 of 7, routing 6 of 6 (router violations 0), equivalence 6 of 6
   * - bench, gatesim, coverage, mutants
     - 16 of 16, 24 of 24, lines 99.7% and branches 99.5%; ``all : 86.667 % (at least 85), 26 of 30 caught``, control 19 of 20
   * - clocks, sdc, constrained, exceptions
     - passed, with the constraint audit taking about 100 minutes within the time-out that ``patience = 6`` gives
   * - power, goals
     - 223.8 mW on the workload at SS; die area 95,093.3 um2 (at most 95,093.33)

The design checks of the final stage gave the same lines as after the first run, the clock tree check failing only on ``clk``'s insertion delay at SS. Both revisions therefore pass the sign-off command on one commit from one clean build; with the clock tree check failing, the design is not signed off (an earlier version of this record said it was). Its 16 figures of A0 and of B0 are in ``runs/signoff.csv``.

Run on the layout of run final-4
--------------------------------

``signoff run signoff/sstb_a0.toml -j 14`` on commit afe96e6: the frozen RTL (commit 77a24bf) on the flow of commit 742abff, with ``runs/signoff.csv`` from the run below. It ran for 128 minutes and ended ``SIGNOFF PASS sstb_a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``. Every check of the run below passed again, with these figures: worst setup +3.56 ps (func, SS, ``out_ready`` to ``u_writer.out_data[448]``), worst hold +7.30 ps (FF); ``drop/VDD 2.6402 %``, ``drop/VSS 2.9513 % (at most 3), 18.6 mV at u_filter.g_pair[1].u_bank.g_set[0].u_sram.u_macro``; port skew of ``clk`` at most 20.0 ps (FF, limit 33.8), clock slew 25.8 ps at TT; power 220.4 mW; DRC ``3 of 3 items passed``; mutants 26 of 30 and 19 of 20; lines 99.7%, branches 99.5%; ``PASS record 18 of 18 items passed``.

Flow and sign-off on the same paths
-----------------------------------

The flow's own extraction of run final-4 reads -1.07 ps where sign-off reads +3.56 ps. The five worst setup endpoints of sign-off's report at SS (``timing/func/SS/setup.rpt``) were timed again in the flow's session, on the same database, SPEF and constraints as its final stage, each with its worst path. Times are in ps, from the launching edge.

.. list-table::
   :header-rows: 1

   * - endpoint
     - arrival, flow / sign-off
     - required, flow / sign-off
     - slack, flow / sign-off
   * - ``u_writer.out_data[448]`` from ``out_ready``
     - 961.4 / 959.3
     - 960.3 / 962.8
     - -1.1 / +3.6
   * - ``u_writer.out_data[355]`` from ``out_ready``
     - 961.8 / 958.9
     - 960.9 / 963.4
     - -0.9 / +4.4
   * - ``u_writer.out_data[457]`` from ``out_ready``
     - 961.0 / 959.5
     - 961.5 / 964.1
     - +0.5 / +4.6
   * - ``u_writer.out_data[171]`` from ``out_ready``
     - 960.8 / 953.4
     - 960.5 / 958.1
     - -0.3 / +4.7
   * - ``u_assembler.s5_byte[35]`` from ``u_assembler.s4_run[185]``
     - 960.0 / 959.0
     - 963.3 / 963.7
     - +3.3 / +4.8

Both count the port's budget from the same mean arrival of the registers (371.5 ps in the flow, 371.9 ps in sign-off). Sign-off's own extraction of the DEF gives the data paths 1 to 7 ps less delay than the flow's extraction of its database, and on four of the five endpoints the capture clock 0.4 to 2.6 ps more (on ``out_data[171]`` 2.4 ps less), so sign-off reads 1.5 to 5 ps more slack, and the register-to-register path differs least. The flow's figure is therefore the stricter one, and closing it leaves sign-off a margin of about that size.

Run on the layout of run final-3
--------------------------------

``signoff run signoff/sstb_a0.toml -j 12 --record`` on commit ff7281f: the frozen RTL (commit 77a24bf) on the flow of commit 4a34192. It ran for 93 minutes and ended ``SIGNOFF FAIL sstb_a0 (not signed off): 26 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record``. Its 16 main figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - lines from the report
   * - lock, size, placement, structure, design, grid, macros, routing
     - pass
     - ``note: unread inputs that are listed: 1``
   * - crossings
     - pass
     - ``PASS crossings 8 of 8 items passed``; ``listed with a reason, and not verified: other/rst_n``
   * - lvs
     - pass
     - ``asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted``
   * - equiv
     - pass
     - ``compared only with scan_en = 0``; ``not a full proof: 414 of 101633 compare points rest on 20000 random cycles (u_filter.g_lane[0].u_hash.part_sum[0] ...)``
   * - rtl, gatesim
     - pass
     - ``PASS gatesim 24 of 24 items passed``
   * - bench, coverage
     - pass
     - ``PASS bench 16 of 16``; lines 99.7% (2263 of 2269), branches 99.5% (769 of 773)
   * - mutants
     - pass
     - all 86.7% (26 of 30, at least 85), control 95% (19 of 20, at least 70); five survivors listed in the report
   * - electrical, parasitics, corners
     - pass
     - ``PASS electrical 13 of 13 items passed``
   * - slack
     - pass
     - ``PASS slack 42 of 42``; worst setup +1.94 ps (func, SS, ``u_intake.region_record[16]`` to ``u_assembler.s4_run_total[20]``), worst hold +8.31 ps (FF)
   * - clocks
     - pass
     - port skew of ``clk`` at SS 11.2 ps (at most 33.8); clock slew at TT 25.8 ps (at most 60)
   * - sdc, constrained, exceptions
     - pass
     - ``timed by set_max_delay alone, with no port budget: rst_n``
   * - power
     - pass
     - ``219.8 mW on the run test=workload, mode func, corner SS``; 100% of pins annotated
   * - ir
     - fail
     - ``drop/VDD: 2.631 % (at most 3)``; ``fail drop/VSS: 3.0346 % (at most 3), 19.1 mV at clkbuf_7_5__f_clk (322.218, 79.38)``
   * - drc
     - fail
     - the deck's markers pass (``ran 258 rules``; ``96804 markers lie in 16 rules that stock blocks break too, and are not judged``; ``the deck ran on 194 of the die's 968 windows``); ``fail pending/*: nothing fails under the pending row sstb_a0:drc: remove the row``
   * - goals
     - pass
     - die area 95,093 um2, width 435.89 um, height 218.16 um; 998 beats and 1997 keys per kcycle
   * - record
     - not applicable
     - ``16 figures were written to runs/signoff.csv, not compared``
   * - antenna, frozen, rebuilt, levels, faults
     - not applicable
     - ``the kit has no antenna rules``; one level, no hardened block

Diagnosis: the VSS drop lies at one BUFx24 of the clock tree beside the east end of a row whose rails stop 4 um past their last M5 strap, at a memory's halo, so the buffer's current runs along the M1 rail from one side (``runs/first_pass_a0.rst``, section Slew, port buffers and supply ends); the next worst points, at memories of the south filter row, read 2.95% (18.6 mV). The DRC row had been written for the two markers that the freeze-1 windows held; this layout has none that the check counts, so the row goes. The flow's ECO now moves such buffers behind the strap (run final-4).

Run on the layout of run final-2, stopped
-----------------------------------------

``signoff run signoff/sstb_a0.toml -j 10 --record`` on commit 99f744a (the flow of commit 3c13fd4) was stopped after 50 minutes, once its electrical check had failed, so that the fix could go into the flow and the whole run start again on the new layout. By then lock, size, placement, structure, design, crossings, grid, lvs, equiv, bench (16 of 16), coverage (8 of 8), parasitics, slack (42 of 42), corners and macros had passed, and electrical had failed: ``fail slew/func/SS: 1 pins over; worst u_index.g_lane[3].word[69]$_DFF_P_/D 0.348 ns (at most 0.32)`` at each corner and mode, and ``fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n``.

Before that, ``signoff run --only ir`` on the layout of run final-1 with the feed points 21.6 um apart read ``drop/VDD: 2.6178 %`` and ``drop/VSS: 2.9417 %``, and failed only on the two IR rows of ``signoff/pending``, which were then removed; ``--only clocks,sdc,constrained,exceptions,record`` on the same layout passed the first four and stopped on ``runs/signoff.csv has no row for sstb_a0``.

Run on the layout of run freeze-1, stopped
------------------------------------------

``signoff run signoff/sstb_a0.toml -j 3`` ran on the layout of run freeze-1: the RTL of commit e29fbfe on the outline and flow of commit 3d3d815, with the configuration of commit 448b586. It ran for three hours on this machine, beside other work, and was stopped at the end of the session while the DRC check was still running, so it gave no verdict. Both modes (``func`` and ``shift``) were timed at SS, TT and FF. The design is flat, in one level, so flat timing across a hierarchy does not arise.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - lines from the report
   * - lock, design, size, structure, placement, macros, grid, routing
     - pass
     - ``PASS routing 6 of 6 items passed``; ``note: unread inputs that are listed: 1``
   * - crossings
     - pass
     - ``PASS crossings 8 of 8 items passed``; ``listed with a reason, and not verified: other/rst_n``
   * - equiv, rtl, lvs
     - pass
     - ``note: compared only with scan_en = 0``; LVS traces metal and vias to the cells' pins, since the kit has no LVS deck
   * - slack, corners, parasitics, electrical
     - pass
     - ``PASS slack 42 of 42 items passed``; worst setup +6.6 ps (func, SS), worst hold +8.1 ps (FF)
   * - gatesim
     - pass
     - ``PASS gatesim 24 of 24 items passed``
   * - power
     - pass
     - ``note: the power of fakeram... is only what Liberty and power.macro_mw state``
   * - bench
     - open (listed)
     - ``OPEN bench 15 of 16 items passed``; ``fail run/test=stalls,seed=3 ... slot bytes reach buffer 0 at edge 4 after s4 entry, not 3``
   * - coverage, mutants
     - could not start
     - ``error run: run test=stalls,seed=3 of sstb_tb does not pass``
   * - ir
     - fail
     - ``fail drop/VDD: 4.941 % (at most 3), 31.1 mV``; ``fail drop/VSS: 3.9692 % (at most 3), 25 mV``
   * - antenna
     - not applicable
     - ``the kit has no antenna rules``
   * - drc
     - not finished, failing
     - stopped after 114 of its windows; their reports already hold 81,798 markers, most of them via enclosures (``V5.M6.AUX.2`` 25,621, ``V4.M5.AUX.2`` 18,753, ``V2.M3.AUX.2`` 9,329), then ``LIG.S.4-5`` 7,650 and ``M4.S.5`` 5,810
   * - clocks, sdc, constrained, exceptions, goals, record
     - not run
     - queued behind the DRC when the run was stopped; ``sdc`` passes in CI's early run on the placed design

Diagnosis and what followed
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The listed bench run is the three-row case of the block buffer (DR19): a 65-byte slot at row offset 63 completes two rows, and the slot behind it a third, so the one write port held the assembler for a cycle. The frozen RTL (commit 77a24bf) adds a spare row register to each buffer, which takes that row at its edge 7. On it the sign-off command's bench (16 of 16), coverage (8 of 8) and mutants (2 of 2) pass, in ``signoff run --only lock,design,bench,coverage,mutants`` and in CI.

The IR drop was read from feed points where the chip's M8 straps, 43.2 um apart for each rail, cross the block's M7 straps. The worst points lie midway between two M8 straps of their rail (VDD at the north edge, VSS beside a filter bank in the south). The integration notes now ask for M8 straps 21.6 um apart for each rail, and the configuration's feed points follow. The drop at that pitch was measured later: 2.62% and 2.94% on final-1 (IR check alone), 2.63% and 3.03% on final-3 and 2.64% and 2.95% on final-4 (whole runs above), VDD first.

The frozen RTL's layout (run final-1) ended at -32.8 ps of setup in the flow's own extraction, on the paths from ``out_ready`` to the output registers' enables; the clock tree was evened out for the next layout (runs final-2 and final-3 above).

The DRC markers of this run were read again from the windows' reports (``drc/window*.lyrdb``), to find where they lie; the check itself did not finish, so no count of it stands for this run. 'signoff help decks' says that the ASAP7 check judges only the rules that stock blocks don't break, and counts the others apart, and each window's GDS holds the shapes around the window whole. Of the 81,798 markers, the via enclosure rules (``V1.M2.AUX.2`` to ``V7.M8.AUX.2``), ``LIG.S.4-5``, ``GATE.S.1``, ``M1.S.2`` and ``M4.S.3`` to ``M7.S.5`` are stock rules; the 445 markers of ``GCUT.AUX.1`` and most of the others lie on the line 0.6 um outside a window, where a cell's gate cut stands without the gate beyond it. What remains are 2 markers of ``M4.S.2`` (horizontal M4 spacing, 24 nm for 40 nm) beside the pins ``addr_in[5]`` and ``we_in`` of the memory ``u_filter.g_pair[0].u_bank.g_set[0]``, where an M4 shape ends 24 nm west of each pin.

Surviving mutants
-----------------

The mutant check left the same five survivors in the whole run on final-4 and in the run below, because the draw follows the RTL's text. Sign-off's proof did not decide any of them in its time, so they count as survivors. Each was worked from the RTL against the interface, and its mutation was applied by hand to a copy of the frozen RTL and simulated with the twelve bench runs and with directed stimulus for its corner, with counters beside the mutated logic to show that the stimulus reached it. None of the five changes an output for any input that the interface allows, so no test written from the specification can catch one, and no test was added for them. They stay in the report as survivors.

.. list-table::
   :header-rows: 1
   :widths: 6 22 44 28

   * - mutant
     - change
     - why no output changes
     - seen in simulation
   * - 0
     - ``slot_end[0]`` inverted where the insert of the last region is decoded (``insert_pick``, ``rtl/block_assembler.sv`` line 226)
     - A beat shorter than 64 bytes ends with a record, so a record with a 4-byte entry header (a value of 128 bytes or more) that starts in it has its key more than 128 bytes before the beat's end. The inverted bit therefore matters only in a beat of 64 bytes, where it adds key position 64: a second record whose header ends with the beat. Position 64 is not a byte of the slot, so nothing is inserted there, and no other record of that beat can carry an insert, because a record with such a value that starts earlier runs past the beat.
     - Every output beat matched the model. The RTL's own assertion ``block_assembler: insert decode out of step`` fired in ``fullrate`` and in ``stalls`` with seeds 2 and 3, but sign-off simulates mutants without assertions.
   * - 6
     - the reset of ``write_phase`` removed in filter bank pair 2 (``rtl/filter_bank.sv`` line 145)
     - At the first edge of the core reset the register takes ``read_now``, and the queue count cleared at that edge keeps it at 0 from the second edge on. The write-back that it leaves in the cycle between goes to row 0, which the clear after reset writes in the same cycle, and the clear writes row 0 again in the next cycle because its row counter is held at 0 while the reset lasts. The core reset lasts at least two edges of ``clk`` for every ``rst_n`` that the interface allows: the synchronizer releases two edges after ``rst_n``, and in ``test_mode`` ``rst_n`` itself must last four cycles.
     - Six core resets with keys steered to bank 2, followed by files of one 1 KiB block a partition so that both filter sets went out: the mutant kept a write phase at two of the six reset edges, and every filter beat matched. A reset of one edge through the ``test_mode`` bypass, shorter than the interface's minimum, left stray bits in filter word 2.
   * - 17
     - ``!ones[20]`` stuck at 1 in the shared length against the last accepted key (``common_candidate``, ``rtl/record_intake.sv`` line 127)
     - The shared length *p* becomes *p* OR 20 for *p* of 20 or more, which differs from *p* only at 24. Twenty-four shared bytes mean a key that equals an accepted 24-byte key on all of its bytes and is 24 bytes or longer, so the record is dropped as not greater or too long, and the shared length of a dropped record is never used.
     - ``errors`` reaches it with its repeated key. Forty files of 24-byte keys, each repeated whole or with a 25th byte between keys sharing 20 to 23 bytes, reached it in 8,218 compares, none for an accepted record, and every beat matched.
   * - 24
     - the insert condition stuck at 1 where the insert position (``insert_at``) is taken from lane 0's record (``rtl/block_assembler.sv`` line 155)
     - The position then follows lane 0's record whenever that record is kept. It only decides which side of a block close the inserted header byte falls on (``split_insert``), and that changes only when the insert belongs to a record that started in the beat before, with its key in this beat, while lane 0's record of the same beat is kept. Such a record runs at least 129 bytes into the beat, so a record start inside it is a framing error, which drops every record of the beat.
     - The twelve runs changed ``insert_at`` in 360 to 8,000 slots each and ``split_insert`` in none.
   * - 94
     - the key counter's clock gate enabled in every cycle (``rtl/control_port.sv`` line 390)
     - The counter adds the cycle's count of accepted records, which is 0 in every cycle in which the gate would have stayed closed, so the counter and each snapshot of it keep their values. The gate only saves power.
     - ``KEY_COUNT`` matched the ports in every run that reads the counters.

``signoff run signoff/sstb_a0.toml --only bench,coverage,mutants -j 2`` on commit 1203e9d, with the bench unchanged, ran for 67 minutes beside other work and ended ``SIGNOFF PARTIAL sstb_a0 (not signed off): 3 passed``. It drew the same mutants as the whole run on final-4, set aside 3 and 14 by rule (``Each changes only a RAM's idle pins, unused reads or order of words, or scan mode``), proved 20 equivalent and listed the same five survivors.

.. list-table::
   :header-rows: 1

   * - figure
     - whole sign-off run on final-4
     - this run
   * - bench
     - 16 of 16
     - ``PASS bench 16 of 16 items passed``, 17.2 s of RTL simulation over the twelve runs
   * - lines, branches
     - 99.7%, 99.5%
     - 99.74%, 99.48% (``PASS coverage 8 of 8 items passed``)
   * - mutants, all
     - 26 of 30
     - 26 of 30 (86.7%, at least 85)
   * - mutants, control logic
     - 19 of 20
     - 19 of 20 (95%, at least 70)
   * - survivors
     - 0, 6, 17, 24, 94
     - 0, 6, 17, 24, 94

Mutant 0 can still be told apart through one beat outside the interface's rules. A beat shorter than 64 bytes that ends inside a record breaks the third rule of the record stream, which the interface makes a framing error that sets ``FRAMING_ERROR``. The frozen RTL takes such a beat without an error as long as the record's header and key lie within it. A 41-byte beat ending in a record with a 1-byte key at its last byte and a 200-byte value was built as if framed correctly, with ``IRQ_STATUS`` reading 0x1, and mutant 0 then dropped the record's fourth header byte. The content of such a file is unspecified, so neither result can be required, and a test that expects ``FRAMING_ERROR`` fails on the frozen RTL. This is open for the next change of the RTL.
