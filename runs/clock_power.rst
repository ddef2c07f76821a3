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

The figures of the new tree will follow here once its routed databases and the workload activity of their sign-off runs exist.
