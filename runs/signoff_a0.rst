Whole sign-off run of revision A0
=================================

``signoff run signoff/sstb_a0.toml -j 3`` ran on the layout of run freeze-1: the RTL of commit e29fbfe on the outline and flow of commit 3d3d815, with the configuration of commit 448b586. It ran for three hours on this machine, beside other work, and was stopped at the end of the session while the DRC check was still running, so it gave no verdict. Both modes (``func`` and ``shift``) were timed at SS, TT and FF. The design is flat, in one level, so flat timing across a hierarchy does not arise.

Results
-------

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

Diagnosis and what follows
--------------------------

The listed bench run is the three-row case of the block buffer (DR19): a 65-byte slot at row offset 63 completes two rows, and the slot behind it a third, so the one write port held the assembler for a cycle. The frozen RTL (commit 77a24bf) adds a spare row register to each buffer, which takes that row at its edge 7. On it the sign-off command's bench (16 of 16), coverage (8 of 8) and mutants (2 of 2) pass, in ``signoff run --only lock,design,bench,coverage,mutants`` and in CI.

The IR drop was read from feed points where the chip's M8 straps, 43.2 um apart for each rail, cross the block's M7 straps. The worst points lie midway between two M8 straps of their rail (VDD at the north edge, VSS beside a filter bank in the south). The integration notes now ask for M8 straps 21.6 um apart for each rail, and the configuration's feed points follow; that has not been run yet.

The frozen RTL's layout (run final-1) ends at -32.8 ps of setup in the flow's own extraction, on the paths from ``out_ready`` to the output registers' enables, so it needs the next pass before a whole sign-off run can pass. The DRC markers, read from the deck's window reports, are the largest open item: the vias that the router draws between M2 and M7 break the deck's enclosure rules by the thousand, and the next pass has to find the cause in the vias' definitions before any layout can pass.
