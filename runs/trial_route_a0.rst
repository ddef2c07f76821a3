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
