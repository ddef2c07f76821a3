Layouts of the RTL freeze of release 1.4
========================================

The faults
----------

On the RTL freeze of release 1.3 (commit 362e5e1) two faults held the intake below 990 beats per 1,000 cycles on legal input inside the output budget. The files were correct in both.

The bank of a key's filter word was an XOR of key bits. Eight keys in a row of a number that rises by a fixed step differ in a few fixed patterns of bits near the number's end, so each key's bank was the first key's bank XOR the image of its pattern. For many steps and bytes those eight images fell on one to three values, and a run of eight keys, four beats, went to one to three banks. A bank completes a read-modify-write every two cycles, so its queue with the requests in flight reached the hold threshold of 8 and the intake stopped. Bits 3, 4 and 5 of byte 16 reached no bank bit at all. Release 1.2 had spread the step of one at the last byte and release 1.3 the step of one at every byte; a linear bank cannot spread the runs of every step.

At a partition close that came while a full block was still going out, the block after the short closing block needed the buffer of the block going out, so the intake waited. The writer took ``rec_ready`` low to mean that the output was the limit and put the new filter partition's 256 beats ahead of the rest of that block, and the intake waited for the block that the writer held back: 296 to 298 cycles at each capacity close with 8-byte counter keys.

The mend
--------

Bank bit *b* is now the XOR over the eleven nibbles *i* of h[46:3] of bit (*b* + *i*) mod 4 of the nibble's 4-bit substitution (C56B90AD3EF84712), which is not linear (specification, section Filter partition). The hash lane's first stage now computes the whole hash, 44 registers a lane instead of four partial sums of 47, and the second stage the bank; the second stage has 280 ps to spare at synthesis.

A product was tried first, bits 43 to 41 of h[46:3] times an odd constant modulo 2\ :sup:`44`. With 0xD1B54A32D19 the first placement missed by 29 ps at the bank registers, and with 0x225480C8043, whose 12 set bits make the adder tree two full-adder levels shallower, by 23 ps, with B0's placement at -166 ps on ``out_ready``. On the reference model's queue study all three banks ran every stepped shape at 99.4% or more of the lane rate.

The writer now puts a pending filter partition ahead of the blocks while the intake waits between blocks only, and within a block only once the partition has been pending for 32 cycles and never within the block that was going out when it became pending (specification, section Block assembler, index builder and output writer). Both decisions are registered from the next state: taken combinationally, they left the writer's output register 49 ps short at the first placement. A writer that held the filter back within every block took the output-limited shape of 16-byte keys and 13-byte values to 880 beats per 1,000 cycles over the file, below 97% of its bound (897), because the filter then drained too late before the file's last close; with 16, 32 or 64 cycles of patience it ran at 903.

The reference model, the bench's filter model, the six test cases (generated again by their recipes), the specification and the queue study follow. The interface's section Throughput now says that ``rec_ready`` falls at a partition close until the block going out has gone out (about 135 cycles at most with 4 KiB blocks), and for a few cycles at a time where a bank's queue reaches the hold threshold.

.. list-table::
   :header-rows: 1

   * - test
     - RTL of 362e5e1
     - RTL freeze of release 1.4
   * - ``check_named_steps`` (``hot_bank`` run): the 18 named stepped shapes and 8-byte keys rising by 60, 400 records each, judged together
     - 880.8 beats per kcycle: fails
     - 997.7
   * - ``check_step_tails`` (``hot_bank`` run, and ``make bench-one-lane``): stepped numbers ending at every byte of every length, 48 keys a run, judged over groups of at least 1,000 beats
     - passes, 994.0 at worst: with runs of 24 beats judged in groups of 1,000 beats the sweep does not find the fault by itself (with runs of 64 keys it failed at 989.7)
     - 999.2 to 1,000 with two lanes, 500 with one
   * - ``check_capacity_closes`` (``closes`` run): 16,000 8-byte counter keys without values
     - 955.4: fails
     - 992.2, the longest hold 36 cycles
   * - ``make bench-rates``: 107 files of 4,000 stepped records (named shapes, powers of two from 1 to 128 at eight bytes, random steps)
     - 24 of them fail, 778.2 to 984.5
     - 991.5 or more with two lanes, 500 with one
   * - ``make bench-rates``: four files of 40,000 small records whose partitions close at their key capacity
     - 964.2, 989.9, 979.7 and 979.0 (holds of up to 338 cycles): all fail
     - 995.3, 996.0, 993.3 and 997.1 (holds of up to 52 cycles) with two lanes; 499.0 to 500.0 with one
   * - ``make bench-rates``: 30,000 records whose partitions close at 128 blocks
     - 1,000.0, no hold
     - 1,000.0, no hold
   * - reference model's self-test: runs of eight stepped keys on two banks or fewer
     - 156 of 10,224: fails
     - 6 of 10,224 (at most 1 in 1,000)
   * - queue study: the XOR bank of release 1.3 on the named shapes
     - 1.537 keys a cycle: short, as the study requires of a bad bank
     - the substitution: 300 counter shapes at 1.994 keys a cycle or more, 249 stepped shapes at 1.996 or more

The figures for 362e5e1 come from the same bench with that commit's filter model.

Short windows
-------------

A bank that behaves as random banks do holds the intake now and then, for up to about 10 cycles, wherever a queue happens to reach the threshold. Over a run of 24 or 226 beats one such hold reads 857 to 980 beats per 1,000 cycles. ``check_counter_tails``, ``check_step_tails`` and ``check_counter_keys`` therefore judge groups of files in a row with at least 1,000 measured beats, the README's measure, and report each run's own rate.

The ``fullrate`` run's first check now tests the interface's Throughput sentence as corrected: every fall of ``rec_ready`` at most 12 cycles and all of them at most 1% of the cycles. It passes (no hold in its draw). A filter engine with a hold threshold of 2 failed it (1,750 stall cycles in 3,555), and so did one that stretched a hold to 14 cycles. Its rows, and those that the run stopped, left ``signoff/pending``.

The queue study
---------------

``python3 model/filter_queue.py --jobs 6``, on commit 8dbc991:

.. code-block:: text

   hold at 8 with the requests in flight, queues of 16, 250000 cycles, sorted keys 5000 cycles a shape
      traffic    mapping  lanes  shapes  keys/cycle    hold  longest  max occ  overflow   rate
       random                 2               1.999  0.0003        8        8         0
     hot bank                 2               0.517  0.7416       21       14         0
      counter    current      2     300       1.994  0.0003       10        8         0   full
      counter    current      1     300       1.000  0.0000        0        5         0   full
      stepped    current      2     249       1.996  0.0003        9        8         0   full
      stepped    current      1     249       1.000  0.0000        0        4         0   full
      counter  last byte      2       1       1.400  0.3004       16       12         0  short
      counter  last byte      1       1       0.903  0.0972        9        8         0  short
      stepped        xor      2      18       1.537  0.1297       23       15         0  short
   9 passed, 0 failed

Synthesis
---------

130,654 cells and 32,517 registers, against 130,034 and 32,796 in release 1.3: the hash lanes lose 288 registers of partial sums, and the writer gains 9.

A0
--

Run final-22 (``make views REV=a0 THREADS=8``, commit 86108d3): setup 0.00 ps at placement and after the clock tree, -10.60 ps after the global route repair, -29.01 ps on the routed database before the ECO rounds and 0.00 ps in the final stage's own extraction, hold +9.31 ps; 171,535 cells (2,400 spares) and 1,072 router markers (the pending row). The trial global route reads -24.02 ps from ``u_assembler.s4_run[192]`` and 298 edges of overflow (121 on M6, 105 on M4, 49 on M2), against -24.89 ps and 245 on final-21; the flow gate's pending rows take the new figures.

Through the timing model (``make boundary-timing``), ``out_valid`` read -7.50 ps at SS, and -4.34 ps flat without the clock reconvergence credit, which the chip does not give. The path starts at the core reset synchronizer's second stage, 300 ps of logic and wire from the pin. The second ECO round had found the stage 0.3 ps before the earliest register, its floor, and put a delay buffer of 12.7 ps ahead of it:

.. code-block:: text

   clock balance eco: reset synchronizer's second stage from 331.6 to 344.3 ps, aimed at 331.9 ps, registers' mean 342.7 ps, earliest 331.9 ps, latest 362.6 ps, floor 331.9 ps, out_valid and rec_ready 85.5 ps

Run final-23 takes final-22's ECO database through a last ECO stage (``flow/eco_setup_stage.tcl``, commit b9dd0a1), which now runs on both revisions. It times the routed database as the final stage does, moves the stage's clock pin up the tree towards its aim while it stays within 3 ps of the floor, dropping the delay buffers that stood for it alone, repairs setup to 3 ps by sizing alone and hold to 3 ps, and routes again what changed:

.. code-block:: text

   eco setup stage: starts at 1.70 ps of setup and 9.31 ps of hold
   eco setup stage: reset synchronizer's second stage from 344.4 to 331.6 ps, aimed at 331.9 ps, registers' mean 342.7 ps, earliest 331.9 ps, floor 331.9 ps
   eco setup stage: 49 cells changed, 128 nets routed again
   eco setup stage: ends at 3.01 ps of setup and 9.31 ps of hold

The final stage reads 0.00 ps and +9.31 ps, 171,556 cells, and through the model the stream outputs have +5.98 ps at SS.

B0
--

Run b0-final-19 from the same netlist: setup 0.00 ps at placement, -0.54 ps after the clock tree, 0.00 ps after the global route repair and -56.91 ps on the routed database before the ECO rounds. The ECO rounds, which on B0 repair setup with no margin and read the constraints once, ended at +0.08 ps, and the final stage read -0.18 ps from ``u_writer.queue_eligible`` to ``u_writer.skid_data[468]``, hold +7.30 ps.

Run b0-final-20 took b0-final-19's ECO database through the first form of the last ECO stage (commit a30a2fc), setup alone: 282 cells and 635 nets, ending at +2.88 ps and +8.57 ps, and the final stage at 0.00 ps and +8.57 ps. A version before it read the constraints only after its extraction, timed the database at +23.98 ps and -40.58 ps and changed 27,026 cells; it was stopped, and the stage now fails above 500 changed cells or on any negative slack. Through the model ``out_valid`` read -5.63 ps at SS (-4.94 ps flat without the credit): B0's rounds keep the stage at the registers' mean, no earlier than the earliest register, and a step up the tree would have gone 1.5 ps below it, so the stage stayed at 329.0 ps, 4.3 ps after the mean of 324.7 ps.

Run b0-final-21 takes the stage of final-23: a step up the tree that goes below the floor takes a buffer of the evening out's ladder and stands if it still gains. The stage went from 329.0 to 317.6 ps, and the repair changed 285 cells and 641 nets, ending at +2.88 ps and +8.57 ps. The final stage reads 0.00 ps and +8.57 ps, 162,732 cells (2,096 spares) and 1,072 router markers, and through the model the stream outputs have +8.53 ps at SS.

The project's checks
--------------------

On final-23 and b0-final-21:

- scan shift through all eight chains and no unknown control output after reset: pass in both;
- utilization 58.8% (A0) and 62.3% (B0) of the L, limit 65%; SLVT share of the design's own cells 27.0% (A0, 45,613 of 169,156) and 24.5% (B0, 39,303 of 160,636), limit 28%;
- clock tree of ``clk``: A0 331.7 to 362.7 ps at SS (skew 31.0 ps), 256.2 to 281.5 ps at TT (25.4 ps), 216.0 to 239.4 ps at FF (23.4 ps); B0 310.4 to 341.2 ps at SS (30.8 ps), 241.3 to 269.3 ps at TT (27.9 ps), 204.4 to 230.5 ps at FF (26.1 ps). Both miss 300 ps of insertion and 30 ps of skew at SS and meet both at TT and FF; ``hclk`` meets in both.
- boundary timing through the timing models (``make boundary-timing``): pass; worst setup +5.59 ps on A0 and +4.89 ps on B0 (``out_ready``, SS), worst hold +14.19 ps and +10.04 ps (control port inputs, FF); stream outputs +5.98 and +8.53 ps at SS;
- hand-off views against the layout (``make check-views``): pass in both;
- pins of B0 against A0 (final DEF and abstract): pass, 557 east pins moved by -26.352 um with the edge, 645 others unchanged.

Sign-off
--------

Each revision's whole sign-off run, ``make signoff-rev REV=... SIGNOFF_FLAGS=--record THREADS=8`` (``signoff run signoff/sstb_REV.toml -j 12 --record``, then the design checks), one at a time on the layouts final-23 and b0-final-21:

.. code-block:: text

   so-final-23 (A0, commit b9dd0a1, 09:49 to 11:05 UTC)
   SIGNOFF PASS sstb_a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   so-b0-final-21 (B0, commit 4b85dd6, 11:06 to 12:27 UTC)
   SIGNOFF PASS sstb_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Commit 4b85dd6 differs from b9dd0a1 in records alone. Both runs wrote their main figures to ``runs/signoff.csv``, so record is not applicable in them. A first whole run on A0's final-22 (so-final-22) was stopped after 33 minutes, when boundary timing found ``out_valid`` short through the timing model; every check that had finished in it had passed.

.. list-table::
   :header-rows: 1

   * - check
     - A0 (so-final-23)
     - B0 (so-b0-final-21)
   * - bench
     - pass: 16 of 16 items; the runs took 36.7 s in all
     - pass: 16 of 16 items; the runs took 44.8 s in all, which sign-off notes as over the 40 s it advises
   * - coverage, mutants
     - pass: lines 99.737%, branches 99.349%; 26 of 30 mutants and 19 of 20 in control logic
     - pass: the same figures
   * - gatesim
     - pass: 24 of 24 items, the 12 runs on the synthesized and the routed netlist
     - pass: 24 of 24 items
   * - equivalence of the routed netlist with the synthesized netlist and with the RTL
     - pass; 32,517 of 32,517 registers' next states, 592 of 592 outputs and 2,677 of 2,677 macro inputs equal to the synthesized netlist
     - pass; the same counts
   * - setup, worst over modes and corners
     - +3.07 ps (func, SS), ``out_ready`` to ``u_writer.output_bytes[1]``; ``out_valid`` +58.2 ps
     - +6.18 ps (func, SS), ``u_assembler.restart_count[12]`` to ``u_assembler.g_staging[1].staged_rotated[273]``; ``out_valid`` +61.7 ps
   * - hold
     - +9.28 ps (func and shift, FF)
     - +8.53 ps (func and shift, FF)
   * - static IR drop
     - VDD 2.46%, VSS 2.37%
     - VDD 2.21%, VSS 2.06%
   * - power on the workload at SS
     - 225.2 mW; the clock trees 24.08 mW by ``flow/clock_power.tcl`` on the same activity
     - 218.3 mW; the clock trees 18.51 mW
   * - DRC, LVS, routing, placement, grid, electrical, clocks, constraints, exceptions, crossings, macros, size, goals
     - pass
     - pass, frozen against A0's final DEF among them (4 of 4)

The project's design checks after each run gave the figures of section The project's checks above: every one passes but the clock tree of ``clk`` at SS.

Mutants
-------

``signoff run signoff/sstb_a0.toml --only bench,coverage,mutants -j 6`` at commit a30a2fc (run so-cov1) passed: lines 99.737%, branches 99.349%, 26 of 30 mutants caught over all modules and 19 of 20 in control logic, against bars of 90%, 26 of 30 and 14 of 20. The five survivors are those of release 1.3's probe, none of them in code that this freeze changed:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run can fail on it
   * - 0, ``rtl/block_assembler.sv:226``: bit 0 of ``slot_end`` inverted in the last region's insert decode
     - it changes the pick only where the last record's key starts at ``slot_end`` or one byte before it, which leaves no key byte (such a record is dropped or is a framing error), or at byte 64, where the pick sets only ``insert_here[64]``, which nothing reads
   * - 26, ``rtl/block_assembler.sv:155``: the insert condition stuck at 1 where it selects ``insert_at``
     - ``insert_at`` and ``insert_byte`` feed the split and the placed insert only where ``insert`` is set, and an earlier region's real insert with a later kept region in the same beat needs a record of at least 132 bytes inside one beat, which the intake drops as a framing error
   * - 18, ``rtl/record_intake.sv:127``: ``!ones[20]`` stuck at 1 in ``common_candidate``
     - the count then differs only for a 24-byte prefix shared with a 24-byte base, that is an equal or a longer key, which the intake drops; a dropped lane's shared length is never used
   * - 6, ``rtl/filter_bank.sv:145``: bank pair 2's ``write_phase`` not reset
     - the stray write-back of the first reset edge goes to row 0 while the clear holds the address, and the clear writes that row again on the following edges, which any core reset of the interface gives (at least two edges through the synchronizer)
   * - 94, ``rtl/control_port.sv:423``: the key counter's clock gate always enabled
     - with no key event and no reset the counter's next value is its value, so only power changes

Each survivor was applied by hand to a scratch copy of the RTL, and the 12 runs of sign-off's bench passed on each with the cycle counts of the clean RTL. Lockstep copies of the original logic beside the mutated one, in further scratch copies, saw no difference at any port or memory within the interface's rules, also under core resets timed to bank pair 2's read and write phases and under random start states; a one-edge reset through ``test_mode``, outside the interface, does show mutant 6 in a filter word, and the clean RTL fails that run too. No check was added, since none can fail on these mutants; they stand in the draw as survivors.

After the release: the split with every register written
--------------------------------------------------------

The ``top_full`` run's ``check_split_configuration`` wrote only ``PARTITION_BLOCKS`` during the file that splits at its 128th partition, so a split that took ``BLOCK_SIZE`` or ``RESTART_INTERVAL`` as written would have passed. It now writes all four registers in the one split (256, 1, 16, 10 held; 512, 3, 4, 20 written), and the second file's first block, restart points, partition close and filter each depend on a different one of them. The run's length did not change (217,296 cycles). The RTL of release 1.4 passes it. Two scratch copies of the RTL in which the open file's ``BLOCK_SIZE`` field, or its ``RESTART_INTERVAL`` field, follows the configuration in the intake's pipeline pass ``top_full`` with the bench of release 1.4 and fail it with this one: the first on a data beat of the file that splits (64 bytes where 48 were expected), the second on a footer (restart interval 4 where 16 was expected). The RTL, the layouts and their sign-off runs are unchanged.
