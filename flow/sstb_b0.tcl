source [file join [file dirname [info script]] sstb_a0.tcl]

# the east neighbour takes a strip of 6% of the width
set east_edge [expr {0.94 * $outline_width}]

# floorplan
# the intake and the block buffer keep A0's places, and the filter columns close up so that the output
# writer keeps 61 um of the width below the arm (specification, section Floorplan, revision B0)
set filter_east [expr {0.85 * $east_edge}]

# placement
set place_density 0.74
set stream_register_strip 12

# clock tree and ECO: the settings under which B0 closed at 0.00 ps in the flow (run b0-final-3 and its
# sign-off), and the reset synchronizer's move to the mean under which it closed with the spare cells (run
# b0-final-7; aiming it ahead of the mean left 22 faults of the layout in the ECO's routes, run b0-final-9),
# with the constraints read once in the ECO rounds (read after each extraction, they left 21 faults, run b0-final-8). A0's SLVT clock gates, rail-end clearing, 15 ps balance window and ECO hold margin, taken together
# onto B0 (run b0-merged-1),
# made the global-route repair give its setup gain back for the hold that it cost (-169 ps at the end) and left
# touching nets that the final extraction refused; that cause is not yet found (runs/signoff_b0.rst)
# The tree builder balances clk to 40 ps rather than A0's 20 ps. On the RTL freeze of release 1.3 it built B0's
# tree 9 to 12 cells deep under the 20 ps limit (7 to 9 in release 1.2), at 335.6 to 353.4 ps, and warned that about
# 51 ps would leave it room; the evening out then put 24,887 registers behind two delay buffers, the registers'
# mean at 363.0 ps, and 5% OCV on that depth left setup at -8.57 ps after the ECO rounds. The evening out
# (clock_balance.tcl) sets the skew after the tree is built, so the builder need not hold it as tightly: with
# 40 ps the registers' mean after the evening out came to 323.8 ps, with 63 leaves left early against 358
set stage_settings {
    clock_skew_target 40
    clock_gate_cell ICGx1_ASAP7_75t_L
    clock_balance_window 20
    eco_hold_margin 0
    clock_supply_ends 0
    eco_setup_margin 0
    reset_stage_aim 0
    eco_constraints_again 0
    eco_capture_skew_ports {}
}
