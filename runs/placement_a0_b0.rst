Placement of revisions A0 and B0
================================

Both revisions are placed from one netlist at a time. Timing is at the slow corner with 5% derates (10% on
the memories), the specification's uncertainty, ideal clocks, scan flops in place and both test inputs
free. The goal at this stage is a worst slack of about -34 ps (5% of the period).

The RTL changed between runs. On the earlier netlist (place-6 and place-8) whole stages were far too long.
The later one (place-9 and place-10) nearly meets the goal after placement:

========================= ============ ============ ============ ============ ============
Figure                    A0 place-6   B0 place-8   A0 place-9   B0 place-10  Goal
========================= ============ ============ ============ ============ ============
Netlist cells             127,671      127,671      126,633      126,633
Placed WNS                -324 ps      -348 ps      -40 ps       -41 ps       about -34 ps
Placed TNS                -275.7 ns    -234.0 ns    -7.3 ns      -5.0 ns
WNS on the trial routes   -326 ps      -719 ps      -155 ps      -92 ps
Hold, ideal clocks        12 ps        12 ps        12 ps        12 ps
Cells after placement     144,718      143,869      142,901      144,604
Standard-cell area        22,534 um2   22,491 um2   22,507 um2   22,672 um2
Utilization of the L      57.4%        61.6%        57.4%        61.9%        B0 at most 65%
SLVT share                13.5%        12.3%        14.3%        20.3%        at most 28%
Overflow of the routes    10,568       6,361        8,684        6,456
========================= ============ ============ ============ ============ ============

Worst paths
-----------

On the earlier netlist the intake's byte count was the worst path, 40 cells and 890 ps of logic in one
stage, at 23 ps a cell::

   61.4   61.4 ^ u_intake.block_bytes[5]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_SL)
  ...  (38 cells of XOR, AO, MAJ and OA logic)
   12.0  954.2 ^ _229717_/Y (AOI21x1_ASAP7_75t_SL)
  -25.4  630.6   library setup time
                -323.6   slack (VIOLATED)

On the later netlist 494 endpoints miss after placement. The worst of each group, from ``place_ends.rpt``
and ``place_paths.rpt`` of place-9:

=============================== ======== ========= ===================================================
Endpoint                        Slack    Endpoints Start and length
=============================== ======== ========= ===================================================
``u_assembler.s4_high[*]``      -40 ps   11        ``u_intake.region_record[8]``, 27 cells, 664 ps
``u_assembler.s5_byte[*]``      -40 ps   10        ``u_assembler.s4_keep[25]``, 19 cells, 669 ps
``u_assembler.s4_shift[*]``     -38 ps   198       ``u_intake.region_record[8]``, 27 cells, 665 ps
``u_writer.trailer_value[*]``   -37 ps   43
``u_assembler.s4_low[*]``       -30 ps   7
``u_intake.partition_keys[*]``  -30 ps   18
=============================== ======== ========= ===================================================

The edit network (stage 4 and 5 of the assembler) and the trailer are the paths to shorten. On the trial
routes the worst path moves to the filter's drain into the output writer, where the wires detour around
the congestion described in the record of the trial route (place-11: ``u_filter.active_set`` to
``u_filter.drain_data[346]``, -330 ps, of which 600 ps lie in three small cells driving 13 to 37 fF).

The newest netlist (place-11, 126,362 cells) meets every register-to-register path after placement, with
0.7 ps to spare. Its placed WNS of -78 ps lies at the enable of the output writer's clock gate
(``u_writer.u_output_gate``), which ``out_ready`` drives through five cells. A separate timing of the
saved placement gives that check 203 ps of slack with ideal clocks, so the flow's figure most likely
includes the clock tree below the gate, which a gate's enable does not get. It needs a look once the tree
is built, because the port's 305 ps budget counts from the mean register arrival.

Settings that these runs decided
--------------------------------

Setup repair may swap any cell to SLVT. After it, the flow hands the SLVT cells with the most slack back
to their LVT twins until the share is at most 27%, one point under the specification's 28%. The twins have
the same footprint, so nothing moves. On these netlists the share stayed between 12% and 21% and nothing
was swapped.

In the flow, ``scan_en`` and ``test_mode`` were timed at the core clock, where the scan enable's tree to
29,000 flops and the reset bypass missed by up to 129 ps and were repaired for nothing. Both only change
at the shift clock, so the flow's SDC now bounds their setup paths at 3 ns. The placed TNS fell from
-707 ns (place-4) to -276 ns (place-6), with a small RTL change in between. Sign-off holds both inputs by
case analysis and does not read that line.

Revision B0
-----------

B0 uses the same netlist, memory placement and pins. Every pin off the east edge has the same position and
layer as in A0, and the 557 east pins moved by 25.5 um with the edge, in the same order and on the same
layer (compared from the two placed DEFs of place-6 and place-8, supply pins aside, whose M7 straps end
with the outline). The floorplan check passes on both. Neither revision has a clock tree, so hold is not
meaningful yet, and neither was routed in detail.

Placement within 5% of the period
---------------------------------

The intake now decides from a registered configuration and works out the second lane's outcomes in
parallel, and the edit network decodes its masks straight from the region registers. Synthesis went from
-339 ps to -143 ps, and placement then met the goal on A0:

========================= ============ ============ ============ ============ ============
Figure                    A0 place-9   B0 place-10  A0 place-12  B0 place-13  Goal
========================= ============ ============ ============ ============ ============
Netlist cells             126,633      126,633      127,170      127,170
Placed WNS                -40 ps       -41 ps       -31 ps       -58 ps       about -34 ps
Placed TNS                -7.3 ns      -5.0 ns      -1.7 ns      -4.0 ns
WNS on the trial routes   -155 ps      -92 ps       -196 ps      -170 ps
Cells after placement     142,901      144,604      142,253      142,386
Standard-cell area        22,507 um2   22,672 um2   22,520 um2   22,510 um2
Utilization of the L      57.4%        61.9%        57.4%        61.7%        B0 at most 65%
SLVT share                14.3%        20.3%        15.9%        15.6%        at most 28%
Overflow of the routes    8,684        6,456        9,483        8,295
========================= ============ ============ ============ ============ ============

Every remaining placed miss on A0 starts at the intake's shared length (``u_intake.s2_common``) and ends in
the file's configuration copy or the slot's configuration fields::

  -30.9 u_intake.s2_common[4] -> u_intake.file_config[20]
  -27.3 u_intake.s2_common[4] -> u_intake.slot_partition_blocks[7]
  -26.8 u_intake.s2_common[4] -> u_intake.active_config[34]

The shared length feeds the entry size, the entry size the close decision, and the close decision the
configuration that a file split at 128 partitions keeps, so these paths are one long decision cone. On B0
the same cone misses by 58 ps. The route's WNS is worse than placement's on both revisions because of the
congestion at the filter's east end, which the record of the trial route describes.

After the floorplan change and the partial-row fix
--------------------------------------------------

The block buffer now sits at the arm's 54 um limit (see the record of the trial route), and the RTL of
commit 5085604 writes the partial row's extra byte at fixed positions. Runs place-18 and place-19 are that
RTL on that floorplan, at 8 threads; CI's clean clone gave the same A0 figures exactly:

========================= ============ ============ ============
Figure                    A0 place-18  B0 place-19  Goal
========================= ============ ============ ============
Netlist cells             126,684      126,684
Placed WNS                -2.3 ps      -32.5 ps     about -34 ps
Placed TNS                -3.4 ps      -2.2 ns
WNS on the trial routes   -34 ps       -89 ps
Overflow of the routes    1,101        2,409
Utilization of the L      57.3%        61.4%        B0 at most 65%
SLVT share                17.3%        15.6%        at most 28%
========================= ============ ============ ============

The synthesis estimate of this netlist was -347 ps, against -143 ps for place-12's, although the change
is one byte write; synthesis estimates of this design move by that much between runs and predict
placement poorly, so only placed figures are compared here.
