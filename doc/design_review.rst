Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it: ordinary operation, limits, errors and mode changes, and the timing, area, pin and power budgets. Each fault below was shown with a failing case, and the plan and the specification were fixed. DR14 records a later change to the filter engine in the same form, with its case worked by reasoning and the units' own tests, without a separate review. DR15 to DR19 were worked later as directed tests and assertions on the RTL, and their last column names the runs that show them. DR20 to DR23 come from a review, by reading only, of the plan for the designed clock tree, the boundary check through the timing models and the spare cells. The last column names the testbench run (``+test=NAME``) or flow run that covers the finding; runs are recorded in ``runs/``.

Every testbench run named below is one of the twelve runs of sign-off's bench. On the RTL frozen for release 1.5 (commit 9e36b89), in the whole sign-off runs of both revisions with ``--record`` (so-final-24 and so-b0-final-22), the bench passes 16 of 16 items and the gate-level runs pass 24 of 24 items in each revision, as they did on the RTL frozen for release 1.4 (commit 86108d3, runs so-final-23 and so-b0-final-21), the ``fullrate`` run among them, whose first check allows ``rec_ready`` to fall for a filter hold (interface, section Throughput) and saw none. On the RTL frozen for release 1.3 (commit 362e5e1), in the runs so-final-21 and so-b0-final-18, that check still required no stall and failed once (1 cycle in 1,806), so the bench passed 15 of 16 items and the gate-level runs 22 of 24. The bench passed 16 of 16 items on the RTL frozen for release 1.2 (commit e62c97f) in the whole sign-off runs of both revisions with ``--record`` (so-final-20 and so-b0-final-15), where the gate-level runs of each routed netlist passed too (24 of 24 in each revision), and on the RTL frozen before it (commit 77a24bf) in the release run of release 1.1 (commit c86996a, layouts final-17 and b0-final-11, the same as final-16 and b0-final-10), as it did in release 1.0 (commit 11f7953), and where the gate-level runs of each routed netlist passed too (24 of 24 in each revision). The layout findings DR6 and DR7 were checked again on the routed layouts of both revisions in release 1.1, as their rows say.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR1
     - serious
     - A 24-byte key that starts late in a beat completes in the next beat, which already holds two starts, so three records finish in one beat and two lanes stall every other beat (667 beats per kcycle).
     - Each record is handled in its start beat's slot, from a window of the start beat and the next. The pipeline gained edge 7.
     - ``fullrate``: 24-byte keys that straddle beats at full rate, where ``rec_ready`` may fall only for a filter hold (at most 12 cycles, 1% of the cycles in all)
   * - DR2
     - serious
     - Output bytes exceed input bytes when keys share little prefix or values are near 2 KiB, so the unconditional rate cannot hold on a 512-bit output.
     - The specification states the output budget and the rates for shapes beyond it. The workload's keys are defined.
     - ``workload`` (rate goals), ``output_limited`` (random keys and 2 KiB values against the rate that their output beats allow)
   * - DR3
     - serious
     - A beat whose first record closes a block and whose second opens the next needs two rotations and the restart array in one cycle.
     - Each buffer has its own row staging and rotator. The restart array leaves through the closing buffer's path.
     - ``fullrate``: block closes in every position of a beat, at full rate
   * - DR4
     - serious
     - After ``rec_last`` the next file's first block could leave while the previous file's partitions, top-level index and footer drain, and the single top-level index could be overwritten.
     - The beats of two files never interleave, and a partition close waits for the previous top-level index.
     - ``closes``: back-to-back files, an empty file, a configuration written during a file
   * - DR5
     - serious
     - The kit's models of the 256x64 and 256x128 macros OR a write into the old word, and memories start random, so the first partition after reset holds stray bits.
     - The project's own plain-write models. Both filter sets are cleared after every core reset before ``rec_ready`` rises.
     - ``resets``: the first file after each core reset from a random and an all-ones start; sign-off's gate-level runs start from random memory contents
   * - DR6
     - serious
     - Block buffer macros on the upper arm's north edge leave about 2,500 horizontal tracks where the buses and shifters need about 3,000.
     - The block buffer pairs straddle the arm's south boundary, and the filter rows pack into the lowest 87 um.
     - trial global route of the floorplan, with congestion and track counts in the run record "Trial global route of revision A0"; the detailed router completes every net of A0 and B0 in release 1.0 (runs final-7 and b0-final-5) and in release 1.1 (runs final-17 and b0-final-11), and sign-off's routing check passes on both (6 of 6 items each)
   * - DR7
     - serious
     - The whole 3% drop could be taken inside the block, measured from every M7 strap, while the chip's grid adds its own drop.
     - The drop is measured from feed points at the chip's M8 strap crossings only, and the integration notes give the feed pitch and the measured drop.
     - sign-off IR check with those feed points, at the crossings of M8 straps 21.6 um apart with the block's M7 straps every 10.8 um, in release 1.1: A0 VDD 2.24% and VSS 1.99% (run final-17), B0 VDD 2.26% and VSS 2.12% (run b0-final-11); in release 1.0: A0 VDD 2.21% and VSS 1.96% (run final-7), B0 VDD 2.36% and VSS 2.24% (run b0-final-5). With M7 straps every 21.6 um: A0 VDD 2.64% and VSS 2.95% (run final-4), B0 VSS 3.143%, over the limit (run b0-final-2)
   * - DR8
     - serious
     - The per-stage budget used the typical clock-to-output and left out skew.
     - The budget is about 500 ps of logic a stage, 340 ps after an SRAM read, 25 ps less into a fakeram pin.
     - placed timing at the slow corner, worst paths in the run record "Placement of revisions A0 and B0"
   * - DR9
     - serious
     - A full filter queue stops the intake too late, a request in flight is lost, and the filter gives a false negative.
     - The intake stalls on credits, keeping a reserve for the requests in flight in every queue.
     - ``hot_bank``: keys steered to one bank and to repeated words, every filter bit checked
   * - DR10
     - serious
     - A reset of one domain alone returns its toggles to 0, so the other side sees a false event or misses a real one.
     - Each domain's reset state crosses through its own synchronizer, the receiver holds its last value while the sender is in reset and three cycles after, and the core reloads its configuration.
     - ``resets``: each reset alone after odd and even event counts, in each cycle of a configuration transfer
   * - DR11
     - serious
     - An AHB transfer in the first cycle after ``hresetn`` is lost behind a two-flop synchronizer, and a slave holding ``hreadyout`` low in reset breaks AHB-Lite.
     - ``hresetn`` is used as AHB-Lite defines it, and ``hreadyout`` is high in reset.
     - ``resets``: a write and a read in the first cycle after ``hresetn`` rises
   * - DR12
     - minor
     - With a small configured block size, an entry larger than the block never fits.
     - A block's first entry is always taken, and the buffer holds the largest such block.
     - ``closes``: 2 KiB values with a 1 KiB block size
   * - DR13
     - minor
     - A flow SDC that holds ``scan_en`` at 1 stops the timer's clock at every gate, so shift hold behind gates is not repaired.
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free, and the sign-off modes hold them.
     - shift-mode hold at the fast corner in the first whole sign-off run
   * - DR14
     - minor
     - The filter engine as planned (a queue for each of the 16 banks, compared with every queued word, 64-bit masks) came to about 90,000 cells, more than the planned size of the whole block.
     - Bank *i* of both sets shares one queue, since only the active set takes keys. New requests merge with the word being read or written back, as the requirements fix, and a request to a word that is only queued takes its own read-modify-write, with the same result. Entries hold bit indices. The filter came to about 37,000 cells.
     - ``hot_bank`` and ``workload`` (filter bits against the model); the closed set drains only after its last bit set completes
   * - DR15
     - serious
     - With 1 KiB blocks, one beat holds the last 16 bytes of a block that has 10 bytes left, a 32-byte record that opens the next block and the start of a record with a 1000-byte value that opens a third. The third block needs the first block's buffer, which cannot drain before the same beat's first bytes are written, so the beat hangs or overwrites the first block.
     - A beat whose two records carry more than 231 bytes of key and value is decided in two passes, so the third block claims its buffer only after the first has gone out. The same beat arises with small records when the first record opens a block by size or restart count as the partition's last key and the second closes it by capacity. A beat in which the first record brings the partition to its key capacity is decided in two passes too.
     - ``closes``: the beat as worked, the same with the third record's header and key running into the next beat, six of them in one file and eight chained beats in another, output checked and no hang; the capacity case at 32 bits a key passes
   * - DR16
     - serious
     - The filter fills in the middle of a data block, and the block's later keys go to the next partition's filter, where a reader of the block's own partition never looks for them.
     - Close rule 1 closes the open block and then the partition before the next key, and the intake offers the filter the keys ahead of a close and the close itself in separate phases.
     - ``top_full``: 32 bits a key with the key after the capacity in lane 0 and in lane 1, the emitted file walked through its indexes, each full partition holding exactly its capacity and every key of each block found in its own partition's filter
   * - DR17
     - serious
     - Protocol errors in two or three beats in a row raise their events in consecutive core cycles, and an event toggle that flips twice between two edges of ``hclk`` is never seen, so the interrupt does not set.
     - None needed. Events collect until the next counter snapshot and cross as one toggle a snapshot, and every snapshot is taken.
     - ``errors``: dropped records in two and three consecutive beats in either lane, framing errors in two and three back-to-back one-beat files, and a drop followed by a framing error, with ``IRQ_STATUS`` and ``DROP_COUNT`` checked after each
   * - DR18
     - serious
     - A reset of one domain alone arrives while a counter snapshot or a configuration transfer is between the clocks, and the handshake waits for a level that never comes, so counters or configuration freeze until a core reset.
     - None beyond DR10. Request and acknowledge clear only when both domains are in reset, and a receiver follows its synchronizer during its own reset.
     - ``resets``: ``hresetn`` at each core cycle over the first snapshot after an ``hresetn`` release, and ``rst_n`` at each core cycle over a configuration transfer, the two seeds taking alternate cycles; after each, counters read before and after a file, and a new configuration checked in that file
   * - DR19
     - minor
     - Bytes that run past the end of a row are loaded into the partial-row register at edge 7 and reach the macros only with a later row. A slot of 65 bytes at row offset 63 fills two rows and holds the assembler for a cycle, so the beats behind it reach the block buffer at edge 8. Split passes and multi-phase filter offers hold the intake for a cycle in the same way.
     - The partial-row register counts as part of the block buffer, and the pipeline section states the edge that the count starts from and the intake's two one-cycle holds. Each buffer has a spare row register, also part of the block buffer, which takes the complete row of the slot behind a two-row slot while the port writes the partial row, so those bytes reach the buffer at edge 7. The restart array starts only when its rows will not need the spare.
     - assertions in the intake and the assembler in every run; ``stalls`` with seeds 1 to 3
   * - DR20
     - serious
     - B0's stream outputs miss setup by 4.18 ps at SS through its timing model, launched by the core reset synchronizer's second stage. Clocking the stream's pin registers early would take each picosecond off the paths from ``out_ready`` and to ``out_offset``, the worst of both revisions, and break both skew limits.
     - The pin registers keep their clock. The register that gates ``out_valid`` is the one to place for its two ports or to advance alone, and the clock tree stage reports ``out_ready``, ``out_offset`` and the reset-launched outputs at SS (``cts_ports.rpt``).
     - ``cts_ports.rpt`` of the clock tree stage (run tree-3: +78.0 ps from ``out_ready``, +174.1 ps to ``out_offset``); the move of the synchronizer's pin closed B0 (runs b0-final-7 and b0-final-10) but not A0 (-7.14 ps on ``out_valid``, run final-9); aiming it 15 ps ahead of the registers' mean and clocking the registers that miss from ``out_ready`` later closed A0 in the flow (run final-16), and boundary timing through the models passes both, in release 1.1 as well (runs boundary-models-2 and boundary-rel11: worst setup +3.01 ps on A0 and +13.62 ps on B0, stream outputs of B0 +19.42 ps at SS)
   * - DR21
     - serious
     - The boundary check judged only how far the timing model lies from flat timing, so it passed B0 at -4.18 ps through the model. It also ran SS and FF only and had no ``rec_ready`` class.
     - The check fails any negative slack through the model in every class, at SS, TT and FF, with a ``rec_ready`` class.
     - the refused case ``boundary_timing_negative`` (B0 at SS on release 1.0's views), and runs boundary-models-rel10 (release 1.0's B0 fails at -4.18 ps) and boundary-rel11 (release 1.1: no negative slack in either revision at SS, TT or FF)
   * - DR22
     - serious
     - The clock tree stage's estimate prices every clock wire at M5's resistance and capacitance, so a tree judged on it misjudges a wide trunk on M6 and M7.
     - The designed tree is judged on its clock nets routed with their rules and extracted, in a scripted step of the clock tree stage, and the memories' taps are chosen on the extracted arrivals.
     - the table of trunk stages estimated against extracted (runs tree-1 and tree-2, runs/clock_tree_designed.rst): the estimate lay 1 to 5 ps a stage above the extraction
   * - DR23
     - serious
     - A spare flop with a tied clock is an unclocked register, and its data and scan inputs are unconstrained endpoints, which fail sign-off's constraint checks and the flow's gate.
     - The spare groups hold no flops.
     - ``signoff run --early`` on the placed DEFs with the spares (run spares-1, A0 and B0)
