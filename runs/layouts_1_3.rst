Layouts of the RTL freeze of release 1.3
========================================

The fault
---------

On the RTL of release 1.2 (commit e62c97f), sorted keys of a big-endian number in bytes 0 to 7 followed by a constant tail, such as an 8-byte number and a fixed trailer, ran below the required 990 beats per 1,000 cycles: 615 with two record lanes and 466 with one in the bench's new check below (9-byte keys whose counter ends at byte 7, runs of 128 keys), and 702 and 452 in the queue study's model. The filter's bank was *h'*\ [2:0] XOR bits 0 to 2 of the key's last byte, where *h'* hashes the key with those three bits cleared. Bits 0, 1, 2 and 7 of key byte 7 have no term in *h'*\ [2:0]: the CRC-64 remainder of each of those bits, at its place in the 25-byte message, is zero in bits 2 to 0 whatever the key length. When byte 7 is not the last byte, the last byte of such keys is constant, so the bank did not depend on the three bits in which eight consecutive keys differ. Each run of eight keys, four beats, went to one bank, which completes a read-modify-write every two cycles; its queue with the requests in flight reached the hold threshold of 8 and the intake stopped. The rule of release 1.2 spread the one byte at which a plain counter changes, the last, and not the cause, a bank select that some key bits do not reach.

The mend
--------

The bank is now *h'*\ [2:0] XOR bits 0 to 2 of every key byte, where *h'* is the hash of the key with bits 0 to 2 of every key byte cleared (specification, section Filter partition). Eight keys that differ only in bits 0 to 2 of one byte take eight banks, whichever byte it is and whatever follows it. Both terms are XORs of message bits, so in the hash lane (``rtl/hash_lane.sv``) each bank bit is one tree of the first stage with other taps; the length decode and the register of the last byte's bits are gone. The reference model, the bench's model, the six test cases (generated again by their recipes) and the queue study follow.

Twelve of bits 3 to 7 of the key bytes have no term in *h'*\ [2:0] (bit 5 of byte 0, bit 7 of byte 7, bits 6 and 7 of bytes 11 and 14, bits 3, 4 and 5 of byte 16, bit 5 of byte 19, bit 7 of byte 21, bit 4 of byte 23), so keys that differ only in those bits share a bank. Sorted keys that count in steps of 8 in byte 16 would therefore take one bank in every eight; this is not tested.

.. list-table::
   :header-rows: 1

   * - test
     - RTL of e62c97f
     - RTL freeze of release 1.3
   * - ``check_counter_tails``: for each key length from 1 to 24 bytes, a file with a run of 128 keys for each byte at which a counter of up to 8 bytes ends, followed by a constant random tail (300 shapes), each run measured over its beats 8 to 56; in sign-off's ``hot_bank`` run (two lanes) and in ``make bench-one-lane`` (one lane)
     - fails at 9-byte keys whose counter ends at byte 7: 615 beats and 1,231 records per kcycle with two lanes, 466 and 932 with one (with that commit's filter model in the bench package; with the new model it fails first on the filter's content)
     - every shape at 1,000 beats and 2,000 records per kcycle with two lanes, 500 and 1,000 with one
   * - reference model's self-test: eight keys that differ only in bits 0 to 2 of one byte take eight banks, at every byte of every length
     - fails
     - passes
   * - queue study (``model/filter_queue.py``): the 300 shapes at two keys a cycle and at one
     - a bank of the last byte's bits alone, on 9-byte keys ending at byte 7: 1.40 keys a cycle with two lanes, 0.90 with one (short)
     - 2.000 and 1.000 keys a cycle, at most 2 and 1 entries in a queue, no hold

The fullrate run's first check
------------------------------

The ``fullrate`` run's first check offers 3,000 sorted random 24-byte keys at full rate within the output budget and requires that ``rec_ready`` never falls (interface, section Throughput). On the RTL freeze of release 1.3 it falls for 1 cycle in 1,806: one bank's queue, counted with the requests in flight, reaches the hold threshold once. Random keys hold the intake in about 0.03% of cycles under the hold rule (specification, section Filter engine), and the new rule changes every key's bank. In the queue model, with the key shape of that test (the change in the last three bytes four times in five, by 1 to 4, and random bytes after it), 268 of 2,000 draws of 3,000 keys held the intake at least once under the new rule and 223 under the rule of release 1.2; the draw of seed 1 held none under the old rule and 3 cycles under the new one in the model. The check stays as it is and fails; the row ``sstb_*:bench:run/test=fullrate,max_errors=20`` in ``signoff/pending`` lists it, and the rows for gatesim and mutants the checks that it stops. The run now takes ``+max_errors=20``, so its later checks run too, and they pass.

Synthesis
---------

130,034 cells and 32,796 registers, against 130,282 and 32,802 in release 1.2 (the six registers of the last byte's bits in the two hash lanes).

A0
--

Run final-21 (``make views REV=a0 THREADS=8``, commit 362e5e1, A0's flow unchanged): setup 0.00 ps and hold +8.26 ps in the final stage's own extraction, 166,670 cells (2,400 spares), 1,072 router markers (the pending row). The trial global route reads -24.89 ps and 245 edges of overflow (132 on M6, 68 on M4), against -25.02 ps and 188 on final-20; both are pending rows of the flow gate.

B0
--

Run b0-final-16, from the same netlist with B0's settings of release 1.2, stopped in the last ECO stage. The tree builder built B0's tree 9 to 12 cells deep (7 to 9 in release 1.2), at 335.6 to 353.4 ps, under a limit of 20 ps, and warned that about 51 ps would leave it room. The evening out put 24,887 registers behind two delay buffers and the registers' mean at 363.0 ps after the ECO rounds (316.5 ps in release 1.2). Setup was -17.26 ps before the ECO rounds and -8.57 ps after them, from ``u_intake.region_record[8]`` to ``u_assembler.s4_run_total[20]``, with the launch at 385.9 ps and the capture at 329.0 ps after 5% OCV on each side, and the last ECO stage left the stream outputs 3.60 ps without reconvergence credit against its 7.00 ps.

Two trials of the clock tree stage alone, on b0-final-16's placement: A0's SLVT clock gates (b0-cts-1) left the registers' mean at 349.7 ps after the evening out; a limit of 40 ps for the builder (b0-cts-2) gave a tree 9 to 11 deep at 297.2 to 322.5 ps, and after the evening out a mean of 323.8 ps with 63 leaves early, against 358. A trial at 50 ps was stopped. B0 takes 40 ps (``flow/sstb_b0.tcl``, commit 97ea8e9).

Run b0-final-17 (``make views REV=b0 THREADS=8``): setup -33.34 ps before the ECO rounds, -4.0 ps after the first, and 0.05 ps after the second, hold +7.83 ps; the last ECO stage found the stream outputs and ``rec_ready`` at 11.09 ps without the credit, over its margin of 10 ps, and ended at 13.78 ps, setup 0.00 ps and hold +8.19 ps in the final stage.

The layout therefore no longer needs that stage. Run b0-final-18 takes the final stage straight from b0-final-17's ECO database (commit 10277d9): setup 0.00 ps and hold +7.83 ps, 165,536 cells (2,096 spares), 1,072 router markers, and through its timing model +8.77 ps of setup and +7.26 ps of hold. ``flow/eco_reset_stage.tcl`` stays in the tree outside the build; it ran at commit 2cc5efa, where ``make views REV=b0`` runs it.

The project's checks
--------------------

On final-21 and b0-final-18:

- scan shift through all eight chains and no unknown control output after reset: pass in both;
- utilization 58.5% (A0) and 62.4% (B0) of the L, limit 65%; SLVT share of the design's own cells 21.4% (A0, 35,188 of 164,270) and 25.0% (B0, 40,831 of 163,440), limit 28%;
- clock tree of ``clk``: A0 314.6 to 348.6 ps at SS (skew 34.0 ps), 243.2 to 274.8 ps at TT (31.6 ps), 205.3 to 236.8 ps at FF (31.4 ps), so the SS insertion and all three skews miss; B0 310.8 to 345.5 ps at SS (34.7 ps), 239.5 to 268.2 ps at TT (28.7 ps), 201.6 to 227.0 ps at FF (25.4 ps), so the SS insertion and skew miss; ``hclk`` meets in both;
- boundary timing through the timing models (``make boundary-timing``): pass; worst setup +4.80 ps on A0 (``out_ready``, SS) and +8.77 ps on B0 (stream outputs, SS), worst hold +12.92 ps on A0 (``rec_*``, FF) and +7.26 ps on B0 (control port inputs, FF);
- hand-off views against the layout (``make check-views``): pass in both; ``out_valid`` has 50.7 ps to spare at SS on A0 and 15.9 ps on B0;
- pins of B0 against A0 (final DEF and abstract): pass, 557 east pins moved by -26.352 um with the edge, the others unchanged;
- the routed-design gates (``make flow-gate-route``): pass in both, the router markers on their pending rows.

A clean build
-------------

Commit 5e52837 was cloned afresh with ``build/`` a link to an empty folder, and ``make synth`` and ``make -j2 layouts THREADS=8`` ran there at low priority beside A0's sign-off (02:24 to 02:59 UTC). The synthesized netlist and both revisions' ``final.def``, ``final.v`` and ``final.spef`` have the same checksums as those of runs final-21 and b0-final-18, and the GDS files are the same once the dates in their headers are cleared.

Sign-off
--------

Each revision's whole sign-off run, ``make signoff-rev REV=... SIGNOFF_FLAGS=--record THREADS=8`` (``signoff run signoff/sstb_REV.toml -j 12 --record``, then the design checks), one at a time on the layouts above:

.. code-block:: text

   so-final-21 (A0, 02:10 to 03:36 UTC)
   SIGNOFF FAIL sstb_a0 (not signed off): 24 passed; failed: coverage; open: bench, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

   so-b0-final-18 (B0, 03:36 to 05:13 UTC)
   SIGNOFF OPEN sstb_b0 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record

A0's run read ``signoff/pending`` when it started, before the row for coverage was committed (commit 5e52837); with that row, ``signoff run signoff/sstb_a0.toml --only coverage`` (run so-cov-a0) reads ``OPEN  coverage  1 of 2 items passed`` and ``SIGNOFF PARTIAL``. The run was not repeated: a whole run takes about 90 minutes, and its checks are the same. Both runs wrote their main figures to ``runs/signoff.csv``, so record is not applicable in them.

.. list-table::
   :header-rows: 1

   * - check
     - A0 (so-final-21)
     - B0 (so-b0-final-18)
   * - bench
     - open: 15 of 16 items; the ``fullrate`` run fails its first check (1 stall cycle in 1,806)
     - open: the same
   * - coverage, mutants
     - cannot judge: the ``fullrate`` run fails with no mutant on
     - cannot judge, as on A0
   * - gatesim
     - open: 22 of 24 items; the ``fullrate`` run on the synthesized and routed netlists
     - open: 22 of 24 items, the same
   * - equivalence of the routed netlist with the synthesized netlist and with the RTL
     - pass; 32,796 of 32,796 registers' next states equal to the synthesized netlist, 592 of 592 outputs to the RTL, 0 differences in 64 random runs of 20,000 cycles
     - pass; the same counts, 0 differences in 64 random runs
   * - setup, worst over modes and corners
     - +8.61 ps (func, SS), ``u_assembler.s4_run[182]`` to ``u_assembler.s5_byte[113]``
     - +4.41 ps (func, SS), ``u_intake.region_shared[5]`` to ``u_assembler.s4_shift_total[16]``
   * - hold
     - +8.23 ps (func and shift, FF), ``u_writer.out_data[171]`` to ``u_writer.out_data[165]`` (scan input)
     - +7.46 ps (func and shift, FF), ``hwdata[12]`` to ``u_control.block_size[12]``
   * - static IR drop
     - VDD 2.26%, VSS 2.06%
     - VDD 2.38%, VSS 1.94%
   * - power on the workload at SS
     - 220.9 mW; the clock trees 21.79 mW by ``flow/clock_power.tcl`` on the same activity
     - 220.4 mW; the clock trees 19.92 mW
   * - DRC, LVS, routing, placement, grid, electrical, clocks, constraints, exceptions, crossings, macros, size, goals
     - pass
     - pass, frozen against A0's final DEF among them (4 of 4)

The project's design checks after each run gave the figures of section The project's checks above: every one passes but the clock tree of ``clk``.

A probe, not a sign-off
-----------------------

Since coverage and mutants judged nothing, both ran (``signoff run signoff/sstb_a0.toml --only coverage,mutants -j 4``) on a scratch copy of commit 5e52837 whose ``fullrate`` run notes its first check's stall instead of failing on it. Coverage read 99.733% of lines (2,239 of 2,245) and 99.473% of branches (755 of 759); the mutant check caught 26 of 30 mutants drawn over all modules and 19 of 20 in control logic (one proved equivalent, two set aside by rule), against bars of 90%, 26 of 30 and 14 of 20. Its survivors: mutants 0 and 24 (the assembler's region test of a key's low bytes), 6 (a filter bank's reset held off, in ``write_phase``), 17 (``u_intake.common_candidate``) and 94 in control logic (the key counter's clock gate enable with the hash lane's reset held). Each check then failed only on the pending row that nothing under it fails in that copy.
