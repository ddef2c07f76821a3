Record lanes
============

``RECORD_LANES`` is the sizing parameter. Both legal values were synthesized with the flow's script at the slow corner, from the RTL of commit 5a26b95 (lanes = 1 with ``-parameter RECORD_LANES=1`` added to a scratch copy of the script's ``read_rtl`` line):

============== ========= ========= ============================ ==================
RECORD_LANES   cells     registers area with memories (um2)     worst slack (ps)
============== ========= ========= ============================ ==================
2              127,170   29,340    40,415                       -143
1              98,988    27,600    36,867                       -165
============== ========= ========= ============================ ==================

One lane takes 22% off the cells and 9% off the area, but it halves the key rate: the intake's own bench measured 499 beats per kcycle for the workload, against the specification's 990 beats and 1980 keys. Two lanes are therefore kept. Neither value comes near the planned 80,000 cells, because most of the block is registers (ten 512-bit pipeline stages, two row stagings a buffer, the filter's queues and the output writer's CRC stages). Three lanes would only add an idle lane, since a beat carries at most two record starts.
