Layouts of the RTL freeze of release 1.5
========================================

The fault
---------

The writer of release 1.4 (commit 86108d3) kept a pending filter partition out of the block whose beats were going out when the filter became pending, and let it go ahead between blocks while the intake waited. At a partition close by key capacity right behind a full block, that block has closed but its first beat has not yet gone out when the filter becomes pending, since its first read comes a few cycles after its done event. Nothing protected it, so after 32 cycles the filter went in within it, at five beats in eight, while the intake waited for its buffer. Where the full block waited behind the block ahead of it, the filter went between the two, ahead of the full block, and the intake waited for the whole filter partition.

The bench's long files had not shown it, because the capacity key falls at a random place in its block and the hold shrinks the later it falls. A directed file reaches it at every close:

.. code-block:: text

   capacity closes, one-record block behind a full block queued behind the block ahead: 4193 records in 7995 beats, the capacity key in beat 7808, the longest hold 478 cycles before beat 7814
   capacity closes, one-record block behind a full block starting to go out: 4193 records in 8321 beats, the capacity key in beat 8127, the longest hold 143 cycles before beat 8134
   capacity closes, one-record block behind a full block, one record a beat, 32 bits a key: 8 partitions, rec_ready low for 142 cycles at most, 965.6 beats and 965.6 records per kcycle from the first close to the last
   capacity closes, one-record block behind a full block, two records a beat, default configuration: 2 partitions, rec_ready low for 143 cycles at most, 978.2 beats and 1956.4 records per kcycle from the first close to the last

The last two shapes lie inside the output budget, and the interface's section Throughput gave about 135 cycles as the bound. The files were correct.

The mend
--------

The writer counts the blocks that it holds, from their allocation to their trailer, and when the filter partition is allocated it keeps that count as the closing partition's blocks. Until those have gone out the filter goes neither between nor within blocks. The decisions stay registered from the next state, so the picks are unchanged in depth. The specification's section Block assembler, index builder and output writer, and the interface's section Throughput, state the rule and the bound that follows from it: the rest of the block (65 beats), one index beat in eight cycles at most, and the few cycles before the block's first read and after its buffer is freed, 80 cycles at most with 4 KiB blocks.

A writer that also let the closing blocks ahead of the index beats took the worst hold from 70 to 67 cycles and the worst-aligned rate from 989.1 to 989.5, and was not kept.

.. list-table::
   :header-rows: 1

   * - test
     - RTL of release 1.4
     - RTL freeze of release 1.5
   * - ``make bench-rates``: partition close behind a full block queued behind the block ahead, a little over the output budget
     - 478 cycles: fails against 80
     - 70 cycles
   * - ``make bench-rates``: the same with a record a beat, as the full block starts to go out
     - 143 cycles: fails
     - 70 cycles
   * - ``make bench-rates``: eight capacity closes as a full block starts to go out, a record a beat, 32 bits a key, the input paused 0 to 7 cycles before the closing record
     - 142 cycles at every pause: fails
     - 69 cycles at every pause
   * - ``make bench-rates``: the same, two records a beat, default configuration
     - 143 cycles: fails
     - 70 cycles, 70 with one lane
   * - ``make bench-close-rate``: six such closes in the default configuration, judged against 990 beats per kcycle (495 with one lane)
     - 978.3: fails
     - 989.1: fails, a listed miss (497.4 with one lane)
   * - output-limited shapes (sign-off's ``output_limited`` run)
     - 903 and 830 beats per kcycle over the file
     - 903 and 830

Every other run of the bench passed on the new RTL with the simulator before the freeze, and sign-off's bench passed on it (16 of 16 items).

The worst-aligned rate
----------------------

In the default configuration with two records a beat, a partition of 13,107 keys takes about 6,554 cycles. When every capacity key opens a block right behind a full one, each close holds the intake for 70 cycles, and the rate from the first close to the last is 989.1 beats per 1,000 cycles, short of the README's 990. The hold is the time to read a 4 KiB block out of its buffer, which the block after the closing one needs while the writer has two block buffers; the filter no longer adds to it. With the capacity key at a random place in its block the long files run at 993.3 to 997.1. ``make bench-close-rate`` judges the worst alignment against 990, fails, and is not in CI.

Synthesis
---------

129,918 cells and 32,524 registers, against 130,654 and 32,517 in release 1.4: the writer's two block counts add eight registers and the flag of the protected block goes. The worst slack by ideal clocks before repair is -143.6 ps (-164.4 ps in release 1.4), in the filter banks.

A0
--

Run final-24 (``make -j2 layouts THREADS=8``, commit 9e36b89): setup -14.18 ps after placement, from ``u_intake.s1_pos[0]`` through the record position adders to ``u_intake.event_drops[0]``, 0.00 ps after the clock tree and after the global route repair, -21.57 ps on the routed database before the ECO rounds, and 0.00 ps in the final stage, hold +8.43 ps. The trial global route reads -40.93 ps from ``u_writer.top_base[14]`` to ``u_writer.out_data[14]`` and 417 tracks of overflow on 414 gcell edges (212 on M6, 124 on M4, 50 on M2), against -24.02 ps and 298 on final-22. The flow gate's pending rows take the three figures. The last ECO stage:

.. code-block:: text

   eco setup stage: starts at 1.99 ps of setup and 8.43 ps of hold
   eco setup stage: reset synchronizer's second stage from 332.8 to 319.0 ps, aimed at 325.0 ps, registers' mean 340.0 ps, earliest 321.5 ps, floor 321.5 ps
   eco setup stage: 29 cells changed, 73 nets routed again
   eco setup stage: ends at 3.33 ps of setup and 8.43 ps of hold

165,123 cells (2,400 spares) and 1,072 router markers (the pending row), against 171,556 on final-23.

B0
--

Run b0-final-22 from the same netlist: setup 0.00 ps after placement, -8.26 ps after the clock tree, 0.00 ps after the global route repair, -50.66 ps on the routed database before the ECO rounds, and 0.00 ps in the final stage, hold +7.83 ps. The last ECO stage:

.. code-block:: text

   eco setup stage: starts at -0.95 ps of setup and 3.57 ps of hold
   eco setup stage: reset synchronizer's second stage from 310.6 to 310.6 ps, aimed at 315.2 ps, registers' mean 315.2 ps, earliest 299.9 ps, floor 299.9 ps
   eco setup stage: 461 cells changed, 1191 nets routed again
   eco setup stage: ends at 2.32 ps of setup and 7.83 ps of hold

164,343 cells (2,096 spares) and 1,072 router markers.

The project's checks
--------------------

On final-24 and b0-final-22:

- flow gates of A0 (``make flow-gate flow-gate-route``) and the routed gate of B0: pass, with the pending rows above;
- clock tree of ``clk``: A0 319.1 to 357.1 ps at SS (skew 38.0 ps), 248.1 to 278.1 ps at TT (30.0 ps), 209.3 to 239.0 ps at FF (29.8 ps); B0 299.9 to 336.9 ps at SS (36.9 ps), 230.2 to 260.8 ps at TT (30.6 ps), 191.8 to 220.7 ps at FF (28.9 ps). Both miss 300 ps of insertion and 30 ps of skew at SS, and B0 misses the skew at TT by 0.6 ps. On A0 the earliest register is the core reset synchronizer's second stage, which the last ECO stage moves up the tree for ``out_valid``, and the latest are those that capture ``out_ready``. ``hclk`` meets in both.
- boundary timing through the timing models (``make boundary-timing``): pass; worst setup +5.06 ps on A0 and +5.30 ps on B0 (``out_ready``, SS), worst hold +12.16 ps on A0 (record inputs, FF) and +10.42 ps on B0 (control port inputs, FF); stream outputs +19.33 and +9.29 ps at SS;
- hand-off views against the layout (``make check-views``): pass in both; the port budgets at SS leave 35.1 ps (A0) and 15.5 ps (B0) on ``out_valid``;
- pins of B0 against A0 (final DEF and abstract): pass, 557 east pins moved by -26.352 um with the edge, 645 others unchanged.

Sign-off
--------

Each revision's whole sign-off run, ``make signoff-rev REV=... SIGNOFF_FLAGS=--record THREADS=8`` (``signoff run signoff/sstb_REV.toml -j 12 --record``, then the design checks), one at a time on the layouts final-24 and b0-final-22:

.. code-block:: text

   so-final-24 (A0, commit 9e36b89, 13:53 to 15:25 UTC)
   SIGNOFF PASS sstb_a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   so-b0-final-22 (B0, the files of commit a281472, 15:26 to 16:49 UTC)
   SIGNOFF PASS sstb_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both runs wrote their main figures to ``runs/signoff.csv``, so record is not applicable in them. The working tree of A0's run held the flow gates' new pending rows, which its checks do not read; they were committed as a281472 while B0's run went on.

.. list-table::
   :header-rows: 1

   * - check
     - A0 (so-final-24)
     - B0 (so-b0-final-22)
   * - bench
     - pass: 16 of 16 items; the runs took 36.2 s in all
     - pass: 16 of 16 items; the runs took 48.7 s in all, which sign-off notes as over the 40 s it advises
   * - coverage, mutants
     - pass: lines 99.737%, branches 99.351%; 26 of 30 mutants and 19 of 20 in control logic
     - pass: the same figures
   * - gatesim
     - pass: 24 of 24 items, the 12 runs on the synthesized and the routed netlist
     - pass: 24 of 24 items
   * - equivalence of the routed netlist with the synthesized netlist and with the RTL
     - pass; 32,524 of 32,524 registers' next states, 592 of 592 outputs and 2,677 of 2,677 macro inputs equal to the synthesized netlist; against the RTL 145 of 100,841 points rest on 64 random runs of 20,000 cycles
     - pass; the same counts
   * - setup, worst over modes and corners
     - +4.98 ps (func, SS), ``out_ready`` to ``u_writer.out_data[66]``; ``out_valid`` +73.5 ps
     - +4.74 ps (func, SS), ``u_writer.index_held_valid`` to ``u_writer.out_kind[2]``; ``out_valid`` +60.7 ps
   * - hold
     - +8.29 ps (func and shift, FF)
     - +7.80 ps (func and shift, FF)
   * - static IR drop
     - VDD 2.16%, VSS 2.07%
     - VDD 2.20%, VSS 2.15%
   * - power on the workload at SS
     - 224.2 mW; the clock trees 23.02 mW by ``flow/clock_power.tcl`` on the same activity
     - 217.2 mW; the clock trees 19.42 mW
   * - DRC, LVS, routing, placement, grid, electrical, clocks, constraints, exceptions, crossings, macros, size, goals
     - pass
     - pass, frozen against A0's final DEF among them (4 of 4)

The project's design checks after each run gave the figures of section The project's checks above: every one passes but the clock tree of ``clk`` at SS, and on B0 at TT.

Mutants
-------

The draw holds the same five survivors as release 1.4's, under new numbers since the writer's mutation sites changed: 0 (``rtl/block_assembler.sv:226``), 6 (``rtl/filter_bank.sv:145``), 17 (``rtl/record_intake.sv:127``, 18 in release 1.4), 25 (``rtl/block_assembler.sv:155``, 26 in release 1.4) and 94 (``rtl/control_port.sv:423``). None lies in code that this freeze changed, and the analysis of each in the record Layouts of the RTL freeze of release 1.4, section Mutants, holds. One mutant of the new code was drawn, 22 (``rtl/output_writer.sv:1034``, the registered between-blocks decision stuck at 1), and the ``workload`` run caught it.

Rebuild
-------

``.ci/run`` on a fresh clone of commit a281472, with an empty HOME and build/ (run clean-15), passed in 46.8 minutes and rebuilt the same netlist, final DEF, routed netlist and parasitics of A0 as final-24, byte for byte, and the same placed DEF of B0 as b0-final-22. B0's later stages and both GDS files were not rebuilt there.
