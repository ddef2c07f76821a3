Boundary timing through the timing model
========================================

A chip times the block through its Liberty model, one for each corner, written by ``flow/views.tcl`` from ``constraints/views.sdc``. The model must give the chip the timing that flat timing of the routed netlist gives the block's own boundary paths under the same port constraints. This record compares the two on the routed databases of build rel-1 (commit 9268f52), for both revisions at SS and FF, in runs boundary-rel1 (the views of build rel-1) and boundary-views-1 (views written again from the same databases by the views script of commit a72a7e8).

Method
------

``make boundary-timing`` runs two sessions of the layout tool for each revision and corner, one after the other, at 2 threads. The flat session reads ``final.v`` and ``final.spef`` with ``constraints/flow.sdc``, drivers included, one corner a session. It reads the parasitics before the constraints, as sign-off does, so that the port budgets count from a reference register chosen on the extracted tree, and once more after them for the loads that the constraints set. The model session reads a top that holds one instance of the model, with the constraints that the flat session wrote out. Each reference pin is replaced by its arrival in the flat session, late for an input's ``-max`` and an output's ``-min`` and early otherwise, as the timer takes it. The model is exempt from the top's derates, because its arcs carry the block's own, and the BUFx4 drivers stay on the top's inputs and clocks.

.. list-table::
   :header-rows: 1

   * - class
     - ports
   * - record inputs to their first registers
     - ``rec_valid``, ``rec_data``, ``rec_bytes``, ``rec_sop_valid``, ``rec_sop_pos``, ``rec_last``
   * - output registers to the stream outputs
     - ``out_valid``, ``out_data``, ``out_bytes``, ``out_offset``, ``out_kind``, ``out_last``
   * - ``out_ready`` into the block
     - ``out_ready``
   * - AHB-Lite inputs to registers
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
   * - registers to the AHB-Lite outputs
     - ``hrdata``, ``hreadyout``, ``hresp``
   * - insertion of ``clk`` and ``hclk``
     - the model's clock tree delays against the earliest early and latest late arrival at the block's sinks

Each class gives its worst setup and hold slack. ``checks/boundary_timing.py`` fails a class where the two differ by more than 1% of the period (6.76 ps for ``clk``, 25 ps for ``hclk``) once the flat figure's CRPR credit is taken off. An output's budget counts from a register inside the block, whose clock path shares the block's tree with the launching register, and flat timing credits the common part. A chip's register is not on that tree, so the model cannot carry the credit. The case ``tests/cases/boundary_timing_over`` holds A0 at FF from run boundary-rel1 and must fail its four rows. The check writes its full table, one row a class, check, revision and corner, to ``build/boundary_timing.rst``.

Before
------

On the views of build rel-1, 18 of the 56 rows failed, each on an output class or on the insertion of ``clk``. The table gives the difference beyond the CRPR credit.

.. list-table::
   :header-rows: 1

   * - rows
     - boundary-rel1 (ps)
     - boundary-views-1 (ps)
   * - registers to ``out_*``, setup, A0 SS / FF, B0 SS / FF
     - +27.57 / +17.12 / +30.79 / +20.06
     - -2.82 / -3.14 / -0.80 / -0.54
   * - registers to ``out_*``, hold, A0 SS / FF, B0 SS / FF
     - +23.22 / +15.65 / +22.44 / +14.43
     - +1.94 / +2.13 / +0.02 / -0.07
   * - registers to ``hrdata``, ``hreadyout``, ``hresp``, setup, A0 SS / B0 SS
     - +27.87 / +25.15
     - -1.57 / -0.92
   * - ``clk`` earliest insertion, A0 SS / FF, B0 SS / FF
     - +14.72 / +10.47 / +13.17 / +8.76
     - +2.05 / +2.24 / +0.26 / +0.19
   * - ``clk`` latest insertion, A0 SS / FF, B0 SS / FF
     - -14.68 / -8.85 / -17.76 / -12.29
     - +2.39 / +2.63 / +0.32 / +0.24

Cause
-----

The model's clock-to-output arcs and its clock tree delays carry no derate, while its setup and hold checks do. On A0 at SS, ``out_valid`` is launched by ``u_reset.second_stage``. Flat timing has it arrive at 655.78 ps, 17.16 ps of which is the clock port's driver, and the model's arc from the clock pin gives 607.83 ps under the top's driver and load. With the derates set to 1 the flat path arrives at 624.55 ps, so 608.2 ps from the pin, which is the model's figure. The model of A0 at SS written with the derates set to 1 had every clock-to-output, combinational and clock tree group unchanged (``out_valid`` 586.68 ps at the first index), while every check moved, the setup check of ``rec_data[5]`` from -127.9 to -149.65 ps. The missing 5% made every output row 14 to 31 ps optimistic, and the tree delays 8.8 to 14.7 ps late at the earliest sink and 8.9 to 17.8 ps early at the latest.

The other suspects were ruled out. The view session reads no driving cell (no ``set_driving_cell`` in the constraints it writes, against 602 in the flat session), it has one corner loaded, and it reads the SPEF. The input classes agreed within 5 ps before the fix.

Fix
---

``flow/views.tcl`` writes the model, then the constraints as read, and ``flow/model_derates.py`` scales the cell delays of the clock-to-output, combinational and clock tree groups (1,222 in each model) by the session's early derate (0.95) in the early groups and its late derate (1.05) in the others. No port arc passes a memory, whose own derate is 10%. After the fix every row is within 5.0 ps of flat timing beyond the CRPR credit (run boundary-views-1): within 3.2 ps on A0, and on B0 within 1.0 ps apart from the hold of the record inputs at SS, +4.97 ps, a row that the fix did not touch. An earlier version of this record said 3.2 ps for every row, which was wrong for that row. The abstract is unchanged.

Figures
-------

Run boundary-views-1, slack or insertion delay in ps as flat / model (difference):

.. list-table::
   :header-rows: 1

   * - paths
     - check
     - A0 SS
     - A0 FF
     - B0 SS
     - B0 FF
   * - ``rec_*`` to registers
     - setup
     - 11.19 / 12.83 (+1.64)
     - 179.25 / 181.21 (+1.96)
     - 54.01 / 54.23 (+0.22)
     - 202.92 / 203.09 (+0.17)
   * - ``rec_*`` to registers
     - hold
     - 57.97 / 55.60 (-2.37)
     - 14.18 / 11.59 (-2.59)
     - 48.84 / 53.81 (+4.97)
     - 17.45 / 17.26 (-0.19)
   * - registers to ``out_*``
     - setup
     - 21.90 / 8.87 (-13.03)
     - 132.28 / 124.96 (-7.32)
     - 37.52 / -4.18 (-41.70)
     - 133.90 / 126.67 (-7.23)
   * - registers to ``out_*``
     - hold
     - 72.18 / 50.03 (-22.15)
     - 20.19 / 18.13 (-2.06)
     - 68.52 / 58.61 (-9.91)
     - 33.78 / 27.01 (-6.77)
   * - ``out_ready`` to registers
     - setup
     - 3.38 / 4.75 (+1.37)
     - 125.16 / 126.85 (+1.69)
     - 9.30 / 8.85 (-0.45)
     - 150.87 / 150.32 (-0.55)
   * - ``out_ready`` to registers
     - hold
     - 79.32 / 77.54 (-1.78)
     - 47.00 / 44.94 (-2.06)
     - 41.02 / 41.21 (+0.19)
     - 17.58 / 17.70 (+0.12)
   * - ``h*`` inputs to registers
     - setup
     - 702.99 / 703.53 (+0.54)
     - 927.44 / 928.26 (+0.82)
     - 721.08 / 721.72 (+0.64)
     - 938.00 / 938.53 (+0.53)
   * - ``h*`` inputs to registers
     - hold
     - 32.67 / 32.08 (-0.59)
     - 12.11 / 11.16 (-0.95)
     - 23.37 / 22.75 (-0.62)
     - 8.16 / 7.31 (-0.85)
   * - registers to ``hrdata``, ``hreadyout``, ``hresp``
     - setup
     - 670.61 / 662.78 (-7.83)
     - 897.84 / 892.77 (-5.07)
     - 736.41 / 726.20 (-10.21)
     - 921.54 / 917.20 (-4.34)
   * - registers to ``hrdata``, ``hreadyout``, ``hresp``
     - hold
     - 109.01 / 103.64 (-5.37)
     - 52.51 / 49.84 (-2.67)
     - 104.72 / 96.07 (-8.65)
     - 50.53 / 47.84 (-2.69)
   * - ``clk`` insertion
     - earliest
     - 256.50 / 258.55 (+2.05)
     - 162.89 / 165.13 (+2.24)
     - 250.56 / 250.82 (+0.26)
     - 165.68 / 165.87 (+0.19)
   * - ``clk`` insertion
     - latest
     - 376.51 / 378.90 (+2.39)
     - 248.47 / 251.10 (+2.63)
     - 386.37 / 386.69 (+0.32)
     - 266.76 / 267.00 (+0.24)
   * - ``hclk`` insertion
     - earliest
     - 119.75 / 120.64 (+0.89)
     - 76.19 / 77.22 (+1.03)
     - 108.98 / 109.74 (+0.76)
     - 67.23 / 67.93 (+0.70)
   * - ``hclk`` insertion
     - latest
     - 141.51 / 142.58 (+1.07)
     - 91.86 / 93.20 (+1.34)
     - 133.59 / 134.48 (+0.89)
     - 82.75 / 83.62 (+0.87)

The latest register on the port paths is reached at most 6.0 ps before the model's latest clock tree delay, and the earliest of ``hclk`` within 1.0 ps of the model's earliest. The earliest of ``clk`` comes 39 to 58 ps after the model's earliest delay, which is that of the memories:

.. list-table::
   :header-rows: 1

   * - clock
     - revision, corner
     - port registers, earliest early to latest late (ps)
     - model's clock tree delays (ps)
   * - ``clk``
     - A0 SS
     - 308.8 to 372.9
     - 258.6 to 378.9
   * - ``clk``
     - A0 FF
     - 204.4 to 247.9
     - 165.1 to 251.1
   * - ``clk``
     - B0 SS
     - 309.2 to 386.4
     - 250.8 to 386.7
   * - ``clk``
     - B0 FF
     - 204.8 to 266.8
     - 165.9 to 267.0
   * - ``hclk``
     - A0 SS
     - 119.8 to 141.1
     - 120.6 to 142.6
   * - ``hclk``
     - A0 FF
     - 76.2 to 91.8
     - 77.2 to 93.2
   * - ``hclk``
     - B0 SS
     - 109.0 to 132.5
     - 109.7 to 134.5
   * - ``hclk``
     - B0 FF
     - 67.6 to 81.3
     - 67.9 to 83.6

The CRPR credit of the output classes is 3.3 to 9.3 ps on the AHB-Lite outputs and 4.2 to 24.1 ps on the stream outputs, except for B0's setup at SS. There ``out_valid``, launched by ``u_reset.second_stage``, takes 40.90 ps of credit against the reference register ``u_writer.read_valid``, and the stream outputs read +37.52 ps flat and -4.18 ps through the model. The reference registers of ``clk`` arrive at 316.5 to 364.1 ps at SS (A0) and 315.3 to 364.9 ps (B0), early to late.

Release 1.0
-----------

Run boundary-rel10 is ``make boundary-timing THREADS=2`` on the build of release 1.0 (commit 11f7953, ``runs/release_1_0.rst``), whose views were written by that commit's view scripts from routed databases that are the same, byte for byte, as build rel-1's. It ended ``0 failed``: all 56 rows pass, and each flat and model figure equals the one of run boundary-views-1 in the table above. The worst difference beyond the CRPR credit is +4.97 ps (B0 SS, record inputs, hold), against 6.76 ps.

Release 1.0 through the models
------------------------------

The check now also fails any negative slack through the model, in every class, for setup and for hold, at every corner and revision, because that is the slack a chip sees. The difference beyond the CRPR credit is still held to 1% of the period. A class ``rec_ready`` (registers to ``rec_ready``, whose output budget is 270 ps against the stream outputs' 305 ps) was added, and TT is timed beside SS and FF.

Run boundary-models-rel10 is ``make boundary-timing THREADS=2 BOUNDARY_NAME=boundary-models-rel10`` on the layouts and views of release 1.0 (commit 11f7953), with ``BOUNDARY_BUILD`` naming a build folder of its own, so that the release build is only read. No layout was rebuilt. The 12 sessions took 47 s. It ended with one failure out of 168 items:

.. code-block:: text

   FAIL b0 SS stream_outputs max slack: -4.18 ps through the model
   worst setup slack of a0 through the model: 4.75 ps, SS, out_ready to registers
   worst hold slack of a0 through the model: 11.16 ps, FF, h* inputs to registers
   worst setup slack of b0 through the model: -4.18 ps, SS, registers to out_*
   worst hold slack of b0 through the model: 7.31 ps, FF, h* inputs to registers
   1 failed

At SS and FF every flat and model figure of the five earlier classes, and every insertion delay, equals that of run boundary-rel10. Every difference beyond the credit is within its limit: the largest is +4.97 ps (B0 SS, record inputs, hold), at TT -2.88 ps (A0, stream outputs, setup), and for ``rec_ready`` -2.92 ps (A0 FF, setup). The insertion delays at TT differ by at most 2.41 ps.

Slack through the models in ps, the worst of each class:

.. list-table::
   :header-rows: 1

   * - paths
     - check
     - A0 SS
     - A0 TT
     - A0 FF
     - B0 SS
     - B0 TT
     - B0 FF
   * - ``rec_*`` to registers
     - setup
     - 12.83
     - 121.47
     - 181.21
     - 54.23
     - 150.24
     - 203.09
   * - ``rec_*`` to registers
     - hold
     - 55.60
     - 28.60
     - 11.59
     - 53.81
     - 30.72
     - 17.26
   * - registers to ``rec_ready``
     - setup
     - 62.75
     - 144.15
     - 189.49
     - 94.11
     - 159.92
     - 197.60
   * - registers to ``rec_ready``
     - hold
     - 102.38
     - 70.02
     - 49.94
     - 96.92
     - 65.21
     - 48.65
   * - registers to ``out_*``
     - setup
     - 8.87
     - 84.80
     - 124.96
     - -4.18
     - 79.11
     - 126.67
   * - registers to ``out_*``
     - hold
     - 50.03
     - 30.27
     - 18.13
     - 58.61
     - 37.46
     - 27.01
   * - ``out_ready`` to registers
     - setup
     - 4.75
     - 83.27
     - 126.85
     - 8.85
     - 101.66
     - 150.32
   * - ``out_ready`` to registers
     - hold
     - 77.54
     - 55.91
     - 44.94
     - 41.21
     - 29.07
     - 17.70
   * - ``h*`` inputs to registers
     - setup
     - 703.53
     - 849.10
     - 928.26
     - 721.72
     - 861.96
     - 938.53
   * - ``h*`` inputs to registers
     - hold
     - 32.08
     - 21.05
     - 11.16
     - 22.75
     - 13.00
     - 7.31
   * - registers to ``hrdata``, ``hreadyout``, ``hresp``
     - setup
     - 662.78
     - 810.35
     - 892.77
     - 726.20
     - 851.80
     - 917.20
   * - registers to ``hrdata``, ``hreadyout``, ``hresp``
     - hold
     - 103.64
     - 69.79
     - 49.84
     - 96.07
     - 65.55
     - 47.84

``rec_ready`` is launched by ``u_reset.second_stage``, the register that launches ``out_valid``, and on B0 at SS it takes the same 40.9 ps of credit against ``u_writer.read_valid``, reading +135.81 ps flat and +94.11 ps through the model. Its path from that register is about 130 ps shorter than that of ``out_valid``, so the tighter budget leaves it ample slack.

The refused case ``tests/cases/boundary_timing_negative`` holds B0 at SS from this run: the class figures of both sessions, both clock latency reports and the clock periods of the flat constraints. Its one expected failure is ``b0 SS stream_outputs max slack``. The difference on that row is -0.80 ps, so the check before this change passed it. The case ``boundary_timing_over`` gained the ``rec_ready`` lines of A0 at FF on the views of build rel-1 (run boundary-rel1-views, the same flat session with those views), where ``rec_ready`` differs by +15.93 ps (setup) and +17.22 ps (hold) beyond the credit, so it now fails six items. Both cases are refused as expected. The other refused cases of ``make check-cases`` were not run.

Layouts with the spare cells through the models
-----------------------------------------------

Run boundary-models-2 is ``make boundary-paths`` at two threads for A0 on the build of run final-16 and for B0 on that of run b0-final-10 (commit 456eb98, ``runs/layouts_spares.rst``), with the views that ``make views`` wrote from those databases, then ``checks/boundary_timing.py`` on both at SS, TT and FF. It ended ``0 failed`` over 168 items. The worst slack through the models:

.. code-block:: text

   worst setup slack of a0 through the model: 3.01 ps, SS, out_ready to registers
   worst hold slack of a0 through the model: 12.30 ps, FF, rec_* to registers
   worst setup slack of b0 through the model: 13.62 ps, SS, out_ready to registers
   worst hold slack of b0 through the model: 8.20 ps, FF, h* inputs to registers
   0 failed

B0's stream outputs read +19.42 ps at SS through the model (-4.18 ps in release 1.0), with 14.54 ps of CRPR credit in the flat session instead of 40.9 ps, and ``rec_ready`` +61.99 ps. A0's stream outputs read +7.34 ps and ``rec_ready`` +34.74 ps at SS, since the core reset synchronizer's second stage, which launches both, is now aimed ahead of the registers' mean. The largest difference beyond the credit is -2.75 ps (A0 FF, ``rec_ready``, setup), against 6.76 ps. These layouts are those of release 1.1: run boundary-rel11, ``make boundary-timing`` at two threads on the release run's own build and views (commit c86996a, layouts final-17 and b0-final-11, the same as final-16 and b0-final-10), ended ``0 failed`` with the same table, row for row, and the same worst lines (record Release 1.1).

Open points
-----------

- B0's stream outputs miss setup at SS by 4.18 ps as a chip sees them in release 1.0, and pass by 37.52 ps flat, so the boundary timing check fails release 1.0 on B0. The layouts with the spare cells pass (run boundary-models-2), and so does release 1.1 (run boundary-rel11).
- The flow's final stage and the view script read the constraints before the parasitics, so their reference registers are chosen on unextracted wires. On A0 at SS the flat session's first runs, in that order, picked a register 5.4 ps later (early) and 7.8 ps later (late), and read ``out_ready`` at -4.45 ps against +3.38 ps. The model's arcs start at its clock pin and do not depend on it.
- The model's earliest clock tree delay is that of the memories, whose clocks run about 50 ps ahead of the registers (258.6 ps at SS on A0, against 308.8 ps at the earliest port register). The model has no mean arrival, from which the port budgets count, so the chip needs it from the figures above.
- TT and ``rec_ready`` are tabled in run boundary-models-rel10 above. The resets, ``scan_*``, ``test_mode`` and ``irq`` are in no class. Recovery and removal, and the arcs from ``rst_n`` and ``test_mode`` through the block, were not compared. Sign-off was not run on the new views.
