Layouts with the spare cells
============================

Both revisions were laid out again from the frozen netlist with the spare cells (specification, section Spare cells) and the tree builder's clock tree, at 8 threads as the release run takes them, in one build (``BUILD`` under ``/var/cache``, not kept). Runs final-8 and b0-final-6 are the first pass. Both missed setup on one path, from the core reset synchronizer's second stage to ``out_valid``, the path of design review DR20:

.. code-block:: text

   Startpoint: u_reset.second_stage$_DFF_PN0_
   Endpoint: out_valid (output port clocked by clk)
                         353.2  353.2   clock network delay (propagated)
                         305.6  981.6   clock network delay (propagated)
                                 -7.1   slack (VIOLATED)

In A0 the register came out 353.2 ps late at its launch against the 305.6 ps of the reference register's capture, after the ECO round's evening out had put a delay buffer ahead of its leaf. In B0 it was the latest register of the tree (400.7 ps) and missed by 0.24 ps. The flow now moves that register's clock pin up the tree after each evening out, in the clock tree stage while it arrives after the registers' mean, and in each ECO round while ``out_valid`` and ``rec_ready`` have less setup slack than the round's margin, but never earlier than the earliest register (``advance_reset_stage`` in ``flow/clock_balance.tcl``). Runs final-9 and b0-final-7 are the layouts with it.

.. list-table::
   :header-rows: 1

   * - figure (flow's own extraction)
     - final-8 (A0)
     - b0-final-6 (B0)
   * - setup at SS
     - -7.14 ps (``out_valid``)
     - -0.24 ps (``out_valid``)
   * - hold at FF
     - +8.82 ps
     - +8.23 ps
   * - ``clk`` at SS
     - 313.2 to 346.3 ps, skew 33.1 ps
     - 341.9 to 390.3 ps, skew 48.4 ps
   * - ``clk`` skew at TT and FF
     - 29.0 ps and 29.2 ps
     - 37.5 ps and 36.1 ps
   * - utilization of the L
     - 58.4%
     - 62.5%
   * - SLVT share, spares left out
     - 25.2%
     - 19.6%

With the synchronizer's pin moved (runs final-9 and b0-final-7), B0 closed in the flow: setup 0.00 ps at SS and hold +8.24 ps at FF, with ``clk`` unchanged (341.9 to 390.3 ps at SS, skew 48.4, 37.5 and 36.1 ps at SS, TT and FF). A0 did not change. Its ECO rounds read +40.5 ps and then +72.4 ps on ``out_valid`` and ``rec_ready``, with the register at the registers' mean (331.3 ps against 331.4 ps), so the pin stayed, and the final stage read the same -7.14 ps on ``out_valid`` as run final-8. The two stages time that path 80 ps apart because the output budgets count from the registers' mean arrival, which the constraints look up (``at_mean_arrival``) when they are read, and both stages read them before the extraction, on a database without wire parasitics. The final stage's reference register (``u_filter.g_pair[6].u_bank.g_entry[14].bits[10]``) sits at 305.6 ps once the wires are extracted, about 25 ps before the registers' mean. With the ECO rounds and the final stage reading the constraints again after each extraction, A0's final stage reads -2.70 ps on the same path (run final-10, reference register at 309.7 ps against a launch at 353.4 ps), and the ECO rounds still read +72.2 ps, so the reference that the constraints find is still not at the extracted mean and the pin did not move. The same change on B0 (run b0-final-8) left 21 faults of the layout after the ECO rounds, which the final extraction refused, as in run b0-merged-1, so the ECO rounds went back to reading the constraints once, and only the final stage reads them again. That combination was not run before this record was written. The miss is listed in ``signoff/pending`` as ``sstb_a0-route-slack``.

Against release 1.0, the spare cells lengthened and spread the tree builder's tree: A0's ``clk`` reads 313.2 to 346.3 ps (332.0 to 353.8 ps in final-7) with 33.1 ps of skew at SS (21.7 ps), and B0's 341.9 to 390.3 ps (325.9 to 359.8 ps) with 48.4 ps (33.8 ps). Neither layout went through sign-off, boundary timing or the hand-off checks.
