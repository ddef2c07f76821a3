Power grid: M7 straps at half the M8 pitch
==========================================

Revision A0 passed sign-off on run final-4 with 2.64% of VDD drop and 2.95% of VSS drop against the 3% limit, so VSS had 0.05 points of margin. The goal of this change is at most 2.8% on each rail, with one grid for both revisions.

Cause
-----

The worst VSS point of final-4's sign-off run was the memory ``u_filter.g_pair[1].u_bank.g_set[0]`` of the south filter row, at 18.6 mV. The other memories of that row read 14.9 to 18.5 mV, and the standard cells between the memories 10 to 13 mV. The currents of that run (``ir/VSS.current.csv``) show where the drop builds up on the way from the memory to its nearest feed point, where the M8 strap at y 16.2 um crosses the M7 strap at x 174.8 um.

.. list-table::
   :header-rows: 1

   * - segment
     - current
     - resistance
     - drop
   * - M7 strap from the M6 crossing at y 11.313 um to the feed point at y 16.2 um
     - 2.03 mA
     - 3.6 ohm (4.9 um at 0.74 ohm/um)
     - 7.3 mV
   * - M6 strap at y 11.313 um from the M7 strap to the memory's first M5 strap at x 178.5 um
     - 1.22 mA
     - 4.9 ohm (3.7 um at 1.32 ohm/um)
     - 6.0 mV
   * - M5 straps, the memory's M4 rails and the vias between them
     - 
     - 
     - about 5 mV

The rail's M6 straps (y 0.513 um plus multiples of 10.8 um) cross each M7 strap 4.9 and 5.9 um from the feed point, so every feed point collects its share of the grid through a few microns of a 0.544 um M7 strap. The memories draw about 6.6 mA each (4.17 mW at 0.63 V), twice the current density of the standard cells, which is why they were the worst points. Their own access to the grid (three M5 straps of each rail cross each memory, so each M4 rail has three vias) and the row ends past the last M5 strap (17.0 mV at x 231.9 um) came after the M7 and M6 runs. So the M7 pitch was changed, and the M5 straps and the memories' access were left as they were.

Change
------

The M7 straps of each rail repeat every 10.8 um in place of 21.6 um, at the same width (0.544 um), spacing and offset (``flow/floorplan.tcl``). Every earlier strap stays where it was, and a new pair stands between each two. The chip's M8 straps keep their pitch of 21.6 um and their positions, and now cross twice as many M7 straps of their rail: ``flow/feed_points.py`` gives 354 feed points for each rail in A0 (182 before) and 324 in B0 (162 before), and the earlier points are among them. The feed points of both sign-off configurations were written again from the routed DEFs of runs grid-1 and b0-grid-1.

The grid is built in the floorplan, so the whole flow ran again from the same netlist (run grid-1). The routability-driven placer sees the straps, so the placement differs from final-4's.

Results
-------

Both IR figures are from ``signoff run signoff/sstb_a0.toml --only power,ir -j 3`` on the named layout. The run on final-4's layout repeated the figures of its whole sign-off run to the last digit.

.. list-table::
   :header-rows: 1

   * - figure
     - final-4 (M7 at 21.6 um)
     - grid-1 (M7 at 10.8 um)
   * - VDD drop
     - 2.6402% (16.6 mV at ``clkbuf_leaf_11__035239_``, 159.1, 169.3)
     - 2.07% (13.0 mV at ``clkbuf_leaf_1_clk``, 291.1, 86.1)
   * - VSS drop
     - 2.9513% (18.6 mV at ``u_filter.g_pair[1].u_bank.g_set[0]``)
     - 1.8551% (11.7 mV at ``clkbuf_2_1_0__035237_``, 158.0, 169.0)
   * - VSS at ``u_filter.g_pair[1].u_bank.g_set[0]``
     - 18.6 mV
     - 11.0 mV
   * - VSS at the row ends at x 231.9 um
     - 17.0 mV
     - 5.0 mV
   * - power (sign-off, func, SS)
     - 220.4 mW
     - 218.4 mW
   * - M7 resources of the global route
     - 1,618,740
     - 1,502,004
   * - global route overflow (flow, after repair)
     - 27 gcell edges
     - 44 gcell edges
   * - trial global route overflow of the placement
     - 36 gcell edges
     - 68 gcell edges
   * - router markers after the ECO
     - 1,072 (all at the notch edge)
     - 1,072 (all at the notch edge)
   * - setup in the flow's extraction, WNS / TNS
     - -1.07 ps / -2.8 ps
     - -3.29 ps / -5.5 ps
   * - hold in the flow
     - +7.48 ps
     - +7.66 ps
   * - clock tree of ``clk`` at SS
     - 333.0 to 367.5 ps, skew 34.4 ps
     - 318.3 to 348.4 ps, skew 30.1 ps
   * - sign-off slack check
     - passed, setup +3.56 ps
     - fails, setup -2.34 ps (func, SS), hold +7.27 ps (FF)

The trial route's extra overflow lies mostly on M6 (43 edges against 20), all with free tracks, and M7 demand fell. The detailed router completes every net in both. The new M7 straps use the same V6 arrays (``-cut_pitch 0.078``) at the same spacing as the earlier ones.

Sign-off's slack check (``--only slack``) on grid-1 fails: ``setup/func/SS: -0.002342 ns ... out_ready to u_writer.out_data[91]; 7 of 68526 endpoints miss, by 0.005504 ns in all``. These are the paths from ``out_ready`` into the output registers that were the worst ones of final-4 too (-1.07 ps in the flow, +3.56 ps in sign-off), and the new placement leaves them 6 ps worse. A trial of the ECO stage alone on grid-1's routed database with a setup margin of 3 ps ended at -2.31 ps (TNS -4.0 ps) in the flow, and is not in the flow.

Revision B0 went through the same flow (run b0-grid-1): setup -38.5 ps (TNS -7.07 ns) after extraction against -55.4 ps on b0-final-1, hold +8.6 ps, 62.1% of its L, global route overflow 28 gcell edges.. ``signoff run signoff/sstb_b0.toml --only power,ir -j 3`` on it, with its new feed points, read ``drop/VDD 2.1325 %`` (13.4 mV at ``clkbuf_leaf_22__035238_``, 148.99, 201.69) and ``drop/VSS 1.9403 %`` (12.2 mV at ``clkbuf_leaf_10__035238_``, 147.47, 166.32), at 220.5 mW. No IR run of B0 with the earlier grid stands for comparison.

Not checked
-----------

No whole sign-off run has been made on grid-1, so DRC, LVS and the rest stand only for final-4. B0 has had sign-off's power and IR checks only. The DRC of the added straps and V6 arrays has not been judged by sign-off.
