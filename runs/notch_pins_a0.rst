Router markers at the record pins
=================================

Up to run final-4 the router's own count kept 1,072 markers on M4, one short and one end-of-line spacing fault at each of the 536 record input pins, all at x = 145.152 um, the notch's east-facing edge. Sign-off's routing check read none there.

Cause
-----

The floorplan's polygon outline leaves an obstruction over the notch on every layer, from (0, 131.76) to (145.152, 218.16). It is kept out of the DEF, and sign-off lays the same obstruction when it reads the DEF. The record pins are 84 nm deep with their outer ends on the notch edge, so each pin touches the obstruction. The router counts that as a short and as an end-of-line fault at no distance. Sign-off's checker marks neither. The pins sit on their M4 tracks (y = 0.012 + 0.048 k), and the tracks are not the cause. The south and east pins have no obstruction beyond their edge, so they are clean.

The routed database of run final-4 was checked again with the obstruction changed:

.. list-table::
   :header-rows: 1

   * - change
     - markers
   * - none
     - 1,072 (536 short, 536 end-of-line)
   * - record pins moved 42 nm out, centred on the edge
     - 536 short
   * - every notch obstruction removed
     - 0
   * - M4 obstruction ending 48 nm short of the edge
     - 536 metal spacing
   * - M4 obstruction ending 72 nm short of the edge
     - 0

The obstruction cannot simply go. Routed again from the clock tree of run final-4 without it, 13 wires on M2 to M6 cut the notch's inner corner outside the die. At 48 nm the obstruction counts as wide metal, which needs 72 nm (the M4 spacing table).

Shortened M4 obstruction
------------------------

Commit d1152a4 ended the M4 obstruction 72 nm west of the notch edge, kept the other layers as they were and left the new obstruction marked as the outline's own, so the DEF was unchanged. The record pins kept their names, layer, order, positions and shape, and the south and east pins were untouched. ``make check-floorplan`` passed for A0 (run notch-2) and B0 (run b0-notch-2), and the router counted no marker in either. Commit c9d3497 takes the change back, for the reasons below.

Runs
----

Every run used 3 threads and the synthesized netlist of run final-4. Run notch-base is the unchanged flow of commit 742abff and repeats final-4 exactly. Run notch-1 had the shorter M4 obstruction written as a plain blockage, which the DEF then carried. Run notch-2 is the flow of commit d1152a4. Run notch-late applied the same change to the clock tree database of notch-base, so only routing and the ECO differ from final-4.

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS / TNS (ps)
     - markers, route / ECO
     - final WNS / TNS (ps)
     - hold (ps)
     - cells
   * - notch-base (A0)
     - -32.2 / -1,379
     - 1,072 / 1,072
     - -1.07 / -2.8
     - +7.48
     - 161,853
   * - notch-1 (A0)
     - -22.9 / -2,207
     - 0 / 0
     - -3.40 / -22.6
     - +6.61
     - 158,287
   * - notch-2 (A0)
     - -16.7 / -912
     - 0 / 0
     - -11.66 / -47.4
     - +6.21
     - 161,429
   * - notch-late (A0)
     - -32.2 / -1,379
     - 0 / 0
     - -6.46 / -85.6
     - +8.67
     - 161,842
   * - b0-notch-1 (B0)
     - -47.1 / -7,117
     - 0 / not run
     -
     -
     -
   * - b0-notch-2 (B0)
     - -29.4 / -2,419
     - 0 / not run
     -
     -
     -

Run notch-2's final slack report reads::

    wns max -11.66
    tns max -47.37
    worst slack min 6.21

Its worst path runs from ``u_reset.second_stage`` to the output ``out_valid`` (-11.7 ps), and the next from ``u_writer.index_held_valid`` to ``u_writer.out_data[97]`` (-3.2 ps).

Sign-off of run notch-2
-----------------------

``signoff run signoff/sstb_a0.toml --only slack,routing`` on the layout of run notch-2 (commit d1152a4) ran for 44 minutes and failed both checks::

    FAIL  slack        41 of 42 items passed, 1393 s
            fail setup/func/SS: -0.000452 ns (at least 0), u_intake.block_room[3]$_DFFE_PP_/QN to u_intake.active_config[2]$_DFFE_PP_/D
    FAIL  routing      5 of 6 items passed, 2632 s
            fail rules/Metal_Spacing/M4: 30 in .../routing/violations.txt: _050978_ and obstruction: ... at 145.183 132.636 um

Sign-off reads the DEF with the notch blocked on every layer up to its edge, as the floorplan had it before the change, and does not mark a pin that only touches that obstruction. With the shorter obstruction the router placed M4 via landings of 25 record nets, and M4 wires of 5 other nets, from x = 145.213 um, 61 nm from the edge, where the wide-metal spacing asks for 72 nm. In run notch-base the record nets leave their pins straight along M4 and change layer beyond 145.237 um. The router and sign-off thus disagree only on metal that touches the notch edge, which the router counts and sign-off does not. Any gap in the obstruction that the router accepts also frees metal near the edge that sign-off refuses.

Timing
------

The router count was zero in both revisions, but no run with the change met final-4's timing (WNS -1.07 ps, hold +7.48 ps). The placer's estimates already read the M4 obstruction, so the placement moves from the first timing-driven step on. Even notch-late, with the placement and clock tree of final-4, ended at -6.46 ps, because the ECO rounds land a few picoseconds apart whenever the routes move. Three runs with the change gave -3.40, -6.46 and -11.66 ps.

Outcome and what is open
------------------------

The floorplan keeps the full obstruction, and the row ``sstb_a0-route-router-markers`` stays in ``signoff/pending``. Two other forms were tried on routed databases and rejected. A slot of the pin's own height and 72 nm depth in front of each record pin leaves the pin touching the obstruction at its corners, and the router counted 3,216 markers on the routes of run notch-base. Removing the obstruction lets wires cut the notch's inner corner. A fix that holds in both checkers needs a router that keeps M4 at 72 nm from the notch edge except for metal that touches it, or a pin that no longer reaches the edge, which the pin plan does not allow.

B0 was taken only through detailed routing. The views were not written again and no whole sign-off run was made. The abstract that the flow writes covers the whole bounding box, notch included, on every layer. That was seen on the floorplans of runs final-4 and notch-1, whose abstracts are the same.
