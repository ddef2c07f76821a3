Trial global route of revision A0
=================================

The outline follows the measured cell area. Synthesis gave 18,280 um2 of standard cells and the scan swap
adds about 2,100 um2 (29,080 flops at 0.073 um2 each), so the floorplan takes 20,841 um2 of cells and
21,673 um2 of memories at 55%. That makes H 211.2 um, and on the placement grid the die is 422.5 um by
211.7 um with a notch of 140.8 um by 84.2 um (the plan's first estimate, 12,000 um2 of cells, gave
H = 188 um). The placed utilization of the L is 57.4%.

The router counts horizontal tracks and the guides that cross vertical cuts of the upper arm
(``groute_cuts.rpt``), at the notch's inner corner (142.8 um), in the intake (169.0 um), through the middle
of each block buffer macro (206.6, 256.2, 291.6 and 341.7 um) and in the output writer (379.9 um). The arm
is 84.2 um tall. The block buffer macros reach 16.6 um into it, which takes 430 of 2,184 M2 tracks and 345
of 1,755 M4 tracks, and leaves 67.7 um of full M2 and M4 above them. Run place-6:

====== ============== ============== ==============
Cut    M2 free / used M4 free / used M6 free / used
====== ============== ============== ==============
142.8  1,872 / 60%    1,755 / 48%    1,317 / 24%
169.0  1,872 / 36%    1,755 / 39%    1,229 / 34%
206.6  1,512 / 88%    1,410 / 66%    1,229 / 49%
256.2  1,512 / 96%    1,410 / 82%    1,229 / 69%
291.6  1,512 / 82%    1,410 / 68%    1,229 / 64%
341.7  1,512 / 101%   1,410 / 89%    1,229 / 79%
379.9  1,872 / 26%    1,755 / 34%    1,229 / 32%
====== ============== ============== ==============

The cuts through the block buffer are the arm's narrowest place. Their M2 is 82 to 101% used and their M6
49 to 79%, while the notch's corner has room on every layer. The router's overflow lies
elsewhere. The tightest gcell, at (342.0, 0.0) um, holds 121% of what detailed routing can fill, and
3.3% of the die is over 100%::

  M6             1317479        737107           55.95%             2 /  0 / 8379
  Total          9271243       3351113           36.15%             8 /  7 / 10568

Nearly all of it is horizontal, in a column from x = 340 to 360 um and y = 0 to 140 um. There the last
filter column (342.1 to 358.9 um, both rows) stands under the last block buffer macro (324.9 to 358.1 um),
so the drain and queue traffic into the output writer must cross 140 um of macros on M6 alone.

Two changes to the filter were tried on that column:

============================================ =========== ========== ===============
Run                                          Overflow    Over 100%  WNS at route
============================================ =========== ========== ===============
place-1, filter rows 1.2 um apart            6,112       2.1%       -354 ps
place-2, the set 1 row raised to the buffer  3,940       1.0%       -322 ps
place-6, as place-2 on a later RTL           10,568      3.3%       -326 ps
place-7, as place-6, filter ending at 0.80W  8,168       3.8%       -473 ps
============================================ =========== ========== ===============

Raising the set 1 row leaves a gap of 9.8 um between the filter rows for horizontal M2 and M4, and it
stays. Ending the filter at 0.80W only moved the hot spot west with it (to x = 335 um) and slowed the
routed paths, so the filter still ends at 0.85W. Runs on the same netlist repeat exactly (place-6 was run
twice). The RTL changed between place-2 and place-6, so that pair does not isolate the floorplan's effect.

The overflow stays open. The next things to try are a wider gap between the filter rows (the arm's height
allows it once H is fixed), and pins of the last filter column facing east. Detailed routing has not been
run, so the DRC count is not known.

A wide gap between the filter rows
----------------------------------

On the netlist of place-12 and place-13 (127,170 cells) the overflow was again a column at x = 340 to
360 um. The cells there show its cause. A filter channel is 12.1 um wide, and the two halos and the two
strips kept for hold buffers fill all but 0.9 um of it, so no bank's queue is placed next to its pins.
The queues of banks 4 to 7 (``u_filter.g_pair[4..7].u_bank.g_entry[*].bits``) were placed in the output
writer at x = 366 to 420 um, those of banks 0 and 1 in the foot. Of 2,694 guides that cross x = 350.5 um
below the block buffer's top, 2,023 were on M6 and about 580 belonged to nets on the pins of banks 6 and 7.
The column of bank 7 and the last block buffer macro leaves M2 and M4 only in the 9.8 um gap between the
filter rows and a 3.4 um strip under the buffer. Its gcells were full on every layer::

  comment: capacity:21 usage:26 congestion:5
  bbox = (356.2500, 45.0300) - (356.8200, 45.6000) on Layer -

The block buffer now stands as high as the arm allows while leaving 54 um of full M2 and M4 above it
(``arm_clearance``), at y = 110.16 um in place of 97.20 um. The set 1 row follows it, so the gap between
the filter rows grows from 9.8 to 22.8 um and carries M2 and M4 across every filter column. Bank 7 now
faces east (FN), because its queue stays in the output writer either way. The other banks keep their
shared channels. A0 and B0 keep the same macro placement, and the floorplan check passes on both.

============================ ============ ============ ============ ============
Figure                       A0 place-12  A0 place-14  B0 place-13  B0 place-16
============================ ============ ============ ============ ============
Overflow of the routes       9,483        837          8,295        3,590
M6 overflow                  7,863        507                       2,211
Die above 100%               2.9%         0.2%                      1.3%
Placed WNS                   -31 ps       -32 ps       -58 ps       -32 ps
Placed TNS                   -1.7 ns      -1.1 ns      -4.0 ns      -2.7 ns
WNS on the trial routes      -196 ps      -47 ps       -170 ps      -89 ps
Standard-cell area           22,520 um2   22,509 um2   22,510 um2   22,417 um2
Utilization of the L         57.4%        57.4%        61.7%        61.5%
============================ ============ ============ ============ ============

The two changes were also run alone on A0:

=================================== =========== =========== ============
Run                                 Overflow    Placed WNS  WNS at route
=================================== =========== =========== ============
place-15, bank 7 facing east only   6,941       -53 ps      -157 ps
place-17, raised buffer only        1,376       -35 ps      -40 ps
place-14, both                      837         -32 ps      -47 ps
=================================== =========== =========== ============

The gap does most of the work. The queues of banks 4 to 7 still sit in the output writer, so their nets
now cross the last column in the gap instead of on M6.

Raising the buffer costs the arm tracks. It now blocks 766 of 2,184 M2 tracks and 615 of 1,755 M4 tracks
at each buffer cut (430 and 345 before), and the first buffer cut (206.6 um) uses 109% of its free M2 on
A0 and 118% on B0. The router still closes those cuts over M4 and M6, but the margin of the arm is gone
there. On B0 the remaining overflow lies in the east end of the gap (x = 300 to 340 um, y = 40 to 60 um),
where the output writer is 25 um narrower. The queues' distance from their banks is not solved, so
the next step is room for them beside the channels. Detailed routing has not been run.
