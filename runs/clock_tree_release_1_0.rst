Clock tree of clk in release 1.0
================================

Release 1.0 (commit 11f7953) misses the plan's 300 ps of insertion delay for ``clk`` at SS in both revisions, and B0 also misses 30 ps of skew. This record reads the tree of ``clk`` in the routed databases of that release, so that the tree can be designed again from its measured structure. The databases are those of layout run final-7 (A0) and run b0-final-5 (B0), read with the SPEF of each final stage, at the SS corner alone. Nothing was changed in them.

Reading
-------

``flow/clock_tree_read.tcl`` loads a database with the flow's constraints at SS, as the stages after the clock tree do, and writes a text report. It runs in the layout tool as a stage does, here at two threads, with these variables:

.. code-block:: text

   DB=build/sstb_a0/final.odb SPEF=build/sstb_a0/final.spef REV_FILE=flow/sstb_a0.tcl
   REPORT=<report file> GATE_TABLE=runs/clock_tree_release_1_0_a0_gates.txt

B0 was read in the same way from ``build/sstb_b0/`` with ``flow/sstb_b0.tcl``. Each run took under 10 seconds. Without ``SPEF`` the script estimates the wires from the placement and marks every figure as estimated, so the same report can be made from the database of any stage. On the placed database of A0 it gives the gates' registers and boxes with no tree built, and on the clock tree stage's database it gives the tree on estimated wires (332.2 to 355.8 ps, as that stage's own clock report).

An arrival is the rising edge of ``clk`` at the register's clock pin, midway between early and late, as the flow's clock report measures it. A stage of a path is a cell with the net that it drives: its cell delay runs from the cell's input to its output, and its wire delay from its output to the next cell's input. The arrivals are rounded to 0.1 ps before they are subtracted, so the stages add up exactly to the register's arrival, and the script stops with an error where they don't. A net's wire length is that of the whole net, from the database's routed wires: every segment's long side less its width, summed, with vias left out. A net without routed wires shows the half-perimeter of its pins instead. The walk from each clock pin passes through buffers and clock gates, and the script stops with an error if a register or a clock gate is not reached.

A gate's registers are those whose clock pin is reached from the gate's output through buffers alone. Their box is that of their clock pins, and a gate's spread is the larger of the box's width and height. A gate's depth is given as the cells ahead of it from the clock pin (above) and the buffers between it and its deepest register (below), so that a register behind the gate sits at most above + 1 + below cells from the pin.

The registers' range agrees with the final stage's clock report of each run:

.. list-table::
   :header-rows: 1

   * - ``clk`` at SS, 32,494 registers
     - final stage's report
     - this reading
   * - A0 (final-7)
     - 332.0 to 353.8 ps, skew 21.7 ps
     - 332.0 to 353.8 ps, skew 21.7 ps
   * - B0 (b0-final-5)
     - 325.9 to 359.8 ps, skew 33.8 ps
     - 325.9 to 359.8 ps, skew 33.8 ps

Latest and earliest registers
-----------------------------

The columns are the cell delay, the wire delay to the next cell, the arrival at the next cell, the length of the net that the cell drives, the master, and the cell and its net. Lines are copied from the reports.

A0, latest:

.. code-block:: text

   latest register of clk: u_index.g_lane[0].word[83]$_DFF_P_/CLK at 353.8 ps
    cell_ps  wire_ps arrival_ps   wire_um  master                 cell, net
        0.0     24.0       24.0      82.6  port                   clk (input), clk
       29.7      2.5       56.2      29.1  BUFx24_ASAP7_75t_SL    clkbuf_0_clk, clknet_0_clk
       22.1      6.1       84.4     153.3  BUFx16f_ASAP7_75t_SL   clkbuf_1_1__f_clk, clknet_1_1__f_clk
       24.7      6.2      115.3     151.8  BUFx16f_ASAP7_75t_SL   clkbuf_2_1__f_clk, clknet_2_1__f_clk
       25.1      0.2      140.6       1.5  BUFx8_ASAP7_75t_SL     clkbuf_3_1_0_clk, clknet_3_1_0_clk
       26.9     13.6      181.1     379.8  BUFx24_ASAP7_75t_SL    clkbuf_4_3__f_clk, clknet_4_3__f_clk
       24.8      2.7      208.6      98.6  BUFx12f_ASAP7_75t_SL   clkbuf_leaf_19_clk, clknet_leaf_19_clk
       21.7      1.0      231.3      10.3  ICGx2_ASAP7_75t_SL     u_index.g_lane[0].u_gate.u_cell, _035269_
       27.6     10.4      269.3     129.3  BUFx24_ASAP7_75t_SL    clkbuf_0__035269_, clknet_0__035269_
       24.0      5.6      298.9      73.8  BUFx12f_ASAP7_75t_SL   clkbuf_2_1_0__035269_, clknet_2_1_0__035269_
       22.3      3.2      324.4      61.0  BUFx12f_ASAP7_75t_SL   clkbuf_3_3__f__035269_, clknet_3_3__f__035269_
       28.0      1.4      353.8      39.4  BUFx8_ASAP7_75t_SL     clkbuf_leaf_14__035269_, clknet_leaf_14__035269_
          -        -      353.8         -  SDFHx1_ASAP7_75t_L     u_index.g_lane[0].word[83]$_DFF_P_
      276.9     76.9      353.8    1210.5  total of 11 cells and their wires

A0, earliest:

.. code-block:: text

   earliest register of clk: u_index.last_separator[88]$_DFFE_PP_/CLK at 332.0 ps
    cell_ps  wire_ps arrival_ps   wire_um  master                 cell, net
        0.0     24.0       24.0      82.6  port                   clk (input), clk
       29.7      2.5       56.2      29.1  BUFx24_ASAP7_75t_SL    clkbuf_0_clk, clknet_0_clk
       22.1      6.1       84.4     153.3  BUFx16f_ASAP7_75t_SL   clkbuf_1_1__f_clk, clknet_1_1__f_clk
       24.7      8.0      117.1     151.8  BUFx16f_ASAP7_75t_SL   clkbuf_2_1__f_clk, clknet_2_1__f_clk
       26.6     11.6      155.3     181.4  BUFx16f_ASAP7_75t_SL   clkbuf_leaf_3_clk, clknet_leaf_3_clk
       19.1      0.2      174.6       1.2  BUFx12f_ASAP7_75t_SL   clkbuf_4_1__f_clk, clknet_4_1__f_clk
       22.9      6.4      203.9     130.7  BUFx16f_ASAP7_75t_SL   clkbuf_leaf_13_clk, clknet_leaf_13_clk
       21.5      0.9      226.3      36.2  BUFx12f_ASAP7_75t_SL   clkbuf_6_3__f_clk, clknet_6_3__f_clk
       25.9      5.5      257.7     114.8  BUFx24_ASAP7_75t_SL    clkbuf_leaf_100_clk, clknet_leaf_100_clk
       19.3      1.3      278.3      42.8  BUFx12f_ASAP7_75t_SL   clkbuf_8_2__f_clk, clknet_8_2__f_clk
       16.0      0.1      294.4       0.4  BUFx2_ASAP7_75t_SL     clock_balance29398, clock_balance28176
       18.5      0.0      312.9       0.1  BUFx2_ASAP7_75t_SL     clock_balance117014, clock_balance84348
       18.4      0.7      332.0      22.3  BUFx12f_ASAP7_75t_SL   clkbuf_leaf_193_clk, clknet_leaf_193_clk
          -        -      332.0         -  SDFHx1_ASAP7_75t_L     u_index.last_separator[88]$_DFFE_PP_
      264.7     67.3      332.0     946.8  total of 12 cells and their wires

B0, latest:

.. code-block:: text

   latest register of clk: u_writer.out_offset[13]$_DFFE_PP_/CLK at 359.8 ps
    cell_ps  wire_ps arrival_ps   wire_um  master                 cell, net
        0.0      6.8        6.8      15.1  port                   clk (input), clk
       24.1     14.2       45.1     127.7  BUFx24_ASAP7_75t_SL    clkbuf_0_clk, clknet_0_clk
       27.6     13.9       86.6     179.6  BUFx16f_ASAP7_75t_SL   clkbuf_1_0__f_clk, clknet_1_0__f_clk
       28.6      5.8      121.0     138.6  BUFx16f_ASAP7_75t_SL   clkbuf_leaf_1_clk, clknet_leaf_1_clk
       26.1      8.2      155.3     131.1  BUFx16f_ASAP7_75t_SL   clkbuf_leaf_4_clk, clknet_leaf_4_clk
       21.1      0.7      177.1      51.1  BUFx12f_ASAP7_75t_SL   clkbuf_4_5__f_clk, clknet_4_5__f_clk
       20.7      8.7      206.5     129.8  BUFx12f_ASAP7_75t_SL   clkbuf_leaf_15_clk, clknet_leaf_15_clk
       30.4     14.3      251.2     193.7  BUFx16f_ASAP7_75t_SL   clkbuf_leaf_36_clk, clknet_leaf_36_clk
       27.4      5.3      283.9      99.4  BUFx12f_ASAP7_75t_SL   clkbuf_leaf_47_clk, clknet_leaf_47_clk
       27.9      7.7      319.5      95.2  BUFx16f_ASAP7_75t_SL   clkbuf_7_13__f_clk, clknet_7_13__f_clk
       17.7      0.1      337.3       0.7  BUFx6f_ASAP7_75t_SL    clock_balance136588, clock_balance98066
       22.1      0.4      359.8       4.5  BUFx8_ASAP7_75t_SL     clkbuf_leaf_233_clk, clknet_leaf_233_clk
          -        -      359.8         -  SDFHx1_ASAP7_75t_L     u_writer.out_offset[13]$_DFFE_PP_
      273.7     86.1      359.8    1166.6  total of 11 cells and their wires

B0, earliest:

.. code-block:: text

   earliest register of clk: u_control.block_count[6]$_DFF_P_/CLK at 325.9 ps
    cell_ps  wire_ps arrival_ps   wire_um  master                 cell, net
        0.0      6.8        6.8      15.1  port                   clk (input), clk
       24.1     14.2       45.1     127.7  BUFx24_ASAP7_75t_SL    clkbuf_0_clk, clknet_0_clk
       27.6      8.4       81.1     179.6  BUFx16f_ASAP7_75t_SL   clkbuf_1_0__f_clk, clknet_1_0__f_clk
       25.5      7.6      114.2     128.6  BUFx16f_ASAP7_75t_SL   clkbuf_2_0__f_clk, clknet_2_0__f_clk
       24.2      4.8      143.2     114.2  BUFx16f_ASAP7_75t_SL   clkbuf_leaf_2_clk, clknet_leaf_2_clk
       22.6      4.2      170.0      74.7  BUFx12f_ASAP7_75t_SL   clkbuf_4_0__f_clk, clknet_4_0__f_clk
       22.2      4.9      197.1      93.0  BUFx12f_ASAP7_75t_SL   clkbuf_leaf_9_clk, clknet_leaf_9_clk
       26.9      4.9      228.9      45.8  BUFx16f_ASAP7_75t_SL   clkbuf_leaf_17_clk, clknet_leaf_17_clk
       26.8      0.2      255.9       0.6  ICGx1_ASAP7_75t_L      u_control.u_block_count_gate.u_cell, _035246_
       26.4      1.1      283.4      48.0  BUFx24_ASAP7_75t_SL    clkbuf_0__035246_, clknet_0__035246_
       20.6      0.1      304.1       0.4  BUFx2_ASAP7_75t_L      clock_balance134846, clock_balance96324
       21.7      0.1      325.9       8.2  BUFx8_ASAP7_75t_SL     clkbuf_leaf_4__035246_, clknet_leaf_4__035246_
          -        -      325.9         -  SDFHx1_ASAP7_75t_L     u_control.block_count[6]$_DFF_P_
      268.6     57.3      325.9     835.8  total of 11 cells and their wires

Every path is 11 or 12 cells deep, and a cell with its wire takes 26 to 32 ps on average. A0's latest register sits behind ``u_index.g_lane[0].u_gate``, whose 128 registers spread over 274.7 um by 44.5 um: six buffers lead to the gate and four more follow it. A0's earliest register is a free one, which the evening out of the tree (specification, section Clock trees) delayed by two BUFx2 buffers (34.6 ps with their wires), so the lower end of A0's range is set by that evening out. On B0, the latest register is a free one of the output writer, and 17.8 ps of its arrival is a delay buffer of the evening out (BUFx6f, with B0's window of 20 ps). The wire from the clock pin to the root buffer takes 24.0 ps over 82.6 um on A0, where B0's root stands close to the pin (6.8 ps over 15.1 um) and its first net is longer.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - gates of ``clk`` at SS
     - A0 (final-7)
     - B0 (b0-final-5)
   * - gates, master
     - 359, ICGx2_ASAP7_75t_SL
     - 359, ICGx1_ASAP7_75t_L
   * - registers behind gates, of 32,494
     - 29,754
     - 29,754
   * - free registers, box
     - 2,740 over 409.2 by 194.7 um
     - 2,740 over 344.4 by 197.6 um
   * - spread, median and largest
     - 25.9 um, 335.8 um (``u_writer.g_queue[5].u_gate``)
     - 27.3 um, 276.7 um (``u_writer.g_queue[5].u_gate``)
   * - gates spread over 60 um, their registers
     - 50, 19,265
     - 62, 17,785
   * - gates spread over 120 um, their registers
     - 19, 12,657
     - 31, 13,348
   * - buffers below a gate, most gates
     - 0 to 8, 3 or 4 for 283 gates
     - 1 to 7, 3 or 4 for 279 gates
   * - cells from the pin to a gate's deepest register
     - 10 to 14, 12 or 13 for 293 gates
     - 10 to 13, 12 for 189 gates

The 15 gates of largest spread, from the generated gate tables:

.. code-block:: text

   A0
   registers spread_um width_um height_um box_um (x0 y0 x1 y1)            above below  latest_ps clock  gate
         552     335.8    335.8     181.2    72.7     1.5   408.5   182.7     5     7      347.1   clk  u_writer.g_queue[5].u_gate.u_cell
         552     334.4    334.4     180.6    74.3     0.4   408.7   181.0     4     7      348.7   clk  u_writer.g_queue[7].u_gate.u_cell
         552     333.7    333.7     179.8    76.2     0.7   409.9   180.5     3     8      345.0   clk  u_writer.g_queue[6].u_gate.u_cell
         555     331.9    331.9     149.3    72.4     6.3   404.3   155.7     5     7      348.9   clk  u_writer.u_index_gate.u_cell
         552     331.9    331.9     181.4    77.2     0.7   409.1   182.1     4     8      347.8   clk  u_writer.g_queue[1].u_gate.u_cell
         552     331.0    331.0     180.9    77.2     0.7   408.1   181.6     3     8      348.1   clk  u_writer.g_queue[0].u_gate.u_cell
         552     328.9    328.9     182.8    79.1     0.4   408.0   183.2     5     7      347.3   clk  u_writer.g_queue[4].u_gate.u_cell
         552     328.3    328.3     181.2    78.6     1.2   406.9   182.4     5     7      349.9   clk  u_writer.g_queue[2].u_gate.u_cell
         552     327.9    327.9     180.9    79.6     2.0   407.5   182.9     5     7      349.2   clk  u_writer.g_queue[3].u_gate.u_cell
         556     312.1    312.1     175.8   118.5     0.1   430.6   175.9     4     7      347.1   clk  u_writer.u_skid_gate.u_cell
         128     274.7    274.7      44.5   116.0    35.2   390.7    79.8     6     4      353.8   clk  u_index.g_lane[0].u_gate.u_cell
         513     246.6    246.6     123.9   155.9    30.4   402.5   154.3     5     6      348.2   clk  u_writer.u_filter_gate.u_cell
         513     239.7    239.7     119.6   156.7    33.9   396.4   153.5     5     7      346.3   clk  u_filter.u_drain_gate.u_cell
         585     195.5     64.9     195.5    99.1    17.4   164.0   212.9     6     5      346.4   clk  u_intake.u_tail_gate.u_cell
         585     186.0     58.8     186.0   105.5    25.0   164.3   211.0     6     6      348.3   clk  u_intake.u_head_gate.u_cell
   clk: gates 359 (ICGx2_ASAP7_75t_SL), 0 of them below another gate; registers behind gates 29754 of 32494; spread median 25.9 um, max 335.8 um (u_writer.g_queue[5].u_gate.u_cell); gates spread over 60 um 50

   B0
   registers spread_um width_um height_um box_um (x0 y0 x1 y1)            above below  latest_ps clock  gate
         552     276.7    276.7     190.6   117.3     2.0   394.0   192.6     3     7      349.4   clk  u_writer.g_queue[5].u_gate.u_cell
         552     275.6    275.6     190.1   118.5     2.0   394.0   192.1     3     7      347.4   clk  u_writer.g_queue[6].u_gate.u_cell
         552     275.4    275.4     188.5   118.4     3.1   393.8   191.6     3     7      349.5   clk  u_writer.g_queue[3].u_gate.u_cell
         552     274.7    274.7     192.0   119.3     0.1   394.0   192.1     3     7      348.5   clk  u_writer.g_queue[2].u_gate.u_cell
         552     274.5    274.5     189.0   119.2     2.8   393.7   191.8     4     6      349.4   clk  u_writer.g_queue[4].u_gate.u_cell
         552     274.4    274.4     191.4   118.4     0.1   392.8   191.6     3     7      353.3   clk  u_writer.g_queue[7].u_gate.u_cell
         552     274.3    274.3     187.1   119.2     5.5   393.5   192.6     4     6      350.6   clk  u_writer.g_queue[0].u_gate.u_cell
         555     273.7    273.7     169.3   114.3     2.6   388.0   171.9     4     7      352.2   clk  u_writer.u_index_gate.u_cell
         552     273.2    273.2     187.4   119.3     4.7   392.5   192.1     3     7      351.0   clk  u_writer.g_queue[1].u_gate.u_cell
         513     247.5    247.5     165.8   140.6     3.9   388.2   169.7     4     6      350.4   clk  u_writer.u_filter_gate.u_cell
         513     243.7    243.7     163.6   141.3     0.4   385.0   164.0     4     5      356.1   clk  u_filter.u_drain_gate.u_cell
         128     243.5    243.5      80.2   136.8    11.5   380.3    91.7     5     5      352.2   clk  u_index.g_lane[0].u_gate.u_cell
         585     207.4     49.5     207.4   113.3     5.5   162.8   212.9     5     5      344.3   clk  u_intake.u_tail_gate.u_cell
         556     196.0    148.5     196.0   248.2     0.7   396.7   196.7     6     4      349.2   clk  u_writer.u_skid_gate.u_cell
         585     194.4     47.9     194.4   115.3    17.7   163.3   212.1     6     6      347.2   clk  u_intake.u_head_gate.u_cell
   clk: gates 359 (ICGx1_ASAP7_75t_L), 0 of them below another gate; registers behind gates 29754 of 32494; spread median 27.3 um, max 276.7 um (u_writer.g_queue[5].u_gate.u_cell); gates spread over 60 um 62

The full tables of both revisions are ``runs/clock_tree_release_1_0_a0_gates.txt`` and ``runs/clock_tree_release_1_0_b0_gates.txt``, generated by ``flow/clock_tree_read.tcl`` (variable ``GATE_TABLE``) from the databases above.

Half the gates spread over less than 30 um, but 65% (A0) and 60% (B0) of the gated registers sit behind the 50 or 62 gates that spread beyond one cluster of the tree builder (60 um). On A0, eleven gates of the output writer (the eight queue gates and the index, filter and skid gates) and the filter's drain gate reach across most of the block's width (240 to 336 um), each with 513 to 556 registers. On B0 the same gates span 244 to 277 um, but for the skid gate (196 um). The four index lanes, the intake's four gates (among them the low and pipe gates of 2,410 and 2,195 registers) and the assembler's stage gates follow. Each of these has 4 to 8 buffers below it. Most gates within 60 um stand 7 to 10 cells below the pin with 2 to 4 buffers of their own, so they reach the same depth by a longer trunk. For most gates of either revision, whatever their spread, the deepest register lies 11 to 13 cells from the pin. The widest gates stand only 3 to 6 cells below the pin, so their depth comes from the buffers that they need below them. A tree with one level fewer, which the 300 ps would need, must shorten the branches below the wide gates, for example by a gate of its own in each region of about 60 um.

Figures that differ from the specification
------------------------------------------

The specification's section Clock trees gives 30,013 of 32,494 registers of ``clk`` behind 362 clock gates. Three of the 362 gates (``u_control.u_config_held_gate``, ``u_control.u_config_register_gate`` and ``u_control.u_counter_copy_gate``) are clocked by ``hclk`` and hold 259 of its 294 registers. ``clk`` has 359 gates with 29,754 registers behind them, and 30,013 is the sum of both clocks. The same section has every clock gate replaced by ICGx2 before the tree is built. That holds for A0, but B0 keeps the RTL's ICGx1_ASAP7_75t_L, because its revision file keeps the clock settings of run b0-final-3. The section gives six or seven levels of buffers below each queue gate of the output writer, where these databases have seven or eight on A0 and six or seven on B0. It gives 20 ps for the wire from the pin to the root buffer, which reads 24.0 ps on A0 and 6.8 ps on B0.

Not checked
-----------

Only the SS corner was read, and only the paths of the two extreme registers of ``clk`` were traced. The memories' clock taps are counted as other sinks (23) and not traced. A stage's wire length is that of the whole net, so the totals count the branches that lead elsewhere too. The script's own stops (a register or clock gate not reached, stages that don't add up) did not trigger on these databases. It was seen to fail on a database that does not exist, and no refused case of it is kept under ``tests/cases``. The full reports (about 415 lines each) are not kept in ``runs/``.
