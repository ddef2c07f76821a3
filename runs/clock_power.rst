Clock tree power
================

The clock tree of ``clk`` is to be built again, and its power is one of the figures by which the new tree is judged against the old one. This record gives the power of the clock tree of each revision and its share of the block's power, in the sign-off corner and on the sign-off workload, first for release 1.0 and later for the new tree.

Measurement
-----------

``flow/clock_power.tcl`` loads a routed database with the SPEF of its final stage at SS alone, which is the corner of sign-off's power check, and reads ``constraints/flow.sdc`` with the clock tree built and the clocks propagated. It runs in the layout tool as a stage does, here at two threads, with these variables:

.. code-block:: text

   DB=build/sstb_a0/final.odb SPEF=build/sstb_a0/final.spef REV_FILE=flow/sstb_a0.tcl REPORT=<report file>
   ACTIVITY=build/signoff/sstb_a0/activity/activity.tcl

B0 was read in the same way from ``build/sstb_b0/`` with ``flow/sstb_b0.tcl``. Each run took under 30 seconds.

The switching activity is that of sign-off's power check. Sign-off runs the workload test on the final netlist and writes the transitions per second and the duty of every pin and port, and the script sets each pin and input port of the database to those figures with ``set_power_activity``. In release 1.0 this covers every pin (688,720 in A0, 690,002 in B0) and every input port but the clock ports. The script stops with an error when the file names fewer than 95% of the database's pins, which is the share that sign-off requires. The timer keeps the clock's own activity on the clock ports and on the clock pins ahead of the clock gates (1,680 pins in A0 and 1,922 in B0), which is 2.95858 transitions per ns from the constraints where the workload measured 2.95848.

The block's power is the total of ``report_power`` with the memory allowance of the sign-off limits (``power.macro_mw``) added for each instance, which is 39.5 mW for the 23 memories of each revision. Sign-off's power figure is formed in the same way. The clock tree is every cell whose output pins all lie in a clock network, so the clock gates count with the buffers. Each cell counts with its internal and leakage power and the switching power of the net that it drives. The clock pins of the registers and memories are not counted, because their power stays in the Sequential and Macro groups, and neither are the nets from the clock ports to the first buffer, whose switching is drawn from the chip's driver. The script sums these cells per clock and checks the sum against the Clock group of ``report_power``, which holds the same cells in both revisions (difference 0.000 mW). No cell drives a clock net and another net, and no inverter or other cell is found in either tree.

The script's figures differ from sign-off's in two ways. The parasitics are those of the flow's own extraction rather than sign-off's, which adds about 1 mW of switching power in each revision. The constraints are those of the flow rather than the mode func. Both have the same drivers and loads on the ports, and the case analysis of the mode func holds ``scan_en`` and ``test_mode`` at 0, where the workload has no transition on them either.

Release 1.0
-----------

The databases are those of release 1.0 (commit 11f7953), layout runs final-7 (A0) and b0-final-5 (B0), with the workload activity of their sign-off runs with ``--release`` (record Release 1.0). Sign-off's clock tree figures are taken from the instance table of its power check, summed over the cells that the script counts. That sum is sign-off's own clock power figure (24.23 mW in A0, 24.51 mW in B0). The shares are of the block's power.

A0 (run final-7):

.. list-table::
   :header-rows: 1

   * - figure
     - this script
     - sign-off
   * - cells and memories' own power, internal, switching and leakage (mW)
     - 185.36 = 145.44 + 31.06 + 8.85
     - 184.33 = 145.42 + 30.05 + 8.85
   * - block power, with the memory allowance
     - 224.86 mW
     - 223.8 mW
   * - clock tree of ``clk``, 6,506 cells
     - 24.32 mW, 10.82%
     - 24.12 mW
   * - clock tree of ``hclk``, 41 cells
     - 0.11 mW, 0.05%
     - 0.11 mW
   * - both clock trees
     - 24.44 mW, 10.87%
     - 24.23 mW, 10.83%

B0 (run b0-final-5):

.. list-table::
   :header-rows: 1

   * - figure
     - this script
     - sign-off
   * - cells and memories' own power, internal, switching and leakage (mW)
     - 187.85 = 147.32 + 31.22 + 9.31
     - 186.76 = 147.30 + 30.15 + 9.31
   * - block power, with the memory allowance
     - 227.35 mW
     - 226.3 mW
   * - clock tree of ``clk``, 7,096 cells
     - 24.65 mW, 10.84%
     - 24.44 mW
   * - clock tree of ``hclk``, 29 cells
     - 0.07 mW, 0.03%
     - 0.07 mW
   * - both clock trees
     - 24.72 mW, 10.87%
     - 24.51 mW, 10.83%

Without the memory allowance the clock trees take 13.2% of the power of the cells and memories in both revisions. The lines of A0's report:

.. code-block:: text

   clock           ahead  gates behind other internal_mw switching_mw leakage_mw  total_mw  % total  % block
   clk               644    359   5503     0      13.913        8.629      1.781    24.323    13.12    10.82
   hclk               15      3     23     0       0.084        0.016      0.012     0.112     0.06     0.05
   all               659    362   5526     0      13.997        8.645      1.793    24.435    13.18    10.87
   Clock group of report_power 24.435 mW, clock tree cells 24.435 mW, difference 0.000 mW

The buffers behind the clock gates take about two thirds of the power of ``clk``'s tree, although each gate passes the clock only while its registers are enabled:

.. list-table::
   :header-rows: 1

   * - ``clk`` at SS, workload
     - buffers ahead of the gates
     - clock gates
     - buffers behind a gate
   * - A0
     - 644 cells, 7.93 mW
     - 359 cells, 0.55 mW
     - 5,503 cells, 15.84 mW
   * - B0
     - 774 cells, 8.23 mW
     - 359 cells, 0.32 mW
     - 5,963 cells, 16.11 mW

Without ``ACTIVITY`` the script sets the activity without vectors. The clocks then run at their periods, the test controls and resets are held, and every other input takes the timer's default, which is propagated through the logic. This reads 195.6 mW of block power and 18.4 mW of clock tree in A0 (201.9 mW and 18.9 mW in B0), so such figures can be compared only with each other. The workload activity of one layout also cannot serve another, because each layout's repair renames its cells. B0's activity names 458,283 of A0's 688,720 pins, so the script refuses it.

The power of the registers' clock pins was not measured. It stays in the Sequential group, and it also changes with the tree's last stage. Glitch power is left out, as in sign-off.

New clock tree
--------------

No designed tree went past the clock tree stage (``runs/clock_tree_designed.rst``), so the tree after release 1.0 is the tree builder's again, on the layouts with the spare cells that release 1.1 takes: run final-16 (A0) and run b0-final-10 (B0), commit 456eb98 (``runs/layouts_spares.rst``). The activity is that of their sign-off runs with ``--record --only`` (record Layouts for release 1.1 in ``runs/layouts_spares.rst``), written for each layout's own final netlist; it names every pin of each database (700,235 lines for A0, 694,199 for B0). The script ran as above, at two threads.

.. list-table::
   :header-rows: 1

   * - figure, this script
     - A0 release 1.0 (final-7)
     - A0 after (final-16)
     - B0 release 1.0 (b0-final-5)
     - B0 after (b0-final-10)
   * - block power, with the memory allowance
     - 224.86 mW
     - 222.97 mW
     - 227.35 mW
     - 219.00 mW
   * - clock tree of ``clk``
     - 24.32 mW, 6,506 cells
     - 22.00 mW, 5,864 cells
     - 24.65 mW, 7,096 cells
     - 19.44 mW, 5,421 cells
   * - both clock trees, share of the block
     - 24.44 mW, 10.87%
     - 22.12 mW, 9.92%
     - 24.72 mW, 10.87%
     - 19.51 mW, 8.91%
   * - ``clk``: ahead of the gates, gates, behind a gate
     - 7.93, 0.55, 15.84 mW
     - 8.61, 0.54, 12.85 mW
     - 8.23, 0.32, 16.11 mW
     - 6.68, 0.30, 12.46 mW

Sign-off's own figures, from the same runs: 221.93 mW with 21.91 mW in the clock trees on A0 (9.87%), and 217.94 mW with 19.31 mW on B0 (8.86%), against 223.83 and 24.23 mW, and 226.26 and 24.51 mW, in release 1.0. The release run of release 1.1 gives its own below.

The trees of both revisions have fewer buffers behind the clock gates than in release 1.0 (4,622 against 5,503 on A0, 4,542 against 5,963 on B0), which is where the power went down; A0 has more ahead of the gates (883 against 644 cells), among them the delay buffers of the evening out and of the registers that capture ``out_ready``. The lines of A0's report:

.. code-block:: text

   clock           ahead  gates behind other internal_mw switching_mw leakage_mw  total_mw  % total  % block
   clk               883    359   4622     0      12.216        8.574      1.214    22.004    11.99     9.87
   hclk               15      3     23     0       0.084        0.016      0.012     0.112     0.06     0.05
   all               898    362   4645     0      12.300        8.590      1.226    22.117    12.05     9.92
   Clock group of report_power 22.117 mW, clock tree cells 22.117 mW, difference -0.000 mW

and of B0's:

.. code-block:: text

   clk               520    359   4542     0       9.981        8.127      1.334    19.442    10.83     8.88
   hclk                6      3     12     0       0.045        0.014      0.007     0.067     0.04     0.03
   all               526    362   4554     0      10.026        8.141      1.341    19.509    10.87     8.91
   Clock group of report_power 19.509 mW, clock tree cells 19.509 mW, difference 0.000 mW

Release 1.1
-----------

The release run of release 1.1 (commit c86996a, record Release 1.1) laid out final-17 and b0-final-11, the same databases, byte for byte, as final-16 and b0-final-10. The script was run as above, at two threads, on the release run's build with the workload activity of its sign-off runs with ``--release``. Both reports are the same, line for line apart from the file names at their heads, as those of final-16 and b0-final-10 in the table above: 222.97 mW with 22.12 mW in both clock trees on A0 (9.92%), and 219.00 mW with 19.51 mW on B0 (8.91%). Sign-off's own figures in the release run are those of the record runs as well: 221.93 mW with 21.91 mW in the clock trees on A0 (9.87%), and 217.94 mW with 19.31 mW on B0 (8.86%), against 223.83 and 24.23 mW, and 226.26 and 24.51 mW, in release 1.0.
