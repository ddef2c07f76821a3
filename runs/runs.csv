run,revision,netlist,stage,placed_wns_ps,placed_tns_ps,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
synth-1,a0,125169 cells,synthesis,,,-700,-3419402,,,,18359,,synthesis_reset_bounds.rst
synth-2,a0,123753 cells,synthesis,,,-327,,,,,18279,,synthesis_reset_bounds.rst
synth-3,a0,127671 cells,synthesis,,,-366,,,,,18680,,placement_a0_b0.rst
place-1,a0,,trial global route,-353,-707853,-354,-603397,12,6112,,22217,,trial_route_a0.rst
place-2,a0,,trial global route,-319,-610899,-322,-428603,12,3940,,,,trial_route_a0.rst
place-3,a0,125026 cells,trial global route,-329,-788420,-512,-876417,12,7324,,,,trial_route_a0.rst
place-4,a0,128069 cells,trial global route,-330,-706794,-353,-636226,12,6159,,22594,,placement_a0_b0.rst
place-5,b0,128069 cells,trial global route,-361,-1118883,-380,-733224,12,11268,,22601,61.8,placement_a0_b0.rst
place-6,a0,127671 cells,trial global route,-324,-275741,-326,-378249,12,10568,,22534,57.4,placement_a0_b0.rst
place-7,a0,127671 cells,trial global route,-336,-249987,-473,-549040,12,8168,,,,trial_route_a0.rst
place-8,b0,127671 cells,trial global route,-348,-233965,-719,-371697,12,6361,,22491,61.6,placement_a0_b0.rst
place-9,a0,126633 cells,trial global route,-40,-7343,-155,-29203,12,8684,,22507,57.4,placement_a0_b0.rst
place-10,b0,126633 cells,trial global route,-41,-5020,-92,-9715,12,6456,,22672,61.9,placement_a0_b0.rst
place-11,a0,126362 cells,trial global route,-78,-17708,-330,-89712,12,7589,,22370,57.2,placement_a0_b0.rst
place-12,a0,127170 cells,trial global route,-31,-1675,-196,-43576,12,9483,,22520,57.4,placement_a0_b0.rst
place-13,b0,127170 cells,trial global route,-58,-3960,-170,-27617,12,8295,,22510.2,61.7,placement_a0_b0.rst
synth-4,a0,127170 cells,synthesis,,,-143,-242014,,,,18741,,record_lanes.rst
synth-5,a0 RECORD_LANES=1,98988 cells,synthesis,,,-165,,,,,,,record_lanes.rst
place-14,a0,127170 cells,trial global route,-32,-1101,-47,-1751,12,837,,22509,57.4,trial_route_a0.rst
place-15,a0,127170 cells,trial global route,-53,-5631,-157,-21391,12,6941,,22540,57.4,trial_route_a0.rst
place-16,b0,127170 cells,trial global route,-32,-2657,-89,-5437,12,3590,,22417,61.5,trial_route_a0.rst
place-17,a0,127170 cells,trial global route,-35,-1769,-40,-2333,11,1376,,22452,57.3,trial_route_a0.rst
place-18,a0,126684 cells,trial global route,-2,-3,-34,-510,12,1101,,22449,57.3,placement_a0_b0.rst
place-19,b0,126684 cells,trial global route,-33,-2235,-89,-4489,10,2409,,22347,61.4,placement_a0_b0.rst
route-1,a0,157689 cells,extracted after ECO,-55,-15464,-18.5,-3721,8.6,0,1072,25364,,first_pass_a0.rst
freeze-1,a0,155165 cells,extracted after ECO,0,0,-0.2,-0.2,8.2,0,1072,,56.6,first_pass_a0.rst
final-1,a0,157933 cells,extracted after ECO,-32.2,,-32.8,-3869,8.0,0,1072,,57.4,signoff_a0.rst
final-2,a0,162005 cells,extracted after ECO,-32.2,-1379,-1.8,-14,8.7,0,1072,26130,57.9,signoff_a0.rst
b0-final-1,b0,161723 cells,extracted after ECO,-50.1,-13460,-55.4,-31844,8.4,0,1072,26041,62.1,signoff_a0.rst
cts-icg-1,a0,,clock tree stage (trial),,,-78.3,-5702,1.0,,,,,signoff_a0.rst
final-3,a0,161175 cells,extracted after ECO,-32.2,-1379,-1.6,-15,8.7,0,1072,26028,,signoff_a0.rst
final-4,a0,161853 cells,extracted after ECO,-32.2,-1379,-1.1,-3,7.5,0,1072,26107,,signoff_a0.rst
notch-base,a0,161853 cells,extracted after ECO,-32.2,-1379,-1.1,-3,7.5,,1072,26107,,notch_pins_a0.rst
notch-1,a0,158287 cells,extracted after ECO,-22.9,-2207,-3.4,-23,6.6,,0,25714,,notch_pins_a0.rst
notch-2,a0,161429 cells,extracted after ECO,-16.7,-912,-11.7,-47,6.2,,0,25933,,notch_pins_a0.rst
notch-late,a0,161842 cells,extracted after ECO,-32.2,-1379,-6.5,-86,8.7,,0,26106,,notch_pins_a0.rst
b0-notch-1,b0,,detailed route,-47.1,-7117,,,,,0,,,notch_pins_a0.rst
b0-notch-2,b0,,detailed route,-29.4,-2419,,,,,0,,,notch_pins_a0.rst
b0-v1,b0,frozen netlist,placement (trial: every zone scaled to B0's width),-89.5,-21300,,,,,,,,signoff_b0.rst
b0-v2,b0,frozen netlist,placement (trial: filter to 0.85 of B0's width),-43.5,-6622,,,,,,,,signoff_b0.rst
b0-v3,b0,frozen netlist,placement (trial: filter to 0.83 of B0's width),-141.4,-40463,,,,,,,,signoff_b0.rst
b0-v5,b0,frozen netlist,placement (trial: v2 at density 0.66),-49.7,-9832,,,,,,,,signoff_b0.rst
b0-v6,b0,frozen netlist,extracted after ECO (v2 at density 0.74),-1.7,-5.8,-17.9,-1867,,0,1072,,,signoff_b0.rst
b0-v7,b0,frozen netlist,placement (trial: v2 at density 0.78),-26.9,-1842,,,,,,,,signoff_b0.rst
b0-v8,b0,frozen netlist,placement (trial: A0's filter at density 0.74),-63.2,-7205,,,,,,,,signoff_b0.rst
b0-v9,b0,frozen netlist,extracted after ECO (v6 with repair at 10% area per 1% period),-1.7,-5.8,-10.3,-430,,0,1072,,,signoff_b0.rst
b0-v10,b0,frozen netlist,extracted after ECO (v9 with the stream register strip),-8.6,-8.6,-2.5,-3.7,6.9,0,1072,,,signoff_b0.rst
grid-1,a0,159734 cells,extracted after ECO,-9.5,-179,-3.3,-5,7.7,0,1072,25853.5,57.6,power_grid_a0.rst
b0-grid-1,b0,161930 cells,extracted after ECO,-38.2,-3010,-38.5,-7071,8.6,0,1072,26025.5,62.1,power_grid_a0.rst
cts-icg-2,a0,,clock tree stage (trial),,,-68.4,-22236,4.5,,,,,first_pass_a0.rst
cts-icg-3,a0,,clock tree stage (trial),,,-77.6,-12441,1.1,,,,,first_pass_a0.rst
cts-icg-4,a0,,clock tree stage (trial),,,-63.0,-7930,3.7,,,,,first_pass_a0.rst
cts-icg-5,a0,,clock tree stage (trial),,,-74.0,-9865,4.2,,,,,first_pass_a0.rst
cts-icg-6,a0,,clock tree stage (trial),,,-67.3,-11106,2.4,,,,,first_pass_a0.rst
clock-1,a0,160131 cells,extracted after ECO,-32.2,-1379,-13.4,-1204,6.9,,,25762,,first_pass_a0.rst
clock-2,a0,158479 cells,extracted after ECO,-32.2,-1379,-1.0,-5,4.4,,,25736,,first_pass_a0.rst
clock-4,a0,160025 cells,extracted after ECO,-32.2,-1379,-31.3,-6482,8.3,,,25745,,first_pass_a0.rst
clock-5,a0,159593 cells,extracted after ECO,-32.2,-1379,-5.5,-10,8.6,0,1072,25944,57.7,first_pass_a0.rst
b0-final-2,b0,165183 cells,extracted after ECO,-8.6,-8.6,-0.3,-0.6,6.5,0,1072,26355,62.5,signoff_b0.rst
b0-final-3,b0,166503 cells,extracted after ECO,-10.2,-13.9,0.0,0.0,7.8,0,1072,26814,63.1,signoff_b0.rst
b0-merged-1,b0,,trial route (final stage refused the layout),-10.2,-13.9,-169.1,-25619,,,,,,signoff_b0.rst
final-5,a0,162719 cells,extracted after ECO,-17.8,-880,-0.1,-0.1,8.9,0,1072,26185,58.0,first_pass_a0.rst
so-b0-final-2,b0,165183 cells,whole sign-off (FAIL on VSS drop 3.143%),,,4.3,,8.1,,,26355,,signoff_b0.rst
so-b0-final-3,b0,166503 cells,whole sign-off (FAIL: constraint audit timed out),,,5.2,,7.3,,,26814,,signoff_b0.rst
final-6,a0,162721 cells,extracted after ECO (build rel-1),-17.8,-880,0.0,0.0,8.9,0,1072,26185,58.0,signoff_a0.rst
b0-final-4,b0,166503 cells,extracted after ECO (build rel-1; the layout of b0-final-3 again),-10.2,-13.9,0.0,0.0,7.8,0,1072,26814,63.1,signoff_b0.rst
b0-merged-2,b0,170034 cells,extracted after ECO (A0's clock settings with a 20 ps window; skew 41.5 ps at SS),-10.2,-13.9,0.0,0.0,8.7,0,1072,26741,,signoff_b0.rst
so-b0-final-4,b0,166503 cells,whole sign-off in build rel-1 (SIGNOFF PASS),,,5.2,,7.3,,,26814,,signoff_b0.rst
so-final-6-stopped,a0,162721 cells,whole sign-off in build rel-1 (stopped by the out-of-memory killer after 56 minutes; every check reached had passed),,,,,,,,26185,,signoff_a0.rst
so-final-6,a0,162721 cells,whole sign-off in build rel-1 (SIGNOFF PASS),,,3.3,,8.9,,,26185,,signoff_a0.rst
final-7,a0,162721 cells,extracted after ECO (release 1.0; the layout of final-6 again),-17.8,-880,0.0,0.0,8.9,0,1072,26185,58.0,release_1_0.rst
b0-final-5,b0,166503 cells,extracted after ECO (release 1.0; the layout of b0-final-4 again),-10.2,-13.9,0.0,0.0,7.8,0,1072,26814,63.1,release_1_0.rst
so-final-7,a0,162721 cells,whole sign-off with --release in release 1.0 (SIGNOFF PASS),,,3.3,,8.9,,,26185,,release_1_0.rst
so-b0-final-5,b0,166503 cells,whole sign-off with --release in release 1.0 (SIGNOFF PASS),,,5.2,,7.3,,,26814,,release_1_0.rst
spares-1,a0,130583 cells,placement with the spare cells (163 groups),-70.0,-6612,,,11.8,,,,55.6,clock_tree_designed.rst
spares-1,b0,130583 cells,placement with the spare cells (131 groups),0.0,0.0,,,11.7,,,,59.6,clock_tree_designed.rst
tree-1,a0,130583 cells,clock tree stage: designed trunk and the tree builder's trees below taps and gates (release 1.0's placement),,,,,,,,,,clock_tree_designed.rst
tree-2,a0,130583 cells,clock tree stage: designed trunk with taps and mid buffers,,,,,,,,,,clock_tree_designed.rst
tree-3,a0,130583 cells,clock tree stage: designed trunk without taps,,,,,,,,,,clock_tree_designed.rst
tree-3,b0,130583 cells,clock tree stage: designed trunk without taps,,,,,,,,,,clock_tree_designed.rst
final-8,a0,130583 cells,extracted after ECO with the spare cells,-70.0,-6612,-7.1,-7.1,8.8,0,1072,,58.4,layouts_spares.rst
b0-final-6,b0,130583 cells,extracted after ECO with the spare cells,0.0,0.0,-0.2,-0.3,8.2,0,1072,,62.5,layouts_spares.rst
final-9,a0,130583 cells,extracted after ECO with the reset synchronizer's pin move (the same as final-8),-70.0,-6612,-7.1,-7.1,8.8,0,1072,,58.4,layouts_spares.rst
b0-final-7,b0,130583 cells,extracted after ECO with the reset synchronizer's pin move,0.0,0.0,0.0,0.0,8.2,0,1072,,62.5,layouts_spares.rst
final-10,a0,130583 cells,extracted after ECO with the constraints read again after each extraction,-70.0,-6612,-2.7,-2.7,8.8,0,1072,,58.4,layouts_spares.rst
b0-final-8,b0,130583 cells,ECO with the constraints read again after each extraction; the final extraction refused 21 faults of the layout,0.0,0.0,,,,0,,,,layouts_spares.rst
final-11,a0,130583 cells,"extracted after ECO: reset synchronizer aimed 15 ps ahead of the mean, leaves evened out again in the second ECO round",-70.0,-6612,-10.5,-115.4,8.9,0,1072,26415.4,,layouts_spares.rst
b0-final-9,b0,130583 cells,"ECO with the reset synchronizer aimed ahead of the mean and the leaves evened out again; the final extraction refused 22 faults of the layout",0.0,0.0,,,,0,,,,layouts_spares.rst
final-12,a0,130583 cells,"extracted after three ECO rounds, the second evening out the leaves again",-70.0,-6612,-8.7,-87.4,8.9,0,1072,26417.9,,layouts_spares.rst
b0-final-10,b0,130583 cells,extracted after ECO with B0's earlier reset synchronizer method (the same layout as b0-final-7),0.0,0.0,0.0,0.0,8.2,0,1072,26312.1,,layouts_spares.rst
final-13,a0,130583 cells,"extracted after two ECO rounds with the reset synchronizer aimed ahead of the mean",-70.0,-6612,-4.6,-32.4,8.9,0,1072,26366.2,,layouts_spares.rst
final-14,a0,130583 cells,"as final-13, with the ECO rounds reading the constraints again after each extraction",-70.0,-6612,-4.7,-8.6,8.9,0,1072,26349.0,,layouts_spares.rst
final-15,a0,130583 cells,"as final-14, with the registers that capture out_ready clocked later without a bound",-70.0,-6612,0.0,0.0,8.5,0,1072,,,layouts_spares.rst
final-16,a0,130583 cells,"as final-15, the later clock bounded by the latest register and 20 ps after the mean",-70.0,-6612,0.0,0.0,8.6,0,1072,26424.3,,layouts_spares.rst
final-17,a0,130583 cells,"extracted after ECO (release 1.1; the layout of final-16 again, 166,480 cells routed)",-70.0,-6612,0.0,0.0,8.6,0,1072,26424.3,58.3,release_1_1.rst
b0-final-11,b0,130583 cells,"extracted after ECO (release 1.1; the layout of b0-final-10 again, 164,824 cells routed)",0.0,0.0,0.0,0.0,8.2,0,1072,26312.1,62.5,release_1_1.rst
so-final-17,a0,130583 cells,whole sign-off with --release in release 1.1 (SIGNOFF PASS),,,0.5,,8.5,,,26424.3,,release_1_1.rst
so-b0-final-11,b0,130583 cells,whole sign-off with --release in release 1.1 (SIGNOFF PASS),,,4.0,,7.9,,,26312.1,,release_1_1.rst
final-18,a0,130853 cells,"extracted after ECO, RTL with the intake, filter bank and htrans[0] mends and the output stream registers placed freely",-24.1,-1289,-30.8,-6905,8.3,0,1072,26800.8,,layouts_1_2.rst
final-19,a0,131794 cells,"extracted after ECO, as final-18 with the core reset mends and the stream registers in a 12 um strip by their pins",0.0,0.0,0.0,0.0,8.5,0,1072,26571.4,,layouts_1_2.rst
b0-final-12,b0,131794 cells,"extracted after ECO, from final-19's netlist with B0's settings",0.0,0.0,0.0,0.0,7.6,0,1072,26149.8,,layouts_1_2.rst
final-20,a0,130282 cells,"extracted after ECO, the RTL freeze of release 1.2 (commit e62c97f)",0.0,0.0,0.0,0.0,8.7,0,1072,26883.2,,layouts_1_2.rst
b0-final-13,b0,130282 cells,"extracted after ECO, the RTL freeze of release 1.2 (commit e62c97f)",0.0,0.0,0.0,0.0,7.9,0,1072,26894.6,,layouts_1_2.rst
b0-final-14,b0,130282 cells,"extracted after ECO, as b0-final-13 with the core reset synchronizer aimed ahead of the registers' mean",0.0,0.0,-5.9,-17.3,7.9,0,1072,26784.4,,layouts_1_2.rst
so-final-20,a0,130282 cells,whole sign-off with --record on the RTL freeze of release 1.2 (SIGNOFF PASS),,,5.3,,8.7,,,26883.2,,layouts_1_2.rst
b0-final-15,b0,130282 cells,"extracted after the last ECO stage on b0-final-13's routed database (core reset synchronizer's clock and the stream outputs' repair, commit 29bda2d)",0.0,0.0,0.0,0.0,7.9,0,1072,26896.1,,layouts_1_2.rst
so-b0-final-15,b0,130282 cells,whole sign-off with --record on the RTL freeze of release 1.2 (SIGNOFF PASS),,,5.3,,7.6,,,26896.1,,layouts_1_2.rst
so-rel12-a0,a0,130282 cells,"whole sign-off with --release in release 1.2 (SIGNOFF PASS; the layout of final-20 again, byte for byte)",,,5.3,,8.7,,,26883.2,,release_1_2.rst
so-rel12-b0,b0,130282 cells,"whole sign-off with --release in release 1.2 (SIGNOFF PASS; the layout of b0-final-15 again, byte for byte)",,,5.3,,7.6,,,26896.1,,release_1_2.rst
final-21,a0,130034 cells,"extracted after ECO, the RTL freeze of release 1.3 (commit 362e5e1)",0.0,0.0,0.0,0.0,8.3,0,1072,26601.2,,layouts_1_3.rst
b0-final-16,b0,130034 cells,"the RTL freeze of release 1.3 with B0's settings of release 1.2; setup -8.57 ps after the ECO rounds, stopped in the last ECO stage (stream outputs 3.60 ps without the credit against 7.00 ps)",0.0,0.0,-8.6,-22.0,7.8,0,1072,,,layouts_1_3.rst
b0-cts-1,b0,130034 cells,"clock tree stage alone on b0-final-16's placement with A0's SLVT clock gates: registers' mean 349.7 ps after the evening out",,,,,,,,,,layouts_1_3.rst
b0-cts-2,b0,130034 cells,"clock tree stage alone on b0-final-16's placement with the tree builder's limit at 40 ps: registers' mean 323.8 ps after the evening out, 63 leaves early",,,,,,,,,,layouts_1_3.rst
b0-final-17,b0,130034 cells,"as b0-final-16 with the tree builder's limit at 40 ps (commit 97ea8e9), extracted after the last ECO stage",0.0,0.0,0.0,0.0,8.2,0,1072,26273.1,,layouts_1_3.rst
b0-final-18,b0,130034 cells,"b0-final-17's ECO database, final stage without the last ECO stage",0.0,0.0,0.0,0.0,7.8,0,1072,26270.8,,layouts_1_3.rst
so-final-21,a0,130034 cells,"whole sign-off with --record on the RTL freeze of release 1.3 (SIGNOFF FAIL: coverage, whose pending row came after the run read the file; open: bench, mutants, gatesim)",,,8.6,,8.2,,,26601.2,,layouts_1_3.rst
so-cov-a0,a0,130034 cells,"signoff run --only coverage with coverage's pending row (open)",,,,,,,,,,layouts_1_3.rst
so-b0-final-18,b0,130034 cells,"whole sign-off with --record on the RTL freeze of release 1.3 (SIGNOFF OPEN: bench, coverage, mutants, gatesim)",,,4.4,,7.5,,,26270.8,,layouts_1_3.rst
clean-13,a0 b0,130034 cells,"fresh clone of commit 5e52837, synthesis and both layouts: the same netlist, DEFs, routed netlists and parasitics as final-21 and b0-final-18",,,,,,,,,,layouts_1_3.rst
probe-cov-1,a0,130034 cells,"coverage and mutants on a scratch copy whose fullrate run notes its first check's stall: lines 99.73%, branches 99.47%, mutants 26 of 30 and 19 of 20 (not a sign-off)",,,,,,,,,,layouts_1_3.rst
mul-1,a0 b0,130817 cells,"placement with the bank as bits 43 to 41 of h[46:3] times 0xD1B54A32D19 and the writer's filter decisions combinational (stopped in the clock tree stage): A0 -49.05 ps from u_writer.filter_late to out_data[26], hash bank registers -29.4 ps",-49.1,-2236.4,,,,,,,,layouts_1_4.rst
mul-2,a0 b0,132220 cells,"placement with the product's constant 0x225480C8043 and the writer's decisions registered (stopped in the clock tree stage): A0 -23.33 ps at the hash bank registers, B0 -166.46 ps from out_ready to out_offset[23]",-23.3,-96.6,,,,,,,,layouts_1_4.rst
final-22,a0,130654 cells,"extracted after ECO, the RTL freeze of release 1.4 (commit 86108d3); out_valid -7.50 ps through the timing model at SS",0.0,0.0,0.0,0.0,9.3,0,1072,26856.1,58.8,layouts_1_4.rst
final-23,a0,130654 cells,"final-22's ECO database through the last ECO stage (commit b9dd0a1): the reset synchronizer's stage from 344.4 to 331.6 ps, stream outputs +5.98 ps through the model",0.0,0.0,0.0,0.0,9.3,0,1072,26857.7,58.8,layouts_1_4.rst
b0-final-19,b0,130654 cells,"the RTL freeze of release 1.4, extracted after the ECO rounds: -0.18 ps from u_writer.queue_eligible to skid_data[468]",0.0,0.0,-0.2,-0.2,7.3,0,1072,26153.3,62.3,layouts_1_4.rst
b0-final-20,b0,130654 cells,"b0-final-19's ECO database through the last ECO stage, setup alone (commit a30a2fc); out_valid -5.63 ps through the timing model at SS",0.0,0.0,0.0,0.0,8.6,0,1072,26153.3,62.3,layouts_1_4.rst
b0-final-21,b0,130654 cells,"b0-final-19's ECO database through the last ECO stage with the reset synchronizer's move (commit b9dd0a1): 329.0 to 317.6 ps, stream outputs +8.53 ps through the model",0.0,0.0,0.0,0.0,8.6,0,1072,26153.5,62.3,layouts_1_4.rst
so-bench1,a0,130654 cells,"signoff run --only bench on the new bench: every run passes; FAIL on the fullrate row that nothing fails under, read before it was removed",,,,,,,,,,layouts_1_4.rst
so-cov1,a0,130654 cells,"signoff run --only bench,coverage,mutants -j 6 at commit a30a2fc: PASS, lines 99.737%, branches 99.349%, mutants 26 of 30 and 19 of 20",,,,,,,,,,layouts_1_4.rst
so-final-22,a0,130654 cells,"whole sign-off of final-22 with --record, stopped after 33 minutes when boundary timing found out_valid short through the model; every check that had finished passed (lock to corners, bench, coverage, equiv and slack among them)",,,,,,,,,,layouts_1_4.rst
so-slack-b0,b0,130654 cells,"signoff run --only slack on b0-final-19, stopped unfinished when the last ECO stage was written",,,,,,,,,,layouts_1_4.rst
clean-14,a0 b0,130654 cells,"fresh clone of commit b9dd0a1, synthesis and both layouts at low priority beside A0's sign-off: the same netlist, final DEFs, routed netlists and parasitics as final-23 and b0-final-21 (GDS not compared)",,,,,,,,,,layouts_1_4.rst
so-final-23,a0,130654 cells,"whole sign-off with --record on final-23, commit b9dd0a1 (SIGNOFF PASS: 28 passed)",,,3.1,,9.3,,,26857.7,,layouts_1_4.rst
so-b0-final-21,b0,130654 cells,"whole sign-off with --record on b0-final-21, commit 4b85dd6 (SIGNOFF PASS: 29 passed)",,,6.2,,8.5,,,26153.5,,layouts_1_4.rst
integ-rel14,a0,130654 cells,"integration trial of final-23's hand-off views (make integration-trial REV=a0 THREADS=4 with INTEGRATION_VIEWS naming build/handoff/sstb_a0, so that no layout stage ran): passed with the abstract as written and as amended, 354 vias a rail, 1202 of 1202 pins, 0 route violations; rst_n -511.78/+363.07 ps and hresetn -1376.78/+746.08 ps without/with the chip's exceptions",,,,,,,,,,
b0-integ-rel14,b0,130654 cells,"integration trial of b0-final-21's hand-off views (make integration-trial REV=b0 THREADS=4 with INTEGRATION_VIEWS naming build/handoff/sstb_b0, so that no layout stage ran): passed with the abstract as written and as amended, 324 vias a rail, 1202 of 1202 pins, 0 route violations; rst_n -480.34/+410.36 ps and hresetn -1387.47/+752.53 ps without/with the chip's exceptions",,,,,,,,,,
final-24,a0,129918 cells,"extracted after the last ECO stage, the RTL freeze of release 1.5 (commit 9e36b89); placed -14.18 ps in the intake, trial route -40.93 ps and 417 edges over capacity; the reset synchronizer's stage 332.8 to 319.0 ps, stream outputs +19.33 ps through the model",-14.2,-30.1,0.0,0.0,8.4,0,1072,26489.5,58.3,layouts_1_5.rst
b0-final-22,b0,129918 cells,"extracted after the last ECO stage, the RTL freeze of release 1.5 (commit 9e36b89); -8.26 ps after the clock tree, the last ECO stage from -0.95 to +2.32 ps with 461 cells changed; stream outputs +9.29 ps through the model",0.0,0.0,0.0,0.0,7.8,0,1072,25994.6,62.1,layouts_1_5.rst
so-final-24,a0,129918 cells,"whole sign-off with --record on final-24, commit 9e36b89 (SIGNOFF PASS: 28 passed)",,,5.0,,8.3,,,26489.5,,layouts_1_5.rst
so-b0-final-22,b0,129918 cells,"whole sign-off with --record on b0-final-22, the files of commit a281472 (SIGNOFF PASS: 29 passed)",,,4.7,,7.8,,,25994.6,,layouts_1_5.rst
integ-rel15,a0,129918 cells,"integration trial of final-24's hand-off views (make integration-trial REV=a0 THREADS=4 with INTEGRATION_VIEWS naming build/handoff/sstb_a0, so that no layout stage ran): passed with the abstract as written and as amended, 354 vias a rail, 1202 of 1202 pins, 0 route violations; rst_n -428.78/+437.39 ps and hresetn -1424.06/+692.14 ps without/with the chip's exceptions",,,,,,,,,,
b0-integ-rel15,b0,129918 cells,"integration trial of b0-final-22's hand-off views (make integration-trial REV=b0 THREADS=4 with INTEGRATION_VIEWS naming build/handoff/sstb_b0, so that no layout stage ran): passed with the abstract as written and as amended, 324 vias a rail, 1202 of 1202 pins, 0 route violations; rst_n -519.72/+359.61 ps and hresetn -1474.59/+654.71 ps without/with the chip's exceptions",,,,,,,,,,
clean-15,a0 b0,129918 cells,"fresh clone of commit a281472 run by .ci/run with an empty HOME and build/ (make ci, 46.8 min, exit 0): the same netlist, A0 final DEF, routed netlist and parasitics as final-24 and the same B0 placed DEF as b0-final-22",,,,,,,,,,layouts_1_5.rst
