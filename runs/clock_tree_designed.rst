Designed clock tree of clk
==========================

The tree builder's tree of release 1.0 reaches the registers of ``clk`` 325.9 to 359.8 ps after the pin at SS, against 300 ps, because the branches of the widest clock gates run six to eight buffers deep below the gate (runs/clock_tree_release_1_0.rst). Three trees of a different structure were built by the flow's own script (``flow/cts_designed.tcl`` with ``flow/clock_gates.tcl``, ``flow/clock_trunk.tcl``, ``flow/clock_leaves.tcl`` and ``flow/clock_route.tcl``) and judged in the clock tree stage on routed and extracted clock nets, before any signal was routed. None met 300 ps and 30 ps, so no signal was routed on them, and the flow keeps the tree builder's tree (``CTS_SCRIPT = flow/cts.tcl``). All figures are at SS, from the clock nets routed with their rules and extracted, and from the placement of the frozen netlist with the spare cells (run spares-1), unless a row says otherwise.

Common to all three
-------------------

The die is cut into 8 by 4 tiles (54.5 um square on A0, 51.2 by 54.5 um on B0). A clock gate whose registers lie in more than one tile is copied, each copy standing at the centroid of its registers with the gate's own enable and test enable, and a group of fewer than 16 registers joins the nearest larger one. The 359 gates of ``clk`` became 582 gates and copies in run tree-1, and their largest spread fell from 337.3 um to 153.2 um. The trunk is an H-tree of BUFx24 (SLVT) that halves the die along its longer side down to the tiles, on M6 and M7 under a non-default rule. Its buffers stand at the centres of the regions, moved off the macros, the notch and B0's stream register strip, and regions without registers get none. The memories stay off the tree while it is built and are joined afterwards.

The three attempts
------------------

.. list-table::
   :header-rows: 1

   * - run
     - structure
     - registers of ``clk`` as built (A0)
     - after evening out (A0)
     - B0
   * - tree-1 (release 1.0's placement, without spares)
     - a root buffer at the pin and a buffer at each of the five halvings (59 buffers, 28 taps); below each tap and each gate, the tree builder's tree of that net (``-clk_nets``)
     - 217.2 to 372.9 ps
     - not evened out
     - not built
   * - tree-2
     - buffers at the first, second and fourth halvings only, each driving two loads or an H of four, and the pin driving the centre buffer; a tap in each tile driving mid buffers of at most 8 gates; gates split further to at most 72 registers (766 gates and copies) and sized ICGx2 to ICGx4 by their leaves; a buffer in place of a gate for each tile's free registers; leaves of at most 24 registers, sized by their registers
     - 239.1 to 303.9 ps (on release 1.0's placement)
     - 263.6 to 311.8 ps (taps evened out); 255.6 to 359.2 ps with the memories joined
     - not built
   * - tree-3
     - tree-2 without the taps: the H nets of the fourth halving drive the mid buffers directly
     - 220.9 to 288.2 ps
     - 254.8 to 296.9 ps (mid buffers evened out); 255.3 to 320.0 ps with the memories joined and the leaves evened out
     - 227.7 to 304.5 ps as built; 262.6 to 319.7 ps after evening out

In tree-1 the tree builder's trees below the taps took 4 to 58 ps and those below the gates 32 to 92 ps, and with ``-clk_nets`` it balances none of them against the others, so the spread came to 156 ps. Trees 2 and 3 build every level themselves, so that each register lies the same number of cells below the pin.

Tree-3 at the end of the clock tree stage of A0 (run tree-3, after the evening out and the stage's repairs, clock nets routed again and extracted), from ``cts_clock.rpt``:

.. code-block:: text

   clock clk corner SS insertion_min_ps 272.6 insertion_max_ps 320.0 skew_ps 47.4 sinks 32494
   clock clk corner TT insertion_min_ps 214.2 insertion_max_ps 248.4 skew_ps 34.2 sinks 32494
   clock clk corner FF insertion_min_ps 183.5 insertion_max_ps 214.3 skew_ps 30.8 sinks 32494
   clock hclk corner SS insertion_min_ps 60.7 insertion_max_ps 130.7 skew_ps 70.0 sinks 294

``hclk`` took a tree of the tree builder on its own net and on each of its gates' nets, and these are not balanced against each other, so its skew rose from about 3 ps to 70 ps. The stage's estimated setup slack was -23.4 ps. Its ports report (``cts_ports.rpt``) gave +78.0 ps from ``out_ready`` into ``u_writer.out_data[149]``, +174.1 ps from ``u_writer.out_offset[6]`` to its port, and +179.7 and +210.9 ps on the paths to ``rec_ready`` and ``out_valid``.

Tree-3 as built, A0, arrival of ``clk`` at the inputs of each level:

.. code-block:: text

   level       pins      min      p10   median      p90      max
   trunk         11     32.6     77.5    125.3    128.3    128.8
   mid          113    158.6    171.1    180.6    191.3    194.8
   gate         766    180.8    200.3    213.1    224.3    228.7
   free          52    177.9    199.0    210.3    219.1    224.6
   leaf        1677    200.2    225.1    236.1    245.5    256.2
   register   32494    220.9    247.4    258.1    268.9    288.2

Trunk stages, estimated and extracted
-------------------------------------

The clock tree stage's estimate prices every clock wire at M5's resistance and capacitance (``set_wire_rc -clock -layer M5``). Each stage runs from one trunk buffer's input to the next one's, the cell with its wire. Run tree-1 (``cts_trunk.rpt``):

.. code-block:: text

   stage           count  estimated min/mean/max ps   extracted min/mean/max ps
   pin to root         1      4.9     4.9     4.9         4.7     4.7     4.7
   to trunk_0          1     38.2    38.2    38.2        35.2    35.2    35.2
   to trunk_1          2     43.5    44.8    46.1        39.3    40.9    42.4
   to trunk_2          4     32.1    34.7    36.4        31.1    32.8    33.8
   to trunk_3          8     28.8    32.2    33.3        28.4    30.6    32.1
   to trunk_4         15     23.3    28.8    32.2        23.4    27.9    30.5
   to tap             28     23.6    26.0    28.1        23.4    25.5    26.9

Run tree-2, whose taps carry the delay buffers of the evening out:

.. code-block:: text

   stage           count  estimated min/mean/max ps   extracted min/mean/max ps
   pin to trunk_0      1     37.4    37.4    37.4        35.1    35.1    35.1
   to trunk_1          2     48.3    49.6    51.0        45.8    47.5    49.1
   to trunk_3          8     45.9    51.2    54.8        43.7    48.3    51.4
   to tap             28     39.3    82.3   176.4        38.0    78.7   178.8

Run tree-3 on A0, at the end of the clock tree stage:

.. code-block:: text

   stage           count  estimated min/mean/max ps   extracted min/mean/max ps
   pin to trunk_0      1     29.5    29.5    29.5        31.7    31.7    31.7
   to trunk_1          2     40.8    41.2    41.7        44.1    46.2    48.3
   to trunk_3          8     39.6    41.8    43.4        43.3    47.1    48.8

In trees 1 and 2 the estimate lay 1 to 5 ps above the extraction in each stage, 12 ps over the whole trunk of tree-1. In tree-3, whose stages are longer, it lay 2 to 5 ps below. Neither is the 40 ps that the plan expected. The trunk is slow for another reason: a BUFx24 takes 31 to 33 ps at SS even with two loads, and each H of 109 um arms adds 12 to 14 ps of wire. The pin's run of 150 um to the die's centre takes 28 to 33 ps on A0 and 43 to 45 ps on B0, whose centre lies further west of the pin. Doubling or quadrupling the rule's width changed the extracted delay to the centre buffer by under 1 ps (31.9 and 32.6 ps), which was not looked into further.

What limits it
--------------

- Depth. The trunk reaches the tiles at about 125 ps on A0 (140 ps on B0), and the four cells below it (mid buffer, gate, leaf, register pin) add 95 to 160 ps, so the latest register lies near 290 ps before anything is evened out and the earliest 65 ps before it.
- Evening out by delay. Lifting the early tiles to the latest one put a delay buffer ahead of 111 of the 113 mid buffers, and the leaves then got 1,660 more on A0, which moves the whole tree later rather than closing it up. Sizing the early cells down in place of adding delay was not tried.
- The memories. Joined to the trunk's H nets they slowed every register below them by up to 38 ps. Joined to the mid buffers' nets through a buffer beside the memory, they came 15 to 42 ps after their aim of 50 ps ahead of the registers' mean.
- Equivalence. The copies of the clock gates are not proven. On release 1.0's routed netlist with one gate copied, equivalence ended without an answer (exit 2) with the project's settings, with copies of clock gates allowed, and with clock gates read as enables, because the copy has no partner in the RTL. Pairing the registers by name left 24,535 registers without a partner (runs eq-clone-1 to eq-clone-7, in the tools' log of equivalence).

Not done
--------

No signal was routed on the three trees, so their setup and hold after routing, their sign-off and their power are unknown, and B0's tree-3 was not run to the end of its stage.
