Layouts of the RTL freeze of release 1.2
========================================

The RTL of release 1.1 (commit 77a24bf) broke the interface in five cases on input that the interface allows. The RTL freeze of release 1.2 (the RTL of commit e62c97f) mends them:

.. list-table::
   :header-rows: 1

   * - fault of 77a24bf
     - mend
     - test that fails on 77a24bf
   * - A file split off at the 128th partition took a configuration written during the file before it.
     - The intake keeps the open file's configuration through a file close, and decides the capacity split from it too.
     - ``top_full`` (the split with a ``PARTITION_BLOCKS`` write), ``closes`` (the capacity beat with a ``BITS_PER_KEY`` write)
   * - A beat shorter than 64 bytes that ended inside a record was taken without ``FRAMING_ERROR``.
     - Every short beat is checked for its record end.
     - ``errors``
   * - ``FILE_DONE``, ``RECORD_ERROR`` and ``FRAMING_ERROR`` were lost when ``rst_n`` fell in the cycle after their unit registered them.
     - The control port's event registers load through a core reset.
     - ``resets`` (both seeds)
   * - Sorted 8-byte counter keys ran at 687 beats per 1,000 cycles, since eight consecutive keys took one filter bank.
     - The bank is *h'*\ [2:0] XOR the key's last byte's low three bits (specification, Filter partition).
     - ``fullrate`` (counter keys of every length from 1 to 24 bytes), ``make bench-one-lane``
   * - The asynchronous assertion of ``rst_n`` reached state that survives a core reset (the snapshot's request, gate and pending events) and ``STATUS.CORE_RESET`` on ``hrdata[1]``.
     - Clocked views of the core reset on ``clk`` and ``hclk`` drive that state, and of the fabric reset on ``clk`` the same state's fabric guard; sign-off's ``rst_n`` waiver names only the registers that the reset clears.
     - ``resets`` (``hrdata`` changes only at ``hclk`` edges); sign-off's crossing check on the RTL of 77a24bf with the narrowed waiver (18 unlisted crossings)

Synthesis of the frozen RTL gives 130,282 cells and 32,802 registers, against 130,583 and 32,788 in release 1.1. The two revisions were laid out from that one netlist by ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` (started 15:47 UTC on 2026-12-25, layouts side by side at 8 threads each, A0 done at 16:00 and B0 at 16:07).

A0: the output stream registers by their pins
---------------------------------------------

On the RTL before the control port's mends, A0 as laid out for release 1.1 ended at -30.78 ps of setup after the ECO rounds (run final-18), with some 700 endpoints near -23 ps behind the worst. The worst path ran from ``out_ready`` to ``u_writer.out_offset[3]``, whose register the placement had put at x 103 um, 330 um west of the pin::

   305.0  671.7 v input external delay
     9.5  681.2 v out_ready (in)
    ...   (five inverters in a chain along the south of the die)
    32.8  988.5 v remap49153/Y (AO221x1_ASAP7_75t_SL)
          957.7   data required time
          -30.8   slack (VIOLATED)

The ECO's later capture clock is bounded by the output paths that these registers also launch, and the repair stopped on them. B0 has held the registers that drive the output stream pins in a strip 12 um wide at the east edge since its own floorplan; A0 now does the same (1,111 cells in the strip). On the same netlist A0 then placed at 0.00 ps (-24.10 without the strip), read -5.09 ps after the clock tree stage (-70.61 without), and closed at 0.00 ps of setup and +8.47 ps of hold after the ECO rounds (run final-19).

In run final-19 the placement's repair gave the set pin of ``u_reset.second_stage`` a tie cell named after the flop, so the clock tree stage's query for that register found two cells and stopped. The balancing now takes the one with a clock pin.

.. list-table::
   :header-rows: 1

   * - run
     - revision, netlist
     - placed WNS
     - after the tree
     - after the trial route repair
     - final setup, hold
     - ``clk`` at SS, insertion and skew
   * - final-18
     - A0, 130,853 cells, stream registers placed freely
     - -24.10 ps
     - -70.61 ps
     - -70.87 ps
     - -30.78 ps, +8.34 ps
     - 333.1 to 368.9 ps, 35.8 ps
   * - final-19
     - A0, 131,794 cells, the strip
     - 0.00 ps
     - -5.09 ps
     - 0.00 ps
     - 0.00 ps, +8.47 ps
     - 331.9 to 358.6 ps, 26.7 ps
   * - b0-final-12
     - B0, final-19's netlist
     - 0.00 ps
     - 0.00 ps
     - -0.25 ps
     - 0.00 ps, +7.64 ps
     - 346.1 to 376.8 ps, 30.7 ps
   * - final-20
     - A0, the freeze
     - 0.00 ps
     - 0.00 ps
     - 0.00 ps
     - 0.00 ps, +8.74 ps
     - 329.5 to 364.9 ps, 35.4 ps
   * - b0-final-13
     - B0, the freeze
     - 0.00 ps
     - -17.90 ps
     - 0.00 ps
     - 0.00 ps, +7.93 ps
     - 302.9 to 338.9 ps, 36.0 ps
   * - b0-final-14
     - B0, the freeze, reset synchronizer aimed ahead
     - 0.00 ps
     - -0.42 ps
     - 0.00 ps
     - -5.85 ps, +7.94 ps
     - 305.9 to 345.8 ps, 39.9 ps
   * - b0-final-15
     - B0, the freeze, b0-final-13 with the last ECO stage
     - 0.00 ps
     - -17.90 ps
     - 0.00 ps
     - 0.00 ps, +7.93 ps
     - 302.9 to 338.9 ps, 36.0 ps

Setup and hold are the flow's own figures at SS and FF after the final extraction. Every run routed with 1,072 router markers at the record pins and no other, and with no unconstrained endpoint: ``htrans[0]``, unread, now takes its input budget against ``hclk`` alone.

B0: stream outputs through the timing model
-------------------------------------------

On b0-final-13, through B0's timing model at SS, the stream outputs read -12.59 ps, where flat timing of the same paths reads +0.65 ps (7.99 ps of clock reconvergence credit and 5.25 ps of model residual between them), so ``make boundary-timing`` failed on B0. ``make check-views`` failed on B0's SS port budgets for the same reason: ``out_valid``'s clock to output, 625.4 ps less an early arrival of 270.6 ps, was 354.8 ps against 351.0 ps. The path starts at the core reset synchronizer's second stage, at x 129 um, 280 um west of ``out_valid``; its gating term passes an OA222 and seven inverters across the die to an AND2 beside the output buffer, about 313 ps from the stage's clock pin at SS. The ECO's evening out had put a balance buffer (16.9 ps) ahead of the stage's leaf, so the stage's clock came at 337.6 ps, late-derated, against a reference register reached at 300.6 ps with its credit. Aiming the stage 15 ps ahead of the mean from the tree stage on, as A0 does (run b0-final-14), moved it from 316.4 to 303.7 ps there, but the ECO rounds then ended at -5.85 ps on internal paths (``u_filter.hold``, the assembler's run totals).

The ECO rounds did not see the miss: they took another reference register for the port budgets (``u_intake.separator_queue[298]``, which shares 33.37 ps of credit with the stage's path) than the final stage took (``u_assembler.g_staging[0].held[372]``, 7.99 ps), so they read +27.85 ps on ``out_valid`` where the final stage read +0.65 ps. And the reset synchronizer's move (``advance_reset_stage`` in ``flow/clock_balance.tcl``) tests its margin on the first path that ``find_timing_paths`` gives to ``out_valid`` and ``rec_ready``, which is ``rst_n``'s bounded path (68.84 ps on B0, 79.80 ps on A0), not the stage's; so in both revisions the margin never held the stage back, and it moved by its arrival alone. That script is an input of the clock tree stage of both revisions, so it stays as it is in this freeze; the stage below passes it no margin and judges the ports by its own measure.

Run b0-final-15 is b0-final-13 with a last ECO stage on its routed database (``flow/eco_reset_stage.tcl``, commit 29bda2d), whose result B0's final stage takes. On a fresh extraction with the constraints read after it, the stage's clock pin moves up the tree as A0's rule aims it, then the setup and hold repair runs with the budgets of the stream outputs and ``rec_ready`` tightened by the credit that their worst path takes in that session (33.37 ps) and 10 ps more, which is the model's residual and as much again; the changed cells and nets are placed and routed incrementally, and a second round repairs what the routes moved. The stage fails where the ports end under 7 ps without credit or any path is negative, and it writes the same database, byte for byte, in a second run at 8 threads.

.. code-block:: text

   eco reset before, budgets as constrained: stage clock 315.9 ps at SS, stream outputs and rec_ready 27.85 ps, -5.52 ps without the credit, worst setup 0.67 ps, worst hold 7.93 ps
   clock balance eco_reset: reset synchronizer's second stage from 315.9 to 304.1 ps, aimed at 302.9 ps, registers' mean 316.5 ps, earliest 302.9 ps, latest 338.9 ps, floor 302.9 ps, out_valid and rec_ready 25.5 ps
   eco reset: round 1, 49 nets routed again
   eco reset: round 2, 0 nets routed again
   eco reset after, budgets as constrained: stage clock 304.6 ps at SS, stream outputs and rec_ready 43.84 ps, 10.46 ps without the credit, worst setup 0.67 ps, worst hold 7.93 ps

The stage's arrival is bounded by the earliest register (302.9 ps), so it moved 11.8 ps rather than to 15 ps ahead of the mean. The hold repair padded 44 narrow endpoints with 16 buffers and 7 resized cells, as the tool does at a hold margin of 0; the router kept its 1,072 markers at the record pins and added none. The final stage reads 0.00 ps of setup and +7.93 ps of hold, as on b0-final-13. Through the model B0's worst setup is now +3.76 ps (stream outputs at SS: +27.44 ps flat, 18.42 ps of credit against the final stage's reference, 5.26 ps of residual), so ``make boundary-timing`` passes on both revisions, and ``make check-views`` passes on B0 with ``out_valid`` at 609.4 ps less 271.1 ps, 338.2 ps within 351.0 ps. B0's worst hold through the model is +7.65 ps (control port inputs, FF). A0 passes both checks unchanged: its worst setup through the model is +5.44 ps (``out_ready``, SS) and its worst hold +13.80 ps (stream outputs, FF).

Trial route of the placement
----------------------------

CI's trial global route of A0's placement (``make groute``) reads -25.02 ps and 188 gcell edges over the adjusted capacity (103 on M6, 52 on M4), all with free tracks; the rows of ``signoff/pending`` carry these bounds. The same figures came out at 2 and at 8 threads.

Sign-off
--------

After the layouts, ``make signoff`` ran A0's whole sign-off run with ``--record`` (run so-final-20, 16:01 to 18:58 UTC, 12 jobs):

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 642 s
   PASS  equiv        6 of 6 items passed, 2576 s
   PASS  bench        16 of 16 items passed, 3890 s
   PASS  slack        42 of 42 items passed, 5858 s
   PASS  ir           2 of 2 items passed, 8236 s
   PASS  sdc          21 of 21 items passed, 10257 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=26883 wire_length_um=1.9673e+06 power_mw=226.07 period_ns=0.676 setup_slack_ns=0.005282 hold_slack_ns=0.008703 ...
   SIGNOFF PASS sstb_a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup slack is +5.28 ps at SS in func mode (``u_writer.queue_eligible`` to ``u_writer.out_offset[28]``; +0.50 ps in release 1.1; ``out_valid`` from the reset synchronizer reads +73.88 ps there), the worst hold +8.70 ps at FF, and the static drop 2.36% on VDD and 2.07% on VSS. The crossing check passes with the narrowed ``rst_n`` waiver on the routed netlist. A0's design checks that followed: scan shift through all eight chains and the reset check pass, utilization 58.8%, SLVT 25.7% (spares left out), and the clock tree check fails on ``clk`` at every corner (table above).

The run took 177 minutes, against 101 in release 1.1: the bench's Verilator build took 65 of them, most of it one generated function of 16.7 MB that held every test. The testbench now runs each test in a process of its own, which brings that build to about 2 minutes with the same output in every run (commit 4cdde8c, made after this run).

The same command then started B0's whole sign-off run on b0-final-13, which was stopped after its lock check for want of time. After B0's last ECO stage, ``make signoff-rev REV=b0 SIGNOFF_FLAGS=--record THREADS=8`` ran B0's whole sign-off on b0-final-15 (run so-b0-final-15, 19:40 to 21:00 UTC, 12 jobs, commit 29bda2d):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 168 s
   PASS  equiv        6 of 6 items passed, 477 s
   PASS  frozen       4 of 4 items passed, 623 s
   PASS  slack        42 of 42 items passed, 1344 s
   PASS  ir           2 of 2 items passed, 2068 s
   PASS  sdc          21 of 21 items passed, 4727 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=26896 wire_length_um=1.8972e+06 power_mw=223.48 period_ns=0.676 setup_slack_ns=0.005252 hold_slack_ns=0.007627 ...
   SIGNOFF PASS sstb_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup slack is +5.25 ps at SS in func mode (``u_intake.region_record[8]`` to ``u_assembler.s4_run_total[18]``; ``out_valid`` from the reset synchronizer reads +54.40 ps there), the worst hold +7.63 ps at FF, and the static drop 2.32% on VDD and 1.98% on VSS; the power on the workload at SS is 223.5 mW, of it 22.2 mW in the clock trees (A0: 226.1 mW and 23.8 mW in so-final-20). B0's design checks that followed: scan shift through all eight chains and the reset check pass, utilization 63.2%, SLVT 25.0% (41,707 of 167,106 cells, spares left out), and the clock tree check fails on ``clk`` at every corner (table above). The pin comparison against A0 passes on the final DEFs and on the abstracts (645 pins unchanged, 557 east pins moved by -26.352 um), and the integration trial passes on both revisions' views.

Not run here: the release run of the new freeze (``runs/release_1_2.rst``).
